# Release 1.2 from its own commit: release 1.1's sources, layout and views, ECO 1 on that layout
# and its views, rebuilt in build/r12/tree with the commit's own flow and compared with the
# release's files; then both of its configurations signed off there.

RELEASE_1_2 := 684c037e3b1d07ed6af6f87ac68d288ee76b797a
R12 := build/r12
R12_TREE := $(R12)/tree
R12_MANIFEST := runs/release-1.2-files.sha256
R12_BAD := $(R12)/bad
# The release run's thread count, at which the layout repeats exactly
R12_THREADS := 8
R12_SIGNOFF_JOBS ?= 8

# The commit's make runs with none of this checkout's settings in its environment
R12_CLEAN_ENV := $(foreach name,MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL DESIGN THREADS LANES BUILD RTL_FILES \
	SDC_FUNC SDC_SHIFT PLATFORM_DIR LIB_SS_CELLS LIB_FF_CELLS LIB_SS_DRIVER LIB_FF_DRIVER LIB_SRAM SRAM_VERILOG \
	TECH_LEF CELL_LEFS SRAM_LEF DONT_USE HOLD_CELLS LAYOUT_HOOKS,-u $(name))
R12_MAKE = cd $(R12_TREE) && env $(R12_CLEAN_ENV) $(MAKE) --no-print-directory THREADS=$(R12_THREADS)

.PHONY: release-1.2 release-1.2-tree release-1.2-bad release-1.2-signoff release-1.2-manifest

# Sources of the commit, fresh each time
release-1.2-tree:
	@rm -rf $(R12_TREE) && mkdir -p $(R12_TREE)
	@git archive $(RELEASE_1_2) | tar -x -C $(R12_TREE) \
		|| { echo "release-1.2: commit $(RELEASE_1_2) is not in this clone"; exit 1; }
	@echo "release-1.2: sources of $(RELEASE_1_2) in $(R12_TREE)"

# Layout, ECO 1 and both sets of views, byte for byte as released (GDS time stamps and the SPEF
# date aside), and ECO 1's patched sources equal to those of the commit that folded ECO 1 into
# main. Main's RTL has changed since (release 1.3's clock gates), and make lockstep compares its
# function with that commit's; its model, testbench and cases are the fold's, which the lock
# check and make fold-check hold.
R12_FOLD := $(R12)/fold

release-1.2: release-1.2-tree
	@$(R12_MAKE) layout views eco-src eco1-synth eco1-layout eco1-views
	@python3 scripts/release_files.py --root $(R12_TREE)/build --manifest $(R12_MANIFEST)
	@rm -rf $(R12_FOLD) && mkdir -p $(R12_FOLD)
	@git archive $(ECO1_FOLD) rtl model tb tests/cases | tar -x -C $(R12_FOLD) \
		|| { echo "release-1.2: commit $(ECO1_FOLD) is not in this clone"; exit 1; }
	@for folder in rtl model tb tests/cases; do \
		diff -r -q -x __pycache__ $(R12_FOLD)/$$folder $(R12_TREE)/build/eco1/src/$$folder \
			|| { echo "release-1.2: $$folder of the fold differs from ECO 1's patched sources"; exit 1; }; \
	done
	@echo "release-1.2: rtl, model, tb and tests/cases of the fold ($(ECO1_FOLD)) equal ECO 1's patched copy of release 1.1"

# The comparison must fail on a manifest with one digest changed
release-1.2-bad:
	@mkdir -p $(R12_BAD)
	@awk '$$2 ~ /flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R12_MANIFEST) > $(R12_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R12_TREE)/build --manifest $(R12_BAD)/manifest \
		> $(R12_BAD)/check.log 2>&1; then \
		cat $(R12_BAD)/check.log; echo "release-1.2-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R12_BAD)/check.log; echo "release-1.2-bad: failed, as it should"; \
	fi

# Both configurations of release 1.2 (release 1.1 as frozen, and ECO 1) with their project checks,
# by the commit's own make signoff. SIGNOFF_FLAGS=--release applies the release bars.
release-1.2-signoff: release-1.2
	@$(R12_MAKE) signoff SIGNOFF_JOBS=$(R12_SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# The manifest was written from the release run's own build folder:
# make release-1.2-manifest R12_RELEASE_BUILD=<that run's build>
R12_FILES = $(sort $(foreach layout,flow eco1/flow,$(layout)/1_synth.v $(addprefix $(layout)/final.,def v spef gds) \
	$(patsubst $(R12_RELEASE_BUILD)/%,%,$(wildcard $(R12_RELEASE_BUILD)/$(layout)/views/*))))

release-1.2-manifest:
	@test -n "$(R12_RELEASE_BUILD)" || { echo "release-1.2-manifest: give R12_RELEASE_BUILD"; exit 1; }
	@python3 scripts/release_files.py --root $(R12_RELEASE_BUILD) --manifest $(R12_MANIFEST) \
		--source "run release-1.2 (make signoff on a clean checkout of commit 684c037)" --write $(R12_FILES)
