# Register groups of the workload, the lockstep check of the RTL against release 1.2, and of the
# wide-SRAM derivative's RTL against the 3:1 block's

GATING_BUILD := build/gating
GATING_THREADS ?= 4
GATING_MODELS := tb/models/ICGx1_ASAP7_75t_L.v

# Per-instance power of a sign-off run, by default the last one in this worktree
POWER_INSTANCES ?= $(SIGNOFF_RUN)/power/instances.tsv
GROUPS_RTL ?= rtl

# Release 1.2's function: the commit that folded ECO 1 into the sources
LOCKSTEP_REFERENCE ?= 0cd5fe2
LOCKSTEP = python3 scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --models $(GATING_MODELS) \
	--sram-model $(SRAM_VERILOG) --threads $(GATING_THREADS)

.PHONY: register-groups lockstep lockstep-bad lockstep-w256 lockstep-w256-bad

register-groups:
	@python3 scripts/register_groups.py --rtl-dir $(GROUPS_RTL) --models $(GATING_MODELS) --sram-model $(SRAM_VERILOG) \
		--instances $(POWER_INSTANCES) --work $(GATING_BUILD)/register-groups --threads $(GATING_THREADS)

lockstep:
	@$(LOCKSTEP) --work $(GATING_BUILD)/lockstep

# The copy of the RTL loads the lanes' second term register one slot late
lockstep-bad:
	@rm -rf $(SCRIPTS_BAD)/lockstep-rtl && mkdir -p $(SCRIPTS_BAD)/lockstep-rtl
	@cp rtl/*.sv $(SCRIPTS_BAD)/lockstep-rtl/
	@sed -i -e '/term1_gate (/,/);/s/slot == 3.d0/slot == 3'"'"'d1/' $(SCRIPTS_BAD)/lockstep-rtl/tmd_lane.sv
	@grep -q "slot == 3'd1" $(SCRIPTS_BAD)/lockstep-rtl/tmd_lane.sv || (echo "lockstep-bad: no enable to move"; exit 1)
	$(call expect_script_failure,lockstep,$(LOCKSTEP) --rtl-dir $(SCRIPTS_BAD)/lockstep-rtl \
		--work $(SCRIPTS_BAD)/lockstep --seeds 1 --random-cycles 20000,outputs differ)

# The derivative's RTL as its design file lists it, with both SRAM masters, against the 3:1 block's
# RTL in the working tree, over the derivative's bench runs and random runs of both kinds.
# LOCKSTEP_W256_ROOT names another folder to read the derivative's files from.
LOCKSTEP_W256_ROOT ?= .
LOCKSTEP_W256_FILES := $(call design_list,design_w256.json,files)
LOCKSTEP_W256_SRAMS := $(foreach master,$(call design_list,design_w256.json,macros),$(PLATFORM_DIR)/verilog/$(master).v)
LOCKSTEP_W256 = python3 scripts/lockstep.py --reference-design design.json --dut-design design_w256.json \
	--design design_w256.json --models $(GATING_MODELS) --sram-model $(LOCKSTEP_W256_SRAMS) \
	--random ports tables --threads $(GATING_THREADS)

lockstep-w256:
	@$(LOCKSTEP_W256) --dut-root $(LOCKSTEP_W256_ROOT) --seeds 6 --random-cycles 2000000 \
		--work $(GATING_BUILD)/lockstep-w256

# The copy of the derivative's RTL writes each coefficient pair with its two halves swapped
LOCKSTEP_W256_BAD := $(SCRIPTS_BAD)/lockstep-w256-rtl

lockstep-w256-bad:
	@rm -rf $(LOCKSTEP_W256_BAD) && mkdir -p $(LOCKSTEP_W256_BAD)
	@cd $(LOCKSTEP_W256_ROOT) && cp --parents $(LOCKSTEP_W256_FILES) $(abspath $(LOCKSTEP_W256_BAD))/
	@sed -e 's/\.wdata ({head_data, held_word})/.wdata ({held_word, head_data})/' \
		$(LOCKSTEP_W256_ROOT)/rtl_w256/tmd_coef_mem.sv > $(LOCKSTEP_W256_BAD)/rtl_w256/tmd_coef_mem.sv
	@if cmp -s $(LOCKSTEP_W256_ROOT)/rtl_w256/tmd_coef_mem.sv $(LOCKSTEP_W256_BAD)/rtl_w256/tmd_coef_mem.sv; then \
		echo "lockstep-w256-bad: no pair write to swap"; exit 1; fi
	$(call expect_script_failure,lockstep-w256,$(LOCKSTEP_W256) --dut-root $(LOCKSTEP_W256_BAD) \
		--work $(SCRIPTS_BAD)/lockstep-w256 --seeds 1 --random-cycles 20000,outputs differ)
