# Cancellation loop test: make loop, and make loop-bad, which must see the loop test fail

LOOP_BUILD := $(LEVEL_BUILD)/loop
LOOP_SOURCES := tests/loop/loop_tb.sv rtl/tmd_sequencer.sv rtl/tmd_regfile.sv rtl/tmd_lane.sv \
	rtl/tmd_combine.sv rtl/tmd_demapper.sv rtl/tmd_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v
LOOP_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module loop_tb

.PHONY: loop loop-bad

loop: $(LOOP_SOURCES)
	@mkdir -p $(LOOP_BUILD)
	@$(LOOP_VERILATOR) -Mdir $(LOOP_BUILD)/good $(LOOP_SOURCES) > $(LOOP_BUILD)/build.log 2>&1 \
		|| (tail -20 $(LOOP_BUILD)/build.log; exit 1)
	@$(LOOP_BUILD)/good/Vloop_tb > $(LOOP_BUILD)/loop.log 2>&1 || (cat $(LOOP_BUILD)/loop.log; exit 1)
	@grep -q "^LOOP PASS" $(LOOP_BUILD)/loop.log || (cat $(LOOP_BUILD)/loop.log; exit 1)
	@grep "^loop_cycles" $(LOOP_BUILD)/loop.log

# The write port is watched two cycles late, so the test must report 16 cycles and fail
loop-bad: $(LOOP_SOURCES)
	@mkdir -p $(LOOP_BUILD)
	@$(LOOP_VERILATOR) -DLATE_WRITE -Mdir $(LOOP_BUILD)/bad $(LOOP_SOURCES) > $(LOOP_BUILD)/build_bad.log 2>&1 \
		|| (tail -20 $(LOOP_BUILD)/build_bad.log; exit 1)
	@if $(LOOP_BUILD)/bad/Vloop_tb > $(LOOP_BUILD)/loop_bad.log 2>&1; then \
		cat $(LOOP_BUILD)/loop_bad.log; echo "loop test passed a late write"; exit 1; \
	fi
	@grep -q "^loop_cycles 16" $(LOOP_BUILD)/loop_bad.log || (cat $(LOOP_BUILD)/loop_bad.log; exit 1)
	@echo "loop test failed the late write, as it should"
