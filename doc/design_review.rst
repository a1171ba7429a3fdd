=============================
Tomintoul-MD design review
=============================

Before design work the plan was reviewed by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through ordinary operation, limits and mode changes, and the budgets, and
reported only faults they could show. Each fix below is as built in the
Tomintoul-MD specification or the Tomintoul-MD interface, in the section named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Subcarrier 5 is written in frame 4, frame 5 is empty, and subcarrier 6
       is put in context 2 by its count. Pass 1 reads context 2 in frame 6
       before it is written, and every later subcarrier is one context off.
       About 45% of frames are empty at the 100 MHz carrier's rate.
     - serious
     - Contexts follow the frame counter. In frame f the unpacker writes
       context (f+1) mod 4, and a valid bit and a bundle-start flag travel
       with each context (specification, section Register file and
       schedule).
     - ``test=gaps`` (random input gaps) and ``test=carrier`` (samples at the 100 MHz carrier's rate)
   * - R2
     - A 273-RB carrier is 68.25 bundles. Counting whole bundles of 48, the
       block expects 3,312 subcarriers a symbol against 3,276, and 504 beats a
       slot are missing.
     - serious
     - The header carries rlast, the RB count of the last bundle (1 to 4), so
       a symbol has 48 (K - 1) + 12 rlast subcarriers (interface, section
       Header, and specification, section Slots).
     - ``test=sizes`` (1 RB and 4 RB slots) and ``test=workload`` (273 RB)
   * - R3
     - With llr_ready registered, the beat taken at the edge after ready rose
       is presented again, and the beat presented as ready fell is
       overwritten.
     - serious
     - llr_ready drives the output stage's load enables in its own cycle,
       with about 540 ps for the enable tree. smp_ready and coef_ready stay
       registered (specification, section Ports and handshakes).
     - ``test=backpressure`` (random llr_ready, every beat checked once and
       in order)
   * - R4
     - The block alone is reset while slot k runs on table A, B holds slot
       k+1 and the neighbor offers slot k+2's first beat. Slot k+2's table
       goes into A and the next header runs on it. A reset mid-table rotates
       every bundle word, a rejected header keeps its table, and coef_last at
       beat 50 gives a 10-bundle table that a 69-bundle header accepts.
     - serious
     - A reset empties both tables and the neighbors restart their streams
       with it. Each table records its whole-bundle count, the beat count
       restarts after every coef_last, and a bad header, a count mismatch or
       a table ending inside a bundle drops the slot and releases its table
       (specification, sections Admission and flow control and Reset).
     - ``test=faults`` (bad headers and tables, then resets mid-table and mid-slot) and ``test=mixed`` (reset at a random beat)
   * - R5
     - rst_n is sampled low at edge 1 and the synchronized reset is high from
       edge 2, but the ready and valid flops clear only at edge 3. A beat
       transfers at edge 3 into logic that is being reset, and one LLR beat
       leaves in reset.
     - serious
     - smp_ready, coef_ready and llr_valid are forced low in the cycle the
       synchronized reset asserts. The first input transfer after a reset can
       complete at the third edge after rst_n is sampled high (interface,
       section Reset).
     - ``test=reset_ports`` (reset with valid and ready high on all three
       ports, and an access in the first cycle after reset ends)
   * - R6
     - With llr_ready low and the output stage full, the stage's clock gate is
       closed during reset, so llr_valid stays high and a stale beat leaves
       afterwards. Context valid bits behind a register-file gate survive a
       reset while the input is stalled.
     - serious
     - Control, valid and count registers are never gated, and a gate whose
       group holds a reset register has the reset in its enable
       (specification, section Clocks and test).
     - ``test=reset_backpressure`` (reset under output back-pressure)
   * - R7
     - With the clock trunk fed from the west end (about 0.4 ps/um at SS), the
       ``coef_`` registers arrive 22 to 80 ps early and the gated ``llr_`` registers
       67 to 120 ps late against the mean, outside the 50 ps window.
     - serious
     - The clock is carried to the centre of the strip and fans out through a
       balanced tree with a skew bound. Port registers are never gated
       (specification, section Clocks and test).
     - The sign-off command's clocks check of port-register arrival at SS and
       FF (second sign-off run: port-register skew 4.6 ps, clock skew 13.0 ps),
       and the port arrivals recorded after the tree (run First route)
   * - R8
     - The slicer clamped only to 15, so a QPSK output of 600 sliced to 3 and
       regeneration subtracted 3H.
     - minor
     - Each decision is clamped to its layer's largest level (1, 3, 7 or 15),
       in the reference model too (specification, section Slicer).
     - ``test=mods``, against the reference model
   * - R9
     - Choosing the older full table picks the running slot's table again in
       the steady state.
     - minor
     - Alternating fill and use pointers (specification, section Slots).
     - ``test=sizes`` and ``test=gaps`` (consecutive slots on both tables)
   * - R10
     - Fetching bundle k+1 as soon as pass 1 loads bundle k gives
       regeneration, pass 2 and the demapper the wrong bundle.
     - minor
     - Bundle k+1's word is read only after the demapper has loaded bundle
       k's gains (specification, section Bundles).
     - ``test=workload``
   * - R11
     - Pass 2's row 1 and the demapper's last layer run into the next frame,
       so a coefficient load at the frame start changes coefficients under
       work in flight.
     - minor
     - Each phase loads in its own first read slot of the bundle, and the
       lanes capture the coefficient with the operand (specification, section
       Bundles).
     - ``test=workload``
   * - R12
     - 32-to-1 read ports cost about 3,600 multiplexer equivalents that no
       read uses, and add three levels to the loop's read path.
     - minor
     - Lane port a is 4-to-1 over the contexts, and the demapper port selects
       words 4 to 7 (specification, section Register file and schedule).
     - By construction, no separate test
   * - R13
     - Saturation to -32 to 31 is asymmetric, and a decoder that negates -32
       gets -32.
     - minor
     - LLRs saturate to -31 to 31 (specification, section Demapper).
     - ``test=mods``, against the reference model
   * - R14
     - The kit SRAM drives rd_out for one cycle only, so a read into a busy
       output stage is lost.
     - minor
     - The output stage captures rd_out in the next cycle, a read starts
       only with room counting reads in flight, and the demapper's write has
       priority (specification, section Memories).
     - ``test=backpressure``
   * - R15
     - The coefficient fan-out runs up to about 260 um, not 150 um, and every
       bit crosses SRAMs on M6.
     - minor
     - SRAM a holds lane a's coefficients and SRAM 4 the rest and the gains,
       so each read register feeds one lane (specification, section
       Coefficient word).
     - The global-route stage, which fails on any overflow and reports M6
       use over the SRAMs (run First route: 15.7% overall, 29.6% over
       SRAM 4)
   * - R16
     - A 10% derate on the typical-only SRAM model covers about a third of the
       SS slowdown of the cells (1.38 to 1.40 times TT).
     - minor
     - 60 ps of slack is kept beyond sign-off on SRAM paths, and their figures
       are marked as estimates (specification, section Timing budgets).
     - No separate test, the margin is read from the SS timing report
   * - R17
     - 7,000 um2 of cells matches about 52,000 cells, not the 34,000
       estimated, so the outline was too large.
     - minor
     - About 5,000 um2 of cells and a core of about 292 by 98 um, fixed from
       the measured netlist at RTL freeze (specification, section Outline).
     - ``scripts/check_floorplan`` (utilization and outline)
   * - R18
     - West pins at mid-height land on SRAM 0's M1 to M4 obstruction.
     - minor
     - The west pins are placed in the strip above the coefficient SRAMs
       (specification, section Placement of units).
     - ``scripts/check_floorplan`` (pin sides)
   * - R19
     - M6 and M8 are both horizontal, so without M7 straps the upper grid is
       not joined to the lower one.
     - minor
     - Sparse M7 straps join M6 to M8 (specification, section Power grid).
     - The sign-off grid and IR-drop checks (second sign-off run: both rails
       in one piece, 1.20% static drop, an estimate)
   * - R20
     - Two soft-bit SRAMs facing the same way have no channel for the pins of
       one of them.
     - minor
     - A channel is kept beside each pin side (specification, section
       Placement of units).
     - ``scripts/check_floorplan`` (keep-outs)
   * - R21
     - The plan gave the wrong reason for forbidding another loop stage. One
       more stage fits 15 cycles but moves the residual write into slot 2,
       onto a weak filter output.
     - minor
     - The reason is given as the collision on write port 1 (specification,
       section Cancellation loop).
     - The cancellation loop test (``tests/loop``) and the register file's
       write-port assertion
   * - R22
     - SRAM inputs need about 50 ps of hold at FF, three to four buffers each,
       which cost 75 to 100 ps of setup at SS.
     - minor
     - The hold buffers are placed on the coefficient write bus before it fans out
       to the five SRAMs (specification, section Placement of units).
     - Sign-off setup at SS and hold at FF (second sign-off run: +36.9 ps and
       +9.2 ps; SRAM paths are estimates)

A second reading of the plan, after the first sign-off, found R23 and R24.
Both held for the plan as written. Their fixes add the llr_slot port and
change how a slot ends, and the specification and the reference model were
changed before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Slots 5 and 6 are both 273 RB by 14 symbols (45,864 beats each). Slot
       5's header disagrees with its table's bundle count, so the slot is
       dropped and its beats are discarded. The next LLR beat is slot 6's
       first, and nothing on the port marks it, so the decoder takes slot 6
       as slot 5 and stays a slot behind until a reset.
     - serious
     - Every header takes a slot number, 0 for the first after a reset and
       one more, modulo 16, for each later header, good or bad. Every LLR beat
       carries its number on the new llr_slot port, stored with the beat in
       spare bits of the soft-bit SRAMs. A dropped slot shows as a skipped
       number (interface, sections Header and Soft-bit beats).
     - ``test=resync`` (the case itself, and the number wrapping past 15),
       ``test=faults`` (every kind of dropped slot), and the slot number of
       every beat in every run
   * - R24
     - A header for one RB and 14 symbols (168 beats) is followed by only
       156 beats and the next header. The slot waits for 12 subcarriers that
       never come, the header waits for the slot to drain, and smp_ready
       stays low until a reset. The coefficient port stops too once the other
       table is full. The first specification avoided the stall by taking a
       header inside a slot as a sample, but the short slot then took the
       next header and 11 of its beats, and the rest of that slot was
       discarded.
     - serious
     - A beat with smp_header high always ends a good slot. The admitted
       subcarriers drain with the slot's number, the table is released once
       a count of subcarriers in flight reaches zero, and the header is then
       taken. Beats past the slot's count are discarded (specification,
       section Admission and flow control).
     - ``test=resync`` (the case itself, a slot with 30 beats too many, a
       header straight after a header, a slot ended two beats into its second
       bundle, and a watchdog on the sample stream), ``test=faults`` (a
       header-flagged sample inside a good slot)

