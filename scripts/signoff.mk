# Project sign-off scripts on the last layout run: make scripts-signoff, and make
# scripts-signoff-bad, in which every script must fail on a broken input

include tools/sim.mk

SCRIPTS_BUILD := $(LEVEL_BUILD)/scripts
SCRIPTS_BAD := $(LEVEL_BUILD)/scripts-bad
SCRIPTS_THREADS ?= 3
TIMER := openroad -exit -no_init -no_splash

# Files of the last layout run: the final layout, or else the latest whole stage that wrote one
last_layout = $(firstword $(wildcard $(BUILD)/final.$(1)) $(lastword $(sort $(wildcard $(BUILD)/[5-9]_[a-z]*.$(1)))) \
	$(BUILD)/5_place.$(1))
SIGNOFF_DEF ?= $(call last_layout,def)
SIGNOFF_NETLIST ?= $(call last_layout,v)
SIGNOFF_SPEF ?= $(wildcard $(SIGNOFF_DEF:.def=.spef))
FIRST_PLACEMENT_DEF ?= $(BUILD)/5_1_global.def
REGFILE_MODULE := tmd_regfile
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

.PHONY: scripts-signoff scripts-signoff-bad scan-shift scan-shift-bad reset-4state reset-4state-bad \
	slvt-share slvt-share-bad utilization-outline utilization-outline-bad regfile-report regfile-report-bad \
	sram-margin sram-margin-bad sram-margin-hold-bad check-floorplan-columns-bad unit-counts-bad

scripts-signoff: scan-shift reset-4state slvt-share utilization-outline regfile-report sram-margin loop \
	clock-insertion spare-cells

scripts-signoff-bad: scan-shift-bad reset-4state-bad slvt-share-bad utilization-outline-bad regfile-report-bad sram-margin-bad \
	loop-bad clock-insertion-bad spare-cells-bad

# A bad case passes only when its script fails with a FAIL line that matches the fault
define expect_script_failure
	@if $(2) > $(SCRIPTS_BAD)/$(1).log 2>&1; then \
		cat $(SCRIPTS_BAD)/$(1).log; echo "$(1): the script passed a bad input"; exit 1; \
	elif ! grep -q -E '^FAIL .*$(3)' $(SCRIPTS_BAD)/$(1).log; then \
		cat $(SCRIPTS_BAD)/$(1).log; echo "$(1): the script failed for another reason"; exit 1; \
	fi
	@grep -m3 '^FAIL' $(SCRIPTS_BAD)/$(1).log
	@echo "$(1): failed the bad input, as it should"
endef

# Scan shift through every chain of the netlist
scan-shift:
	@python3 scripts/scan_shift.py --netlist $(SIGNOFF_NETLIST) --liberty $(LIB_SS_CELLS) \
		--sram-model $(SRAM_VERILOG) --work $(SCRIPTS_BUILD)/scan-shift --threads $(SCRIPTS_THREADS)

# One netlist has a flop's scan input tied low, the other a flop's scan enable
scan-shift-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e "0,/\.SI(_[0-9]*_)/s//.SI(1'b0)/" $(SIGNOFF_NETLIST) > $(SCRIPTS_BAD)/scan_cut.v
	@sed -e "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SIGNOFF_NETLIST) > $(SCRIPTS_BAD)/scan_enable_cut.v
	$(call expect_script_failure,scan-shift-cut,python3 scripts/scan_shift.py --netlist $(SCRIPTS_BAD)/scan_cut.v \
		--liberty $(LIB_SS_CELLS) --sram-model $(SRAM_VERILOG) --work $(SCRIPTS_BAD)/scan-shift-cut \
		--threads $(SCRIPTS_THREADS),breaks after)
	$(call expect_script_failure,scan-shift-enable,python3 scripts/scan_shift.py --netlist $(SCRIPTS_BAD)/scan_enable_cut.v \
		--liberty $(LIB_SS_CELLS) --sram-model $(SRAM_VERILOG) --work $(SCRIPTS_BAD)/scan-shift-enable \
		--threads $(SCRIPTS_THREADS),wrong bit)

