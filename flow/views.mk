# Hand-off views and their check

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views-work
VIEWS_CHECK := $(BUILD)/views-check
VIEWS_BAD := $(BUILD)/views-check-bad
VIEW := $(VIEWS)/$(DESIGN)

# The kit's rules hold a single RC model. The slow and fast extractions scale its wire
# resistance and capacitance up and down by this share.
RC_SPREAD := 0.10

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_lvs.v $(VIEW)_slow.spef $(VIEW)_fast.spef \
	$(VIEW)_ss.lib $(VIEW)_ff.lib $(VIEW)_func.sdc $(VIEW)_shift.sdc

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)

# One step of flow/views.tcl in a session of its own: $(1) step, $(2) log name, $(3) settings
define views_step
	@mkdir -p $(LOGS) $(VIEWS) $(VIEWS_WORK)
	@echo "views $(2)"
	@VIEWS_STEP=$(1) VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(3) $(LAYOUT_RUN) flow/views.tcl \
		> $(LOGS)/views_$(2).log 2>&1 || (tail -30 $(LOGS)/views_$(2).log; exit 1)
endef

$(VIEW).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(VIEW).lef $(VIEW).v $(VIEW)_lvs.v &: $(BUILD)/final.odb flow/views.tcl $(SETUP)
	$(call views_step,layout,layout)

$(VIEWS_WORK)/rc_corners.rules: flow/rc_corners.awk flow/config.mk flow/views.mk
	@mkdir -p $(@D)
	@awk -v spread=$(RC_SPREAD) -f flow/rc_corners.awk $(PLATFORM_DIR)/rcx_patterns.rules > $@

$(VIEW)_slow.spef $(VIEW)_fast.spef &: $(BUILD)/final.odb $(VIEWS_WORK)/rc_corners.rules flow/views.tcl $(SETUP)
	$(call views_step,rc,rc,RC_RULES=$(VIEWS_WORK)/rc_corners.rules)

# The timing views are written without a driving cell on any input, clk included, so that no
# driver delay is folded into their arcs.
$(VIEWS_WORK)/func_no_driver.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@
	@if grep -q 'driving_cell' $@; then echo "$@ still sets a driving cell"; rm -f $@; exit 1; fi

$(VIEW)_%.lib: $(BUILD)/final.odb $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEWS_WORK)/func_no_driver.sdc flow/views.tcl $(SETUP)
	$(call views_step,timing,timing_$*,CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/func_no_driver.sdc)

$(VIEW)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl $(SETUP)
	$(call views_step,mode,mode_$*,MODE=$*)

# The views against each other and the final DEF
CHECK_VIEWS = python3 scripts/check_views.py --top $(DESIGN) --def $(BUILD)/final.def
VIEWS_CHECKED = --netlist $(VIEW).v --lvs-netlist $(VIEW)_lvs.v --liberty-slow $(VIEW)_ss.lib \
	--spef-slow $(VIEW)_slow.spef --spef-fast $(VIEW)_fast.spef

views-check: views $(BUILD)/final.def
	@mkdir -p $(VIEWS_CHECK)
	@$(CHECK_VIEWS) $(VIEWS_CHECKED) --lef $(VIEW).lef --liberty-fast $(VIEW)_ff.lib \
		> $(VIEWS_CHECK)/check_views.log 2>&1; status=$$?; cat $(VIEWS_CHECK)/check_views.log; exit $$status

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

# One FF arc slowed four times, past SS; one LEF pin moved 1 um along its edge; one netlist bus cut
views-check-bad: views $(BUILD)/final.def
	@mkdir -p $(VIEWS_BAD)
	@awk '/pin\("llr_valid"\)/ { pin = 1 } pin && /cell_rise\(/ { table = 1 } \
		table && /values\(/ { line = $$0; out = ""; \
			while (match(line, /[0-9.]+/)) { out = out substr(line, 1, RSTART - 1) substr(line, RSTART, RLENGTH) * 4; \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line; pin = table = 0; slowed = 1 } \
		{ print } END { exit !slowed }' $(VIEW)_ff.lib > $(VIEWS_BAD)/slow_arc_ff.lib
	@awk '$$1 == "PIN" && $$2 == "llr_slot[0]" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(VIEW).lef > $(VIEWS_BAD)/moved_pin.lef
	@sed -e 's/^\( *output\) \[3:0\] llr_slot;/\1 [2:0] llr_slot;/' $(VIEW).v > $(VIEWS_BAD)/cut_bus.v
	@grep -q '\[2:0\] llr_slot;' $(VIEWS_BAD)/cut_bus.v || (echo "views-check-bad: no llr_slot bus to cut"; exit 1)
	$(call expect_views_failure,slow-arc,$(CHECK_VIEWS) $(VIEWS_CHECKED) --lef $(VIEW).lef \
		--liberty-fast $(VIEWS_BAD)/slow_arc_ff.lib,arc llr_valid clk rising_edge .* at FF against)
	$(call expect_views_failure,moved-pin,$(CHECK_VIEWS) $(VIEWS_CHECKED) --lef $(VIEWS_BAD)/moved_pin.lef \
		--liberty-fast $(VIEW)_ff.lib,pin llr_slot\[0\] is M5 .* in the LEF but)
	$(call expect_views_failure,cut-bus,$(CHECK_VIEWS) $(subst $(VIEW).v,$(VIEWS_BAD)/cut_bus.v,$(VIEWS_CHECKED)) \
		--lef $(VIEW).lef --liberty-fast $(VIEW)_ff.lib,llr_slot is output \[2:0\] in the simulation netlist)
