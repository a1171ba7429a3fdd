# ECO 1: the patched copy of the sources, its cases and its testbench runs

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCH := eco/eco1.patch
ECO_CONFIG := signoff/tomintoul-eco1.toml
ECO_JOBS := 4
ECO_FROZEN := $(wildcard rtl/*.sv model/*.py tb/*.sv) design.json

.PHONY: eco-src eco-src-bad eco-model-test eco-bench eco-mutants eco-faults eco-verify

# Patch application
# With -F0 a hunk whose context differs at all is rejected, and the log is searched for offsets and
# fuzz as well, so the patch goes in exactly as written or the copy is refused.
# $(1) the copy, $(2) its log
eco_apply = patch -d $(1) -p1 -F0 -N --no-backup-if-mismatch -r - -i $(CURDIR)/$(ECO_PATCH) > $(2) 2>&1 \
	&& ! grep -q -i -E 'offset|fuzz|fail|malformed|reversed|skipping' $(2)

# $(1) the copy, $(2) a command that alters the copy before the patch
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb tests $(1)/ \
	&& find $(1) -name __pycache__ -prune -exec rm -rf {} + && $(2)

# The copy's design.json names the patched sources and cases, and keeps the checkout's
# specification and flow files, which the ECO does not patch
ECO_DESIGN = import json, sys; \
	root = sys.argv[1]; design = json.load(open("design.json")); bench = design["bench"]; \
	design["files"] = [f"{root}/{path}" for path in design["files"]]; \
	bench["files"] = [f"{root}/{path}" for path in bench["files"]]; \
	bench["data"] = [f"{root}/{path}" for path in bench["data"]]; \
	bench["plusargs"] = [f"{run} +cases={root}/tests/cases/" for run in bench["plusargs"]]; \
	design["model"] = root + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_FROZEN) eco/eco.mk
	@echo "eco1 sources"
	@mkdir -p $(ECO_LOGS)
	@$(call eco_copy,$(ECO_SRC),true)
	@$(call eco_apply,$(ECO_SRC),$(ECO_LOGS)/patch.log) \
		|| { cat $(ECO_LOGS)/patch.log; echo "$(ECO_PATCH) does not apply cleanly to release 1.1"; exit 1; }
	@rm -rf $(ECO_SRC)/tests/cases
	@python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_LOGS)/cases.log 2>&1 || (cat $(ECO_LOGS)/cases.log; exit 1)
	@python3 -c '$(ECO_DESIGN)' $(ECO_SRC) $@

# Bad cases: the patch must refuse a copy whose unpacker has one context line changed (which
# patch's default fuzz would let through) and one whose compared line has changed
ECO_BAD := $(ECO_DIR)/bad
ECO_UNPACKER := rtl/tmd_unpacker.sv

define eco_bad
	@mkdir -p $(ECO_LOGS)
	@$(call eco_copy,$(ECO_BAD)/$(1),sed -i '$(2)' $(ECO_BAD)/$(1)/$(ECO_UNPACKER))
	@if cmp -s $(ECO_UNPACKER) $(ECO_BAD)/$(1)/$(ECO_UNPACKER); then \
		echo "bad case $(1): the unpacker was not altered"; exit 1; \
	elif $(call eco_apply,$(ECO_BAD)/$(1),$(ECO_LOGS)/patch_bad_$(1).log); then \
		echo "bad case $(1): the patch applied to an altered unpacker"; exit 1; \
	else \
		echo "bad case $(1): refused, as it should be: $$(grep -m1 -i -E 'hunk|offset|fuzz' $(ECO_LOGS)/patch_bad_$(1).log)"; \
	fi
endef

eco-src-bad:
	$(call eco_bad,context,s/Beats outside a slot are dropped/Beats outside a slot are discarded/)
	$(call eco_bad,compare,s/bundle_count == use_bundles/bundle_count == use_bundles[6:0]/)

# Model self-test and the arithmetic corners that the patched cases reach
eco-model-test: $(ECO_SRC)/design.json
	@cd $(ECO_SRC) && python3 -m unittest -q model/test_model.py
	@python3 $(ECO_SRC)/model/gen_cases.py --check --coverage

# Testbench through the sign-off command, and with coverage and mutants
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_JOBS) --only lock,design,bench --out build/signoff-eco1-bench

eco-mutants: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-mutants

# The deliberate faults of the ECO configuration, each of which the testbench must catch
eco-faults: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_JOBS) --only lock,design,bench,faults --out build/signoff-eco1-faults

eco-verify: eco-src-bad eco-model-test eco-mutants eco-faults
