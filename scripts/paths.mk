# Worst setup paths at the slow corner by class, on any stage of a layout run:
#   make setup-paths PATHS_STAGE=final       (the default; its SPEF when the stage has one)
#   make setup-paths PATHS_STAGE=5_place     (placement estimates, ideal clock)
#   make setup-paths PATHS_FLOW=<folder>     (another build's stage files, the level's by default)
# and make setup-paths-bad, in which the scripts must fail on broken inputs. Needs scripts/signoff.mk.

PATHS_FLOW ?= $(BUILD)
PATHS_STAGE ?= final
PATHS_DEF ?= $(PATHS_FLOW)/$(PATHS_STAGE).def
PATHS_SPEF ?= $(wildcard $(PATHS_FLOW)/$(PATHS_STAGE).spef)
PATHS_OUT ?= $(LEVEL_BUILD)/paths/$(notdir $(abspath $(PATHS_FLOW)))/$(PATHS_STAGE)
PATHS_BAD := $(SCRIPTS_BAD)/setup-paths
PATHS_COUNT ?= 200
PATHS_THREADS ?= $(SCRIPTS_THREADS)
PATHS_TIMER = PATHS_SDC=$(SDC_FUNC) PATHS_COUNT=$(PATHS_COUNT) THREADS=$(PATHS_THREADS) $(TIMER) scripts/setup_paths.tcl
PATHS_SUMMARY = python3 scripts/setup_paths.py

.PHONY: setup-paths setup-paths-bad

# The timer's session, then the summary by class
setup-paths:
	@mkdir -p $(PATHS_OUT)
	@echo "setup paths of $(PATHS_DEF) on $(if $(PATHS_SPEF),$(PATHS_SPEF),placement estimates)"
	@PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_OUT=$(PATHS_OUT) $(PATHS_TIMER) \
		> $(PATHS_OUT)/setup_paths.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|FAIL|setup-paths:)' $(PATHS_OUT)/setup_paths.log; \
		if [ $$status -ne 0 ] || ! grep -q '^setup-paths: ' $(PATHS_OUT)/setup_paths.log; then \
			grep -q '^FAIL' $(PATHS_OUT)/setup_paths.log || { tail -20 $(PATHS_OUT)/setup_paths.log; \
			echo "FAIL setup-paths: the timer session stopped, see $(PATHS_OUT)/setup_paths.log"; }; exit 1; \
		fi
	@$(PATHS_SUMMARY) --paths $(PATHS_OUT)/setup_paths.tsv --structures $(PATHS_OUT)/structures.tsv \
		--endpoints $(PATHS_OUT)/endpoints.tsv --figures $(PATHS_OUT)/setup_paths.figures \
		> $(PATHS_OUT)/summary.txt; status=$$?; cat $(PATHS_OUT)/summary.txt; exit $$status

# One layout has its cells' places taken away, one set of parasitics annotates the clock net alone, and the
# last run's table of the stage has lost its rows
setup-paths-bad:
	@mkdir -p $(PATHS_BAD)
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/s/ + PLACED ( [0-9-]* [0-9-]* ) [A-Z]* / + UNPLACED /' \
		$(PATHS_DEF) > $(PATHS_BAD)/unplaced.def
	@grep -q ' + UNPLACED ' $(PATHS_BAD)/unplaced.def || (echo "setup-paths-bad: no placed cell to take away"; exit 1)
	$(call expect_script_failure,setup-paths-unplaced,PATHS_DEF=$(PATHS_BAD)/unplaced.def PATHS_SPEF= \
		PATHS_OUT=$(PATHS_BAD)/unplaced $(PATHS_TIMER),instances of .* are not placed)
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "$(DESIGN)"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
		'*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' \
		'*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' '*D_NET clk 1.0' '*CONN' '*P clk I' '*CAP' '1 clk 1.0' \
		'*END' > $(PATHS_BAD)/clock_only.spef
	$(call expect_script_failure,setup-paths-spef,PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_BAD)/clock_only.spef \
		PATHS_OUT=$(PATHS_BAD)/spef $(PATHS_TIMER),loaded nets have no parasitics)
	@test -s $(PATHS_OUT)/setup_paths.tsv || (echo "setup-paths-bad: run make setup-paths first for $(PATHS_OUT)"; exit 1)
	@head -1 $(PATHS_OUT)/setup_paths.tsv > $(PATHS_BAD)/rowless.tsv
	$(call expect_script_failure,setup-paths-table,$(PATHS_SUMMARY) --paths $(PATHS_BAD)/rowless.tsv \
		--structures $(PATHS_OUT)/structures.tsv --endpoints $(PATHS_OUT)/endpoints.tsv \
		--figures $(PATHS_OUT)/setup_paths.figures,no paths in)
