# Verification targets: model, generated cases, cancellation loop, testbench, coverage and mutants

SIGNOFF_JOBS ?= 8

.PHONY: model-test cases cases-check bench mutants early-signoff verify

model-test:
	python3 -m unittest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# The committed cases must be exactly what the generator writes
cases-check:
	python3 model/gen_cases.py --check

# Each level's runs have folders of their own, since a run empties its folder
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(LEVEL_BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(LEVEL_BUILD)/signoff-mutants

verify: model-test cases-check loop loop-bad lockstep-w256-bad mutants
