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

Nine tenths of the clock power of these flops is in the lanes' multiplier
pipeline, the demapper's pipeline and the soft-bit output stage, which load in
every cycle and whose data change in nearly every cycle. The holding registers
that load in fewer than one cycle in five, and that no gate covers, are the
spare words of the three skid buffers, the heads of the coefficient and sample
skid buffers, the lanes' sample and term registers, the demapper's gain and
gathered word, the slot configuration and the two decisions. The coefficient
head loads in every cycle only because an empty head follows the port.
