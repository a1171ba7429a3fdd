# Hand-off views and their check

# The layout that the views are made from, with its sign-off configuration and folders. ECO 2's
# views set these on the command line of a make of their own.
VIEWS_LAYOUT := $(BUILD)
VIEWS_CONFIG := $(SIGNOFF_CONFIG)
VIEWS_LOGS := $(VIEWS_LAYOUT)/logs
VIEWS := $(VIEWS_LAYOUT)/views
VIEWS_WORK := $(VIEWS_LAYOUT)/views-work
VIEWS_CHECK := $(VIEWS_LAYOUT)/views-check
VIEWS_BAD := $(VIEWS_LAYOUT)/views-check-bad
VIEW := $(VIEWS)/$(DESIGN)

# The last whole sign-off run of the level (SIGNOFF_RUN), whose extraction the hand-off parasitics
# must equal

VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(mode)_$(corner).lib))

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_lvs.v $(VIEW).spef $(VIEW_LIBS) \
	$(VIEW)_func.sdc $(VIEW)_shift.sdc

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)

# One step of flow/views.tcl in a session of its own: $(1) step, $(2) log name, $(3) settings
define views_step
	@mkdir -p $(VIEWS_LOGS) $(VIEWS) $(VIEWS_WORK)
	@echo "views $(2)"
	@BUILD=$(VIEWS_LAYOUT) VIEWS_STEP=$(1) VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(3) $(LAYOUT_RUN) flow/views.tcl \
		> $(VIEWS_LOGS)/views_$(2).log 2>&1 || (tail -30 $(VIEWS_LOGS)/views_$(2).log; exit 1)
endef

$(VIEW).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(VIEW).lef $(VIEW).v $(VIEW)_lvs.v &: $(VIEWS_LAYOUT)/final.odb flow/views.tcl $(SETUP)
	$(call views_step,layout,layout)

# The parasitics are sign-off's own extraction of the final DEF. The kit has a single RC model,
# so the slow, typical and fast extractions must agree line for line but for the date.
VIEWS_PARASITICS := $(VIEWS_WORK)/parasitics
# The 3:1 block's configuration names ECO 2's layout, so the views of another layout of the level
# name theirs
ifeq ($(LEVEL),tomintoul)
VIEWS_SIGNOFF_VARS = -D layout=$(VIEWS_LAYOUT)
endif

$(VIEW).spef: $(VIEWS_LAYOUT)/final.def $(VIEWS_CONFIG)
	@mkdir -p $(VIEWS_LOGS) $(@D)
	@echo "views parasitics"
	@$(SIGNOFF) run $(VIEWS_CONFIG) $(VIEWS_SIGNOFF_VARS) --only parasitics --out $(VIEWS_PARASITICS) -j $(SIGNOFF_JOBS) \
		> $(VIEWS_LOGS)/views_parasitics.log 2>&1 || (tail -20 $(VIEWS_LOGS)/views_parasitics.log; exit 1)
	@grep -q '^PASS  *parasitics' $(VIEWS_LOGS)/views_parasitics.log || (tail -20 $(VIEWS_LOGS)/views_parasitics.log; exit 1)
	@sed '/^\*DATE/d' $(VIEWS_PARASITICS)/parasitics/SS.spef > $(VIEWS_PARASITICS)/SS.body
	@for corner in TT FF; do \
		sed '/^\*DATE/d' $(VIEWS_PARASITICS)/parasitics/$$corner.spef | cmp -s - $(VIEWS_PARASITICS)/SS.body \
			|| { echo "sign-off's $$corner extraction differs from its SS extraction"; exit 1; }; \
	done
	@cp $(VIEWS_PARASITICS)/parasitics/SS.spef $@

