# Register groups of the workload and the lockstep check of the RTL against release 1.2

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

.PHONY: register-groups lockstep lockstep-bad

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
