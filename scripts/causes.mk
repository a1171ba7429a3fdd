# Causes of release 1.2's hold cells and standard-cell power: make causes writes the figures of
# runs/release-1.3-causes.rst, and make hold-cells checks a netlist's count of hold-repair cells

CAUSES_LAYOUT ?= build/r12/tree/build/eco1/flow
CAUSES_SIGNOFF ?= build/r12/tree/build/signoff/tomintoul-eco1
# Release 1.1's own stages, which release 1.2 kept under its ECO
CAUSES_STAGES ?= $(CAUSES_LAYOUT)/../../flow
CAUSES_OUT ?= build/causes
CAUSES_LEFS := $(CELL_LEFS) $(SRAM_LEF)
CAUSES_TIMER = BUILD=$(CAUSES_OUT) $(LAYOUT_RUN)

HOLD_CELLS_MAX ?= 2000
HOLD_CELLS_NETLIST ?= $(BUILD)/final.v
HOLD_COUNT = python3 scripts/hold_cells.py --lef $(CAUSES_LEFS)

.PHONY: causes hold-cells hold-cells-bad
.SECONDARY: $(CAUSES_OUT)/endpoints_func.tsv $(CAUSES_OUT)/endpoints_shift.tsv

causes: $(CAUSES_OUT)/hold_cells.txt $(CAUSES_OUT)/hold_paths.txt $(CAUSES_OUT)/hold_buffers.txt \
	$(CAUSES_OUT)/compare_func.txt $(CAUSES_OUT)/compare_shift.txt $(CAUSES_OUT)/compare_placement.txt \
	$(CAUSES_OUT)/power_classes.txt
	@cat $^

# Hold-repair cells by class, and the stage that inserted each
$(CAUSES_OUT)/hold_cells.txt: $(CAUSES_LAYOUT)/final.v scripts/hold_cells.py
	@mkdir -p $(@D)
	@$(HOLD_COUNT) --netlist $< --chains $(CAUSES_OUT)/chains.tsv --stage place=$(CAUSES_STAGES)/5_place.def \
		--stage repair=$(CAUSES_STAGES)/6_cts.def --stage groute=$(CAUSES_STAGES)/7_1_groute.def > $@

$(CAUSES_OUT)/chains.tsv: $(CAUSES_OUT)/hold_cells.txt

# Each padded path and every scan link, timed on the clock-tree layout before repair
$(CAUSES_OUT)/paths.tsv: $(CAUSES_OUT)/chains.tsv $(CAUSES_STAGES)/6_1_tree.def scripts/hold_paths.tcl $(SETUP)
	@mkdir -p $(CAUSES_OUT)/logs
	@MODE=func CAUSES_DEF=$(CAUSES_STAGES)/6_1_tree.def CAUSES_CHAINS=$< CAUSES_OUT=$@ \
		CAUSES_LINKS_OUT=$(CAUSES_OUT)/links.tsv $(CAUSES_TIMER) scripts/hold_paths.tcl \
		> $(CAUSES_OUT)/logs/hold_paths.log 2>&1 || (tail -20 $(CAUSES_OUT)/logs/hold_paths.log; exit 1)

$(CAUSES_OUT)/hold_paths.txt: $(CAUSES_OUT)/paths.tsv scripts/hold_paths.py
	@python3 scripts/hold_paths.py --paths $< --links $(CAUSES_OUT)/links.tsv > $@

# Hold slack of every endpoint: the final layout on its own extraction, and release 1.1's
# globally routed layout on placement estimates
$(CAUSES_OUT)/endpoints_%.tsv: $(CAUSES_LAYOUT)/final.def $(CAUSES_LAYOUT)/final.spef scripts/hold_endpoints.tcl $(SETUP)
	@mkdir -p $(CAUSES_OUT)/logs
	@MODE=$* CAUSES_DEF=$< CAUSES_SPEF=$(CAUSES_LAYOUT)/final.spef CAUSES_OUT=$@ \
		$(CAUSES_TIMER) scripts/hold_endpoints.tcl > $(CAUSES_OUT)/logs/endpoints_$*.log 2>&1 \
		|| (tail -20 $(CAUSES_OUT)/logs/endpoints_$*.log; exit 1)

$(CAUSES_OUT)/placement_func.tsv: $(CAUSES_STAGES)/7_1_groute.def scripts/hold_endpoints.tcl $(SETUP)
	@mkdir -p $(CAUSES_OUT)/logs
	@MODE=func CAUSES_DEF=$< CAUSES_SPEF= CAUSES_OUT=$@ $(CAUSES_TIMER) scripts/hold_endpoints.tcl \
		> $(CAUSES_OUT)/logs/placement_func.log 2>&1 || (tail -20 $(CAUSES_OUT)/logs/placement_func.log; exit 1)

$(CAUSES_OUT)/compare_%.txt: $(CAUSES_OUT)/endpoints_%.tsv scripts/hold_compare.py
	@python3 scripts/hold_compare.py --signoff $(CAUSES_SIGNOFF)/timing/$*/FF/sta.tsv --layout $< > $@

$(CAUSES_OUT)/compare_placement.txt: $(CAUSES_OUT)/placement_func.tsv scripts/hold_compare.py
	@python3 scripts/hold_compare.py --signoff $(CAUSES_SIGNOFF)/timing/func/FF/sta.tsv --layout $< > $@

# Delay for area of the buffers that hold repair uses and of the kit's hold buffers
$(CAUSES_OUT)/hold_buffers.txt: scripts/hold_buffers.py
	@mkdir -p $(@D)
	@python3 scripts/hold_buffers.py --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
		--lef $(word 1,$(CELL_LEFS)) BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L \
		HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L > $@

$(CAUSES_OUT)/power_classes.txt: $(CAUSES_SIGNOFF)/power/instances.tsv scripts/power_classes.py
	@mkdir -p $(@D)
	@python3 scripts/power_classes.py --instances $< --report $(CAUSES_SIGNOFF)/report.json > $@

# Count of hold-repair cells against the release 1.3 bar
hold-cells:
	@$(HOLD_COUNT) --netlist $(HOLD_CELLS_NETLIST) --max $(HOLD_CELLS_MAX)

# Release 1.2's netlist holds 3,981 hold-repair cells and must fail the bar
hold-cells-bad:
	@mkdir -p $(CAUSES_OUT)
	@if $(HOLD_COUNT) --netlist $(CAUSES_LAYOUT)/final.v --max $(HOLD_CELLS_MAX) > $(CAUSES_OUT)/hold_cells_bad.log 2>&1; then \
		cat $(CAUSES_OUT)/hold_cells_bad.log; echo "hold-cells: passed release 1.2's netlist"; exit 1; \
	elif ! grep -q '^FAIL .*more than' $(CAUSES_OUT)/hold_cells_bad.log; then \
		cat $(CAUSES_OUT)/hold_cells_bad.log; echo "hold-cells: failed for another reason"; exit 1; \
	fi
	@grep '^FAIL' $(CAUSES_OUT)/hold_cells_bad.log
	@echo "hold-cells: failed release 1.2's netlist, as it should"