The plan of the 1.1 GHz speed grade (release 1.4) was read in the same way
and found R25 to R29. None changes the architecture. The speed grade keeps
the loop, the register file's ports and the lanes' pipeline, so its fixes are
budgets, bars and the way the release is run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The SRAM's hold constraint of about
       50 ps comes from its typical-only model, and the SDC's 10% derate
       scales cell delays, not that check. Scaled by the cells' own corner
       ratios it is about 70 ps at SS, so a layout trimmed to +10 ps of SS
       hold at an SRAM pin passes sign-off and misses the scaled check by
       about 10 ps.
     - serious
     - SRAM input pins keep a hold margin beyond sign-off at SS and at FF,
       derived from the kit's corner ratios (specification, section Timing
       budgets).
     - ``make sram-margin`` (hold at every SRAM input pin at SS and FF
       against those margins) and its bad case, under ``make signoff``, run
       release-1.4
   * - R26
     - The first placement must stay within 52% plus or minus 2% utilization
       on the frozen core. Release 1.3 placed at 53.3%, about 190 um2 short
       of the bound, so a cell-area bar of 4,900 um2 would let synthesis at
       909 ps fail that check with every other bar met.
     - serious
     - The cell area bar of the speed grade is 4,800 um2, and the
       first-placement check stays the bound on growth from synthesis and
       RTL.
     - the goal ``cell_area_um2`` at most 4,800 in the sign-off
       configuration, and ``make utilization-outline`` under ``make
       signoff``, run release-1.4
   * - R27
     - A bar listed as missed makes the release run fail, and a fall-back to
       1.0 GHz that left the period goal in the configuration would fail
       release 1.3's own sign-off.
     - serious
     - A listed miss means the README says that the release is not signed
       off. If 909 ps were missed, the period goal would leave main's
       configuration and main would stay at 1.0 GHz.
     - the goal ``period_ns`` at most 0.909 in the sign-off configuration,
       and the release run's verdict, run release-1.4
   * - R28
     - Any RTL stage of four bits or more breaks chains of 693 to 694 flops.
     - minor
     - Eight chains on the same ports, balanced within one flop, holding
       every flop but the spares.
     - ``make scan-shift`` (chain lengths and a flush of every chain) under
       ``make signoff``, run release-1.4
   * - R29
     - The record check holds period, slack and power within 2% of the
       recorded figures, and the period moves by 9.1%.
     - minor
     - The record is renewed with ``--record`` on the final layout before
       the clean release run.
     - ``runs/signoff.csv`` renewed from the final layout, and the check
       ``record`` of run release-1.4
   * - R30
     - The flow's margins (2.16 um at top and bottom, twice that at the sides
       for 2:1) around a 233.28 x 116.64 um core give a die of 29,262.6 um2,
       below the locked 29,320 um2. Margins of 2.52 um would reach it but put
       the rows and the SRAMs' M4 pins half a track off.
     - serious
     - The core is 234.576 x 116.64 um with the flow's margins, for a die of
       243.216 x 120.96 um (29,419 um2, 2.011:1), with both margins on the
       row and grid steps (specification, section Derivative in a 2:1
       outline).
     - the locked ``die_area_um2`` goal and the derivative's core goals in
       its sign-off configuration, ``make utilization-outline`` and ``make
       check-floorplan`` for the level, run release-1.5
   * - R31
     - The shared configuration file carried the 3:1 core width and height
       as goals, and included goals add up, so the derivative would fail
       both. Leaving the file out would drop shift timing and the reset
       synchronizer's crossing entry.
     - serious
     - The 3:1 core goals moved into the 3:1 block's configuration, and each
       outline carries its own. Both include the shared file with modes,
       ports, scan, crossings and the deliberate faults.
     - ``signoff/tomintoul.toml`` and ``signoff/tomintoul_2x1.toml``, the
       goals checked in runs release-1.5 and release-1.4
   * - R32
     - Make keyed the sign-off folder, the views' extraction, the SRAM-margin
       parasitics and the early check on the RTL top's name, so the
       derivative's checks would read the 3:1 block's extraction.
     - serious
     - A LEVEL variable (tomintoul or tomintoul_2x1) keys the outline
       settings, configuration, build folder, sign-off folder and script
       folders, while the RTL top and the constraint files stay tomintoul.
       A make of one level keeps its own build folder when it starts a make
       of the other.
     - ``make signoff-2x1`` in run release-1.5, whose checks read
       ``build/2x1/`` and ``build/signoff/tomintoul_2x1/`` alone, and the 3:1
       build at the same commit against release 1.4's digests
   * - R33
     - Every landing fails the lock check once the derivative's limits are
       locked and not yet copied.
     - minor
     - The locked limits were copied by command in the same commit as the
       derivative's configuration.
     - ``signoff lock``, and the check ``lock`` of run release-1.5
   * - R34
     - No digest list of release 1.4's files existed, and the outline
       settings touch the set-up that every stage reads, so the 3:1 flow
       would rerun with nothing to compare against.
     - serious
     - The digest list of release 1.4's 16 built files, from a rebuild of
       8f61167 with its own make, came first, with a target that rebuilds
       the commit and compares. Every later 3:1 build at the head is compared
       with the same list.
     - ``runs/release-1.4-files.sha256``, ``make release-1.4``,
       ``release-1.4-bad``, ``release-1.4-head`` and ``release-1.4-head-bad``,
       run release-1.5

