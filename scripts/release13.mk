# Release 1.3 from its own commit: its layout and views, rebuilt in build/r13/tree with the
# commit's own make and compared with the release's files; then signed off there.

RELEASE_1_3 := 83188be4a2aa6fadbb5171ef691de38fe57cc155
R13 := build/r13
R13_TREE := $(R13)/tree
R13_MANIFEST := runs/release-1.3-files.sha256
R13_BAD := $(R13)/bad
# The release run's thread count, at which the layout repeats exactly
R13_THREADS := 8
R13_SIGNOFF_JOBS ?= 4

# Same clean environment as release 1.2's rebuild. The commit's make also has release-1.2 and
# fold-check, which need git history that the archive lacks, so only layout and views are run.
R13_MAKE = cd $(R13_TREE) && env $(R12_CLEAN_ENV) $(MAKE) --no-print-directory THREADS=$(R13_THREADS) \
	SIGNOFF_JOBS=$(R13_SIGNOFF_JOBS)

.PHONY: release-1.3 release-1.3-tree release-1.3-bad release-1.3-signoff release-1.3-manifest

# Sources of the commit, fresh each time
release-1.3-tree:
	@rm -rf $(R13_TREE) && mkdir -p $(R13_TREE)
	@git archive $(RELEASE_1_3) | tar -x -C $(R13_TREE) \
		|| { echo "release-1.3: commit $(RELEASE_1_3) is not in this clone"; exit 1; }
	@echo "release-1.3: sources of $(RELEASE_1_3) in $(R13_TREE)"

# Synthesis, layout and views, byte for byte as released (GDS time stamps and the SPEF date aside)
release-1.3: release-1.3-tree
	@$(R13_MAKE) layout views
	@python3 scripts/release_files.py --root $(R13_TREE)/build --manifest $(R13_MANIFEST)

# The comparison must fail on a manifest with one digest changed
release-1.3-bad:
	@mkdir -p $(R13_BAD)
	@awk '$$2 ~ /flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R13_MANIFEST) > $(R13_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R13_TREE)/build --manifest $(R13_BAD)/manifest \
		> $(R13_BAD)/check.log 2>&1; then \
		cat $(R13_BAD)/check.log; echo "release-1.3-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R13_BAD)/check.log; echo "release-1.3-bad: failed, as it should"; \
	fi

# The commit's own make signoff, with its project checks. Its last check holds the abstract to
# release 1.2's, which the commit's make would rebuild from git history, so it is given the LEF
# that release 1.2's rebuild in this checkout writes. SIGNOFF_FLAGS=--release applies the
# release bars.
R12_LEF := $(R12_TREE)/build/eco1/flow/views/$(DESIGN).lef

$(R12_LEF):
	@$(MAKE) --no-print-directory release-1.2

release-1.3-signoff: release-1.3 $(R12_LEF)
	@$(R13_MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" RELEASED_LEF=$(abspath $(R12_LEF))

# The manifest was written from the release run's own build folder:
# make release-1.3-manifest R13_RELEASE_BUILD=<that run's build>
R13_FILES = $(sort flow/1_synth.v $(addprefix flow/final.,def v spef gds) \
	$(patsubst $(R13_RELEASE_BUILD)/%,%,$(wildcard $(R13_RELEASE_BUILD)/flow/views/*)))

release-1.3-manifest:
	@test -n "$(R13_RELEASE_BUILD)" || { echo "release-1.3-manifest: give R13_RELEASE_BUILD"; exit 1; }
	@python3 scripts/release_files.py --root $(R13_RELEASE_BUILD) --manifest $(R13_MANIFEST) \
		--source "run release-1.3 (make signoff SIGNOFF_FLAGS=--release on a clean checkout of commit 83188be)" \
		--write $(R13_FILES)

# Release 1.4 keeps release 1.3's outline and pins: its abstract against the one that the rebuild
# of release 1.3 writes. That LEF is byte for byte release 1.2's, which release 1.3 was held to.
RELEASED_LEF := $(R13_TREE)/build/flow/views/$(DESIGN).lef
COMPARE_LEF = python3 scripts/compare_lef.py --top $(DESIGN) --released $(RELEASED_LEF)
LEF_BAD := build/lef-compare-bad

.PHONY: lef-compare lef-compare-bad

$(RELEASED_LEF):
	@$(MAKE) --no-print-directory release-1.3

lef-compare: $(RELEASED_LEF)
	@$(MAKE) -s --no-print-directory views
	@$(COMPARE_LEF) --lef $(VIEW).lef

# The copy has smp_valid moved one track east along the north edge
lef-compare-bad: $(RELEASED_LEF)
	@$(MAKE) -s --no-print-directory views
	@mkdir -p $(LEF_BAD) $(SCRIPTS_BAD)
	@awk '$$1 == "PIN" && $$2 == "smp_valid" { pin = 1 } \
		pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(VIEW).lef > $(LEF_BAD)/moved_pin.lef
	$(call expect_script_failure,lef-compare,$(COMPARE_LEF) --lef $(LEF_BAD)/moved_pin.lef,pin smp_valid is M5 .* in the release)
