# GATE.S.1 and GATE.ACTIVE.S.4, each alone over a whole layout (make gate-rules), and the blocks of
# kit cells that show the GATE.ACTIVE.S.4 marker of the 2:1 derivative (make gate-active-block)
GATE_RULES := $(SCRIPTS_BUILD)/gate-rules
GATE_RULES_GDS ?= $(FINAL_LAYOUT)/final.gds
GATE_RULES_DEF ?= $(GATE_RULES_GDS:.gds=.def)
GATE_RULES_THREADS ?= $(SCRIPTS_THREADS)
GATE_RULE_NAMES := GATE.S.1 GATE.ACTIVE.S.4
GATE_RULES_DECK := klayout -b -r
GATE_RULES_SCRIPT := $(KLAYOUT_PYTHON) scripts/gate_rules.py

# Allowed markers by rule, such as GATE_RULES_LIMITS="GATE.S.1=22"; none by default
GATE_RULES_LIMITS ?=

.PHONY: gate-rules gate-rules-bad gate-active-block gate-active-block-bad gate-active-masters

# Each rule with the layers it reads, taken from the flat deck
$(GATE_RULES)/%.drc: $(GATE_S1)/deck.drc scripts/gate_rules.py
	@mkdir -p $(@D)
	@$(GATE_RULES_SCRIPT) deck $< $* $@

# $(1) GDS, $(2) folder: each rule in a run of its own, tiled over the whole die. The old report is
# removed first, so that a run that stops never leaves one behind to be read.
define gate_rules_run
	@mkdir -p $(2)
	@for rule in $(GATE_RULE_NAMES); do \
		rm -f $(2)/$$rule.lyrdb; start=$$(date +%s); \
		$(GATE_RULES_DECK) $(GATE_RULES)/$$rule.drc -rd in_gds=$(abspath $(1)) -rd report_file=$(abspath $(2))/$$rule.lyrdb \
			-rd threads=$(GATE_RULES_THREADS) > $(2)/$$rule.log 2>&1 || { tail -20 $(2)/$$rule.log; exit 1; }; \
		echo "gate-rules: $$rule over $(1) in $$(( $$(date +%s) - start )) s at $(GATE_RULES_THREADS) threads"; \
	done
endef

gate_rules_list = $(GATE_RULES_SCRIPT) markers $(1) $(foreach rule,$(GATE_RULE_NAMES),$(2)/$(rule).lyrdb) \
	--def $(3) --lefs $(LAYOUT_LEFS) $(foreach limit,$(4),--limit $(limit))

gate-rules: $(foreach rule,$(GATE_RULE_NAMES),$(GATE_RULES)/$(rule).drc)
	$(call gate_rules_run,$(GATE_RULES_GDS),$(GATE_RULES)/layout)
	@$(call gate_rules_list,$(GATE_RULES_GDS),$(GATE_RULES)/layout,$(GATE_RULES_DEF),$(GATE_RULES_LIMITS)) \
		> $(GATE_RULES)/layout/markers.txt 2>&1; status=$$?; cat $(GATE_RULES)/layout/markers.txt; exit $$status

# $(1) name, $(2) options of the block: its DEF streamed as flow/gds.py streams the layout, then the
# whole flat deck, as sign-off runs it
define gate_active_block
	@mkdir -p $(GATE_RULES)
	@$(GATE_RULES_SCRIPT) block $(GATE_RULES)/$(1).def --lefs $(CELL_LEFS) $(2)
	@$(STREAM) -r flow/gds.py -rd def_file=$(GATE_RULES)/$(1).def -rd gds_out=$(GATE_RULES)/$(1).gds \
		-rd top=gate_active_block -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" > $(GATE_RULES)/$(1).log 2>&1 || { tail -20 $(GATE_RULES)/$(1).log; exit 1; }
	@rm -f $(GATE_RULES)/$(1).lyrdb
	@$(GATE_RULES_DECK) $(GATE_S1)/deck.drc -rd in_gds=$(abspath $(GATE_RULES))/$(1).gds \
		-rd report_file=$(abspath $(GATE_RULES))/$(1).lyrdb >> $(GATE_RULES)/$(1).log 2>&1 \
		|| { tail -20 $(GATE_RULES)/$(1).log; exit 1; }
endef

gate_active_check = $(GATE_RULES_SCRIPT) check $(GATE_RULES)/$(1).lyrdb $(GATE_RULES)/$(1).gds \
	$(GATE_RULES)/$(1).def --lefs $(CELL_LEFS) $(2)

gate-active-block: $(GATE_S1)/deck.drc
	$(call gate_active_block,block,)
	@$(call gate_active_check,block,)

# Every LVT and SLVT master of the kit alone in a row, of which only AO211x2 is marked
gate-active-masters: $(GATE_S1)/deck.drc
	$(call gate_active_block,masters,--masters)
	@$(call gate_active_check,masters,--masters)

# Case a without its AO211x2 must fail for its missing marker
gate-active-block-bad: $(GATE_S1)/deck.drc
	@mkdir -p $(SCRIPTS_BAD)
	$(call gate_active_block,swap,--swap)
	$(call expect_script_failure,gate-active-block,$(call gate_active_check,swap,),case a .* has 0 GATE.ACTIVE.S.4 markers, 1 expected)

# Both rules over the block, which has six GATE.ACTIVE.S.4 markers: they fail with no limit, and
# with the rules' reports given the other way round
gate-rules-bad: $(foreach rule,$(GATE_RULE_NAMES),$(GATE_RULES)/$(rule).drc)
	@mkdir -p $(SCRIPTS_BAD)
	@test -f $(GATE_RULES)/block.gds || $(MAKE) --no-print-directory gate-active-block
	$(call gate_rules_run,$(GATE_RULES)/block.gds,$(GATE_RULES)/bad)
	$(call expect_script_failure,gate-rules,$(call gate_rules_list,$(GATE_RULES)/block.gds,$(GATE_RULES)/bad,\
		$(GATE_RULES)/block.def,),GATE.ACTIVE.S.4 has 6 markers in 6 places, more than 0)
	$(call expect_script_failure,gate-rules-order,$(GATE_RULES_SCRIPT) markers $(GATE_RULES)/block.gds \
		$(GATE_RULES)/bad/GATE.ACTIVE.S.4.lyrdb $(GATE_RULES)/bad/GATE.S.1.lyrdb --lefs $(LAYOUT_LEFS),has no rule GATE.S.1)
