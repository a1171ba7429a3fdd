# Tomintoul-MD: make ci runs what continuous integration checks; see README.md

include flow/config.mk
include tools/tools.mk

VIEWER := openroad -exit -no_init -no_splash
PICTURE := magick
STREAM := klayout -zz
SIGNOFF := signoff
EARLY := $(LEVEL_BUILD)/signoff-early
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SETUP := flow/setup.tcl flow/settings.tcl $(OUTLINE_SETTINGS) flow/config.mk
STAGE_DEPS = $(SETUP) flow/$(1).tcl

# A layout stage runs its script in one session and keeps the log
define layout_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@$(LAYOUT_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

# The same with a mode of the constraints: $(1) script, $(2) mode
define mode_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1) $(2)"
	@MODE=$(2) $(LAYOUT_RUN) flow/$(1).tcl > $(LOGS)/$(1)_$(2).log 2>&1 || (tail -30 $(LOGS)/$(1)_$(2).log; exit 1)
endef

.PHONY: all synth unit-counts floorplan place reports equivalence early check-floorplan check-floorplan-bad \
	images flow-faults ci-flow clean-flow cts route gds layout route-reports check-layout check-layout-bad equivalence-final
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk
	@mkdir -p $(LOGS)
	@echo "stage synthesis"
	@TOP=$(DESIGN) SYNTH_OUT=$@ $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)

unit-counts: $(BUILD)/units/tomintoul.v

$(BUILD)/units/tomintoul.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk
	@mkdir -p $(LOGS)
	@TOP=$(DESIGN) SYNTH_OUT=$@ SYNTH_UNITS=1 $(SYNTH_RUN) > $(LOGS)/units.log 2>&1 || (tail -30 $(LOGS)/units.log; exit 1)
	@python3 scripts/unit_counts.py $@ $(DESIGN) | tee $(BUILD)/units/counts.txt

# Floorplan, supply grid and scan swap
floorplan: $(BUILD)/3_pdn.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(SDC_FUNC) $(call STAGE_DEPS,floorplan)
	$(call layout_stage,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(call STAGE_DEPS,pdn)
	$(call layout_stage,pdn)

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(call STAGE_DEPS,swap) flow/scan.tcl
	$(call layout_stage,swap)

# Placement, stitching and repair
place: $(BUILD)/5_place.odb reports

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(SDC_FUNC) $(call STAGE_DEPS,place) flow/scan.tcl flow/spares.tcl
	$(call layout_stage,place)

reports: $(REPORTS)/5_place_func.figures $(REPORTS)/5_place_shift.figures

$(REPORTS)/5_place_%.figures: $(BUILD)/5_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(call STAGE_DEPS,report)
	@mkdir -p $(LOGS)
	@echo "report $*"
	@MODE=$* REPORT_STAGE=5_place $(LAYOUT_RUN) flow/report.tcl > $(LOGS)/report_$*.log 2>&1 \
		|| (tail -30 $(LOGS)/report_$*.log; exit 1)

# Clock tree, then repair in functional mode and hold repair of the shift paths in scan mode
cts: $(BUILD)/6_cts.odb

$(BUILD)/6_1_tree.odb: $(BUILD)/5_place.odb $(SDC_FUNC) $(call STAGE_DEPS,clock) flow/scan.tcl flow/sram_hold.tcl
	$(call layout_stage,clock)

$(BUILD)/6_2_repair.odb: $(BUILD)/6_1_tree.odb $(SDC_FUNC) $(call STAGE_DEPS,repair) flow/scan.tcl
	$(call mode_stage,repair,func)

$(BUILD)/6_cts.odb: $(BUILD)/6_2_repair.odb $(SDC_SHIFT) $(call STAGE_DEPS,repair) flow/scan.tcl
	$(call mode_stage,repair,shift)

# Global and detailed route, fill
route: $(BUILD)/7_route.odb

$(BUILD)/7_1_groute.odb: $(BUILD)/6_cts.odb $(SDC_FUNC) $(call STAGE_DEPS,groute) flow/scan.tcl
	$(call layout_stage,groute)

$(BUILD)/7_route.odb: $(BUILD)/7_1_groute.odb $(SDC_FUNC) $(call STAGE_DEPS,route)
	$(call layout_stage,route)

$(BUILD)/%.spef: $(BUILD)/%.odb $(call STAGE_DEPS,extract)
	@mkdir -p $(LOGS)
	@echo "extract $*"
	@REPORT_STAGE=$* $(LAYOUT_RUN) flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1 || (tail -30 $(LOGS)/extract_$*.log; exit 1)

# ECO on the routed block and the final files
$(BUILD)/final.odb: $(BUILD)/7_route.odb $(BUILD)/7_route.spef $(SDC_FUNC) $(call STAGE_DEPS,eco) flow/scan.tcl
	$(call layout_stage,eco)

gds: $(BUILD)/final.gds

# The kit has no layout of the SRAM, which stays an empty cell in the GDS
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	@mkdir -p $(LOGS)
	@echo "stream final.gds"
	@$(STREAM) -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_out=$@ -rd top=$(DESIGN) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
		-rd cell_gds="$(CELL_GDS)" > $(LOGS)/gds.log 2>&1 || (tail -30 $(LOGS)/gds.log; exit 1)

route-reports: $(REPORTS)/final_func.figures $(REPORTS)/final_shift.figures

$(REPORTS)/final_%.figures: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_FUNC) $(SDC_SHIFT) $(call STAGE_DEPS,report)
	@mkdir -p $(LOGS)
	@echo "report final $*"
	@MODE=$* REPORT_STAGE=final $(LAYOUT_RUN) flow/report.tcl > $(LOGS)/report_final_$*.log 2>&1 \
		|| (tail -30 $(LOGS)/report_final_$*.log; exit 1)