# The timing views are written without a driving cell on any input, clk included, so that no
# driver delay is folded into their arcs. A level's constraints that source others beside them
# have those read in first, since the copy stands in another folder.
define no_driver_sdc
	@mkdir -p $(@D)
	@awk '/^source \[file join \[file dirname \[info script\]\] [^ ]+\]$$/ { \
			file = $$NF; sub(/\]$$/, "", file); file = "$(<D)/" file; \
			while ((status = (getline line < file)) > 0) print line; \
			if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
			close(file); next } { print }' $< > $@.full
	@sed '/set_driving_cell/d' $@.full > $@ && rm -f $@.full
	@if grep -q 'driving_cell\|^source \[file' $@; then echo "$@ still sets a driving cell or sources a file"; rm -f $@; exit 1; fi
endef

$(VIEWS_WORK)/func_no_driver.sdc: $(SDC_FUNC)
	$(no_driver_sdc)

$(VIEWS_WORK)/shift_no_driver.sdc: $(SDC_SHIFT)
	$(no_driver_sdc)

$(VIEW)_func_%.lib: $(VIEWS_LAYOUT)/final.odb $(VIEW).spef $(VIEWS_WORK)/func_no_driver.sdc flow/views.tcl $(SETUP)
	$(call views_step,timing,timing_func_$*,MODE=func CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/func_no_driver.sdc)

$(VIEW)_shift_%.lib: $(VIEWS_LAYOUT)/final.odb $(VIEW).spef $(VIEWS_WORK)/shift_no_driver.sdc flow/views.tcl $(SETUP)
	$(call views_step,timing,timing_shift_$*,MODE=shift CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/shift_no_driver.sdc)

$(VIEW)_%.sdc: $(VIEWS_LAYOUT)/final.odb $(VIEW).spef $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl $(SETUP)
	$(call views_step,mode,mode_$*,MODE=$*)

# The block's own timing of a few arcs of each view, and each mode's constraints read at each corner.
# The compared points lie on the views' table indices: 20 ps of slew on clk and on the input, and
# 46.08 fF on the output, the one load index that every clock-to-output table of the views holds.
ARCS_INPUTS := smp_valid llr_ready scan_in[0]
ARCS_OUTPUTS := smp_ready llr_valid scan_out[0]
ARCS_CLOCK_SLEW := 20
ARCS_DATA_SLEW := 20
ARCS_LOAD := 46.08
# Rounding and the writer's late slews leave up to 0.5 ps, and a view timed on parasitics 10%
# heavier than sign-off's moved every compared arc by 2.9 ps or more.
ARCS_TOLERANCE := 1.0
VIEW_ARCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/arcs_$(mode)_$(corner).tsv))
VIEW_SDC_READS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/sdc_$(mode)_$(corner).log))

$(VIEWS_CHECK)/arcs_%.tsv: $(VIEWS_LAYOUT)/final.odb $(VIEW).spef $(VIEWS_WORK)/func_no_driver.sdc \
		$(VIEWS_WORK)/shift_no_driver.sdc scripts/view_arcs.tcl flow/views.mk $(SETUP)
	@mkdir -p $(@D)
	@BUILD=$(VIEWS_LAYOUT) ARCS_MODE=$(word 1,$(subst _, ,$*)) ARCS_CORNER=$(word 2,$(subst _, ,$*)) \
		ARCS_SDC=$(VIEWS_WORK)/$(word 1,$(subst _, ,$*))_no_driver.sdc ARCS_SPEF=$(VIEW).spef ARCS_OUT=$@ \
		ARCS_INPUTS="$(ARCS_INPUTS)" ARCS_OUTPUTS="$(ARCS_OUTPUTS)" ARCS_CLOCK_SLEW=$(ARCS_CLOCK_SLEW) \
		ARCS_DATA_SLEW=$(ARCS_DATA_SLEW) ARCS_LOAD=$(ARCS_LOAD) $(LAYOUT_RUN) scripts/view_arcs.tcl > $(@:.tsv=.log) 2>&1 \
		|| { grep '^FAIL' $(@:.tsv=.log) || tail -20 $(@:.tsv=.log); rm -f $@; exit 1; }

