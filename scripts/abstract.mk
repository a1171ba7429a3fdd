# Routing check of the abstract LEF from a top with two instances

ABSTRACT_ROUTE := $(LEVEL_BUILD)/abstract-route
ABSTRACT_BAD := $(LEVEL_BUILD)/abstract-route-bad
ABSTRACT_CHANNEL ?= 2.16

.PHONY: abstract-route abstract-route-bad

ABSTRACT_INPUTS := $(VIEW).lef $(VIEW).v

# $(1) work folder, $(2) LEF
abstract_route_run = ABSTRACT_LEF=$(2) ABSTRACT_NETLIST=$(VIEW).v ABSTRACT_WORK=$(1) CHANNEL=$(ABSTRACT_CHANNEL) \
	$(LAYOUT_RUN) scripts/abstract_route.tcl

# The log keeps every FAIL line, and only the first of them are shown
abstract-route: $(ABSTRACT_INPUTS)
	@mkdir -p $(ABSTRACT_ROUTE)
	@start=$$(date +%s); $(call abstract_route_run,$(ABSTRACT_ROUTE),$(VIEW).lef) > $(ABSTRACT_ROUTE)/abstract_route.log 2>&1; \
		status=$$?; log=$(ABSTRACT_ROUTE)/abstract_route.log; \
		grep -m20 '^FAIL' $$log; \
		fails=$$(grep -c '^FAIL' $$log); [ $$fails -le 20 ] || echo "... $$fails FAIL lines in all, see $$log"; \
		grep -E '^(FIGURE|abstract-route:)' $$log; echo "abstract-route: $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ] || ! grep -q '^abstract-route: every pin reached' $$log; then \
			grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL abstract-route: the session stopped, see $$log"; }; \
			exit 1; \
		fi

# In the broken copy the pin clk is moved 1 um into the block, under the M4 obstruction. The router
# must show it: a short against the obstruction at clk, or clk not reached.
ABSTRACT_FAULT := (Short on M4 .* against the obstruction of u_west, at pin clk|pin u_west/clk of net u_west_clk is not reached)

abstract-route-bad: $(ABSTRACT_INPUTS)
	@mkdir -p $(ABSTRACT_BAD)
	@awk '$$1 == "PIN" && $$2 == "clk" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(VIEW).lef > $(ABSTRACT_BAD)/moved_pin.lef
	@if $(call abstract_route_run,$(ABSTRACT_BAD),$(ABSTRACT_BAD)/moved_pin.lef) > $(ABSTRACT_BAD)/abstract_route.log 2>&1; then \
		grep -E '^(FIGURE|FAIL)' $(ABSTRACT_BAD)/abstract_route.log; echo "abstract-route-bad: the check passed a bad abstract"; exit 1; \
	elif ! grep -q -E '^FAIL .*$(ABSTRACT_FAULT)' $(ABSTRACT_BAD)/abstract_route.log; then \
		grep -m40 -E '^(FIGURE|FAIL)' $(ABSTRACT_BAD)/abstract_route.log; \
		echo "abstract-route-bad: the check failed for another reason"; exit 1; \
	fi
	@grep -m3 -E '^FAIL .*$(ABSTRACT_FAULT)' $(ABSTRACT_BAD)/abstract_route.log
	@grep '^FIGURE' $(ABSTRACT_BAD)/abstract_route.log
	@echo "abstract-route-bad: failed the bad abstract, as it should"

# The level's abstract against release 1.4's, for a level that keeps its outline, pins and supply
# straps with other SRAMs inside: the outline, and every pin's direction, use and port rectangles
# exactly, the M9 supply pins among them, but not the obstructions. Release 1.4's LEF is the one
# its rebuild writes (R14_LEF).
RELEASE_PINS_LEF ?= $(BUILD)/views/$(DESIGN).lef
COMPARE_RELEASE_PINS = python3 scripts/compare_lef.py --top $(DESIGN) --released $(R14_LEF) --outline-pins \
	--supply-layer M9

.PHONY: lef-release-pins lef-release-pins-bad

lef-release-pins:
	@test -f $(R14_LEF) || $(MAKE) --no-print-directory release-1.4
	@$(COMPARE_RELEASE_PINS) --lef $(RELEASE_PINS_LEF)

# One copy has smp_valid moved one M5 track east along the north edge, the other the first strap
# of VDD moved one M9 track east
lef-release-pins-bad:
	@test -f $(R14_LEF) || $(MAKE) --no-print-directory release-1.4
	@mkdir -p $(SCRIPTS_BAD)
	@awk '$$1 == "PIN" && $$2 == "smp_valid" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(RELEASE_PINS_LEF) > $(SCRIPTS_BAD)/release_moved_pin.lef
	$(call expect_script_failure,lef-release-pins-signal,$(COMPARE_RELEASE_PINS) --lef $(SCRIPTS_BAD)/release_moved_pin.lef,\
		pin smp_valid is M5 .* against M5 .* in the release)
	@awk '$$1 == "PIN" && $$2 == "VDD" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 0.08; $$4 += 0.08; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(RELEASE_PINS_LEF) > $(SCRIPTS_BAD)/release_moved_supply.lef
	$(call expect_script_failure,lef-release-pins-supply,$(COMPARE_RELEASE_PINS) --lef $(SCRIPTS_BAD)/release_moved_supply.lef,\
		supply pin VDD has 1 rectangles that the release lacks)
