Release 1.4: hold at the SRAM inputs
====================================

Release 1.3 signed off with +2.5 ps of hold at FF at an SRAM data pin and 466
hold cells ahead of SRAM pins, against release 1.2's 153. This record (run
release-1.4-sram-hold) gives the hold margins that the SRAM inputs now keep
beyond sign-off, the cause of the SRAM hold cells and the change made for it,
on the 909 ps layout (1.1 GHz). Before is the branch's base, 173e10b (release
1.3's flow at 909 ps); after is b825e44.

Hold margins
------------

The SRAM model's 50 ps hold is typical only, and the SDC's derate scales
delays, not checks, so sign-off checks 50 ps at SS and at FF. Scaled by the
cells' own corner ratios in the kit's Liberty (1.31 to 1.45 at SS, 0.74 to
0.79 at FF), it is at most 72.5 ps at SS and at most 40 ps at FF. SRAM inputs
therefore keep 23 ps of hold slack beyond sign-off at SS and 0 ps at FF
(specification, section Timing budgets). ``make sram-margin`` holds every
connected data, address, write-enable and chip-enable input of the seven
SRAMs to the margin of its corner (FIGURE ``sram_hold_margin_ss_ps``,
``sram_hold_in_ss_min_ps`` and the same at FF). ``make sram-margin-bad`` adds,
at each corner, hold uncertainty on the SRAM clock pins that leaves the worst
input 10 ps short of the margin, and must fail::

    sram-margin-hold-bad: SS hold 54.6 ps, margin 23.0 ps, 49.6 ps of hold uncertainty on the SRAM clock pins
    FAIL sram-margin: hold slack 13.0 ps at SS on the inputs of u_softbit_buf.u_high.u_macro, below the 23.0 ps hold margin
    sram-margin-hold-ss: failed the bad input, as it should
    sram-margin-hold-bad: FF hold 3.7 ps, margin 0.0 ps, 21.7 ps of hold uncertainty on the SRAM clock pins
    FAIL sram-margin: hold slack -10.0 ps at FF on the inputs of u_softbit_buf.u_high.u_macro, below the 0.0 ps hold margin
    sram-margin-hold-ff: failed the bad input, as it should

At SS the bad constraints leave +13.0 ps, which sign-off passes and the margin
does not. On the before layout the SS case failed the same way (+13.0 ps).

Cause
-----

**The SRAMs were clocked with their registers.** The flow hangs each SRAM
clock pin on a buffer of its own beside the nearest ungated leaf of the tree,
on the leaf's input net, so the pin is clocked like that leaf's registers plus
the buffer's wire to the pin. The shortest paths into the SRAMs are a flop
and an inverter, about 50 ps at FF: the soft-bit write data from the
demapper's gathered word (``word_q``) and the coefficient write bus from the
skid buffer's head. That is short of the SRAM's 50 ps hold and the 8 ps
uncertainty even with no skew. Fast-corner clock arrival at the SRAM clock
pins against the earliest register that launches into each SRAM, routed, in
ps (positive: the SRAM is clocked later):

=====================  ================  ================
SRAM                   before            after
=====================  ================  ================
coefficient 0 to 4     +9.0 to +9.7      -28.2 to -25.8
soft-bit high          +14.2             -26.4
soft-bit low           +18.7             -29.1
=====================  ================  ================

On the placement estimates that repair sees, the gap was larger: the
soft-bit low SRAM's buffer stood 38 um from its pin and took 43 ps to it
(17 to 28 ps for the others). Before any repair (``6_1_tree``, FF), 215 of
the 906 connected SRAM inputs were below the 4 ps repair margin, all but
three at the soft-bit SRAMs (worst -59.2 ps).

**Where the flow put the hold cells.** Repair padded each missed pin at the
pin. Of the 587 hold cells ahead of SRAM pins before (``hold_cells.py``), 479
sit at the soft-bit SRAMs, nearly all on their data pins, one chain per pin
(each bit goes to one SRAM), and 108 at the coefficient SRAMs. Of the hold cells on the coefficient write
bus's way from its inverters and buffers to the SRAMs, 91 stood after the
fan-out to the five SRAMs, once per SRAM pin, and 31 on the shared bus ahead
of it.

