ECO 1 physical checks
=====================

Run eco1-physical took ECO 1's layout (``build/eco1/flow/final.def``, the
same file that the ECO's whole sign-off run read) through its hand-off views,
their checks and the project's timing and scan scripts. ``make
eco1-views``, ``make eco1-physical`` and ``make eco1-physical-bad`` ran with
``THREADS=4 SIGNOFF_JOBS=4``, one target after another. The views check, the
timing report, the register file and the SRAM margins read sign-off's own
extraction of the ECO from its whole run in ``build/signoff/tomintoul-eco1/``.
``make eco1-physical`` ran twice on that folder, once after a whole run
whose verdict was FAIL only because the ECO's synthesis netlist did not exist
yet, and once after the next whole run, which gave SIGNOFF PASS on the same
DEF and GDS. Both gave the same figures.

Views
-----

The ECO's views came out with the same ports, arcs and pins as release 1.1's.
The LEF is the same file byte for byte, and the views check passed::

    FIGURE spef_nets 36059
    FIGURE spef_capacitance 30.394 1PF
    FIGURE arc_difference_worst_ps +0.51 (func SS clock_to_output_late scan_out[0] rise, 577.73 against 577.22)
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    FIGURE lef_pins_as_released 450 of 450
    compare-lef: outline and 450 pins as in build/flow/views/tomintoul.lef

Compared point by point on the index values that both tables hold, the Liberty
values moved by up to 2.85 ps at SS and 1.74 ps at FF, the most on the setup
and hold of smp_data[9] and the clock to output of smp_ready. The minimum
period moved by 0.002 ps. The written SDCs differ from release 1.1's only in
the reference register of every port delay, because the register nearest the
mean clock arrival is now another one, 0.13 ps later.

Paths through the spare cells
-----------------------------

``scripts/eco1_paths.tcl`` times each corner in a session of its own with the
func constraints. It checks every changed net's wire against the ECO stage's
list, and finds the 19 spare cells as those that drive a changed net and have
an input:

==========  ===========================  ===========================
Corner      Worst setup                  Worst hold
==========  ===========================  ===========================
SS          +222.8 ps                    +115.4 ps
FF          +581.7 ps                    +54.7 ps
==========  ===========================  ===========================

The setup path runs from ``u_coef_mem.use_table`` through the carry chain to
``u_unpacker.header_checked`` over nine changed nets (172.2 um of wire, the
longest being ``eco1_c4`` at 53.90 um). The hold path runs from
``u_coef_mem.bundles[1][6]`` over ``_29023_``, ``eco1_g6n`` and ``eco1_le`` to
the same register. The longest changed net is ``_00637_`` at 66.84 um. In a
session of the same kind on release 1.1, the paths into
``u_unpacker.header_checked`` had +546.9 ps of setup and +112.5 ps of hold at
SS, and +744.9 ps and +52.0 ps at FF.

Scripts
-------

The project's scripts passed on the ECO::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 9.8% (3148 of 32174 cells), limit 35%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 398.1 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 581.6 (at u_softbit_buf.llr_data[93]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ff_min_ps 13.5 (at u_coef_mem.g_sram[0].u_sram.u_macro/wd_in[37])

The register file's read slack is +673.5 ps at SS and +818.2 ps at FF, the
same as release 1.1's on sign-off's extraction. The setup into an SRAM lost
2.4 ps against release 1.1 (+400.5 ps).

Bad cases
---------

Every bad case of ``make eco1-physical-bad`` failed with the FAIL line of its
fault: the seven broken views, the abstract with clk moved under its
obstruction, the LEF with smp_valid moved one track, the constraints that bound
the paths through ``spare_20_oai`` to 100 ps (setup slack -677.2 ps at SS), a
missing extraction, the six broken inputs of the project scripts, and a DRC
draw cut down to one window.

DRC windows
-----------

Sign-off's DRC deck runs on 60 of the die's 300 windows (30 by 10 squares of
9.936 um), and ``--seed`` draws others. Seeds 1 to 8 ran on the ECO with
``make eco1-drc-draws``, two side by side at ``-j 2``, in 1,059 to 1,435 s
each. Every draw passed, with 28,432 to 31,584 markers in the 14 rules that
stock blocks break too. ``scripts/drc_windows.py`` now also reads the routes of
the nets listed in the ECO stage's report from the DEF and names the windows
they cross. With the whole run's draw, ``make eco1-drc-windows`` gave::

    FIGURE drc_windows_covered 159
    FIGURE drc_net_windows 16
    FIGURE drc_net_windows_drawn 15
    window (14, 9): never drawn, crossed by _00636_
    FAIL drc-windows: 1 of the 16 windows that the listed nets cross were never drawn: (14, 9)

The draws took release 1.1's windows seed for seed (32, 22, 14, 5, 9 and 9 new
windows for seeds 1 to 6 after the default draw, as in run record DRC draws),
so seeds 9 and 10 would most likely repeat release 1.1's, which did not reach
(14, 9) either. That window, in the north row from x = 139.1 um, holds one
stretch of ``_00636_`` and stays unchecked by the deck. The whole die is
covered to 53.0%.

Not run
-------

The utilization and outline check and the loop test read the first placement
and RTL, which the ECO does not change. The paths report times func alone,
since shift is timed by sign-off. Power, IR drop, LVS and the rest of the
sign-off checks belong to the ECO's whole run and are not repeated here.

Release 1.1's views
-------------------

Before and after the change to ``flow/views.mk``, ``make views`` rebuilt
release 1.1's views from ``build/flow/``. Ten of the eleven files were equal
byte for byte, and the SPEF differed in its date line alone, as it does
between any two runs of sign-off's extraction. ``make views-check
views-check-bad abstract-route abstract-route-bad`` passed on them.
