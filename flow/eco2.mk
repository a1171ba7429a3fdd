# ECO 2 on release 1.4's routed database: OA332x1 and AO332x1 at a row's open edge made their x2
# twin, in build/eco2/flow beside the release's own build

ECO2 := $(LEVEL_BUILD)/eco2/flow
ECO2_LOGS := $(ECO2)/logs
ECO2_REPORTS := $(ECO2)/reports

.PHONY: eco2 eco2-layout eco2-changes eco2-changes-bad edge-gaps edge-gaps-bad eco2-views eco2-lef eco2-lef-bad \
	eco2-equivalence eco2-image

eco2: eco2-layout eco2-changes $(ECO2_REPORTS)/final_func.figures $(ECO2_REPORTS)/final_shift.figures

eco2-layout: $(ECO2)/final.gds $(ECO2)/final.spef

# One-site gaps between logic cells at a row's open edge, in the release's layout ahead of the ECO
# and in the ECO's. Only those at the cells' drawn top are GATE.S.1 causes, and the ECO closes none.
EDGE_GAPS = python3 scripts/edge_gaps.py --lef $(CELL_LEFS) --max-causes 0
EDGE_GAPS_DEF ?= $(BUILD)/final.def

edge-gaps:
	@mkdir -p $(ECO2_REPORTS)
	@$(EDGE_GAPS) --def $(EDGE_GAPS_DEF) --out $(ECO2_REPORTS)/edge_gaps_$(notdir $(patsubst %/,%,$(dir $(EDGE_GAPS_DEF)))).txt

# The bottom row turned FS, which puts the cells' drawn top at the die's edge
edge-gaps-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e '/^ROW [^ ]* [^ ]* [0-9]* 2160 N /s/ N / FS /' $(EDGE_GAPS_DEF) > $(SCRIPTS_BAD)/edge_gaps.def
	$(call expect_script_failure,edge-gaps,$(EDGE_GAPS) --def $(SCRIPTS_BAD)/edge_gaps.def,GATE.S.1 causes)

$(ECO2)/final.odb: $(BUILD)/final.odb $(SDC_FUNC) flow/eco2.tcl $(SETUP) scripts/edge_gaps.py
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@$(EDGE_GAPS) --def $(BUILD)/final.def --out $(ECO2_REPORTS)/edge_gaps_before.txt
	@echo "stage eco2"
	@BUILD=$(ECO2) ECO_START=$(BUILD)/final.odb $(LAYOUT_RUN) flow/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 \
		|| (tail -30 $(ECO2_LOGS)/eco2.log; exit 1)
	@grep '^eco2: [0-9]' $(ECO2_LOGS)/eco2.log
	@$(EDGE_GAPS) --def $(ECO2)/final.def --out $(ECO2_REPORTS)/edge_gaps_after.txt

$(ECO2)/final.def $(ECO2)/final.v: $(ECO2)/final.odb ;

$(ECO2)/final.spef: $(ECO2)/final.odb $(call STAGE_DEPS,extract)
	@echo "extract eco2"
	@BUILD=$(ECO2) REPORT_STAGE=final $(LAYOUT_RUN) flow/extract.tcl > $(ECO2_LOGS)/extract_final.log 2>&1 \
		|| (tail -30 $(ECO2_LOGS)/extract_final.log; exit 1)

$(ECO2)/final.gds: $(ECO2)/final.odb flow/gds.py
	@echo "stream eco2 final.gds"
	@$(STREAM) -r flow/gds.py -rd def_file=$(ECO2)/final.def -rd gds_out=$@ -rd top=$(DESIGN) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
		-rd cell_gds="$(CELL_GDS)" > $(ECO2_LOGS)/gds.log 2>&1 || (tail -30 $(ECO2_LOGS)/gds.log; exit 1)

$(ECO2_REPORTS)/final_%.figures: $(ECO2)/final.odb $(ECO2)/final.spef $(SDC_FUNC) $(SDC_SHIFT) $(call STAGE_DEPS,report)
	@echo "report eco2 $*"
	@BUILD=$(ECO2) MODE=$* REPORT_STAGE=final $(LAYOUT_RUN) flow/report.tcl > $(ECO2_LOGS)/report_final_$*.log 2>&1 \
		|| (tail -30 $(ECO2_LOGS)/report_final_$*.log; exit 1)

# Components and nets of the ECO's DEF against the release's: only what the ECO lists may differ.
# Every changed net is listed for the DRC draws that must hold its wires (PROBE_NETS).
DEF_CHANGES = python3 scripts/def_changes.py --before $(BUILD)/final.def \
	--instances $(ECO2_REPORTS)/eco2_changes.txt --nets $(ECO2_REPORTS)/eco2_nets.txt

eco2-changes: $(ECO2)/final.odb scripts/def_changes.py
	@$(DEF_CHANGES) --after $(ECO2)/final.def --out $(ECO2_REPORTS)/def_changes.txt \
		--nets-out $(ECO2_REPORTS)/changed_nets.txt

