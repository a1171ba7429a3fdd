=======================
Tomintoul-MD ECO 1
=======================

ECO 1 changes one rule of the unpacker's header check on the routed release
1.1 block, and the result is release 1.2. A slot may now read a coefficient
table that holds more bundles than its header's K.

From release 1.3 the change is part of the sources. ``eco/eco1.patch`` was
applied to ``rtl/``, ``model/`` and ``tb/`` and the cases regenerated, and
``make fold-check`` shows that the patch comes out of the sources of the fold
(commit 0cd5fe2) as release 1.1's, exactly, and goes back in with no fuzz.
Release 1.3 then added clock gates to the RTL, and ``make lockstep`` shows
its outputs equal to the fold's in every cycle. The ECO stage, its configuration and its physical checks named
below stay in release 1.2's commit (684c037). ``make release-1.2`` takes that
commit into ``build/r12/tree`` and runs its own make there, so the targets
below run as they did for release 1.2, and ``make release-1.2-signoff`` signs
off both of its configurations.

Request
=======

The weight-computation neighbor will write every coefficient table at a fixed
length, at least as many bundles as the header's K and up to 69, whatever the
slot's bandwidth (issue 15). Release 1.1 drops any slot whose K differs from
the number of whole bundles in its table, so with fixed-length tables it would
drop every slot whose K is below the table's length.

From release 1.2 a header is bad when K is 0 or greater than the number of
whole bundles in its table. With K no greater than that number the slot reads
bundles 0 to K-1, the later bundles are never read, and the whole table is
released with the slot as before. Every other rule stays as it was:

- K outside 1 to 69, R_last outside 1 to 4 and N_sym outside 1 to 14 are bad.
- A bad table (coef_last inside a bundle, or more than 69 bundles) drops its
  slot.
- A table with fewer whole bundles than K drops its slot.
- Tables are matched to headers in order.

The Tomintoul-MD specification (section Slots) and the Tomintoul-MD interface
(section Coefficient beats) state the rule as it holds from release 1.2.

Logic change
============

The change is one term of ``header_good`` in ``tmd_unpacker``.
``bundle_count`` is the header's K (``head_data[18:12]``) and ``use_bundles``
is the number of whole bundles that ``tmd_coef_mem`` counted in the table under
the use pointer. That count stops at 69, and ``use_bad`` is set for a table
that runs past it.

==============  =============================================================
Release         Count term of ``header_good``
==============  =============================================================
1.1             ``bundle_count == use_bundles``
1.2             ``bundle_count != 7'd0 && bundle_count <= use_bundles``
==============  =============================================================

A good table holds 1 to 69 bundles, so in release 1.1 the equality also kept K
within 1 to 69, and the header check had no range term for K. With the new
comparison the upper bound still follows, because K is no greater than a count
of at most 69. The lower bound does not, since 0 is no greater than any count,
so K = 0 needs the new term of its own.

Nothing else changes. The unpacker already stops a symbol's bundle reads at
``last_bundle`` (K-1) and goes back to bundle 0 for the next symbol, so
bundles K to 68 are written into the SRAMs and never read. The table is
released when the slot has drained, or at once for a bad header, exactly as in
release 1.1. For example, a 24-RB slot (K = 6, R_last = 4) over a 69-bundle
table in table B reads addresses 128 to 133 in every symbol and leaves 134 to
196 untouched.

Layout change
=============

The block was handed off, so the change is made in the metal layers of
release 1.1's routed database alone. ``make eco1-layout`` runs
``flow/eco1.tcl`` on ``build/flow/final.odb`` as ``make layout`` builds it and
writes the ECO's ODB, DEF, netlist, extraction and GDS to ``build/eco1/flow``.
No cell is added, removed, moved or resized, and the clock tree, pins, fill and
supply grid stay as they were.

Finding the logic
-----------------

The script finds everything it needs from the RTL's register names and the
spare-cell rules, and stops if a name is missing or matches more than once.
From ``u_unpacker.header_checked`` it walks back through the D pin's logic
cone (39 cells) to the registers. In that cone it takes, for each bit i of K:

- ``nK(i)``, the inverted output of ``u_unpacker.head_data[12+i]``,
- ``U(i)``, the cell that selects ``u_coef_mem.bundles[0][i]`` or
  ``bundles[1][i]`` by the use pointer (the table's count),
- ``e(i)``, the cell that compares ``U(i)`` with K, whose output drives a pin
  of one of the check's two AND5 cells.

Before it changes anything, the script evaluates ``U(i)`` and ``e(i)`` from
the Liberty functions of the cone's cells in all 16 cases of the use pointer,
the two table counts and K, and evaluates the new logic for all 16,384 pairs
of K and U. The equivalence check later proves the whole netlist.

New logic
---------

``le`` (K no greater than U) is a carry chain from bit 0, in which bit i passes
the lower bits' result when K and U agree there and otherwise gives U(i):
c(i+1) = e(i) c(i) + U(i) nK(i), with c(0) = 1. ``nz`` (K not 0) is a NAND
tree of the seven inverted K bits. The seven pins of the check's AND5 cells
that took the bitwise equality now take ``le`` and ``nz`` in turn, so the check
reads the mask, R_last, N_sym and table terms as before, and ``le`` and
``nz`` in place of the equality.

===========  ====  ======================================  ================
Signal       Role  Function                                Spare cell
===========  ====  ======================================  ================
c1n          nor   not c(1)                                spare_12_nor
e1n          inv   not e(1)                                spare_12_inv1
g1n          nand  not (U(1) nK(1))                        spare_12_nand
c2           oai   c(2)                                    spare_12_oai
c3           mux   c(3)                                    spare_08_mux
c4           mux   c(4)                                    spare_12_mux
c5           mux   c(5)                                    spare_21_mux
c6           mux   c(6)                                    spare_20_mux
c6n          inv   not c(6)                                spare_20_inv1
e6n          inv   not e(6)                                spare_20_inv2
g6n          nand  not (U(6) nK(6))                        spare_20_nand
le           oai   c(7), K no greater than U               spare_20_oai
k01          nand  K(0) or K(1)                            spare_07_nand
k23          nand  K(2) or K(3)                            spare_08_nand
k45          aoi   K(4) or K(5)                            spare_12_aoi
z03          nor   K(3:0) = 0                              spare_08_nor
k6           inv   K(6)                                    spare_20_inv4
z46          nor   K(6:4) = 0                              spare_20_nor
nz           aoi   K not 0                                 spare_20_aoi
===========  ====  ======================================  ================

The AO22 cells serve as muxes, as the spare-cell rules intend. An input that
the table does not name (the B pin of k45 and nz) stays on its group's tie
net, so the AOI21 acts as a NAND2.

Each cell is first taken from the free spare of its role nearest the check,
then moved to another free spare or swapped with a cell of its role while that
shortens the sum of the new connections (1,552 um before, 1,119 um after, as
Manhattan distances from driver to load). The cells came from five groups:
20 and 21 in the unpacker, 12 in the register file and 7 and 8 in lane 2, all
within 37 um of the check.

==========  ===========  ==========
Role        Used         Left
==========  ===========  ==========
nand        4            22
nor         3            23
aoi         2            24
oai         2            24
mux         4            22
inv         4            74
buf         0            52
flop        0            26
==========  ===========  ==========

Routing
-------

The router's incremental global route is opened before the rewiring, so it
notes every net whose pins change. The wires of those 45 nets are removed and
they are routed again on M2 to M7: the 19 new nets, the seven K bits, the
seven table counts, the seven equality outputs (which lost their AND5 pins)
and the tie nets of the five groups. Detailed routing ended with no
violation, and the DEF differs from release 1.1's in those 45 nets alone.
``build/eco1/flow/reports/eco1_nets.txt`` gives each net's pins and wire; the
19 new nets hold 231 um and all 45 hold 981 um, the longest being K bit 4
(``_00637_``, 67 um), which now also reaches group 21.

.. image:: eco1_nets.png

The rerouted nets around the header check, drawn by ``make eco1-image``: the
check and the K and count registers at the top left, groups 7, 8 and 12 below
and group 21 to the right.

Sign-off
========

``make signoff`` signs off release 1.1 as frozen and then ECO 1, whose
configuration ``signoff/tomintoul-eco1.toml`` includes the same locked limits,
names the patched design and testbench and the ECO's files, and compares the
ECO's layout with release 1.1's routed DEF in a frozen table. That table keeps
ports, placement, base layers, pins, pin order, outline and the clock tree,
and holds the supply layers above M7, while the signal layers M2 to M7 and
their vias may change. Goals bound the cells added, removed, moved and
resized to 0 and record the nets rerouted. With the release bars both
configurations gave SIGNOFF PASS (run release-1.2):

========================================  ===================  ===================
Figure                                    Release 1.1          ECO 1
========================================  ===================  ===================
Cells added, removed, moved, resized                           0, 0, 0, 0
Nets rerouted                                                  45
Setup, func, SS                           +38.5 ps             +38.5 ps
Hold, SS and FF                           +20.5 ps, +8.6 ps    +20.4 ps, +8.6 ps
Through the spare cells, setup SS, FF                          +222.8 ps, +581.7 ps
Through the spare cells, hold SS, FF                           +115.4 ps, +54.7 ps
Wire capacitance                          30.27 pF             30.39 pF
Power at TT, estimate                     60.0 mW              60.0 mW
IR drop, estimate                         1.20%                1.20%
DRC violations                            0                    0
========================================  ===================  ===================

The worst setup path through the spare cells runs from the use pointer through
the table count's select and the whole carry chain into ``header_checked``, and
the worst hold path from a table count through g6n and ``le``. The project's
equivalence step proves the ECO's netlist against the patched RTL, and fails
against the frozen RTL. The DRC draws of the ECO reached 15 of the 16 windows
that its rerouted nets cross. Window (14, 9), crossed only by K bit 3, was
never drawn (run record eco1-physical).

Verification of function
========================

Patched copy
------------

Release 1.1 (commit 82c201f) stays as it is in the checkout. The ECO's change
of the RTL, the model, the case generator and the testbench is kept as one
patch, ``eco/eco1.patch``. ``make eco-src`` copies ``rtl/``, ``model/``,
``tb/`` and ``tests/`` into ``build/eco1/src``, applies the patch with no fuzz
and refuses it on any reject, fuzz or offset, regenerates the cases in the copy
from the patched generator, and writes the copy's ``design.json``. That file
names the patched RTL, testbench, cases and model, keeps the checkout's
specification and constraints, and adds ``+cases=build/eco1/src/tests/cases/``
to every run, because the testbench runs from the project root. The sign-off
configuration ``signoff/tomintoul-eco1.toml`` reads it.

``make eco-src-bad`` applies the patch to two copies of release 1.1 with one
line of the unpacker altered, and must see both refused:

=========  ======================================================  ======================
Case       Alteration                                              Result
=========  ======================================================  ======================
context    one word changed in the last context line of the        Hunk #2 FAILED at 163
           header-check hunk
compare    ``use_bundles`` made ``use_bundles[6:0]`` in the        Hunk #2 FAILED at 163
           compared line
=========  ======================================================  ======================

Plain ``patch -p1`` with its default fuzz would have taken the first one
("Hunk #2 succeeded at 163 with fuzz 1").

Model and cases
---------------

The model's count rule is ``Table.holds`` (K no greater than the table's whole
bundles), and K = 0 stays a header fault of its own. The model's self-test has
five new streams (a longer table, a 69-bundle table, a short table after a
long one, a table one bundle short and K = 0) whose LLRs show which bundle
each subcarrier read. Two deliberately wrong models must fail them: one with
release 1.1's equality and one that accepts K = 0.