**Why 153 became 466 from release 1.2 to 1.3.** All of the growth is at the
soft-bit SRAMs (16 to 386 cells; the coefficient SRAMs went from 137 to 80):

- Release 1.3 put the demapper's gathered word behind clock gates, and since
  3973eaf an SRAM clock takes only ungated leaves. Every leaf within 33 um of
  the soft-bit low SRAM now feeds ``word_q`` behind a gate (in release 1.2 the
  leaf 9 um away fed ``word_q`` ungated), so its buffer moved from 8.7 to 39.7
  um from the pin: 46.0 ps of buffer and wire at FF on placement estimates
  against 26.0 ps (32.5 against 25.3 ps routed). With the inverter now beside
  the SRAM (one path lost 15 ps of wire), the soft-bit inputs before repair
  fell from a mean of -7.2 ps to -31.4 ps (worst -24.6 to -51.1 ps), and 205
  of 216 were below the margin against 187.
- Release 1.2's repair padded the soft-bit write data between the ``word_q``
  flop and its inverter (195 of the 196 connected data pins), where
  ``hold_cells.py`` counts the cells as ahead of logic. Release 1.3's repair,
  which pads missed ends only, put them at the SRAM pins (196 pins), where
  they count as SRAM cells.

Change
------

``flow/sram_hold.tcl`` runs in the clock stage once the SRAM clock buffers
stand. For each SRAM it finds the registers that launch into its inputs,
moves the SRAM's clock buffer to the clock pin, just outside the halo, and
hangs the buffer's input on a net of the ungated tree (never below a clock
gate) early enough that the pin's FF clock comes at least
``sram_clock_lead`` (20 ps) before the earliest of those registers, on
placement estimates. It tries the latest such nets whose driver lies within
``sram_clock_reach`` (100 um) of the pin first, each on the timer, and keeps
the first that gives the lead. The SRAM inputs then need no hold buffers,
neither after the fan-out nor on the shared write bus, and setup into the
SRAMs pays for the lead. The clock stage printed::

    SRAM clock lead: u_coef_mem.g_sram\[0\].u_sram.u_macro from clknet_2_0__f_clock_trunk_02683, driven 98.9 um from the pin, 172.8 ps at FF (208.5 beside its leaf), 24.9 ps before the first of 151 launching registers (197.7 ps)
    SRAM clock lead: u_coef_mem.g_sram\[4\].u_sram.u_macro from clknet_leaf_5_clock_trunk_02683, driven 30.4 um from the pin, 170.8 ps at FF (207.5 beside its leaf), 26.9 ps before the first of 151 launching registers (197.7 ps)
    SRAM clock lead: u_softbit_buf.u_low.u_macro from clknet_2_2__f_clock_trunk_02683, driven 70.2 um from the pin, 170.0 ps at FF (223.9 beside its leaf), 26.7 ps before the first of 157 launching registers (196.7 ps)

(coefficient SRAMs 1 to 3 as SRAM 0, soft-bit high as low, 24.7 to 30.8 ps
of lead). The lines changed outside the new script:

- ``flow/clock.tcl``: one line, ``source flow/sram_hold.tcl``, added after the
  loop that hangs the SRAM clocks on their buffers (new line 147), before the
  scan chains are stitched again. ``flow/repair.tcl`` and ``flow/place.tcl``
  are unchanged.
- ``flow/settings.tcl``: ``sram_clock_lead`` and ``sram_clock_reach`` under
  their own label, ``# SRAM hold (flow/sram_hold.tcl)``, between the clock
  tree and repair settings.
- ``Makefile``: ``flow/sram_hold.tcl`` added to the prerequisites of
  ``6_1_tree.odb``.

Before and after
----------------

Sign-off figures are from ``signoff run ... --only timing`` on each layout,
the sram-margin figures from ``make sram-margin`` on that run's extraction,
the flow figures from ``final_func.figures`` and hold cells from
``scripts/hold_cells.py`` on ``final.v``. Times in ps.

==============================================  ===============  ===============
Figure                                          before           after
==============================================  ===============  ===============
Hold cells ahead of SRAM pins                   587              0
  coefficient / soft-bit SRAMs                  108 / 479        0 / 0