# The floorplan and scan checks hold for the routed block too, with its wires at M7 and below
check-layout: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	@FLOORPLAN_DEF=$(BUILD)/5_1_global.def PLACED_DEF=$(BUILD)/final.def \
		$(VIEWER) scripts/check_floorplan.tcl > $(LOGS)/check_layout.log 2>&1 || (grep "^FAIL" $(LOGS)/check_layout.log; exit 1)
	@tail -1 $(LOGS)/check_layout.log

# The bad case lifts one signal wire to M8 and must fail
check-layout-bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/bad $(LOGS)
	@awk '/^NETS / { nets = 1 } nets && !lifted && sub(/ M7 /, " M8 ") { lifted = 1 } { print }' \
		$(BUILD)/final.def > $(BUILD)/bad/final.def
	@if FLOORPLAN_DEF=$(BUILD)/5_1_global.def PLACED_DEF=$(BUILD)/bad/final.def \
		$(VIEWER) scripts/check_floorplan.tcl > $(LOGS)/check_layout_bad.log 2>&1; then \
		echo "check_floorplan passed a layout with a signal wire on M8"; exit 1; \
	else \
		grep "^FAIL" $(LOGS)/check_layout_bad.log; echo "check_floorplan failed the bad layout, as it should"; \
	fi

layout: gds route-reports check-layout doc/layout_routed$(LEVEL_SUFFIX).png

# Pictures
# The viewer leaves out cells smaller than a pixel, so the layout is drawn at three times the
# README width and scaled down, with the supply grid laid faintly under the cells.
images: $(BUILD)/images/5_place.png

$(BUILD)/%.def: $(BUILD)/%.odb ;

$(BUILD)/images/%.png: $(BUILD)/%.def flow/image.tcl
	@mkdir -p $(LOGS) $(@D)
	@IMAGE_DEF=$< IMAGE_CELLS=$(@D)/$*_cells.png IMAGE_GRID=$(@D)/$*_grid.png IMAGE_WIDTH=2700 \
		QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > $(LOGS)/image_$*.log 2>&1 || (tail -30 $(LOGS)/image_$*.log; exit 1)
	@$(PICTURE) $(@D)/$*_cells.png \( $(@D)/$*_grid.png -evaluate multiply 0.5 \) \
		-compose lighten -composite -strip $@

