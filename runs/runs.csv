run,stage,lanes,cells,scan_flops,cell_area_um2,utilization,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,slvt_share,power_mw,ir_drop_pct,note
first-placement,placed,4,26558,5526,4405.1,0.525,17.0,0.0,-13.2,,,0.122,,,ideal clock at SS; hold at FF before the tree and before hold repair
pins-packed,placed,4,26905,5536,4444.3,0.525,57.5,0.0,-13.1,,,0.125,,,edge units in; pins packed by the pin placer before placement; same netlist as pins-spread
pins-spread,placed,4,26946,5536,4455.5,0.526,49.1,0.0,-13.2,,,0.073,,,pins spread evenly over their regions; SRAM straps inside the pin span; ideal clock at SS
route-first,routed,4,32037,5536,4895.7,0.542,30.8,0.0,7.3,0,0,0.084,,,first GDS; extracted at SS and FF; sign-off failed clock slew (63 ps at TT) and port buffers (65 ports)
route-port-buffers,routed,4,31802,5536,4879.2,0.541,30.8,0.0,8.1,3,0,0.086,,,port buffers and own SRAM clock buffers; six sign-off groups pass; 3 gcell edges over the adjusted capacity at global route
route-adjusted,routed,4,31806,5536,4880.5,0.541,32.3,0.0,8.1,0,0,0.086,,,routing adjustment 0.20 and an overflow check at global route
rtl-freeze,routed,4,31960,5536,4894.1,0.543,28.8,0.0,9.0,0,0,0.081,,,core fixed at 285.12 x 95.04 um; SRAM clock buffers named apart from their nets; no instance named like a net
first-signoff,sign-off,4,31806,5536,4884.5,0.541,36.3,0.0,7.7,0,0,0.086,,,sign-off on route-adjusted; setup and hold from sign-off's extraction; seven checks stopped on a name clash in the netlist
second-signoff,sign-off,4,31960,5536,4898.1,0.549,36.9,0.0,9.2,0,0,0.081,60.0,1.20,sign-off on rtl-freeze; 27 checks pass; crossings failed on an unmatched shift-mode entry; power and IR are estimates
make-signoff,sign-off,4,31960,5536,4898.1,0.549,36.9,0.0,9.2,0,0,0.081,60.0,1.20,make signoff from a clean checkout of fd7c3d4; SIGNOFF PASS; power and IR are estimates
slot-numbers,sign-off,4,31226,5549,4817.7,0.546,40.9,0.0,8.6,0,0,0.114,59.7,1.20,make signoff from a clean checkout of f1e1960 after the llr_slot and early-header change; all checks but record passed; record renewed by a --record run on the same build (SIGNOFF PASS); power and IR are estimates
slot-numbers-final,sign-off,4,31226,5549,4817.7,0.546,40.9,0.0,8.6,0,0,0.114,59.7,1.20,make signoff from a clean checkout of d8b1951 with the renewed record; SIGNOFF PASS; power and IR are estimates
spare-cells,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,,,26 spare groups (312 cells) after the first global placement; --only runs of structure equiv crossings placement routing electrical slack constrained clocks rtl gatesim; no whole sign-off
corrected-limits,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,60.0,1.20,signoff --record in the working tree at dd69f82 beside the locked limits (52000 cells and the die-area goal); SIGNOFF PASS; every project script and the views check passed; power and IR are estimates
release-1.0,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,60.0,1.20,make signoff SIGNOFF_FLAGS=--release on a clean checkout of e499286 beside the locked limits; SIGNOFF PASS with the release bars; every project script and the views check passed; power and IR are estimates
release-1.1,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,60.0,1.20,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 82c201f beside the locked limits; SIGNOFF PASS with the release bars; every project script and the views check passed; two instances of the abstract routed with no marker; layout as release-1.0; power and IR are estimates
release-1.2,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,60.0,1.20,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 684c037 beside the locked limits; SIGNOFF PASS with the release bars for release 1.1 as frozen and for ECO 1 (19 spare cells; 45 nets rerouted; 0 cells added removed or moved); every project script and both views checks passed; power and IR are estimates
release-1.2-rebuild,sign-off,4,32174,5549,4933.9,0.550,38.5,0.0,8.6,0,0,0.098,60.0,1.20,make release-1.2-signoff SIGNOFF_FLAGS=--release on main after the fold of ECO 1: commit 684c037 rebuilt in build/r12/tree with its own make; 32 files equal the release's; SIGNOFF PASS for release 1.1 as frozen and for ECO 1 with the lock check not applicable there; every project script passed; power and IR are estimates
release-1.3,sign-off,4,28822,5549,4628.8,0.533,42.4,0.0,2.5,0,0,0.120,56.7,1.18,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 83188be beside the locked limits; SIGNOFF PASS with the release bars and release 1.3 goals (cell area 4628.8 <= 4690 um2; standard cells 15.9 <= 17.3 mW); 1133 hold cells <= 2000; every project script; views check; abstract routed; LEF equal to release 1.2 byte for byte; release 1.2 rebuilt with 32 files equal; 57.9 min; power and IR are estimates
release-1.3-rebuild,sign-off,4,28822,5549,4628.8,0.533,42.4,0.0,2.5,0,0,0.120,56.7,1.18,make release-1.3-signoff SIGNOFF_FLAGS=--release on r14: commit 83188be rebuilt in build/r13/tree with its own make; 16 files equal the release's; release 1.2 rebuilt with 32 files equal for the abstract; SIGNOFF PASS with the release bars and the lock check not applicable there; figures line equal to run release-1.3; every project script passed; 75.7 min; power and IR are estimates
release-1.4-paths,routed,4,29386,5549,4677.5,0.535,28.0,0.0,4.3,,0,0.180,,,release 1.3's netlist (synthesized at 1.0 GHz) placed and routed with the 909 ps clock by commit 173e10b's flow at eight threads; flow figures; 21 endpoints failed at the first global placement (lane 17 and demapper 4; -56.4 ps)
release-1.4,sign-off,4,28649,5549,4632.0,0.534,31.0,0.0,3.6,0,0,0.147,60.4,1.24,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 8f61167 beside the locked limits; func at 909 ps (1.1 GHz); SIGNOFF PASS with the release bars and release 1.4 goals (period 0.909 ns; cell area 4632.0 <= 4800 um2; standard cells 17.7 <= 18.4 mW); 557 hold cells <= 2000; every project script; views check; abstract routed; LEF equal to release 1.3 byte for byte; release 1.3 rebuilt with 16 files equal; 55.1 min; power and IR are estimates
release-1.5-paths,placed,4,27723,5549,4508.2,0.530,-34.2,-107.3,,0,,0.135,,,2:1 derivative (level tomintoul_2x1) on its first floorplan before any change; setup WNS and TNS at the first global placement at SS with an ideal clock (10 failing endpoints: lanes 6 and lane to combiner 2 and demapper 2); cells and area and SLVT after placement repair (setup +18.7 ps); global route of the placed layout with no overflow
release-1.5-record,sign-off,4,28450,5549,4623.1,0.530,30.2,0.0,3.4,0,0,0.130,60.4,1.32,make signoff-2x1 SIGNOFF_FLAGS=--record in the working tree with the flow of release 1.5; SIGNOFF PASS tomintoul_2x1 and runs/signoff.csv rows written; final DEF equal to run release-1.5's; of the project checks the register-file report stopped on a scan_out pin and the abstract routing check put pins outside its top die; both checks were mended before run release-1.5; the DRC draws were made on this layout
release-1.5,sign-off,4,28450,5549,4623.1,0.530,30.2,0.0,3.4,0,0,0.130,60.4,1.32,make signoff-2x1 SIGNOFF_FLAGS=--release on a clean checkout of 5760d48 beside the locked limits; 2:1 derivative in a 243.216 x 120.96 um die at 909 ps; SIGNOFF PASS with the release bars and goals (cell area 4623.1 <= 4800 um2; standard cells 17.7 <= 18.4 mW); 322 hold cells <= 2000; every project script; views check; abstract routed; abstract pins as release 1.4's (450 of 450); no GATE.S.1 site; release 1.4 rebuilt with 16 files equal; 70.6 min; make release-1.4-head then gave the 3:1 block with 16 files equal to release 1.4's; power and IR are estimates
release-1.6-paths,placed,4,28024,5677,4560.7,0.529,5.1,0.0,,0,,0.110,,,wide-SRAM derivative (level tomintoul_w256) on its first floorplan before any change; setup WNS and TNS at the first global placement at SS with an ideal clock (no failing endpoint; release 1.4: 1 at -0.3 ps); cells and area and SLVT after placement repair (setup +13.5 ps); global route of the placed layout with no overflow; trial routes of 7 um and 14 um pair channels kept 7 um
release-1.6-record,sign-off,4,28997,5677,4697.3,0.535,24.4,0.0,4.9,0,0,0.154,51.2,0.85,make signoff-w256 SIGNOFF_FLAGS=--record in the working tree after one-site gaps at a row's open edge were closed; SIGNOFF PASS tomintoul_w256 and runs/signoff.csv rows written; power 51.17 <= 54.0 mW; standard cells 17.75 <= 18.4 mW; 655 hold cells <= 2000; every project check of the level passed (no GATE.S.1 site; abstract outline and pins as release 1.4's; SRAM margins; scan; reset; spares; equivalence); power and IR are estimates
release-1.6,sign-off,4,28997,5677,4697.3,0.535,24.4,0.0,4.9,0,0,0.154,51.2,0.85,make signoff-w256 SIGNOFF_FLAGS=--release on a clean checkout of a2d12c0 beside the locked limits; wide-SRAM derivative at 909 ps in release 1.4's outline; SIGNOFF PASS with the release bars and goals (power 51.2 <= 54.0 mW; cell area 4697.3 <= 4800 um2; standard cells 17.75 <= 18.4 mW); 655 hold cells <= 2000; every project script; views check; abstract routed; abstract outline and pins as release 1.4's (450 of 450; LEF byte-equal); no GATE.S.1 site; release 1.4 rebuilt with 16 files equal; 47 min; make release-1.4-head and release-1.5-head then gave 16 files equal each; power and IR are estimates
release-1.6-drc,sign-off,4,28997,5677,4697.3,0.535,,,,,0,,,,DRC draws of the wide-SRAM derivative's final layout (the same DEF as run release-1.6's): the default draw of run release-1.6-record and make drc-draws seeds 1 2 9 10 (-j 2) and 6 11 12 20 21 22 28 43 66 76 (-j 1; picked from stopped draws of seeds 3 to 8 and 11 to 92 for the windows they add); every draw passed; 199 of 300 windows against the bar of 193; no GATE.S.1 marker
release-1.7-eco2,eco,4,28649,5549,4632.1,0.534,31.0,0.0,3.6,0,,0.147,60.4,1.24,ECO 2 (make eco2) on the head's 3:1 build equal to release 1.4's digest list: the two OA332x1 at the bottom row's open edge made OA332x2; two AND3 cells moved two sites; 2 fillers replaced; 25 nets routed again and 14 moved aside by the router; frozen check passed (2 resized; 3 moved; 39 nets); signoff --only runs of the timing and layout and power and IR and logic and LVS checks passed at -j 4; hold +3.6 ps at FF; standard cells 17.71 mW; 557 hold cells; equivalence exit 0; abstract release 1.4's byte for byte; make gate-s1-sites 0 sites and 0 exposed cells; no DRC draw; power and IR are estimates
release-1.7-testbench,bench,4,,,,,,,,,,,,,release 1.7's testbench cases on design.json and design_w256.json (signoff --only lock design bench coverage mutants at -j 4; default draw and seeds 2 and 3 on both levels): table-release edge checked on 46 releases a level; discards and release cases in test=faults; write = pop caught in both coefficient memories (seed 3: 30 of 30); planted faults (write = pop per level; release a cycle early and late) fail the bench; twelve runs in 7.6 s of simulation; workload FIGURE subcarrier_cycles 6.000 before and after
release-1.7-gate-rules,drc,4,,,,,,,,,,,,,GATE.S.1 and GATE.ACTIVE.S.4 each alone over the whole GDS at 4 threads (make gate-rules): release 1.4 22 GATE.S.1 markers in 2 places and no GATE.ACTIVE.S.4; release 1.5 1 GATE.ACTIVE.S.4 inside the AO211x2 remap3046 and no GATE.S.1; release 1.6 none; kit cause shown by make gate-active-block (6 of 8 cases marked as expected) and gate-active-masters (only AO211x2 of 424 masters)
release-1.7,sign-off,4,28649,5549,4632.1,0.534,31.0,0.0,3.6,0,0,0.147,60.4,1.24,make signoff SIGNOFF_FLAGS=--release on a clean checkout of a8c7c08 beside the locked limits; 3:1 block after ECO 2 at 909 ps; SIGNOFF PASS with the release bars and goals (31 passed; frozen check against release 1.4's DEF: 2 resized and 3 moved cells and 39 nets; cell area 4632.1 <= 4800 um2; standard cells 17.71 <= 18.4 mW); 557 hold cells <= 2000; every project script; views check; abstract routed; abstract as release 1.3's and byte for byte release 1.4's; no GATE.S.1 site; release 1.3 rebuilt with 16 files equal; 30 min; power and IR are estimates
release-1.7-bench,bench,4,,,,,,,,,,,,,signoff --only lock design bench at -j 1 in the release checkout of a8c7c08 with the new testbench on signoff/tomintoul_2x1.toml and signoff/tomintoul_w256.toml; 15 of 15 items each; bench_subcarrier_cycles 6
release-1.7-record,sign-off,4,28649,5549,4632.1,0.534,31.0,0.0,3.6,0,,0.147,60.4,,signoff run signoff/tomintoul.toml --only design bench size placement routing slack exceptions constrained power --record at -j 4 in the working tree on ECO 2's layout (the same DEF as run release-1.7's); 9 checks passed; 14 figures of the 3:1 block written to runs/signoff.csv; standard_cell_power_mw is a goal's figure and kept release 1.4's 17.7065 (release 1.7: 17.705); power is an estimate
release-1.7-drc,sign-off,4,28649,5549,4632.1,0.534,,,,,0,,,,DRC draws of the 3:1 block's ECO 2 layout (an earlier build whose files have the digests of runs/release-1.7-files.sha256 as run release-1.7 has): the release run's default draw and seeds 5 9 16 24 33 36 39 42 44 48 50 60 (7 at -j 1 and 5 at -j 2; picked by make drc-probe from stopped draws of the default seed and seeds 1 to 64 to hold the windows of ECO 2's places and changed nets); every draw passed; 194 of 300 windows against the bar of 193; no GATE.S.1 or GATE.ACTIVE.S.4 marker; windows (2 0) and (5 0) of both changed places drawn; 35 of 38 windows crossed by changed nets drawn and 3 over SRAMs drawn by no probed draw
