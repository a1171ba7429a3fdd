# Trial route of the placed layout for a floorplan's channels: the router's markers after a few
# detailed iterations, counted along each SRAM's pin edge and in the west column

TRIAL_STAGE ?= 5_place
TRIAL_ITERATIONS ?= 2
TRIAL_OUT := $(BUILD)/trial/$(TRIAL_STAGE)
TRIAL_MARKERS = python3 scripts/trial_markers.py --lef $(SRAM_LEF)

.PHONY: trial-route trial-markers trial-markers-bad

trial-route: $(BUILD)/$(TRIAL_STAGE).odb
	@mkdir -p $(LOGS)
	@echo "trial route $(TRIAL_STAGE)"
	@TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_OUT=$(TRIAL_OUT) TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) \
		$(LAYOUT_RUN) flow/trial_route.tcl > $(LOGS)/trial_$(TRIAL_STAGE).log 2>&1 \
		|| (tail -30 $(LOGS)/trial_$(TRIAL_STAGE).log; exit 1)
	@grep '^trial route:' $(LOGS)/trial_$(TRIAL_STAGE).log
	@$(MAKE) --no-print-directory trial-markers

# Each iteration's report, drc.rpt-N.rpt, and the report at the route's end
trial-markers:
	@test -n "$(wildcard $(TRIAL_OUT)/drc.rpt-*.rpt)" || { echo "FAIL trial-markers: no iteration report in $(TRIAL_OUT)"; exit 1; }
	@for report in $(wildcard $(TRIAL_OUT)/drc.rpt-*.rpt) $(TRIAL_OUT)/drc.rpt; do \
		$(TRIAL_MARKERS) --def $(TRIAL_OUT)/trial.def --drc $$report || exit 1; \
	done

# A report with one marker's box line cut must fail to parse
trial-markers-bad:
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e '0,/bbox = /s//box = /' $(TRIAL_OUT)/drc.rpt-1.rpt > $(SCRIPTS_BAD)/trial_cut.rpt
	$(call expect_script_failure,trial-markers,$(TRIAL_MARKERS) --def $(TRIAL_OUT)/trial.def \
		--drc $(SCRIPTS_BAD)/trial_cut.rpt,boxes parsed)