# Congestion map of a placed stage, judged before the tree: make congestion CONGESTION_STAGE=5_place
# routes it globally and draws the guides' use of the tracks, tile by tile
CONGESTION_STAGE ?= 5_place
CONGESTION_OUT = $(BUILD)/congestion/$(CONGESTION_STAGE)

.PHONY: congestion
congestion: $(BUILD)/$(CONGESTION_STAGE).odb flow/congestion.tcl scripts/congestion_map.py
	@mkdir -p $(LOGS) $(CONGESTION_OUT)
	@echo "congestion $(CONGESTION_STAGE)"
	@CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_OUT=$(CONGESTION_OUT) $(LAYOUT_RUN) flow/congestion.tcl \
		> $(LOGS)/congestion_$(CONGESTION_STAGE).log 2>&1 || (tail -30 $(LOGS)/congestion_$(CONGESTION_STAGE).log; exit 1)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/congestion_$(CONGESTION_STAGE).log
	@python3 scripts/congestion_map.py --guides $(CONGESTION_OUT)/route.guide --def $(BUILD)/$(CONGESTION_STAGE).def \
		--lef $(TECH_LEF) $(SRAM_LEF) --out $(CONGESTION_OUT)/congestion

doc/layout_placed$(LEVEL_SUFFIX).png: $(BUILD)/images/5_place.png
	@$(PICTURE) $< -filter box -resize 900x -colors 128 -strip $@

doc/layout_routed$(LEVEL_SUFFIX).png: $(BUILD)/images/final.png
	@$(PICTURE) $< -filter box -resize 900x -colors 128 -strip $@

# Equivalence of the placed netlist
equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(BUILD)/5_place.odb $(RTL_FILES) $(EQUIVALENCE_SCRIPT)
	@mkdir -p $(LOGS)
	@echo "equivalence"
	@rm -f $@
	@$(EQUIVALENCE_RUN) $(BUILD)/5_place.v $(BUILD)/equivalence > $(LOGS)/equivalence.log 2>&1 || (tail -30 $(LOGS)/equivalence.log; exit 1)
	@touch $@

# Equivalence of the final netlist, with the tree, repairs and ECO in it
equivalence-final: $(BUILD)/equivalence_final/pass

$(BUILD)/equivalence_final/pass: $(BUILD)/final.odb $(RTL_FILES) $(EQUIVALENCE_SCRIPT)
	@mkdir -p $(LOGS)
	@echo "equivalence of the final netlist"
	@rm -f $@
	@$(EQUIVALENCE_RUN) $(BUILD)/final.v $(BUILD)/equivalence_final > $(LOGS)/equivalence_final.log 2>&1 \
		|| (tail -30 $(LOGS)/equivalence_final.log; exit 1)
	@touch $@

# Sign-off's early checks on the placed layout
early: $(BUILD)/5_place.odb
	@mkdir -p $(LOGS)
	@echo "sign-off early checks"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out $(EARLY) -j $(THREADS) \
		> $(LOGS)/early.log 2>&1; status=$$?; tail -12 $(LOGS)/early.log; exit $$status

# Floorplan and scan targets on the placed layout; the bad case must fail
check-floorplan: $(BUILD)/5_place.odb
	@FLOORPLAN_DEF=$(BUILD)/5_1_global.def PLACED_DEF=$(BUILD)/5_place.def \
		$(VIEWER) scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/5_place.odb
	@mkdir -p $(BUILD)/bad
	@sed -e '/ fakeram_256x128 /s/ N \| FN / FS /' $(BUILD)/5_place.def > $(BUILD)/bad/5_place.def
	@if FLOORPLAN_DEF=$(BUILD)/5_1_global.def PLACED_DEF=$(BUILD)/bad/5_place.def \
		$(VIEWER) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a layout with turned SRAMs"; exit 1; \
	else \
		grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed the bad layout, as it should"; \
	fi

