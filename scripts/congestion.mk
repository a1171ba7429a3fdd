# Congestion map of the placed layout from the router's guides, which make congestion writes

CONGESTION_GUIDES ?= $(BUILD)/congestion/5_place/route.guide
CONGESTION_DEF ?= $(BUILD)/5_place.def
CONGESTION_BAD := $(BUILD)/congestion/bad
CONGESTION_MAP = python3 scripts/congestion_map.py --def $(CONGESTION_DEF) --lef $(TECH_LEF) $(SRAM_LEF) \
	--macros $(SRAM_MASTERS)

.PHONY: congestion-map congestion-map-bad

congestion-map:
	@$(CONGESTION_MAP) --guides $(CONGESTION_GUIDES) --out $(BUILD)/congestion/5_place/congestion

# Guide files with a line cut short, a layer that has no tracks and no guides at all, a DEF
# whose die ends 10% below the top guides, and the level's last SRAM master without its LEF
congestion-map-bad:
	@mkdir -p $(CONGESTION_BAD) $(SCRIPTS_BAD)
	@sed -e '0,/^\([0-9]* [0-9]* [0-9]*\) [0-9]* M[0-9]*$$/s//\1/' $(CONGESTION_GUIDES) > $(CONGESTION_BAD)/cut.guide
	@grep -q -E '^[0-9]+ [0-9]+ [0-9]+$$' $(CONGESTION_BAD)/cut.guide \
		|| (echo "congestion-map-bad: no guide line to cut"; exit 1)
	$(call expect_script_failure,congestion-map-cut,$(CONGESTION_MAP) --guides $(CONGESTION_BAD)/cut.guide \
		--out $(CONGESTION_BAD)/cut,does not parse)
	@sed -e '0,/ M5$$/s// M10/' $(CONGESTION_GUIDES) > $(CONGESTION_BAD)/layer.guide
	@grep -q ' M10$$' $(CONGESTION_BAD)/layer.guide || (echo "congestion-map-bad: no M5 guide to rename"; exit 1)
	$(call expect_script_failure,congestion-map-layer,$(CONGESTION_MAP) --guides $(CONGESTION_BAD)/layer.guide \
		--out $(CONGESTION_BAD)/layer,layer M10 has no tracks)
	@: > $(CONGESTION_BAD)/empty.guide
	$(call expect_script_failure,congestion-map-empty,$(CONGESTION_MAP) --guides $(CONGESTION_BAD)/empty.guide \
		--out $(CONGESTION_BAD)/empty,holds no guides)
	@awk '$$1 == "DIEAREA" { $$8 = int($$8 * 0.9) } { print }' $(CONGESTION_DEF) > $(CONGESTION_BAD)/short.def
	$(call expect_script_failure,congestion-map-die,python3 scripts/congestion_map.py --def $(CONGESTION_BAD)/short.def \
		--lef $(TECH_LEF) $(SRAM_LEF) --guides $(CONGESTION_GUIDES) --out $(CONGESTION_BAD)/die,outside the die)
	$(call expect_script_failure,congestion-map-macro,python3 scripts/congestion_map.py --def $(CONGESTION_DEF) \
		--lef $(TECH_LEF) $(filter-out $(lastword $(SRAM_LEF)),$(SRAM_LEF)) --macros $(SRAM_MASTERS) \
		--guides $(CONGESTION_GUIDES) --out $(CONGESTION_BAD)/macro,no LEF given has the size of $(lastword $(SRAM_MASTERS)))
