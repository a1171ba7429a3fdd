Release 1.7 testbench
=====================

Release 1.7 opens the locked testbench for two cases that close known
misses. The case ``discards`` lets the discarded beats of an overlong table
meet bundle reads of the table in use, so that ``write = pop`` in the
coefficient memory (drawn with seed 3, and a survivor until now) shows in
llr_data. The case ``release`` ends slots at an early header while both
tables are complete and coefficient beats are offered, and the testbench
checks the edge at which coef_ready rises against the interface description
(design review notes, R41 and R42). Both join test=faults. No RTL changed,
and the workload run, its stimulus and its FIGURE lines are as before.

Unless a run names another commit, the runs below were made at commit
93f6f8f, which added the cases.

Table release at the ports
--------------------------

The interface description, section Table release, was written before the
testbench changed. We derived it from the specification's schedule, not from
the RTL:

- A subcarrier admitted in slot 5 of frame A is read by pass 1 in frame A+1,
  its residual is written in slot 1 of frame A+3 (cycle 13 of the
  cancellation loop), pass 2 reads it in frame A+3, z_w0 and z_w1 are written
  in frame A+4, and the demapper reads its context in frame A+5
  (specification, sections Register file and schedule and Cancellation
  loop). The soft-bit write follows the demapper read by the same number of
  cycles for every subcarrier, so the last admitted subcarrier of a slot is
  also the last one written, and at most one slot is in the datapath.
- A good slot releases its table when that write happens, whether it ended
  at its count or at an early header (specification, section Admission and
  flow control, and the interface description, section Requests that meet).
  Call that edge W.
- With llr_ready high the output stage and the FIFO are empty when the write
  lands, so the FIFO read is issued in the next cycle (edge W+1), and the
  output stage captures the SRAM's rd_out in the cycle after the read
  (specification, section Memories). The last LLR beat is therefore first
  offered after edge n = W+2.
- coef_ready is low while the table to fill is complete (interface
  description, Requests that meet). With both tables complete, the table to
  fill is the one in use. After edge W it is free, and with one beat waiting
  the two-entry skid buffer has room, so coef_ready is high after edge n-2 and
  the next beat transfers at edge n-1.