# Negative tests of the flow: each run plants one fault in a copy and must stop on it. The faults in
# the constraints are planted in a copy of every file of their folder, since a level's constraints
# may source the released ones.
FAULTS := $(BUILD)-bad

define expect_failure
	@rm -rf $(FAULTS)/$(1) && mkdir -p $(FAULTS)/$(1)
	@if ( $(2) ) > $(FAULTS)/$(1)/run.log 2>&1; then \
		echo "fault $(1): the flow passed it"; exit 1; \
	elif ! grep -q -i -E '$(3)' $(FAULTS)/$(1)/run.log; then \
		tail -20 $(FAULTS)/$(1)/run.log; echo "fault $(1): the flow failed for another reason"; exit 1; \
	else \
		echo "fault $(1): stopped at: $$(grep -m1 -i -E '$(3)' $(FAULTS)/$(1)/run.log)"; \
	fi
endef

flow-faults: $(BUILD)/4_scan.odb $(BUILD)/5_place.odb
	$(call expect_failure,unmatched,\
		for sdc in $(dir $(SDC_FUNC))*.sdc; do \
			sed 's/get_ports smp_ready/get_ports smp_ready_n/' $$sdc > $(FAULTS)/unmatched/$$(basename $$sdc); done && \
		ln -s $(abspath $(BUILD))/5_place.odb $(FAULTS)/unmatched/ && \
		BUILD=$(FAULTS)/unmatched SDC_FUNC=$(FAULTS)/unmatched/$(notdir $(SDC_FUNC)) MODE=func REPORT_STAGE=5_place \
		$(LAYOUT_RUN) flow/report.tcl,matches nothing)
	$(call expect_failure,unconstrained,\
		for sdc in $(dir $(SDC_FUNC))*.sdc; do \
			sed '/llr_outputs$$/d' $$sdc > $(FAULTS)/unconstrained/$$(basename $$sdc); done && \
		ln -s $(abspath $(BUILD))/5_place.odb $(FAULTS)/unconstrained/ && \
		BUILD=$(FAULTS)/unconstrained SDC_FUNC=$(FAULTS)/unconstrained/$(notdir $(SDC_FUNC)) MODE=func REPORT_STAGE=5_place \
		$(LAYOUT_RUN) flow/report.tcl,unconstrained endpoints)
	$(call expect_failure,macro,\
		FAULT=macro FAULT_STAGE=4_scan FAULT_BUILD=$(FAULTS)/macro $(LAYOUT_RUN) flow/faults.tcl && \
		BUILD=$(FAULTS)/macro $(LAYOUT_RUN) flow/place.tcl,macros .* overlap)
	$(call expect_failure,supply,\
		FAULT=supply FAULT_STAGE=4_scan FAULT_BUILD=$(FAULTS)/supply $(LAYOUT_RUN) flow/faults.tcl && \
		BUILD=$(FAULTS)/supply $(LAYOUT_RUN) flow/place.tcl,has no via to M5)
	$(call expect_failure,clash,\
		FAULT=clash FAULT_STAGE=4_scan FAULT_BUILD=$(FAULTS)/clash $(LAYOUT_RUN) flow/faults.tcl && \
		BUILD=$(FAULTS)/clash $(LAYOUT_RUN) flow/place.tcl,share their name with a net)

ci-flow: place equivalence check-floorplan check-floorplan-bad flow-faults early

clean-flow:
	rm -rf $(BUILD)

# Verification, sign-off and the continuous-integration run
include tests/loop/loop.mk
include tests/verify.mk
include scripts/signoff.mk
include scripts/gating.mk
include flow/views.mk
include flow/eco2.mk
include scripts/abstract.mk
include scripts/docs.mk
include eco/eco.mk
include tests/bench17.mk
include scripts/release12.mk
include scripts/release13.mk
include scripts/release14.mk
include scripts/release15.mk
include scripts/release16.mk
include scripts/release17.mk
include scripts/trial_route.mk
include scripts/causes.mk
include scripts/paths.mk
include scripts/congestion.mk
include scripts/drc_probe.mk
include scripts/gate_rules.mk