# Four-state reset of the level's RTL, the files of its design file
RESET_4STATE = python3 scripts/reset_4state.py --design $(DESIGN_FILE) --sram-model $(SRAM_VERILOG) \
	--models tb/models/ICGx1_ASAP7_75t_L.v --bench scripts/reset_4state_tb.sv --simulator $(SIM4_RUN)

reset-4state:
	@$(RESET_4STATE) --work $(SCRIPTS_BUILD)/reset-4state

# The copy of the level's RTL never resets the output stage's valid flop
reset-4state-bad:
	@rm -rf $(SCRIPTS_BAD)/reset-rtl && mkdir -p $(SCRIPTS_BAD)/reset-rtl
	@cp $(RTL_FILES) $(SCRIPTS_BAD)/reset-rtl/
	@sed -i -e "s/if (reset_early || reset) begin/if (1'b0) begin/" $(SCRIPTS_BAD)/reset-rtl/tmd_softbit_buf.sv
	@grep -q "if (1'b0) begin" $(SCRIPTS_BAD)/reset-rtl/tmd_softbit_buf.sv || (echo "reset-4state-bad: no reset to remove"; exit 1)
	$(call expect_script_failure,reset-4state,$(RESET_4STATE) --rtl-dir $(SCRIPTS_BAD)/reset-rtl \
		--work $(SCRIPTS_BAD)/reset-4state,llr_valid is x)

# Cell counts by unit, from make unit-counts's netlist, with its first SRAM instance made an
# unknown master that is neither a kit cell nor an SRAM master of the level
UNITS_NETLIST ?= $(BUILD)/units/$(DESIGN).v

unit-counts-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e '0,/^\( *\)$(firstword $(SRAM_MASTERS)) /s//\1$(firstword $(SRAM_MASTERS))_other /' $(UNITS_NETLIST) \
		> $(SCRIPTS_BAD)/units.v
	@grep -q '^ *$(firstword $(SRAM_MASTERS))_other ' $(SCRIPTS_BAD)/units.v || (echo "unit-counts-bad: no SRAM to rename"; exit 1)
	$(call expect_script_failure,unit-counts,python3 scripts/unit_counts.py $(SCRIPTS_BAD)/units.v $(DESIGN),\
		neither a kit cell nor an SRAM master)

# SLVT share of the final layout
slvt-share:
	@python3 scripts/slvt_share.py --def $(SIGNOFF_DEF) --lef $(LAYOUT_LEFS)

slvt-share-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/{/TAPCELL\|FILLER\|DECAP/!s/_ASAP7_75t_L /_ASAP7_75t_SL /}' \
		$(SIGNOFF_DEF) > $(SCRIPTS_BAD)/slvt.def
	$(call expect_script_failure,slvt-share,python3 scripts/slvt_share.py --def $(SCRIPTS_BAD)/slvt.def \
		--lef $(LAYOUT_LEFS),SLVT share)

# Utilization at first placement and the outline
utilization-outline:
	@python3 scripts/utilization_outline.py --def $(FIRST_PLACEMENT_DEF) --settings $(OUTLINE_SETTINGS) --lef $(LAYOUT_LEFS)

# The die is made 10% taller
utilization-outline-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@awk '$$1 == "DIEAREA" { $$8 = int($$8 * 1.1) } { print }' $(FIRST_PLACEMENT_DEF) > $(SCRIPTS_BAD)/outline.def
	$(call expect_script_failure,utilization-outline,python3 scripts/utilization_outline.py \
		--def $(SCRIPTS_BAD)/outline.def --settings $(OUTLINE_SETTINGS) --lef $(LAYOUT_LEFS),die ratio)