The new case ``tables`` (seed 808) holds twelve slots. Its tables alternate
between A and B, so slots 4 and 5 put a long table in A and a short one in B,
and slots 7 and 8 the other way round. The bundles past K are random bits, so
a read of any of them changes the LLRs.

====  ====  ======  =====  =============  ================================
Slot  K     R_last  N_sym  Table bundles  Outcome
====  ====  ======  =====  =============  ================================
0     1     2       2      69             48 LLR beats
1     4     3       2      69             360 LLR beats
2     68    4       1      69             3,264 LLR beats
3     69    1       1      69             3,276 LLR beats
4     2     1       1      69             60 LLR beats
5     2     4       1      2              96 LLR beats
6     5     2       1      4              dropped, 216 beats discarded
7     3     2       1      69             120 LLR beats
8     1     3       2      1              72 LLR beats
9     0     1       1      69             dropped, 12 beats discarded
10    3     1       2      69             100 LLR beats, ended short
11    2     2       1      2              72 LLR beats
====  ====  ======  =====  =============  ================================

Four slots of the release 1.1 cases had a table longer than K, and the
patched model gives them new expected output. Their stimulus is unchanged,
and no case was deleted.

========  ====  ===  =====  =============  ==================================
Case      Slot  K    N_sym  Table bundles  Release 1.2 outcome
========  ====  ===  =====  =============  ==================================
faults    4     2    1      3              60 LLR beats
resync    11    2    2      3              no beats, the next header follows
resync    14    1    1      2              12 LLR beats, 12 beats outside
resync    17    1    1      2              7 LLR beats, ended short
========  ====  ===  =====  =============  ==================================