The statement holds the backlog to one waiting beat, which is what a stream
that offers a beat at every edge leaves. Two waiting beats (a bundle read that
delays the second table's last write) are not stated and not checked.

The RTL agreed on both levels, so neither side changed. The check applies to
every good slot with LLR beats whose release finds both tables complete, one
beat past the second table's coef_last taken by edge n-3, llr_ready high since
its case started and the coefficients at full pace. On the clean RTL it judged
46 releases in five runs, the same on both RTL sets, and every one rose after
edge n-2:

==============  ===========================  ===================
Run             Cases                        Releases checked
==============  ===========================  ===================
test=mods       mods                         6
test=sizes      sizes                        2
test=faults     faults, tables, discards,    8, 7, 3 and 6
                release
test=outside    mods (before the throttled   6
                cases)
test=resync     resync                       8
==============  ===========================  ===================

Seven of them end at an early header (four in release, one in faults, two in
resync), the rest at their count. The case release must have all six of its
planned releases checked, or test=faults fails, so a change that breaks the
backlog cannot turn the check into a silent skip.

Testbench changes
-----------------

- The generator writes two new cases, committed with it. ``discards`` plays
  two rounds: a 14-symbol slot of K = 1 reads bundle 0 every 72 cycles while
  the next table, of 156 bundles, is written, and its 435 discarded beats pop
  one an edge. Table A is in use in the first round and table B in the
  second, and each round's table is bad, so its header drops its slot.
  ``release`` has eight slots with tables of one to four bundles and one of
  69, five of them ended at an early header (after 40, 1, 20, 150 and 30
  beats).
- The testbench keeps the history of coef_ready and of the beats taken over
  the last eight edges, and judges each slot's release when its last LLR beat
  is first offered. Nothing that it checked before was changed or dropped.
- test=faults plays ``discards`` and ``release`` after its resets, with
  check_spacing on both. The workload run is untouched.

A probe outside the project (a bound module that printed the coefficient
memory's read, pop and beat counter, not committed) showed on both RTL sets
six reads with a discarded beat popping in each round, at beats 2, 4, 1, 3, 0
and 2 of their bundle in the first round (address 0) and 3, 0, 2, 4, 1 and 3
in the second (address 128). So a beat of every SRAM of the 3:1 block pops
during a read, and in the wide-SRAM derivative the beats of lanes 1 and 3,
which write the pairs, and of SRAM 4 meet a read in both rounds.

Planted faults
--------------

The faults are sign-off [[fault]] rows with ``fails = "bench"``, and ``make
bench17-faults`` runs ``signoff run ... --only lock,design,bench,faults`` for
both levels, each with its own folder. The faults check also plants ECO 1's
two faults. Both runs passed, 5 of 5 faults caught on each level, in 125 s
together (the faults check itself 51 s and 46 s):

========================  =========================  ====================================================
Fault                     Levels                     First failure
========================  =========================  ====================================================
write = pop, 3:1 memory   tomintoul                  test=faults, case discards: LLR beat 84 (sample
                                                     beat 85) differs
write = pop, wide-SRAM    tomintoul_w256             test=faults, case discards: LLR beat 96 (sample
memory                                               beat 97) differs
table released one        both                       test=mods: slot 0: last LLR beat offered after
cycle early                                          edge 633, coef_ready 1 after edge 630 and 1 after
                                                     edge 631, expected 0 then 1
table released one        both                       test=mods: slot 0: last LLR beat offered after
cycle late                                           edge 633, coef_ready 0 after edge 630 and 0 after
                                                     edge 631, expected 0 then 1
========================  =========================  ====================================================

Each ``write = pop`` patch fails only on its own level and passes the other,
and only test=faults catches it, in the case discards. The release faults
fail test=mods, sizes, faults, outside and resync. The early release needs the
demapper's next write enable, so its patch adds that signal to the demapper,
the unpacker and the top. In a copy of the testbench that plays only the case
release (not committed), each release fault failed all six of its checked
releases and the clean RTL passed.

Bench time and the workload figures
-----------------------------------

``signoff run signoff/tomintoul.toml -j 4 --only lock,design,bench`` and
the same for the wide-SRAM level, before (at 9ee73c9) and after (at 93f6f8f):

==================  ===============  ==========  =================  ===============================
Level               Run              Bench       Simulation of the  Workload run
                                                 twelve runs
==================  ===============  ==========  =================  ===============================
tomintoul           before           pass, 13 s  2.81 s             FIGURE subcarrier_cycles 6.000
tomintoul           after            pass, 14 s  3.80 s             FIGURE subcarrier_cycles 6.000
tomintoul_w256      before           pass, 13 s  3.23 s             FIGURE subcarrier_cycles 6.000
tomintoul_w256      after            pass, 14 s  4.01 s             FIGURE subcarrier_cycles 6.000
==================  ===============  ==========  =================  ===============================

The bench column is the check's own time, compiling included, and the
simulation time is sign-off's figure rtl_simulation_s, against the design
file's 40 s. The machine ran other jobs beside these, so the times move
from run to run. On the 3:1 level test=faults went from 0.17 s to 0.21 s of
simulated wall time. The workload run's log is the same line for line before
and after, apart from the simulator's own time and the testbench line of
its $finish, on both levels.

``make ci`` (with ``make cases-check``, ``make model-test`` and ``make
fold-check``) passed at a8c7c08, whose RTL, model, testbench and cases are
those of 93f6f8f. There ``make lockstep`` found every output equal to 0cd5fe2 over the twelve bench
runs (test=faults 59,267 cycles) and four random runs, and ``make
lockstep-w256`` found the derivative equal to the 3:1 RTL over the twelve
bench runs and twelve random runs.

Mutants
-------

``signoff run ... --only lock,design,bench,coverage,mutants`` with its own
folder for each level and draw, at ``-j 4``, 98 to 151 s each:

==============  =======  ==================  ==============  ==============  ======================
Level           Draw     Lines, branches     All modules     Control logic   Survivors
==============  =======  ==================  ==============  ==============  ======================
tomintoul       default  99.46%, 99.39%      29 of 30        20 of 20        19
tomintoul       seed 2   99.46%, 99.39%      29 of 30        19 of 20        27, 91
tomintoul       seed 3   99.46%, 99.39%      30 of 30        20 of 20        none
tomintoul_w256  default  99.47%, 99.40%      29 of 30        20 of 20        20
tomintoul_w256  seed 2   99.47%, 99.40%      29 of 30        19 of 20        27, 91
tomintoul_w256  seed 3   99.47%, 99.40%      30 of 30        20 of 20        none
==============  =======  ==================  ==============  ==============  ======================

The seed-3 draw at 9ee73c9, before these changes, caught 29 of 30 on both
levels.
Its survivor was mutant 30, ``'!discard' stuck at 1, in the logic of
u_coef_mem.write`` (``write = pop``). At 93f6f8f test=faults catches it on
both levels.

The survivors are those listed before, under their numbers in this draw:

- 19 (20 in the derivative's draw) inverts bit 3 of the index constant of
  the s1 slicer limit in tmd_combine. The simulator keeps only the index
  bits that the 8-bit field needs, which gives back the original field for
  every mask, so no stimulus shows it.
- 27 (24 in earlier draws) inverts the unpacker's awaiting_gains flag. The
  demapper loads a bundle's gains 25 cycles after the flag is set, and at
  that odd distance the toggling flag reads as set, so every bundle is still
  read in the same cycle.
- 91 decodes the lanes' pass-2 coefficient load in every slot but slot 4.
  The read register changes only when a header is taken or at slot 4 of the
  frame in which the demapper loads a bundle's first gains, and the
  subcarrier in pass 2 then belongs to the same bundle, so the lanes keep the
  same coefficients.

None of the three can be seen at the ports. For 27 and 91, lockstep runs of
the mutated netlists against the RTL showed no difference at any port (run
record Corrected limits). They stay listed misses. The lines not covered are
the register file's write-port assertion (lines 82 and 83), which no input
can reach.

Not run, and weaknesses
-----------------------

- gatesim was not run with the new cases. It needs the synthesized and final
  netlists, and runs with a whole sign-off.
- The release check covers a backlog of one waiting beat, llr_ready high for
  the whole case and coefficients at full pace. Runs with gaps, back-pressure
  or resets in the middle judge no release (test=gaps, carrier, backpressure,
  mixed, reset_ports and reset_backpressure), and neither does a release with
  no subcarrier in flight when the early header comes.
- The overlap of discarded beats with bundle reads in ``discards`` rests on
  the admission timing, which the testbench cannot see. It was shown by the
  probe and by the planted faults, not by a check of its own.
- The early-release fault adds a port to the demapper, so it tests a
  release one cycle early through a changed interface between units, not a
  one-line mistake.
- ``make eco1-faults`` runs the 3:1 configuration's faults check, so it now
  also plants the three new faults of that level.