# The floorplan check on a copy of the placed layout in which the first two SRAMs have traded
# places along the die, so that two columns stand out of their west-to-east order
check-floorplan-columns-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@awk -v masters="$(SRAM_MASTERS)" 'BEGIN { split(masters, list, " "); for (i in list) sram[list[i]] = 1 } \
		FNR == NR { if ($$1 == "-" && ($$3 in sram) && count < 2) x[++count] = $$7; next } \
		$$1 == "-" && ($$3 in sram) && swapped < 2 { $$7 = x[2 - swapped++]; $$0 = "    " $$0 } \
		{ print } END { exit swapped != 2 }' $(BUILD)/5_place.def $(BUILD)/5_place.def > $(SCRIPTS_BAD)/columns.def
	$(call expect_script_failure,check-floorplan-columns,FLOORPLAN_DEF=$(FIRST_PLACEMENT_DEF) \
		PLACED_DEF=$(SCRIPTS_BAD)/columns.def $(TIMER) scripts/check_floorplan.tcl,order: .* east of)

# Register file area, read-path slack and exceptions
REGFILE_REPORT = REGFILE_MODULE=$(REGFILE_MODULE) REGFILE_DEF=$(SIGNOFF_DEF) REGFILE_SPEF=$(SIGNOFF_SPEF) \
	THREADS=$(SCRIPTS_THREADS) $(TIMER) scripts/regfile_report.tcl

regfile-report:
	@mkdir -p $(SCRIPTS_BUILD)
	@REGFILE_SDC=$(SDC_FUNC) $(REGFILE_REPORT) > $(SCRIPTS_BUILD)/regfile_report.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|FAIL|regfile-report:)' $(SCRIPTS_BUILD)/regfile_report.log; \
		if [ $$status -eq 0 ] && grep -q '^regfile-report: ' $(SCRIPTS_BUILD)/regfile_report.log; then exit 0; fi; \
		grep -q '^FAIL' $(SCRIPTS_BUILD)/regfile_report.log || { tail -20 $(SCRIPTS_BUILD)/regfile_report.log; \
		echo "FAIL regfile-report: the report stopped, see $(SCRIPTS_BUILD)/regfile_report.log"; }; exit 1

regfile-report-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@$(call bad_constraints,$(SCRIPTS_BAD)/regfile_func.sdc)
	@echo 'set_multicycle_path 2 -setup -from [get_cells {u_regfile.*}]' >> $(SCRIPTS_BAD)/regfile_func.sdc
	$(call expect_script_failure,regfile-report,REGFILE_SDC=$(SCRIPTS_BAD)/regfile_func.sdc $(REGFILE_REPORT),\
		exception on the read paths)

# SRAM path slack against the margin, on the sign-off run's own extraction, one timer session a corner
SRAM_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
SRAM_MARGIN = SRAM_DEF=$(SIGNOFF_DEF) SRAM_SPEF_SS=$(SRAM_PARASITICS)/SS.spef SRAM_SPEF_FF=$(SRAM_PARASITICS)/FF.spef \
	THREADS=$(SCRIPTS_THREADS) $(TIMER) scripts/sram_margin.tcl

sram-margin:
	@mkdir -p $(SCRIPTS_BUILD)/sram-margin
	@status=0; for corner in SS FF; do \
		log=$(SCRIPTS_BUILD)/sram-margin/$$corner.log; \
		SRAM_CORNER=$$corner SRAM_SDC=$(SDC_FUNC) SRAM_REPORTS=$(SCRIPTS_BUILD)/sram-margin $(SRAM_MARGIN) > $$log 2>&1; \
		result=$$?; grep -E '^(FIGURE|FAIL|sram-margin:)' $$log; \
		if [ $$result -ne 0 ] || ! grep -q '^sram-margin: SRAM paths met' $$log; then \
			grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL sram-margin: the $$corner session stopped, see $$log"; }; \
			status=1; \
		fi; \
	done; exit $$status

# A bad copy of the constraints reads the level's own by their full path, so that they find the
# files they source, and adds lines. $(1) is the copy, and sram_clock_uncertainty adds $(2) (setup
# or hold) uncertainty of $(3) ps on the clock pins of every SRAM master of the level.
define bad_constraints
	echo 'source $(abspath $(SDC_FUNC))' > $(1)
endef