$(VIEWS_CHECK)/sdc_%.log: $(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW).v $(VIEW).spef scripts/read_views_sdc.tcl
	@mkdir -p $(@D)
	@SDC_READ_MODE=$(word 1,$(subst _, ,$*)) SDC_READ_CORNER=$(word 2,$(subst _, ,$*)) \
		SDC_READ_SDC=$(VIEW)_$(word 1,$(subst _, ,$*)).sdc SDC_READ_NETLIST=$(VIEW).v SDC_READ_SPEF=$(VIEW).spef \
		$(LAYOUT_RUN) scripts/read_views_sdc.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }

# The views against each other, the final DEF, sign-off's extraction and the block's own timing.
# scan_en and test_mode are constant in both modes, so no view holds an arc of theirs.
CHECK_VIEWS = python3 scripts/check_views.py --top $(DESIGN) --def $(VIEWS_LAYOUT)/final.def --tech-lef $(TECH_LEF) \
	--netlist $(VIEW).v --lvs-netlist $(VIEW)_lvs.v --spef $(VIEW).spef \
	--signoff-spef $(VIEWS_PARASITICS)/parasitics/FF.spef $(SIGNOFF_RUN)/parasitics/SS.spef \
	--clock-slew $(ARCS_CLOCK_SLEW) --data-slew $(ARCS_DATA_SLEW) --load $(ARCS_LOAD) --tolerance-ps $(ARCS_TOLERANCE) --no-arc scan_en test_mode
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)=$(VIEW)_$(mode)_$(corner).lib))
VIEWS_CHECKED = --lef $(VIEW).lef --gds $(VIEW).gds --liberty $(VIEW_LIBERTY) --block-timing $(VIEW_ARCS) \
	--sdc-logs $(VIEW_SDC_READS)

views-check: views $(VIEWS_LAYOUT)/final.def $(VIEW_ARCS) $(VIEW_SDC_READS)
	@mkdir -p $(VIEWS_CHECK)
	@$(CHECK_VIEWS) $(VIEWS_CHECKED) > $(VIEWS_CHECK)/check_views.log 2>&1; status=$$?; \
		cat $(VIEWS_CHECK)/check_views.log; exit $$status

# A bad case passes only when the check fails with a FAIL line that matches the fault
define expect_views_failure
	@if $(2) > $(VIEWS_BAD)/$(1).log 2>&1; then \
		cat $(VIEWS_BAD)/$(1).log; echo "$(1): the check passed a bad view"; exit 1; \
	elif ! grep -q -E '^FAIL .*$(3)' $(VIEWS_BAD)/$(1).log; then \
		cat $(VIEWS_BAD)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	fi
	@grep -m3 '^FAIL' $(VIEWS_BAD)/$(1).log
	@echo "$(1): failed the bad view, as it should"
endef

