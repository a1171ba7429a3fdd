First sign-off
==============

The first whole run of the sign-off command (``signoff run
signoff/tomintoul.toml``) on the routed block of run first-route, with the RTL
of commit 9438ebb and the layout of commit c8ea535, both modes at SS, TT and
FF.

Result
------

SIGNOFF FAIL, with 20 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 30035 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    ERROR rtl          ... ERROR: Cannot add cell `\sram_clock_0' because a signal with the same
                       name was already created ...
    FAIL  parasitics   fail SS: 7 of 35963 loaded nets have no or partial parasitics
                       (unrouted or open?): sram_clock_0, sram_clock_1, ...
    ERROR record       runs/signoff.csv has no row for tomintoul
    figures: die_area_um2=29703 core_area_um2=27180 cell_area_um2=4884.5
             wire_length_um=2.1448e+05 setup_slack_ns=0.036258 hold_slack_ns=0.007686

=============  ========================================================
Figure         Value
=============  ========================================================
Setup slack    +36.3 ps (worst of func and shift, SS, TT and FF)
Hold slack     +7.7 ps
Router DRC     0 violations; the kit's deck passes on 60 sampled windows
Area           die 29,703 um2, core 27,180 um2, cells 4,884.5 um2
Wire           214,480 um of signal wire
Power, IR      not measured (the checks stopped on the netlist error)
=============  ========================================================

Cause and fix
-------------

Seven checks (rtl, structure, crossings, equiv, power, ir and gatesim on the
final netlist) stopped at the same line. The buffers that the clock stage adds
for the SRAM clock pins were named like the nets they drive (``sram_clock_0``
for both), and the netlist reader refuses a cell that has the name of a
signal. The parasitics check lists exactly those seven nets as having no or
partial parasitics. The buffers are renamed, and the flow now fails on any
instance that shares its name with a net.

The record check needs a row in ``runs/signoff.csv``, which a run with
``--record`` writes once the other checks pass. The crossing of rst_n into its
synchronizer and the scan ports added by the flow were not yet described in the
configuration; both are added for the next run.