.PHONY: ci tools-check signoff

tools-check:
	@for tool in $(SYNTH) $(LAYOUT) $(EQUIVALENCE) verilator openroad python3 $(SIGNOFF); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci: verify ci-flow ci-flow-2x1 ci-flow-w256 fold-verify lockstep lockstep-w256

# The level's final layout, with the targets that make it and its views, the view layout of the
# checks that read them, and the equivalence of its netlist
ifeq ($(LEVEL),tomintoul)
FINAL_LAYOUT := $(ECO2)
FINAL_TARGETS := eco2 eco2-views
FINAL_VIEWS := VIEWS_LAYOUT=$(ECO2)
FINAL_EQUIVALENCE := eco2-equivalence
else
FINAL_LAYOUT := $(BUILD)
FINAL_TARGETS :=
FINAL_VIEWS :=
FINAL_EQUIVALENCE := equivalence-final
endif

# Whole sign-off of the level (LEVEL, the 3:1 block by default): its layout and hand-off views,
# the sign-off command, then the project's own scripts, the count of hold cells, the equivalence
# of the final netlist with the RTL, the check of the views, the routing check of the abstract
# and the checks of the level alone: for the 3:1 block its abstract against release 1.3's and
# 1.4's and no GATE.S.1 site, for the 2:1 derivative its abstract's pins against release 1.4's and
# no GATE.S.1 site in its layout, and for the wide-SRAM level no GATE.S.1 site and its abstract's
# outline and pins against release 1.4's. The 3:1 block's final layout is ECO 2's, made from the
# level's own build with its views, and every check after the layout reads it. SIGNOFF_FLAGS=--release
# applies the release bars. make signoff-2x1 and make signoff-w256 sign off the derivatives.
SIGNOFF_FLAGS ?=
ifeq ($(LEVEL),tomintoul)
LEVEL_CHECKS := lef-compare eco2-lef gate-s1-sites
else ifeq ($(LEVEL),tomintoul_2x1)
LEVEL_CHECKS := lef-pins gate-s1-sites
else
LEVEL_CHECKS := gate-s1-sites lef-release-pins
endif

.PHONY: signoff-2x1 ci-flow-2x1 signoff-w256 ci-flow-w256

signoff-2x1:
	@$(MAKE) --no-print-directory signoff LEVEL=tomintoul_2x1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

signoff-w256:
	@$(MAKE) --no-print-directory signoff LEVEL=tomintoul_w256 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# A derivative's quick checks: its first placement, floorplan checks with their bad case, the
# outline and utilization, equivalence of the placed netlist, and sign-off's early checks
ci-flow-2x1:
	@$(MAKE) --no-print-directory LEVEL=tomintoul_2x1 place equivalence check-floorplan check-floorplan-bad \
		utilization-outline utilization-outline-bad early

ci-flow-w256:
	@$(MAKE) --no-print-directory LEVEL=tomintoul_w256 place equivalence check-floorplan check-floorplan-bad \
		check-floorplan-columns-bad utilization-outline utilization-outline-bad early

signoff: layout views $(FINAL_TARGETS)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scripts-signoff SIGNOFF_DEF=$(FINAL_LAYOUT)/final.def \
		SIGNOFF_NETLIST=$(FINAL_LAYOUT)/final.v SIGNOFF_SPEF=$(FINAL_LAYOUT)/final.spef || status=1; \
	$(MAKE) --no-print-directory hold-cells HOLD_CELLS_NETLIST=$(FINAL_LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory $(FINAL_EQUIVALENCE) || status=1; \
	$(MAKE) --no-print-directory views-check $(FINAL_VIEWS) || status=1; \
	$(MAKE) --no-print-directory abstract-route $(FINAL_VIEWS) || status=1; \
	for check in $(LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check $(FINAL_VIEWS) || status=1; done; \
	exit $$status

