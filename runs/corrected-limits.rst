Corrected limits
================

The specification's limits were corrected after trial synthesis. The cell
ceiling is now 52,000, twice the corrected estimate of about 26,000 cells at
synthesis, and a goal holds the die to the frozen outline (29,617.0 to
29,617.5 um2, the 298.08 by 99.36 um die). The planned size in the
specification's Size section was corrected to match, so the pending row
planned_cells went away and signoff/pending is empty.

This run is ``signoff run signoff/tomintoul.toml -j 8 --record`` in the
working tree at commit dd69f82 (before the recorded figures were committed),
beside the locked limits, so the lock check applied. The layout is the one of
run spare-cells, rebuilt in build/flow by ``make layout`` from the committed
flow and equal to it byte for byte. It took 28.7 minutes, with further DRC
draws running beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
            note: the design has 25389 of the 52000 cells planned
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tomintoul: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was renewed because the spare cells moved the cell area by 2.4%,
past the record's 2%. ``make scripts-signoff`` and ``make views-check`` then
passed on the same layout.

SRAM-path margin
----------------

The specification keeps 65 ps of setup slack beyond sign-off on every path
into and out of an SRAM, because the SRAM model is typical-only. Until now
this was shown only at first placement with an ideal clock (399 ps in, 596 ps
out). The new project script ``scripts/sram_margin.tcl`` times the signed-off
layout with sign-off's own SS and FF parasitics, the propagated clock, 5% OCV
and the SRAM's 10% derate, one corner per session, and fails below the margin
or on any negative hold. ``make signoff`` runs it, and ``make sram-margin-bad``
shows it failing on constraints with 465 ps of setup uncertainty on the SRAM
clock pins. Its figures agree with sign-off's per-endpoint slacks to 0.05 ps.
On this layout (figures are estimates on the typical-only SRAM model):

=====================  =========  ========  ===========  ==========  =========  =========
SRAM                   Address    Enable    Write data   Read data   Hold, SS   Hold, FF
=====================  =========  ========  ===========  ==========  =========  =========
coefficient 0          455.1      424.7     677.4        662.8       63.7       13.5
coefficient 1          456.7      400.5     657.6        665.5       64.8       13.9
coefficient 2          457.8      412.8     649.2        671.7       69.0       18.0
coefficient 3          402.3      426.5     646.9        655.8       64.8       16.8
coefficient 4          428.1      466.4     643.3        664.7       67.8       18.4
soft-bit high          478.6      559.4     686.1        592.7       76.1       16.4
soft-bit low           478.2      558.3     678.5        581.6       83.8       19.1
=====================  =========  ========  ===========  ==========  =========  =========

Setup columns are the worst slack at SS in ps, into the SRAM by pin group and
out of it to the capturing registers. The worst path in is 400.5 ps (enable
of coefficient SRAM 1) and out 581.6 ps (soft-bit SRAM low to the output
stage), so every SRAM path keeps the margin by more than 300 ps and nothing
needed a fix. The thinnest hold is 13.5 ps at FF on coefficient SRAM 0's
write data.

Further draws
-------------

The mutants check drew again with ``--seed 2``: 29 of 30 caught over all
modules and 19 of 20 in control logic. The two survivors, 24 (the unpacker's
awaiting_gains flag inverted) and 91 (the lanes' pass-2 coefficient load
decoded on the wrong slot), change nothing at the ports for any legal input.
A lockstep simulation of each mutated netlist against the RTL, over the bench
runs and about 5 million random cycles each with 1,350 resets, found no
difference at any port. The README lists them with the reason (Tests). The
default draw still gives 29 of 30 and 20 of 20.

The DRC draws are in their own record (DRC draws).
