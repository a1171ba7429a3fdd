# Register groups of the workload: flops, power and load rates

GATING_BUILD := build/gating
GATING_THREADS ?= 4
GATING_MODELS := tb/models/ICGx1_ASAP7_75t_L.v

# Per-instance power of a sign-off run, by default the last one in this worktree
POWER_INSTANCES ?= build/signoff/$(DESIGN)/power/instances.tsv
GROUPS_RTL ?= rtl

.PHONY: register-groups

register-groups:
	@python3 scripts/register_groups.py --rtl-dir $(GROUPS_RTL) --models $(GATING_MODELS) --sram-model $(SRAM_VERILOG) \
		--instances $(POWER_INSTANCES) --work $(GATING_BUILD)/register-groups --threads $(GATING_THREADS)
