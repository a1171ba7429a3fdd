Release 1.3: clock gates on holding registers
=============================================

Release 1.2's standard cells take 19.2 mW at TT in the workload (sequential
6.87 mW, clock 2.49 mW, combinational 9.83 mW). Of the 5,549 flops, 2,112 sit
behind the 37 clock gates and the rest are clocked in every cycle. At 1 GHz the
clock pin is most of a flop's power: a scan flop whose data never moves still
takes 1.25 uW of internal power (``u_softbit_buf.spare_data``). This record
lists every register group with its flops, their power and how often it loads,
and then the groups that release 1.3 puts behind gates of their own.

Register groups
---------------

A group is the set of registers written under one enable condition in one
``always_ff``. The three groups already behind gates are in the table too, so
that it covers all 5,549 flops. Flops and internal power are summed from
release 1.2's sign-off table of instance power
(``signoff/tomintoul-eco1/power/instances.tsv`` of the release run, TT, with
the workload's activity), matching the netlist's flop names to the RTL's
registers. The internal power of a flop is mostly its clock pin's and also
holds the share that its own data toggles cost.

The load rates come from an RTL simulation of the workload as sign-off runs it
for power (``+test=workload``, ``+period_ns=1``, ``+verilator+seed+1``). The
testbench is built by Verilator unchanged, with a counting module bound into
it that evaluates each group's enable just before every rising clock edge and
compares the group's value with the one at the edge before. The run was::

    make register-groups GROUPS_RTL=build/base-rtl \
        POWER_INSTANCES=<release run>/signoff/tomintoul-eco1/power/instances.tsv

with ``build/base-rtl`` holding the RTL of 0cd5fe2 (release 1.2's function).
It covered 20,450 clock cycles from reset, with BENCH PASS. "Enabled" is the
share of cycles in which the enable is true, and "Changed" the share in which
the value changes.

===============  ================================================================  =======================================================  =====  =============  ===========  ===========
Module           Registers                                                         Enable                                                   Flops  Internal (uW)  Enabled (%)  Changed (%)
===============  ================================================================  =======================================================  =====  =============  ===========  ===========
tmd_lane         re_re_q im_im_q re_im_q im_re_q                                   every cycle                                              416    769.5          100.0        98.2
tmd_demapper     high4_q low4_q                                                    every cycle                                              336    608.2          100.0        98.1
tmd_lane         product_real product_imag                                         every cycle                                              216    400.6          100.0        98.2
tmd_lane         coefficient_q operand_q                                           every cycle                                              208    369.8          100.0        98.8
tmd_softbit_buf  llr_slot llr_data                                                 ``head_free``                                            196    295.0          100.0        48.1
tmd_lane         term0_real_q term0_imag_q                                         every cycle                                              152    280.7          100.0        98.2
tmd_demapper     scaled5_q                                                         every cycle                                              144    262.6          100.0        98.1
tmd_lane         term1_real_q term1_imag_q                                         every cycle                                              136    253.1          100.0        98.2
tmd_demapper     raw3_q                                                            every cycle                                              136    247.0          100.0        98.2
tmd_softbit_buf  spare_data                                                        ``read_pending && (spare_valid || !head_free)``          196    245.7          0.0          0.0
tmd_coef_mem     head_last head_data                                               ``!head_valid || pop``                                   129    242.3          100.0        100.0
tmd_demapper     slope2_q offset2_q                                                every cycle                                              112    187.2          100.0        98.2
tmd_regfile      low_q (gated)                                                     ``(wr0_en || wr1_low)``                                  448    176.0          32.7         32.4
tmd_coef_mem     spare_last spare_data                                             ``coef_ready && (spare_valid || (head_valid && !pop))``  129    161.7          0.0          0.0
tmd_regfile      word_q (gated)                                                    ``wr1_high``                                             448    152.1          66.6         65.4
tmd_lane         sample_q                                                          ``slot == 3'd2``                                         112    141.5          16.7         16.4
tmd_unpacker     head_header head_data                                             ``!head_valid || pop``                                   97     123.8          18.2         18.2
tmd_unpacker     spare_header spare_data                                           ``smp_ready && (spare_valid || (head_valid && !pop))``   97     122.3          16.0         16.0
tmd_demapper     x2_q magnitude2_q                                                 every cycle                                              56     101.4          100.0        98.1
tmd_demapper     gain_q                                                            ``slot == 3'd0 && demap_first``                          64     73.9           0.3          0.3
tmd_combine      sum_real_q sum_imag_q                                             every cycle                                              38     70.5           100.0        97.9
tmd_demapper     word_q[47:0]                                                      ``layer5_q == 2'd0``                                     48     60.4           33.6         16.3
tmd_demapper     word_q[95:48]                                                     ``layer5_q == 2'd1``                                     48     60.4           16.4         16.3
tmd_demapper     word_q[143:96]                                                    ``layer5_q == 2'd2``                                     48     60.4           32.7         16.6
tmd_demapper     word_q[191:144]                                                   ``layer5_q == 2'd3``                                     48     60.4           17.3         16.1
tmd_demapper     x_q layer1_q                                                      every cycle                                              30     56.3           100.0        99.4
tmd_unpacker     cfg_mask cfg_mod cfg_exp last_bundle last_subcarrier last_symbol  ``take_header``                                          45     56.3           0.0          0.0
tmd_demapper     gain3_q layer3_q                                                  every cycle                                              18     34.0           100.0        99.4
tmd_unpacker     subcarrier bundle symbol                                          ``take_header || admit``                                 17     20.5           16.0         16.0
tmd_coef_mem     bundles bad                                                       ``pop && head_last``                                     16     20.0           0.0          0.0
tmd_combine      filter_q                                                          every cycle                                              10     18.6           100.0        97.9
tmd_softbit_buf  fill read_pending                                                 every cycle                                              10     13.3           100.0        48.1
tmd_softbit_buf  taken places                                                      every cycle                                              10     13.3           100.0        48.1
tmd_combine      decision0                                                         ``slot == 3'd5``                                         10     12.6           16.7         16.3
tmd_combine      decision1                                                         ``slot == 3'd0``                                         10     12.6           16.7         15.3
tmd_sequencer    valid_q first_q                                                   ``reset || slot == 3'd5``                                10     12.5           16.7         2.0
tmd_softbit_buf  write_pointer                                                     ``reset || llr_we``                                      8      9.6            16.1         16.0
tmd_softbit_buf  read_pointer                                                      ``reset || read``                                        8      9.6            16.1         16.0
tmd_coef_mem     bundle                                                            ``reset || (pop && (head_last || bundle_done))``         7      8.8            0.4          0.3
tmd_coef_mem     read_bundle                                                       every cycle                                              7      8.1            100.0        0.3
tmd_unpacker     upcoming                                                          ``!take_header && admit && admit_first``                 7      8.1            0.3          0.3
tmd_coef_mem     g_word.slice (gated)                                              ``read_pending``                                         640    6.1            0.3          0.3
tmd_sequencer    slot                                                              every cycle                                              3      5.9            100.0        100.0
tmd_unpacker     in_flight                                                         every cycle                                              4      5.7            100.0        32.0
tmd_unpacker     state fresh awaiting_gains                                        every cycle                                              4      5.0            100.0        0.7
tmd_unpacker     next_slot_number                                                  ``reset || take_header``                                 4      5.0            0.0          0.0
tmd_unpacker     slot_number                                                       ``take_header``                                          4      5.0            0.0          0.0
tmd_demapper     layer2_q                                                          every cycle                                              2      4.3            100.0        99.4
tmd_demapper     layer4_q                                                          every cycle                                              2      4.2            100.0        99.4
tmd_demapper     layer5_q                                                          every cycle                                              2      4.2            100.0        99.4
tmd_lane         w1_q, h_q, w2_q (gated)                                           ``load_w1 || load_h || load_w2``                         576    3.9            1.0          1.0
tmd_coef_mem     beat                                                              ``reset || pop``                                         3      3.8            1.7          1.7
tmd_reset_sync   sample settled released                                           every cycle                                              3      3.8            100.0        0.0
tmd_coef_mem     fill_table full                                                   every cycle                                              3      3.7            100.0        0.0
tmd_unpacker     head_valid spare_valid                                            every cycle                                              2      3.2            100.0        32.0
tmd_sequencer    frame                                                             ``reset || slot == 3'd5``                                2      2.6            16.7         16.7
tmd_coef_mem     head_valid spare_valid                                            every cycle                                              2      2.5            100.0        0.0
tmd_demapper     llr_we                                                            every cycle                                              1      1.7            100.0        32.0
tmd_softbit_buf  llr_valid                                                         ``reset_early || reset || head_free``                    1      1.7            100.0        32.0
tmd_unpacker     smp_ready                                                         every cycle                                              1      1.7            100.0        32.1
tmd_coef_mem     coef_ready                                                        every cycle                                              1      1.3            100.0        0.0
tmd_coef_mem     read                                                              every cycle                                              1      1.3            100.0        0.7
tmd_coef_mem     read_pending                                                      every cycle                                              1      1.3            100.0        0.7
tmd_coef_mem     word_ready                                                        ``reset || fetch || read_pending``                       1      1.3            0.7          0.7
tmd_demapper     gains_loaded                                                      every cycle                                              1      1.3            100.0        0.7
tmd_softbit_buf  spare_valid                                                       every cycle                                              1      1.3            100.0        0.0
tmd_unpacker     header_checked                                                    every cycle                                              1      1.3            100.0        2.5
tmd_coef_mem     use_table                                                         ``reset || release_table``                               1      1.2            0.0          0.0
tmd_demapper     pending_valid_q                                                   ``reset || slot == 3'd3``                                1      1.2            16.7         0.0
===============  ================================================================  =======================================================  =====  =============  ===========  ===========

Two thirds of the flops' internal power (3.9 of 5.9 mW) is in the lanes'
multiplier and regeneration registers, the demapper's pipeline and the
soft-bit output stage, which load in every cycle and whose data change in
nearly every cycle. The holding registers
that load in fewer than one cycle in five, and that no gate covers, are the
spare words of the three skid buffers, the head of the sample skid buffer, the
lanes' sample registers, the demapper's gain and gathered word, the slot
configuration and the two decisions. The lanes' term registers load in every
cycle, but only the value formed in one slot of six is used. The coefficient
head loads in every cycle only because an empty head follows the port.

Gated groups
------------

A gate pays where the clock power of its flops in the cycles it stays shut is
more than its own power and that of its enable. A gate of the kit takes about
0.6 uW in the workload, and a flop's clock pin 1.25 uW, so a group of 10 flops
that loads in one cycle of six already gains. The branch adds 21 gates, 58 in
all, and 3,033 of the 5,549 flops sit behind one. Each gate is a
``tmd_clock_gate`` instance like the 37 before, with ``test_enable`` on
``scan_en``, and its enable is computed from flops only.

===============  ==========================================  ==========  =====  ========  =============  =============
Module           Registers                                   Gates       Flops  Open (%)  Before (uW)    After (uW)
===============  ==========================================  ==========  =====  ========  =============  =============
tmd_lane         term0_real_q term0_imag_q                   4, slot 5   152    16.7      280.7          79.1
tmd_lane         term1_real_q term1_imag_q                   4, slot 0   136    16.7      253.1          72.4
tmd_softbit_buf  spare_data                                  1           196    0.0       245.7          0.1
tmd_demapper     word_q                                      4           192    16 to 34  241.7          110.0
tmd_lane         sample_q                                    4, slot 2   112    16.7      141.5          46.0
tmd_demapper     gain_q                                      1           64     0.3       73.9           0.4
tmd_unpacker     slot_number, cfg_*, last_*                  1           49     0.0       61.3           2.1
tmd_combine      decision0, decision1                        2           20     16.7      25.2           9.4
Gates            ICGx1, 37 in release 1.2, 58 now                                         18.3           37.7
===============  ==========================================  ==========  =====  ========  =============  =============

"Before" is the internal power of the flops in release 1.2's sign-off, and
"after" the same in the power check of this branch's last layout (section
Results), from ``make register-groups POWER_INSTANCES=build/so-power/power/instances.tsv``.
The gates of the term registers open only in the slot that forms their term,
where the old registers loaded in every cycle. Their value in the other five
slots was never read, because port 1 of the register file takes the residual
in slot 1 only. The soft-bit spare's gate opens on ``read_pending`` with the
spare or the output stage full, all flops, and ``llr_ready`` stays on the
spare's load enable behind the gate.

The coefficient skid buffer's head was not gated, because it is a port
register, but it now loads only when a beat enters it. In release 1.2 an empty
head followed ``coef_data`` in every cycle and drove the five SRAMs' write
bus, whose wires and hold buffers toggled with it. Between two layouts that
differ only in this change, the standard cells went from 17.29 to 16.19 mW,
0.95 mW of it combinational.

Left as they were:

* Port registers: the spare words of the coefficient and sample skid buffers
  (284 uW together), the sample head, and ``llr_data``, whose value is seen at
  the port in every cycle. A first layout with the two skid buffers gated took
  15.75 mW, but the D pins of the coefficient skid alone took 661 hold
  buffers, against 214 in release 1.2, and the specification keeps port
  registers off gates.
* The pipelines of the lanes, the combiner and the demapper, which load and
  change in nearly every cycle. The demapper's stages carry no word in two
  slots of six, so gates on them could save about a third of their 1.5 mW of
  flop power, but the words read again in slots 4 and 5 are then kept out of
  the gathered word, which needs its own argument. That is not done here.
* Control, valid and count registers, which the specification keeps off
  gates, and groups of fewer than 10 flops.

Function
--------

No output of the gated RTL differed from release 1.2's in any cycle of the
runs below, which is a simulation and not a proof. ``make lockstep`` builds the
testbench with release 1.2's RTL (0cd5fe2, every module renamed) bound beside
the new one, on the same inputs, and compares every output of the two at the
falling edge of every cycle. Both start from zeros and read an unknown SRAM
word as zero. It runs the 12 bench runs of ``design.json`` and four runs of
200,000 cycles of random inputs with resets, bad and good headers, tables
that end inside a bundle and a stalling decoder::

    lockstep test=workload: 20450 cycles, 3276 output beats, 0 mismatches
    lockstep test=resync,seed=9: 600920 cycles, 92301 output beats, 0 mismatches
    lockstep random seed 1: 200000 cycles, 1106 output beats, 0 mismatches
    lockstep: every output equal to 0cd5fe2 in every cycle of 12 bench runs and 4 random runs

``make lockstep-bad`` moves the lanes' second term gate to slot 1 and fails on
the outputs that then differ. The equivalence check proves the placed
netlist (``make equivalence``) and the final netlist (``make
equivalence-final``) equal to the new RTL, with ``scan_en`` at 0. The first
final netlist failed it: the clock stage had hung the coefficient SRAMs on the
nearest clock leaf, which now lay below ``head_gate`` of the first version. The
clock stage now takes SRAM clocks from leaves of the ungated tree only, and
the final netlist passes.

Results
-------

The runs were ``make layout THREADS=4`` (build/flow, this branch's flow, which
is release 1.2's with the SRAM clock change), ``make equivalence`` and ``make
equivalence-final`` with ``THREADS=4 BUILD=build/flow``, and::

    signoff run signoff/tomintoul.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so-mutants
    signoff run signoff/tomintoul.toml --only power -j 4 --out build/so-power

The power check runs alone, with no other check in the list. It simulates the
workload on the final netlist and extracts its own parasitics, and took
4.8 minutes::

    PASS  power        3 of 3 items passed, 288 s
    figures: power_mw=57.005

========================================  =============  ============  ===============
Figure                                    Release 1.2    Skids gated   Branch r13-gate
========================================  =============  ============  ===============
Standard cells, TT workload (mW)          19.21          15.75         16.19
Sequential (mW)                           6.87           5.24          5.66
Clock (mW)                                2.50           1.99          2.08
Combinational (mW)                        9.84           8.53          8.45
power_mw, macro_power_mw                  60.02, 40.81   56.58, 40.82  57.01, 40.82
Clock gates, flops behind them            37, 2,112      62, 3,485     58, 3,033
Setup at SS func (ps)                     +38.5          +30.7         +35.1
Hold at FF, SS (ps)                       +8.6, +20.4    +7.7, +19.1   +7.3, +21.9
Setup at SS shift (ps)                    +1,671         (not read)    +1,613.7
Cells                                     32,174         33,063        32,644
cell_area_um2                             4,933.87       4,968.5       4,930.4
Hold-repair cells (hold*)                 3,981          5,941         4,814
SLVT share                                9.8%           (not read)    10.0%
Port registers against mean arrival (ps)  6.9            8.6           12.8
Coverage, lines and branches (%)          (release run)  99.5, 99.4    99.5, 99.4
Mutants                                   29/30, 20/20   29/30, 20/20  29/30, 20/20
========================================  =============  ============  ===============

Release 1.2's column is its sign-off. The other two are this branch's layouts
with the flow's own reports (``final_func.figures``, ``final_shift.figures``)
and the power check above, so their timing is the flow's and not sign-off's.
"Skids gated" is the first version, with gates on the coefficient and sample
skid buffers. The power figures rest on the typical-only SRAM model and are
estimates. The one mutant that survives is number 19 in ``tmd_combine``, as
in release 1.2.

Hold repair put 4,814 cells into this layout, 833 more than release 1.2, and
most of the increase is on scan links. Counted by the flop that launches each
link, 2,566 hold buffers follow a gated flop and 232 a free-running one
(release 1.2: 1,283 and 889, with 2,112 gated flops). A gated flop thus costs
about 0.85 hold buffers on its scan link and a free-running one 0.09. The hold
buffers take 0.30 mW against 0.58 mW in release 1.2, because those on the
coefficient bus no longer toggle. Stitching that keeps each chain's links
within one gate's flops may remove much of this, which is for the scan
stitching and hold repair work on main.

Not run or not checked: the layouts were built at 4 threads by this branch's
flow, not main's, which another change is reworking, and a layout of release
1.2's RTL with the same flow stopped at global route (``scan_en tree is deeper
than 6 levels``), so there is no like-for-like baseline. Sign-off timing,
clocks, IR, DRC, LVS, gate-level simulation and the project's own sign-off
scripts (SRAM margin, scan shift) were not run on these layouts.
