# Tomintoul-MD flow: make synth, floorplan, place, equivalence, early, check-floorplan, ci-flow

include flow/config.mk
include tools/tools.mk

VIEWER := openroad -exit -no_init -no_splash
SIGNOFF := signoff
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SETUP := flow/setup.tcl flow/settings.tcl flow/config.mk
STAGE_DEPS = $(SETUP) flow/$(1).tcl

# A layout stage runs its script in one session and keeps the log
define layout_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@$(LAYOUT_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

.PHONY: all synth unit-counts floorplan place reports equivalence early check-floorplan check-floorplan-bad \
	images ci-flow clean-flow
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

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(SDC_FUNC) $(call STAGE_DEPS,place) flow/scan.tcl
	$(call layout_stage,place)

reports: $(REPORTS)/5_place_func.figures $(REPORTS)/5_place_shift.figures

$(REPORTS)/5_place_%.figures: $(BUILD)/5_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(call STAGE_DEPS,report)
	@mkdir -p $(LOGS)
	@echo "report $*"
	@MODE=$* REPORT_STAGE=5_place $(LAYOUT_RUN) flow/report.tcl > $(LOGS)/report_$*.log 2>&1 \
		|| (tail -30 $(LOGS)/report_$*.log; exit 1)

# Pictures
images: $(BUILD)/5_place.png

$(BUILD)/%.def: $(BUILD)/%.odb ;

$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	@IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
		$(VIEWER) flow/image.tcl > $(LOGS)/image_$*.log 2>&1 || (tail -30 $(LOGS)/image_$*.log; exit 1)

doc/layout_placed.png: $(BUILD)/5_place.def flow/image.tcl
	@IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
		$(VIEWER) flow/image.tcl > $(LOGS)/image_doc.log 2>&1 || (tail -30 $(LOGS)/image_doc.log; exit 1)

# Equivalence of the placed netlist
equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(BUILD)/5_place.odb $(RTL_FILES) $(EQUIVALENCE_SCRIPT)
	@mkdir -p $(LOGS)
	@echo "equivalence"
	@rm -f $@
	@$(EQUIVALENCE_RUN) $(BUILD)/5_place.v $(BUILD)/equivalence > $(LOGS)/equivalence.log 2>&1 || (tail -30 $(LOGS)/equivalence.log; exit 1)
	@touch $@

# Sign-off's early checks on the placed layout
early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/5_place.def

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

ci-flow: place equivalence check-floorplan check-floorplan-bad early

clean-flow:
	rm -rf $(BUILD)