The eight cases hold 114,966 subcarriers, against 107,419 in release 1.1.
The generator's coverage report finds every arithmetic corner it asks for,
and six slots over longer tables in ``tables`` and four in the older cases.

Testbench
---------

The testbench keeps its twelve runs. It takes the case folder from
``+cases`` (default ``tests/cases/``) and plans a slot as good when K is no
greater than its table's whole bundles. The run ``test=faults`` plays
``tables`` after ``faults`` with both inputs at full pace and checks the
6-cycle spacing inside each slot. The run ``test=outside`` plays it after
``faults`` with extra beats outside every slot and llr_ready in random
segments.

==============================  =========================  ====================
Check                           Release 1.2 (patched)      Release 1.1
==============================  =========================  ====================
Testbench runs                  12 of 12 pass              12 of 12 pass
Simulated time, all runs        908 us                     813 us
Run test=faults, test=outside   53 us, 79 us               6 us, 31 us
Lines covered                   371 of 373 (99.5%)         371 of 373 (99.5%)
Branches covered                175 of 176 (99.4%)         175 of 176 (99.4%)
Mutants, default draw           29 of 30, control 20/20    29 of 30, 20/20
Mutants, ``--seed 2``           29 of 30, control 19/20    29 of 30, 19/20
==============================  =========================  ====================

The line and branch not reached are the guard of the register file's
write-port assertion, as in release 1.1. The patched testbench was also run on
release 1.1's RTL by hand: test=workload passed, and test=faults,
test=outside and test=resync failed, the first at "coefficient beat 58 taken
while both tables are in use" when release 1.1 released the longer table of
slot 4 at once.

Deliberate faults
-----------------

Two faults in the new comparison are listed in the ECO's sign-off
configuration, each a patch of the copy's unpacker in ``eco/faults/``. Both
must make the testbench fail.

==================  ===================================  ==========================================
Fault               Change                               First failure
==================  ===================================  ==========================================
less_than           ``<=`` made ``<``                    every run. test=workload: "BENCH FAIL
                                                         cycle 617 (workload, case workload): 261
                                                         subcarriers taken beyond the LLR output"
k_zero              ``bundle_count != 7'd0`` dropped     test=faults, test=outside and
                                                         test=resync. test=faults: "BENCH FAIL
                                                         cycle 2283 (faults, case faults): LLR
                                                         beat 281 offered before its sample beat
                                                         647 was taken"
==================  ===================================  ==========================================

The k_zero fault is first met at a K = 0 header of the ``faults`` case. Played
alone in place of it, ``tables`` fails too, at its slot 9 (K = 0 over 69
bundles).

Mutant survivors
----------------

The ECO changes no logic that the survivors touch, and they are the ones of
release 1.1, for the same reasons.

========  ======  =============  ===========================================================
Draw      Mutant  Module         Why no test sees it
========  ======  =============  ===========================================================
default   19      tmd_combine    multiplies the index of the s1 slicer limit by 10 instead
                                 of 2, and the simulator keeps only the index bits that the
                                 8-bit field needs, which gives back the original field for
                                 every mask
seed 2    24      tmd_unpacker   inverts the flag that waits for a bundle's gains, so it
                                 toggles where it should hold. The gains load exactly 25
                                 cycles after the flag is set, where the toggling flag
                                 reads as set, so every bundle is read in the same cycle
seed 2    91      tmd_sequencer  loads the lanes' pass-2 coefficient registers in every slot
                                 of the frame but slot 4. The read register changes only at
                                 slot 4 of a frame whose pass-2 subcarrier belongs to the
                                 same bundle, so the lanes multiply by the same coefficients
========  ======  =============  ===========================================================

Running it
----------

In release 1.2's commit, ``make eco-verify`` runs the bad cases of the patch, the patched model's
self-test with the coverage report of the cases, the testbench with coverage
and mutants (``signoff run signoff/tomintoul-eco1.toml --only
lock,design,bench,coverage,mutants``) and the two faults (``--only
lock,design,bench,faults``). Continuous integration runs it after the checks
of release 1.1. ``make eco-bench`` runs only the testbench. On main, the
testbench runs on the folded sources (``make mutants``), and ``make
eco1-faults`` plants the two faults in the folded unpacker
(``tests/faults``), where the block's configuration lists them.