# A copy of the ECO's DEF with the first wire of a net that the ECO left, far east of the ECO's
# places, moved one track up
eco2-changes-bad: $(ECO2)/final.odb scripts/def_changes.py
	@mkdir -p $(SCRIPTS_BAD)
	@awk 'FNR == NR { if (FNR > 1) listed[$$1] = 1; next } /^NETS / { nets = 1 } \
		nets && $$1 == "-" { name = $$2; free = !(name in listed) } \
		nets && free && !done && match($$0, /\( [0-9]+ [0-9]+ \)/) \
			&& split(substr($$0, RSTART + 2, RLENGTH - 4), point, " ") && point[1] > 150000 { \
			$$0 = substr($$0, 1, RSTART - 1) "( " point[1] " " point[2] + 36 " )" substr($$0, RSTART + RLENGTH); done = 1 } \
		{ print } END { exit !done }' $(ECO2_REPORTS)/eco2_nets.txt $(ECO2)/final.def > $(SCRIPTS_BAD)/eco2_moved_wire.def
	$(call expect_script_failure,eco2-changes,$(DEF_CHANGES) --after $(SCRIPTS_BAD)/eco2_moved_wire.def \
		--out $(SCRIPTS_BAD)/eco2_changes.txt,that the ECO did not list)

# The ECO's netlist against the RTL, with the release's synthesis stages as hints
eco2-equivalence: $(ECO2)/equivalence_final/pass

$(ECO2)/equivalence_final/pass: $(ECO2)/final.odb $(RTL_FILES) $(EQUIVALENCE_SCRIPT)
	@echo "equivalence of ECO 2's netlist"
	@rm -f $@
	@$(EQUIVALENCE_RUN) $(ECO2)/final.v $(ECO2)/equivalence_final > $(ECO2_LOGS)/equivalence_final.log 2>&1 \
		|| (tail -30 $(ECO2_LOGS)/equivalence_final.log; exit 1)
	@touch $@

# Hand-off views of the ECO's layout, whose abstract must be release 1.4's byte for byte
eco2-views: eco2-layout
	@$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO2)

ECO2_LEF := $(ECO2)/views/$(DESIGN).lef
RELEASE_LEF := $(BUILD)/views/$(DESIGN).lef

eco2-lef: eco2-views
	@$(MAKE) -s --no-print-directory views VIEWS_LAYOUT=$(BUILD)
	@cmp $(ECO2_LEF) $(RELEASE_LEF) && echo "eco2-lef: $(ECO2_LEF) is $(RELEASE_LEF) byte for byte"

# A copy with its first rectangle taken out
eco2-lef-bad: eco2-views
	@mkdir -p $(SCRIPTS_BAD)
	@awk '$$1 == "RECT" && !cut { cut = 1; next } { print } END { exit !cut }' $(ECO2_LEF) > $(SCRIPTS_BAD)/eco2_cut.lef
	@if cmp $(SCRIPTS_BAD)/eco2_cut.lef $(RELEASE_LEF) > $(SCRIPTS_BAD)/eco2_lef.log 2>&1; then \
		echo "eco2-lef-bad: a changed abstract passed"; exit 1; \
	fi
	@cat $(SCRIPTS_BAD)/eco2_lef.log; echo "eco2-lef-bad: the changed abstract differs, as it should"

# Pictures of the two places before and after the ECO: the bottom rows of each row piece, with the
# wires of the nets that the ECO routed again
ECO2_IMAGES := $(ECO2)/images
ECO2_AREAS := {26.2 1.9 28.8 3.3} place1 {50.0 1.9 53.1 3.3} place2

eco2-image: doc/eco2_places.png

$(ECO2_IMAGES)/places.png: $(ECO2)/final.odb scripts/eco2_image.tcl scripts/def_nets.py
	@mkdir -p $(@D)
	@python3 scripts/def_nets.py --def $(BUILD)/final.def --nets $(ECO2_REPORTS)/eco2_nets.txt --out $(@D)/before.def
	@python3 scripts/def_nets.py --def $(ECO2)/final.def --nets $(ECO2_REPORTS)/eco2_nets.txt --out $(@D)/after.def
	@for layout in before after; do \
		IMAGE_DEF=$(@D)/$$layout.def IMAGE_AREAS="$(ECO2_AREAS)" IMAGE_OUT=$(@D) IMAGE_TAG=$$layout IMAGE_WIDTH=600 \
			QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/eco2_image.tcl > $(ECO2_LOGS)/image_$$layout.log 2>&1 \
			|| { tail -20 $(ECO2_LOGS)/image_$$layout.log; exit 1; }; \
	done
	@$(PICTURE) \( $(@D)/place1_before.png $(@D)/place1_after.png +append \) \
		\( $(@D)/place2_before.png $(@D)/place2_after.png +append \) -append -strip $@

doc/eco2_places.png: $(ECO2_IMAGES)/places.png
	@$(PICTURE) $< -filter box -resize 900x -colors 128 -strip $@
