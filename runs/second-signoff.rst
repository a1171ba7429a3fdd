Second sign-off
===============

The second whole run of the sign-off command, with ``--record``, on the layout
of the frozen outline (commit 0ee0943, run rtl-freeze), rebuilt from
an empty build folder by ``make layout``.

Result
------

SIGNOFF FAIL, with 27 checks passed and one failed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 799 of 17862 compare points rest on 20000 random cycles
    FAIL  crossings    3 of 4 items passed
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched

===========================  ==================  ==================
Figure                       First sign-off      Second sign-off
===========================  ==================  ==================
Setup slack (SS, func)       +36.3 ps            +36.9 ps
Hold slack (FF)              +7.7 ps             +9.2 ps
Clock skew                   15.7 ps             13.0 ps
Port-register skew           6.9 ps              4.6 ps
Router and DRC violations    0                   0
Die, core                    29,703, 27,180 um2  29,617, 27,098 um2
Cell area                    4,884.5 um2         4,898.1 um2
Utilization                  not read            54.9%
Power (workload, TT)         not measured        60.0 mW (estimate)
Static IR drop               not measured        1.20% (8.4 mV)
===========================  ==================  ==================

The power and IR drop figures rest on the SRAM's typical-only model and the
3 mW per SRAM of the specification, so they are estimates.

Cause and fix
-------------

The configuration had a second rst_n entry for the shift mode, in which the
synchronizer is bypassed. The crossings check searches only the main mode when
the other mode only shifts scan chains, so that entry matched nothing and
failed. It is removed, and ``--only crossings`` then passes 3 of 3 items.
