=======================
Tomintoul-MD ECO 1
=======================

ECO 1 changes one rule of the unpacker's header check on the routed release
1.1 block, and the result is release 1.2. A slot may now read a coefficient
table that holds more bundles than its header's K.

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
write-port assertion, as in release 1.1. We also ran the patched testbench on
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

``make eco-verify`` runs the bad cases of the patch, the patched model's
self-test with the coverage report of the cases, the testbench with coverage
and mutants (``signoff run signoff/tomintoul-eco1.toml --only
lock,design,bench,coverage,mutants``) and the two faults (``--only
lock,design,bench,faults``). Continuous integration runs it after the checks
of release 1.1. ``make eco-bench`` runs only the testbench.