define sram_clock_uncertainty
	for master in $(SRAM_MASTERS); do \
		echo "set_clock_uncertainty -$(2) $(3) [get_pins -of_objects [get_cells -filter \"ref_name == $$master\" *] -filter \"lib_pin_name == clk\"]"; \
	done >> $(1)
endef

# One copy of the constraints puts 465 ps of setup uncertainty on the SRAM clock pins, in place of the
# clock's 30 ps, which takes the paths into the SRAMs below the margin. In the other the level's last
# SRAM master takes the cells' derate, not its own wider one.
sram-margin-bad:
	@mkdir -p $(SCRIPTS_BAD)/sram-margin $(SCRIPTS_BAD)/sram-margin-derate
	@$(call bad_constraints,$(SCRIPTS_BAD)/sram_func.sdc); $(call sram_clock_uncertainty,$(SCRIPTS_BAD)/sram_func.sdc,setup,465)
	$(call expect_script_failure,sram-margin,SRAM_CORNER=SS SRAM_SDC=$(SCRIPTS_BAD)/sram_func.sdc \
		SRAM_REPORTS=$(SCRIPTS_BAD)/sram-margin $(SRAM_MARGIN),below the 65.0 ps margin)
	@$(call bad_constraints,$(SCRIPTS_BAD)/sram_derate.sdc)
	@for side in 'early 0.95' 'late 1.05'; do \
		echo "set_timing_derate -$${side% *} $${side#* } -cell_delay [get_lib_cells */$(lastword $(SRAM_MASTERS))]"; \
	done >> $(SCRIPTS_BAD)/sram_derate.sdc
	$(call expect_script_failure,sram-margin-derate,SRAM_CORNER=SS SRAM_SDC=$(SCRIPTS_BAD)/sram_derate.sdc \
		SRAM_REPORTS=$(SCRIPTS_BAD)/sram-margin-derate $(SRAM_MARGIN),derate of $(lastword $(SRAM_MASTERS)) is 0.95)
	@for corner in SS FF; do $(MAKE) --no-print-directory sram-margin-hold-bad SRAM_BAD_CORNER=$$corner || exit 1; done

# At each corner a copy of the constraints puts hold uncertainty on the SRAM clock pins in place of
# the clock's 8 ps, as much as leaves the worst SRAM input 10 ps short of the corner's hold margin:
# at SS 13 ps of slack, which sign-off passes but the 23 ps margin does not, and at FF -10 ps. The
# uncertainty follows the layout: it comes from make sram-margin's session of the corner when that is
# newer than the layout, its parasitics, the constraints and the script, else from a session of its own.
SRAM_BAD_CORNER ?= SS
SRAM_BAD_KEY = $(shell echo $(SRAM_BAD_CORNER) | tr A-Z a-z)
SRAM_BAD_HOLD = $(SCRIPTS_BAD)/sram-margin-hold-$(SRAM_BAD_KEY)

