# Sign-off of ECO 1: its checks, views and the routing check of its abstract

ECO1_CONFIG := signoff/tomintoul-eco1.toml
ECO1_SIGNOFF_RUN := build/signoff/tomintoul-eco1
ECO1_PARASITICS = $(ECO1_SIGNOFF_RUN)/parasitics
ECO1_NETS := $(ECO1)/reports/eco1_nets.txt
ECO1_VIEW := $(ECO1)/views/$(DESIGN)
ECO1_BAD := build/eco1/bad-physical
RELEASED_LEF := $(BUILD)/views/$(DESIGN).lef

.PHONY: eco1-physical eco1-physical-bad eco1-views eco1-views-check eco1-views-check-bad eco1-abstract-route \
	eco1-abstract-route-bad eco1-lef-compare eco1-lef-compare-bad eco1-paths eco1-paths-bad eco1-scripts-signoff \
	eco1-scripts-signoff-bad eco1-drc-draws eco1-drc-windows eco1-drc-windows-bad

# Each target runs on its own, so that one failure does not hide the others
ECO1_PHYSICAL := eco1-views-check eco1-abstract-route eco1-lef-compare eco1-paths eco1-scripts-signoff
ECO1_PHYSICAL_BAD := eco1-views-check-bad eco1-abstract-route-bad eco1-lef-compare-bad eco1-paths-bad \
	eco1-scripts-signoff-bad eco1-drc-windows-bad

define run_each
	@failed=""; for target in $(1); do \
		echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; echo "$(2): pass"
endef

eco1-physical:
	$(call run_each,$(ECO1_PHYSICAL),eco1-physical)

eco1-physical-bad:
	$(call run_each,$(ECO1_PHYSICAL_BAD),eco1-physical-bad)

# Views and the abstract
# The rules of flow/views.mk and scripts/abstract.mk run in a make of their own on the ECO's
# layout folder. The views check holds the views' SPEF to the ECO's whole sign-off run.
ECO1_VIEWS_SETTINGS = VIEWS_LAYOUT=$(ECO1) VIEWS_CONFIG=$(ECO1_CONFIG) SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) \
	ABSTRACT_ROUTE=build/eco1/abstract-route ABSTRACT_BAD=build/eco1/abstract-route-bad

eco1-views:
	@$(MAKE) -s --no-print-directory views $(ECO1_VIEWS_SETTINGS)

eco1-views-check eco1-views-check-bad eco1-abstract-route eco1-abstract-route-bad:
	@$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_VIEWS_SETTINGS)

# The ECO must leave the outline and every pin of release 1.1 as they were
COMPARE_LEF = python3 scripts/compare_lef.py --top $(DESIGN) --released $(RELEASED_LEF)

eco1-lef-compare: eco1-views $(RELEASED_LEF)
	@$(COMPARE_LEF) --lef $(ECO1_VIEW).lef

# The copy has smp_valid moved one track east along the north edge
eco1-lef-compare-bad: SCRIPTS_BAD := $(ECO1_BAD)
eco1-lef-compare-bad: eco1-views $(RELEASED_LEF)
	@mkdir -p $(ECO1_BAD)
	@awk '$$1 == "PIN" && $$2 == "smp_valid" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(ECO1_VIEW).lef > $(ECO1_BAD)/moved_pin.lef
	$(call expect_script_failure,lef-compare,$(COMPARE_LEF) --lef $(ECO1_BAD)/moved_pin.lef,pin smp_valid is M5 .* in the release)

# Setup and hold through the spare cells on sign-off's extraction of the ECO, one session a corner
ECO1_PATHS_REPORTS := build/eco1/paths
ECO1_PATHS = PATHS_DEF=$(ECO1)/final.def PATHS_NETS=$(ECO1_NETS) $(LAYOUT_RUN) scripts/eco1_paths.tcl

eco1-paths: $(ECO1)/final.def $(ECO1_NETS)
	@mkdir -p $(ECO1_PATHS_REPORTS)
	@status=0; for corner in SS FF; do \
		log=$(ECO1_PATHS_REPORTS)/$$corner.log; \
		PATHS_CORNER=$$corner PATHS_SDC=$(SDC_FUNC) PATHS_SPEF=$(ECO1_PARASITICS)/$$corner.spef \
			PATHS_REPORTS=$(ECO1_PATHS_REPORTS) $(ECO1_PATHS) > $$log 2>&1; \
		result=$$?; grep -E '^(FIGURE|FAIL|eco1-paths:)' $$log; \
		if [ $$result -ne 0 ] || ! grep -q '^eco1-paths: setup and hold met' $$log; then \
			grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL eco1-paths: the $$corner session stopped, see $$log"; }; \
			status=1; \
		fi; \
	done; exit $$status