# Bad views: one FF arc slowed four times, past SS; one LEF pin moved 1 um along its edge; one
# netlist bus cut; the func SS view timed on parasitics 10% heavier than sign-off's; the func
# constraints as first written, which name the SS library for the driver, read at FF; a GDS whose
# top cell has another name, and one with a shape past the die.
views-check-bad: views $(VIEWS_LAYOUT)/final.def $(VIEW_ARCS) $(VIEW_SDC_READS)
	@mkdir -p $(VIEWS_BAD)
	@awk '/pin\("llr_valid"\)/ { pin = 1 } pin && /cell_rise\(/ { table = 1 } \
		table && /values\(/ { line = $$0; out = ""; \
			while (match(line, /[0-9.]+/)) { out = out substr(line, 1, RSTART - 1) substr(line, RSTART, RLENGTH) * 4; \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line; pin = table = 0; slowed = 1 } \
		{ print } END { exit !slowed }' $(VIEW)_func_ff.lib > $(VIEWS_BAD)/slow_arc_ff.lib
	@awk '$$1 == "PIN" && $$2 == "llr_slot[0]" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(VIEW).lef > $(VIEWS_BAD)/moved_pin.lef
	@sed -e 's/^\( *output\) \[3:0\] llr_slot;/\1 [2:0] llr_slot;/' $(VIEW).v > $(VIEWS_BAD)/cut_bus.v
	@grep -q '\[2:0\] llr_slot;' $(VIEWS_BAD)/cut_bus.v || (echo "views-check-bad: no llr_slot bus to cut"; exit 1)
	@awk -v scale=1.10 '/^\*D_NET/ { $$3 = $$3 * scale; section = ""; print; next } \
		/^\*(CAP|RES)/ { section = $$1; print; next } /^\*(CONN|END)/ { section = ""; print; next } \
		section != "" && NF >= 3 { $$NF = $$NF * scale; scaled = 1 } { print } END { exit !scaled }' \
		$(VIEW).spef > $(VIEWS_BAD)/heavier.spef
	$(call views_step,timing,timing_bad,MODE=func CORNER=ss VIEWS_SDC=$(VIEWS_WORK)/func_no_driver.sdc \
		VIEWS_SPEF=$(VIEWS_BAD)/heavier.spef VIEWS_LIB=$(VIEWS_BAD)/heavier_func_ss.lib)
	@grep -q 'set_driving_cell -library ' $(VIEWS_WORK)/$(DESIGN)_func.sdc \
		|| (echo "views-check-bad: the written func constraints name no library"; exit 1)
	@SDC_READ_MODE=func SDC_READ_CORNER=ff SDC_READ_SDC=$(VIEWS_WORK)/$(DESIGN)_func.sdc SDC_READ_NETLIST=$(VIEW).v \
		SDC_READ_SPEF=$(VIEW).spef $(LAYOUT_RUN) scripts/read_views_sdc.tcl > $(VIEWS_BAD)/sdc_func_ff.log 2>&1
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cells()[0]; top.name = "tomintoul_top"; layout.write(sys.argv[2]); \
		top.name = sys.argv[4]; top.shapes(layout.layer(1, 0)).insert(db.DBox(top.dbbox().right, 0, top.dbbox().right + 1, 1)); \
		layout.write(sys.argv[3])' $(VIEW).gds $(VIEWS_BAD)/renamed.gds $(VIEWS_BAD)/wider.gds $(DESIGN)
	$(call expect_views_failure,slow-arc,$(CHECK_VIEWS) $(subst $(VIEW)_func_ff.lib,$(VIEWS_BAD)/slow_arc_ff.lib,$(VIEWS_CHECKED)),\
		arc llr_valid clk rising_edge .* of func is .* at FF against)
	$(call expect_views_failure,moved-pin,$(CHECK_VIEWS) $(subst $(VIEW).lef,$(VIEWS_BAD)/moved_pin.lef,$(VIEWS_CHECKED)),\
		pin llr_slot\[0\] is M5 .* in the LEF but)
	$(call expect_views_failure,cut-bus,$(subst $(VIEW).v,$(VIEWS_BAD)/cut_bus.v,$(CHECK_VIEWS)) $(VIEWS_CHECKED),\
		llr_slot is output \[2:0\] in the simulation netlist)
	$(call expect_views_failure,heavier-parasitics,$(CHECK_VIEWS) \
		$(subst $(VIEW)_func_ss.lib,$(VIEWS_BAD)/heavier_func_ss.lib,$(VIEWS_CHECKED)),\
		(clock_to_output|setup|hold|minimum_period) .* in the func SS Liberty against .* in the block.s own timing)
	$(call expect_views_failure,driver-library,$(CHECK_VIEWS) \
		$(subst $(VIEWS_CHECK)/sdc_func_ff.log,$(VIEWS_BAD)/sdc_func_ff.log,$(VIEWS_CHECKED)),\
		reading the func constraints at FF: .*no library is named)
	$(call expect_views_failure,renamed-gds,$(CHECK_VIEWS) $(subst $(VIEW).gds,$(VIEWS_BAD)/renamed.gds,$(VIEWS_CHECKED)),\
		the GDS has top cells tomintoul_top)
	$(call expect_views_failure,wider-gds,$(CHECK_VIEWS) $(subst $(VIEW).gds,$(VIEWS_BAD)/wider.gds,$(VIEWS_CHECKED)),\
		the GDS extends over)