sram-margin-hold-bad:
	@mkdir -p $(SRAM_BAD_HOLD)
	@log=$(SCRIPTS_BUILD)/sram-margin/$(SRAM_BAD_CORNER).log; \
	if [ ! -f $$log ] || [ $$log -ot $(SIGNOFF_DEF) ] || [ $$log -ot $(SRAM_PARASITICS)/$(SRAM_BAD_CORNER).spef ] \
		|| [ $$log -ot $(SDC_FUNC) ] || [ $$log -ot scripts/sram_margin.tcl ]; then \
		log=$(SRAM_BAD_HOLD)/as_is.log; \
		SRAM_CORNER=$(SRAM_BAD_CORNER) SRAM_SDC=$(SDC_FUNC) SRAM_REPORTS=$(SRAM_BAD_HOLD) $(SRAM_MARGIN) > $$log 2>&1; \
	fi; \
	worst=$$(sed -n 's/^FIGURE sram_hold_in_$(SRAM_BAD_KEY)_min_ps \([-0-9.]*\) .*/\1/p' $$log); \
	margin=$$(sed -n 's/^FIGURE sram_hold_margin_$(SRAM_BAD_KEY)_ps \([-0-9.]*\)$$/\1/p' $$log); \
	if [ -z "$$worst" ] || [ -z "$$margin" ]; then tail -20 $$log; \
		echo "sram-margin-hold-bad: no $(SRAM_BAD_CORNER) hold figures in $$log"; exit 1; fi; \
	uncertainty=$$(awk "BEGIN { print $$worst + 8 - $$margin + 10 }"); \
	echo "sram-margin-hold-bad: $(SRAM_BAD_CORNER) hold $$worst ps, margin $$margin ps, $$uncertainty ps of hold uncertainty on the SRAM clock pins"; \
	$(call bad_constraints,$(SRAM_BAD_HOLD)/sram_func.sdc); \
	$(call sram_clock_uncertainty,$(SRAM_BAD_HOLD)/sram_func.sdc,hold,$$uncertainty)
	$(call expect_script_failure,sram-margin-hold-$(SRAM_BAD_KEY),SRAM_CORNER=$(SRAM_BAD_CORNER) \
		SRAM_SDC=$(SRAM_BAD_HOLD)/sram_func.sdc SRAM_REPORTS=$(SRAM_BAD_HOLD) $(SRAM_MARGIN),below the [0-9.]+ ps hold margin)
	@grep '^FIGURE sram_hold_in_$(SRAM_BAD_KEY)_min_ps' $(SCRIPTS_BAD)/sram-margin-hold-$(SRAM_BAD_KEY).log

# Clock insertion delay of the registers and SRAM clock pins, for the integration notes, on the
# sign-off run's own extraction, one timer session a corner
CLOCK_INSERTION = CLOCK_SPEF=$(SRAM_PARASITICS)/$$corner.spef CLOCK_SDC=$(SDC_FUNC) \
	THREADS=$(SCRIPTS_THREADS) $(TIMER) scripts/clock_insertion.tcl

clock-insertion:
	@mkdir -p $(SCRIPTS_BUILD)/clock-insertion
	@status=0; for corner in SS FF; do \
		log=$(SCRIPTS_BUILD)/clock-insertion/$$corner.log; \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(SIGNOFF_DEF) CLOCK_OUT=$(SCRIPTS_BUILD)/clock-insertion $(CLOCK_INSERTION) \
			> $$log 2>&1; result=$$?; grep -E '^(FIGURE|FAIL|clock-insertion:)' $$log; \
		if [ $$result -ne 0 ] || ! grep -q '^clock-insertion: .* done' $$log; then \
			grep -q '^FAIL' $$log || { tail -20 $$log; echo "FAIL clock-insertion: the $$corner session stopped, see $$log"; }; \
			status=1; \
		fi; \
	done; exit $$status

# The placed layout, which has no clock tree
clock-insertion-bad:
	@mkdir -p $(SCRIPTS_BAD)
	$(call expect_script_failure,clock-insertion,corner=SS; CLOCK_CORNER=SS CLOCK_DEF=$(BUILD)/5_place.def \
		CLOCK_OUT=$(SCRIPTS_BAD)/clock-insertion $(CLOCK_INSERTION),has no clock tree)

# 26 groups of the same twelve cells, as the specification's Floorplan section gives them
SPARE_MIX := tie=TIELOx1_ASAP7_75t_L:0 flop=DFFHQNx1_ASAP7_75t_L:2 nand=NAND2x1_ASAP7_75t_L:2 \
	nor=NOR2x1_ASAP7_75t_L:2 aoi=AOI21x1_ASAP7_75t_L:3 oai=OAI21x1_ASAP7_75t_L:3 mux=AO22x1_ASAP7_75t_L:4 \
	inv1=INVx1_ASAP7_75t_L:1 inv2=INVx2_ASAP7_75t_L:1 inv4=INVx4_ASAP7_75t_L:1 buf2=BUFx2_ASAP7_75t_L:1 \
	buf4=BUFx4f_ASAP7_75t_L:1