# A copy of the constraints bounds the paths through le (spare_20_oai) to 100 ps, and a session
# at FF is given an extraction that does not exist
eco1-paths-bad: SCRIPTS_BAD := $(ECO1_BAD)
eco1-paths-bad: $(ECO1)/final.def $(ECO1_NETS)
	@mkdir -p $(ECO1_BAD)
	@cp $(SDC_FUNC) $(ECO1_BAD)/paths_func.sdc
	@echo 'set_max_delay 100 -through [get_pins spare_20_oai/Y]' >> $(ECO1_BAD)/paths_func.sdc
	$(call expect_script_failure,eco1-paths-slow,PATHS_CORNER=SS PATHS_SDC=$(ECO1_BAD)/paths_func.sdc \
		PATHS_SPEF=$(ECO1_PARASITICS)/SS.spef PATHS_REPORTS=$(ECO1_BAD)/paths $(ECO1_PATHS),\
		setup slack .* at SS through the spare cells)
	$(call expect_script_failure,eco1-paths-missing,PATHS_CORNER=FF PATHS_SDC=$(SDC_FUNC) \
		PATHS_SPEF=$(ECO1_BAD)/FF.spef PATHS_REPORTS=$(ECO1_BAD)/paths $(ECO1_PATHS),FF.spef cannot be read)

# Project scripts on the ECO
# Scan shift runs on the ECO's netlist and the four-state reset on the patched RTL. The SLVT share,
# the register file and the SRAM margins take the ECO's DEF and sign-off's extraction of it. The
# outline check reads the first placement and the loop test RTL that the ECO leaves unchanged, so
# they are not run again.
ECO1_SCRIPTS = scan-shift reset-4state slvt-share regfile-report sram-margin
ECO1_SCRIPTS_SETTINGS = SIGNOFF_DEF=$(ECO1)/final.def SIGNOFF_NETLIST=$(ECO1)/final.v \
	SIGNOFF_SPEF=$(ECO1_PARASITICS)/SS.spef SRAM_PARASITICS=$(ECO1_PARASITICS) \
	SCRIPTS_BUILD=build/eco1/scripts SCRIPTS_BAD=build/eco1/scripts-bad \
	RESET_DESIGN=$(ECO1_SOURCES)/design.json RESET_RTL=$(ECO1_SOURCES)/rtl RTL_FILES="$(ECO1_RTL)"

eco1-scripts-signoff: $(ECO1)/final.def $(ECO1)/final.v $(ECO1_SOURCES)/design.json
	@$(MAKE) --no-print-directory -k $(ECO1_SCRIPTS) $(ECO1_SCRIPTS_SETTINGS)

eco1-scripts-signoff-bad: $(ECO1)/final.def $(ECO1)/final.v $(ECO1_SOURCES)/design.json
	@$(MAKE) --no-print-directory -k $(addsuffix -bad,$(ECO1_SCRIPTS)) $(ECO1_SCRIPTS_SETTINGS)

# DRC draws on the ECO, and the windows that its changed nets cross
# The whole die stays as release 1.1 left it, so only the crossed windows are judged.
ECO1_DRC_SEEDS ?= 1 2 3 4 5 6 7 8
ECO1_DRC_SETTINGS = DRC_CONFIG=$(ECO1_CONFIG) DRC_RUN=$(ECO1_SIGNOFF_RUN) DRC_DRAWS=build/eco1/drc-draws

eco1-drc-draws: $(ECO1)/final.gds
	@$(MAKE) --no-print-directory drc-draws $(ECO1_DRC_SETTINGS) DRC_SEEDS="$(ECO1_DRC_SEEDS)"

eco1-drc-windows: $(ECO1)/final.def $(ECO1_NETS)
	@$(MAKE) --no-print-directory drc-windows $(ECO1_DRC_SETTINGS) \
		DRC_WINDOWS_OPTIONS="--share 0 --def $(ECO1)/final.def --nets $(ECO1_NETS)"

# One draw cut down to its first window leaves most of the crossed windows undrawn
eco1-drc-windows-bad: SCRIPTS_BAD := $(ECO1_BAD)
eco1-drc-windows-bad: $(ECO1)/final.def $(ECO1_NETS)
	@rm -rf $(ECO1_BAD)/drc-one-window && mkdir -p $(ECO1_BAD)/drc-one-window
	@draw=$(firstword $(sort $(wildcard $(ECO1_SIGNOFF_RUN)/drc build/eco1/drc-draws/seed*/drc))); \
		test -n "$$draw" || { echo "eco1-drc-windows-bad: no DRC draw of the ECO"; exit 1; }; \
		cp $$draw/window0.gds $$draw/violations.txt $(ECO1_BAD)/drc-one-window/
	$(call expect_script_failure,drc-one-window,$(KLAYOUT_PYTHON) scripts/drc_windows.py $(ECO1_BAD)/drc-one-window \
		--share 0 --def $(ECO1)/final.def --nets $(ECO1_NETS),windows that the listed nets cross were never drawn)
