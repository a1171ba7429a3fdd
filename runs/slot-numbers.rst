Slot numbers and early headers
==============================

Review findings R23 and R24 changed the RTL after the freeze. A dropped slot
gave the decoder no sign at the port, so it took the next slot's LLRs for the
dropped one's. A front end that sent too few beats made the slot take the next
header and 11 of its beats as samples, and the rest of that slot was lost. The fix
added llr_slot, a 4-bit slot number that every header advances and every LLR
beat carries, and a header now always ends a good slot. The unpacker counts
subcarriers between admission and the soft-bit write, and releases the table
when that count reaches zero. This replaces the last-subcarrier flag that ran
through the sequencer and the demapper. The outline stayed frozen, and the four
new pins joined the ``llr_`` group on the south edge.

Testbench before the RTL change
-------------------------------

The new resync case was run on the RTL as it stood. The run failed at LLR
beat 91,884, just after the short slot, and the faults run failed too. After
the change all twelve runs passed. The old faults run had passed with a
header-flagged beat inside a good slot, so the old design did not stall the
sample input as the plan would have, but it lost the following slot.

Sign-off from a clean checkout
------------------------------

``make signoff`` in a fresh clone of commit f1e1960 took 24 minutes. Every
check passed but one::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 220, recorded as 214 (within 0.02)
    SIGNOFF FAIL tomintoul (not signed off): 27 passed; failed: record

The reset's exception (set_max_delay from rst_n, which reaches the reset
registers through the test-mode bypass) now ends on three more registers in
each mode. Four in-flight count bits and four slot-number bits came in, and the
five last-subcarrier flags went out. The change was expected, so the record
was renewed by a sign-off run with ``--record`` on the same build.

=====================================  ==================  ==================
Figure                                 fd7c3d4 (before)    f1e1960 (after)
=====================================  ==================  ==================
Setup at SS, func                      +36.9 ps            +40.9 ps
Hold at FF                             +9.2 ps             +8.6 ps
Port-register skew                     4.6 ps              9.6 ps
Cells synthesized / routed             25,463 / 31,960     25,398 / 31,226
SLVT share                             8.1%                11.4%
Power, workload at TT (estimate)       60.0 mW             59.7 mW
Static IR drop (estimate)              1.20%               1.20%
Register file area                     542.6 um2           540.0 um2
Register file read slack, SS / FF      +666.5 / +814.2 ps  +673.9 / +818.1 ps
Excepted endpoints                     214                 220
RTL simulation, all runs               1.4 s (11 runs)     4.4 s (12 runs)
=====================================  ==================  ==================

``make signoff`` in a fresh clone of commit d8b1951, which holds the renewed
record, then gave SIGNOFF PASS with the same figures in 24 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomintoul: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked limits beside
it to compare with. In the working checkout it passed.

The project's scripts passed on this build (8 chains of 693 to 694 flops, 758
shift cycles, loop 14 cycles) and each failed on its broken input again. Paths
that touch an SRAM, the power and the IR drop rest on the SRAM's typical-only
model and are estimates. The rtl check is still not a full proof: 796 of
17,905 compare points rest on 20,000 random cycles.