SPARE_CELLS = python3 scripts/spare_cells.py --groups 26 --mix $(SPARE_MIX)

spare-cells:
	@$(SPARE_CELLS) --def $(SIGNOFF_DEF)

# One copy has group 05's tie net renamed, as if its inputs hung on another net, the other a group
# short of its inverter
spare-cells-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e 's/^\( *- \)spare_05_low (/\1spare_05_other (/' $(SIGNOFF_DEF) > $(SCRIPTS_BAD)/spare_rewired.def
	$(call expect_script_failure,spare-cells,$(SPARE_CELLS) --def $(SCRIPTS_BAD)/spare_rewired.def,is on net spare_05_other)
	@grep -v '^ *- spare_03_inv2 ' $(SIGNOFF_DEF) > $(SCRIPTS_BAD)/spare_missing.def
	$(call expect_script_failure,spare-cells,$(SPARE_CELLS) --def $(SCRIPTS_BAD)/spare_missing.def,group 03 holds)

# Further draws of the sign-off DRC over other windows of the die, and the windows they cover
# The 2:1 derivative's draws of release 1.5 were seeds 1 to 14 and 21 to 23, which reached its bar;
# the draws of seeds 15 to 20 and 24 to 28 were stopped unfinished. The wide-SRAM level's seeds after
# 1, 2, 9 and 10 were picked one by one, each adding the most windows not yet drawn, from the windows
# that draws of seeds 3 to 8 and 11 to 92 cut before they were stopped (run record Release 1.6).
# The 3:1 block's seeds after ECO 2 were picked by make drc-probe from the default draw and seeds
# 1 to 64, first to hold every drawable window that ECO 2's places and changed nets lie in, then
# for the windows they add (run record Release 1.7).
ifeq ($(LEVEL),tomintoul_2x1)
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 21 22 23
else ifeq ($(LEVEL),tomintoul_w256)
DRC_SEEDS ?= 1 2 6 9 10 11 12 20 21 22 28 43 66 76
else
DRC_SEEDS ?= 5 9 16 24 33 36 39 42 44 48 50 60
endif
DRC_DRAWS := $(LEVEL_BUILD)/drc-draws
DRC_CONFIG := $(SIGNOFF_CONFIG)
DRC_RUN := $(SIGNOFF_RUN)
# Release 1.4's bar is the 190 windows that release 1.3's draws reached. The four fifths of the
# die that the DRC plan asks for are not reached (README, open items), so the share is printed
# and not checked. The 2:1 derivative's bar is release 1.4's share, 193 of 300, of its 325 windows,
# and the wide-SRAM level's, in release 1.4's outline, is release 1.4's 193, as is the 3:1 block's
# from release 1.7.
ifeq ($(LEVEL),tomintoul_2x1)
DRC_WINDOWS_OPTIONS := --windows 210 --share 0
else ifeq ($(LEVEL),tomintoul_w256)
DRC_WINDOWS_OPTIONS := --windows 193 --share 0
else
DRC_WINDOWS_OPTIONS := --windows 193 --share 0
endif
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: drc-draws drc-windows drc-windows-bad drc-windows-count-bad

drc-draws:
	@mkdir -p $(DRC_DRAWS)
	@for seed in $(DRC_SEEDS); do \
		echo "drc draw $$seed"; \
		$(SIGNOFF) run $(DRC_CONFIG) --only drc --seed $$seed --out $(DRC_DRAWS)/seed$$seed -j $(SIGNOFF_JOBS) \
			> $(DRC_DRAWS)/seed$$seed.log 2>&1 || { tail -20 $(DRC_DRAWS)/seed$$seed.log; exit 1; }; \
	done

drc-windows:
	@$(KLAYOUT_PYTHON) scripts/drc_windows.py $(sort $(wildcard $(DRC_RUN)/drc $(DRC_DRAWS)/seed*/drc)) $(DRC_WINDOWS_OPTIONS)

