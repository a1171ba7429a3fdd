# Hand-off views and their check

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views-work
VIEW := $(VIEWS)/$(DESIGN)

# The kit's rules hold a single RC model; the slow and fast extractions scale its wire
# resistance and capacitance up and down by this share.
RC_SPREAD := 0.10

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_lvs.v $(VIEW)_slow.spef $(VIEW)_fast.spef \
	$(VIEW)_ss.lib $(VIEW)_ff.lib $(VIEW)_func.sdc $(VIEW)_shift.sdc

.PHONY: views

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