The plan of the wide-SRAM derivative (release 1.6) was read in the same way
and found R35 to R39. None changes the function or the ports. The fixes are
in how the flow, the checks and the constraints take more than one SRAM
master, and in how the released levels are held still while they change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The flow's settings named one SRAM master and fixed counts (five
       coefficient, two soft-bit) for every level, and make named one SRAM
       Liberty, LEF and model. With two masters the floorplan stops or
       leaves SRAM 4 unplaced, the M5 grid reaches one master's supply pins,
       and the clock lead and the margin script see one master's clock pins.
     - serious
     - Each level's outline settings list its SRAM columns west to east,
       each an instance with its master, core edge and channel. Floorplan,
       supply grid, clock tree and lead, reports, the margin script, the
       floorplan check and the congestion map work on every column by its own
       master and size. The SRAM Liberty, LEF and model files are per-level
       lists from the design file, holding only the 256x128 for the released
       levels (specification, section Derivative with wide SRAMs).
     - ``make check-floorplan`` and ``check-floorplan-columns-bad`` for each
       level, ``make sram-margin`` for the level, the released builds against
       their digest lists (R38), run release-1.6
   * - R36
     - Synthesis, equivalence and lockstep took every file in ``rtl/``, and
       the top instantiates tmd_coef_mem and tmd_softbit_buf by name, so a
       second module of either name in ``rtl/`` breaks the released levels'
       synthesis, and one elsewhere is never read.
     - serious
     - The derivative's units, with the released module names, and its
       256x256 wrapper are in ``rtl_w256/``. Each level's file list comes from
       its design file, and synthesis, equivalence, lockstep, scan shift and
       the reset simulation take that list.
     - ``make lockstep-w256`` and ``lockstep-w256-bad``, ``make
       reset-4state`` for the level, the released netlists equal to
       ``flow/1_synth.v`` of both digest lists, run release-1.6
   * - R37
     - The constraints gave the 10% derate of a typical-only view to
       fakeram_256x128 alone, so the 256x256 would be timed with the cells'
       5%, and naming the new master in the shared constraints matches
       nothing in the released levels. The modes sat in the shared
       configuration.
     - serious
     - The derivative has its own func and shift constraints, which read the
       released ones and add the derate on the 256x256. The mode entries
       moved into each level's configuration. The margin script reads the
       derate of every SRAM master and fails on one below 10%.
     - ``make sram-margin`` and ``sram-margin-bad`` for the level, the
       released levels' written constraints in their digest lists, run
       release-1.6
   * - R38
     - No digest list of release 1.5's built files existed, and R35 to R37
       change files that the 2:1 build reads, so a moved wire in the 2:1
       layout would pass a new sign-off unseen.
     - serious
     - The digest list of release 1.5's 16 built files, from a rebuild of
       5760d48 with its own make, came before the first shared change, with a
       target that rebuilds the commit and compares. Every later change
       leaves both released builds equal to their lists.
     - ``runs/release-1.5-files.sha256``, ``make release-1.5``,
       ``release-1.5-bad``, ``release-1.5-head`` and ``release-1.5-head-bad``,
       with ``make release-1.4-head``, run release-1.6
   * - R39
     - A pair's channel of about 7 um leaves about 5 um of rows between the
       halos for 256 read flops and about 780 nets on one 84 um edge, twice a
       256x128 channel's load, and the congestion map counted only the
       256x128.
     - serious
     - The channel width was chosen from the router's own figures on the
       placed floorplan, global-route overflow and a trial detailed route
       with the markers along each pair edge counted, comparing 7 um with
       14 um. The congestion map outlines every SRAM master.
     - ``make trial-route`` and ``trial-markers-bad``, run record Release
       1.6 paths at the first placement, ``make congestion-map-bad``

