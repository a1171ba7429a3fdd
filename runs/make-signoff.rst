Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit fd7c3d4, with an empty build
folder: synthesis, the layout to GDS on the frozen outline, the whole sign-off
run and the project's own scripts. It took 32 minutes of wall time (3 for the
layout, 24 for the sign-off command, the rest for the scripts).

Sign-off command
----------------

SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and
faults not applicable::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  crossings    3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
            note: 29327 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tomintoul: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the second sign-off run (``runs/signoff.csv``):
setup +36.9 ps at SS, hold +9.2 ps at FF, 60.0 mW and 1.20% static IR drop.
Paths that touch an SRAM, the power and the IR drop rest on the SRAM's
typical-only model and are estimates. The rtl check is not a full proof: 799
of 17,862 compare points (bits of the lanes' multipliers) rest on 20,000
random cycles. The GDS holds the SRAM as an empty cell, because the kit has no
layout of it, so DRC and LVS take it as its LEF pins.

Project scripts
---------------

::

    scan chains 8, flops 5536, all seen (lengths 692 to 692, 756 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 8.1% (2596 of 31960 cells), limit 35%
    utilization 53.4% at first placement (32349 instances), wanted 52% within 2%
    outline die 298.080 x 99.360 um (3.000:1), core 3.000:1, wanted 3:1 within 1%
    FIGURE regfile_area_um2 542.6
    FIGURE regfile_read_setup_ss_slack_ps 666.5 (252 endpoints, worst at u_demapper.x_q[3]$_DFF_P_/D)
    FIGURE regfile_read_setup_ff_slack_ps 814.2 (252 endpoints, worst at u_demapper.x_q[3]$_DFF_P_/D)
    FIGURE regfile_read_hold_ss_slack_ps 53.3 (252 endpoints, worst at u_demapper.x_q[20]$_DFF_P_/D)
    FIGURE regfile_read_hold_ff_slack_ps 18.2 (252 endpoints, worst at u_demapper.x_q[21]$_DFF_P_/D)
    regfile-report: read paths met at ss and ff, no exception applies
    loop_cycles 14

Each script was also seen to fail on its broken input (``make
scripts-signoff-bad``, run on the layout of the second sign-off): a cut and a
disabled scan link, a missing reset on llr_valid, cells renamed to SLVT, a
taller die and a multicycle path on the register file.