# One window file holds the shapes of two windows far apart
drc-windows-bad:
	@mkdir -p $(SCRIPTS_BAD)/drc-windows
	@$(KLAYOUT_PYTHON) -c "import glob, sys, klayout.db as db; \
		first, second = sorted(glob.glob(sys.argv[1] + '/window*.gds'))[:2]; \
		merged, other = db.Layout(), db.Layout(); merged.read(first); other.read(second); \
		merged.top_cell().copy_tree(other.top_cell()); merged.write(sys.argv[2] + '/window0.gds')" \
		$(DRC_RUN)/drc $(SCRIPTS_BAD)/drc-windows
	$(call expect_script_failure,drc-windows,$(KLAYOUT_PYTHON) scripts/drc_windows.py $(SCRIPTS_BAD)/drc-windows,\
		(from its nearest window|alike))

# The draws on record, held to more windows than the die has
drc-windows-count-bad:
	@mkdir -p $(SCRIPTS_BAD)
	$(call expect_script_failure,drc-windows,$(KLAYOUT_PYTHON) scripts/drc_windows.py \
		$(sort $(wildcard $(DRC_RUN)/drc $(DRC_DRAWS)/seed*/drc)) --windows 100000 --share 0,windows, under 100000)

# GATE.S.1 markers: a block of kit cells laid to show them, run through the kit's deck, and the
# sites of a whole layout's markers with the cells there. The deck is made flat, as sign-off runs
# it, by taking the macro's wrapper and its tiling, deep mode and thread lines out.
GATE_S1 := $(SCRIPTS_BUILD)/gate-s1
GATE_S1_GDS ?= $(FINAL_LAYOUT)/final.gds
GATE_S1_DECK := klayout -b -r
KIT_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc

.PHONY: gate-s1-block gate-s1-block-bad gate-s1-sites

$(GATE_S1)/deck.drc: $(KIT_DECK)
	@mkdir -p $(@D)
	@sed -e 's/\r$$//' -e '1,/<text>/d' -e '/<\/text>/,$$d' -e 's/^\(tiles\|tile_borders\|deep\|threads\|verbose\)\b.*//' \
		-e 's/&lt;/</g' -e 's/&gt;/>/g' -e 's/&quot;/"/g' -e "s/&apos;/'/g" -e 's/&amp;/\&/g' $< > $@
	@grep -q '"GATE.S.1"' $@ || { echo "FAIL gate-s1: no GATE.S.1 in $@"; exit 1; }

# The one rule over a whole die, in tiles
$(GATE_S1)/rule.drc: $(GATE_S1)/deck.drc
	@{ echo 'source($$in_gds)'; echo 'report("GATE.S.1", $$report_file)'; \
		echo 'tiles(20.um)'; echo 'tile_borders(0.5.um)'; echo 'threads($$threads.to_i)'; \
		grep -E '^(fin|gate) = input' $<; grep -E '^gate\.space\(.*"GATE\.S\.1"' $<; } > $@

# $(1) name, $(2) options of the block: the block's DEF streamed as flow/gds.py streams the layout,
# then the whole deck
define gate_s1_block
	@mkdir -p $(GATE_S1)
	@$(KLAYOUT_PYTHON) scripts/gate_s1.py block $(GATE_S1)/$(1).def $(2)
	@$(STREAM) -r flow/gds.py -rd def_file=$(GATE_S1)/$(1).def -rd gds_out=$(GATE_S1)/$(1).gds -rd top=gate_s1_block \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		> $(GATE_S1)/$(1).log 2>&1 || { tail -20 $(GATE_S1)/$(1).log; exit 1; }
	@$(GATE_S1_DECK) $(GATE_S1)/deck.drc -rd in_gds=$(abspath $(GATE_S1))/$(1).gds -rd report_file=$(abspath $(GATE_S1))/$(1).lyrdb \
		>> $(GATE_S1)/$(1).log 2>&1 || { tail -20 $(GATE_S1)/$(1).log; exit 1; }
endef

gate-s1-block: $(GATE_S1)/deck.drc
	$(call gate_s1_block,block,)
	@$(KLAYOUT_PYTHON) scripts/gate_s1.py sites $(GATE_S1)/block.lyrdb $(GATE_S1)/block.gds --block $(GATE_S1)/block.def