Hold cells in all (area)                        1,206 (101.4)    557 (45.6)
SRAM inputs below 4 ps before repair (FF)       215 of 906       0 (worst +5.2)
Sign-off hold at SRAM inputs, FF (margin 0)     +4.1             +3.7
  coefficient SRAMs                             +4.1             +24.8
  soft-bit SRAMs                                +12.6            +3.7
Sign-off hold at SRAM inputs, SS (margin 23)    +47.7            +54.6
Setup into the SRAMs, SS (margin 65)            +300.4           +290.2
Setup out of the SRAMs, SS (margin 65)          +475.3           +555.1
Sign-off setup, func SS                         +32.5            +31.0
Sign-off hold, func FF / SS, all endpoints      +4.0 / +18.1     +3.6 / +13.9
Flow setup, func SS / FF                        +27.2 / +209.4   +26.6 / +225.3
Flow hold, func FF / SS                         +4.4 / +15.8     +4.3 / +13.4
Flow setup, shift SS                            +1,655.1         +1,625.0
Cells, cell area um2                            29,207, 4,675.8  28,649, 4,626.8
Slew, load and fanout misses                    0                0
Port registers against the mean arrival         10.9             11.0
==============================================  ===============  ===============

The worst FF hold at the SRAM inputs is now at a soft-bit data pin
(``u_softbit_buf.u_high.u_macro/wd_in[66]``, unpadded), where repair's 4 ps
margin holds it like any other end; the coefficient SRAMs, where release 1.3's
+2.5 ps was, keep +24.8 ps. The worst setup paths at sign-off are in the lanes
(``g_lane[2].u_lane.im_re_q[17]``), before and after; no SRAM path comes
within 200 ps of the 65 ps margin. Sign-off passed parasitics, electrical,
corners, slack, constrained, exceptions, clocks and sdc on both layouts, and
``make equivalence-final`` passed on the after layout.

The four coefficient SRAMs' buffers hang on one node of the tree
(``clknet_2_0__f``) with 51 to 99 um of wire, which made that branch about 7
ps later at FF (the write bus's registers at 191.0 ps against 183.8 ps). Hold
cells ahead of logic, most behind input ports, rose from 171 to 270, while
those at flop D pins fell from 390 to 229.

A lead of 30 ps (``build/lead30``, flow figures only) overshot: no tree net
near the SRAMs gives 30 ps, so three SRAMs went to trunk nets up to 172 um
away (37 to 91 ps of lead), the read data out of the SRAMs took 128 hold
cells (772 in all), and flow setup fell to +17.2 ps. The lead stays at 20 ps.

What was run
------------

::

    make route-reports BUILD=build/before THREADS=4        # at 173e10b
    make route-reports THREADS=4                           # at b825e44, build/flow
    signoff run signoff/tomintoul.toml --only timing --out build/signoff-timing -j 4
    make sram-margin SRAM_PARASITICS=build/signoff-timing/parasitics
    make sram-margin-bad SRAM_PARASITICS=build/signoff-timing/parasitics
    make equivalence-final THREADS=4

For the before layout, sign-off read a copy of ``signoff/tomintoul.toml``
whose ``[files]`` name ``build/before`` (``-D`` sets only ``[vars]``), with
``--out build/signoff-timing-before``, and ``make sram-margin`` and
``sram-margin-hold-bad SRAM_BAD_CORNER=SS`` ran with ``BUILD=build/before``
and that run's parasitics. Release 1.2's layout (its rebuild from its own
commit, ``/var/cache/tomintoul/rel13/r12/tree``) and release 1.3's
(``/var/cache/tomintoul/rel13/flow``, at 1.0 GHz)
were read for the causes with timer sessions like ``scripts/hold_paths.tcl``'s
(the layout tool on ``6_1_tree.def`` or ``final.def``, the flow's libraries
and the func SDC at 909 ps); hold does not depend on the period.

Not checked
-----------

No whole sign-off was run, so power, IR drop, DRC, LVS, gate-level
simulation, the views and the abstract were not checked on the new layout.
The change was judged on one placement; the 1.0 GHz layout was not rebuilt.
The SRAM figures rest on the typical-only model and are estimates.