The plan of release 1.7, which closes the released parts' known defects, was
read in the same way and found R40 to R44. None changes the function, the
ports, the outline or a target. The fixes are in the testbench's cases, in
the evidence that a changed layout is clean, and in how the checks stay
valid while the testbench grows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - The fold check of ECO 1 compared main's model and testbench with the
       fold commit's files, so the first new case in the testbench or the
       case generator would fail continuous integration.
     - serious
     - The fold check holds main's model and testbench to ECO 1's hunks,
       each exactly as written but free to move down its file, with a new
       bad case (a testbench without ECO 1's case folder is refused) beside
       the old ones.
     - ``make fold-check`` and ``fold-check-bad``
   * - R41
     - No document gave the cycle at which a slot ended by an early header
       releases its table. The release shows at a port only through
       coef_ready while beats wait behind a full memory, so a cycle read off
       the RTL would pass whatever the RTL does.
     - serious
     - The interface description states the edge (section Table release),
       derived from the soft-bit write and read: with llr_ready high the
       table is released two edges before the slot's last LLR beat is
       offered, and with both tables complete and a beat waiting, coef_ready
       is high after that edge. The testbench checks it on every release that
       meets those conditions.
     - the release case in ``test=faults``, the release checks of the mods,
       sizes, faults, outside and resync runs, the faults
       ``release_early.patch`` and ``release_late.patch`` (``make
       bench17-faults``), run release-1.7-testbench
   * - R42
     - In the wide-SRAM coefficient memory only the beats of lanes 1 and 3
       and SRAM 4 write a macro, so a case tuned on the 3:1 block could catch
       ``write = pop`` there and miss it in the derivative.
     - serious
     - The discards case lets discarded beats of two 156-bundle tables meet
       six reads of a bundle in use, one round with each table, with beats
       of all five places of a bundle, and reads the bundle again later. The
       fault is planted in both coefficient memories.
     - ``coef_write_pop.patch`` and ``coef_write_pop_w256.patch`` (``make
       bench17-faults``), the mutant draws of seed 3 on both levels, run
       release-1.7-testbench
   * - R43
     - Changing the neighbour of the OA332x1's short first gate keeps the
       GATE.S.1 marker. Only an x2 cell there is unmarked.
     - serious
     - ECO 2 makes each OA332x1 or AO332x1 at a row's open edge its x2 twin
       in the free sites beside it, on release 1.4's routed database.
     - ``make eco2``, ``make gate-s1-sites`` and ``make gate-rules`` on the
       3:1 block's final layout, run release-1.7-eco2
   * - R44
     - Sign-off draws 60 of 300 windows and does not judge GATE.S.1 or
       GATE.ACTIVE.S.4, so a sign-off pass and a window count above the bar
       can both hold with no deck run on a changed place, and a kit cause read
       from drawings alone is unsupported.
     - serious
     - The DRC draws are picked to hold the windows of every changed place
       (``make drc-probe``). Both rules are run alone over each level's whole
       GDS, and the GATE.ACTIVE.S.4 marker of the 2:1 derivative was
       reproduced on blocks of kit cells before its cause was listed.
     - ``make gate-rules`` and ``gate-rules-bad``, ``make
       gate-active-block`` and ``gate-active-block-bad``, ``make
       drc-probe-bad``, run release-1.7-gate-rules, run release-1.7-drc

Runs named ``test=`` are runs of the top-level testbench
(``tb/tomintoul_tb.sv``), which the sign-off command's bench check runs.