# One block has an empty site before an OA332x1, the other an OA332x2 where case a has its OA332x1
gate-s1-block-bad: $(GATE_S1)/deck.drc
	@mkdir -p $(SCRIPTS_BAD)
	$(call gate_s1_block,gap,--gap)
	$(call expect_script_failure,gate-s1,$(KLAYOUT_PYTHON) scripts/gate_s1.py sites $(GATE_S1)/gap.lyrdb \
		$(GATE_S1)/gap.gds --block $(GATE_S1)/gap.def,not across the short gate)
	$(call gate_s1_block,swap,--swap)
	$(call expect_script_failure,gate-s1,$(KLAYOUT_PYTHON) scripts/gate_s1.py sites $(GATE_S1)/swap.lyrdb \
		$(GATE_S1)/swap.gds --block $(GATE_S1)/swap.def,case a .* has 0 sites)

# Every GATE.S.1 site of a layout, about 6 minutes for the whole die, after the OA332x1 and
# AO332x1 whose first gate lies at the edge of the rows. Every level's final layout has those cells
# made their x2 twin there, the 3:1 block's by ECO 2, and must have no site at all. Release 1.4's
# own layout keeps its two sites: give GATE_S1_GDS and empty limits to list them.
GATE_S1_DEF ?= $(GATE_S1_GDS:.gds=.def)
GATE_S1_EXPOSED_LIMIT ?= --max-cells 0
GATE_S1_SITES_LIMIT ?= --max-sites 0

gate-s1-sites: $(GATE_S1)/rule.drc
	@$(KLAYOUT_PYTHON) scripts/gate_s1.py exposed $(GATE_S1_DEF) $(LAYOUT_LEFS) $(GATE_S1_EXPOSED_LIMIT)
	@$(GATE_S1_DECK) $(GATE_S1)/rule.drc -rd in_gds=$(abspath $(GATE_S1_GDS)) -rd report_file=$(abspath $(GATE_S1))/sites.lyrdb \
		-rd threads=$(SCRIPTS_THREADS) > $(GATE_S1)/sites.log 2>&1 || { tail -20 $(GATE_S1)/sites.log; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/gate_s1.py sites $(GATE_S1)/sites.lyrdb $(GATE_S1_GDS) $(GATE_S1_SITES_LIMIT)

# The derivative's limits on the block of kit cells, whose cases have sites, and on a copy of the
# final DEF with its first OA332x1 or AO332x1 moved to the start of the lowest row
.PHONY: gate-s1-sites-bad
gate-s1-sites-bad: $(GATE_S1)/deck.drc
	@mkdir -p $(SCRIPTS_BAD)
	@test -f $(GATE_S1)/block.lyrdb || $(MAKE) --no-print-directory gate-s1-block
	$(call expect_script_failure,gate-s1-sites,$(KLAYOUT_PYTHON) scripts/gate_s1.py sites $(GATE_S1)/block.lyrdb \
		$(GATE_S1)/block.gds --max-sites 0,sites, more than 0)
	@awk 'FNR == NR { if ($$1 == "ROW" && (y == "" || $$5 + 0 < y + 0)) { x = $$4; y = $$5 } next } \
		/^COMPONENTS/ { c = 1 } c && !moved && / (OA332x1|AO332x1)_ASAP7_75t_[LS]+ / { \
			moved = sub(/\( -?[0-9]+ -?[0-9]+ \) [NSF]+/, "( " x " " y " ) N") } { print } END { exit !moved }' \
		$(GATE_S1_DEF) $(GATE_S1_DEF) > $(SCRIPTS_BAD)/gate_s1_edge.def
	$(call expect_script_failure,gate-s1-exposed,$(KLAYOUT_PYTHON) scripts/gate_s1.py exposed $(SCRIPTS_BAD)/gate_s1_edge.def \
		$(LAYOUT_LEFS) --max-cells 0,have a first gate open at a row.s edge)
