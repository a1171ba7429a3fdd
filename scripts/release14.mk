# Release 1.4 from its own commit: its layout and views, rebuilt in build/r14/tree with the
# commit's own make and compared with the digest list of its built files. Every later build of
# the 3:1 block at the head is compared with the same list (make release-1.4-head).

RELEASE_1_4 := 8f611676df9cee08993fd3112919af1187e6bc9a
R14 := build/r14
R14_TREE := $(R14)/tree
R14_MANIFEST := runs/release-1.4-files.sha256
R14_BAD := $(R14)/bad
# The release run's thread count, at which the layout repeats exactly
R14_THREADS := 8

# Same clean environment as the earlier rebuilds. The commit's make also has rebuilds of releases
# 1.2 and 1.3 and fold-check, which need git history that the archive lacks, so only layout and
# views are run.
R14_MAKE = cd $(R14_TREE) && env $(R12_CLEAN_ENV) -u LEVEL $(MAKE) --no-print-directory THREADS=$(R14_THREADS)

.PHONY: release-1.4 release-1.4-tree release-1.4-bad release-1.4-manifest release-1.4-head release-1.4-head-bad

# Sources of the commit, fresh each time
release-1.4-tree:
	@rm -rf $(R14_TREE) && mkdir -p $(R14_TREE)
	@git archive $(RELEASE_1_4) | tar -x -C $(R14_TREE) \
		|| { echo "release-1.4: commit $(RELEASE_1_4) is not in this clone"; exit 1; }
	@echo "release-1.4: sources of $(RELEASE_1_4) in $(R14_TREE)"

# Synthesis, layout and views, byte for byte as listed (GDS time stamps and the SPEF date aside)
release-1.4: release-1.4-tree
	@$(R14_MAKE) layout views
	@python3 scripts/release_files.py --root $(R14_TREE)/build --manifest $(R14_MANIFEST)

# The comparison must fail on a list with one digest changed
release-1.4-bad:
	@mkdir -p $(R14_BAD)
	@awk '$$2 ~ /flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R14_MANIFEST) > $(R14_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R14_TREE)/build --manifest $(R14_BAD)/manifest \
		> $(R14_BAD)/check.log 2>&1; then \
		cat $(R14_BAD)/check.log; echo "release-1.4-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R14_BAD)/check.log; echo "release-1.4-bad: failed, as it should"; \
	fi

# The list is written from the rebuild's own build folder
R14_FILES = $(sort flow/1_synth.v $(addprefix flow/final.,def v spef gds) \
	$(patsubst $(R14_TREE)/build/%,%,$(wildcard $(R14_TREE)/build/flow/views/*)))

release-1.4-manifest:
	@test -f $(R14_TREE)/build/flow/final.def || { echo "release-1.4-manifest: run make release-1.4-tree and its layout first"; exit 1; }
	@python3 scripts/release_files.py --root $(R14_TREE)/build --manifest $(R14_MANIFEST) \
		--source "release 1.4 (commit 8f61167) rebuilt with its own make layout views at $(R14_THREADS) threads" \
		--write $(R14_FILES)

# The 3:1 block built at the head (make layout views) against the same list
release-1.4-head:
	@$(MAKE) --no-print-directory LEVEL=tomintoul layout views
	@python3 scripts/release_files.py --root build --manifest $(R14_MANIFEST)

# The head's build against the list with one digest changed
release-1.4-head-bad:
	@mkdir -p $(R14_BAD)
	@awk '$$2 ~ /views\/tomintoul.lef$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R14_MANIFEST) > $(R14_BAD)/head_manifest
	@if python3 scripts/release_files.py --root build --manifest $(R14_BAD)/head_manifest \
		> $(R14_BAD)/head_check.log 2>&1; then \
		cat $(R14_BAD)/head_check.log; echo "release-1.4-head-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R14_BAD)/head_check.log; echo "release-1.4-head-bad: failed, as it should"; \
	fi

# The derivative's abstract against release 1.4's: the same pin names, each with the same direction,
# use, layer and edge, on its own outline. Release 1.4's LEF is the one its rebuild writes.
R14_LEF := $(R14_TREE)/build/flow/views/$(DESIGN).lef
COMPARE_PINS = python3 scripts/compare_lef.py --top $(DESIGN) --released $(R14_LEF) --pins-only

.PHONY: lef-pins lef-pins-bad

$(R14_LEF):
	@$(MAKE) --no-print-directory release-1.4

lef-pins: $(R14_LEF)
	@$(MAKE) -s --no-print-directory views
	@$(COMPARE_PINS) --lef $(BUILD)/views/$(DESIGN).lef

# One copy has smp_valid renamed, the other llr_valid moved from the south edge onto the west one
lef-pins-bad: $(R14_LEF)
	@$(MAKE) -s --no-print-directory views
	@mkdir -p $(SCRIPTS_BAD)
	@sed -e 's/^\( *\)PIN smp_valid$$/\1PIN smp_valid_n/' -e 's/^\( *\)END smp_valid$$/\1END smp_valid_n/' \
		$(BUILD)/views/$(DESIGN).lef > $(SCRIPTS_BAD)/renamed_pin.lef
	$(call expect_script_failure,lef-pins-renamed,$(COMPARE_PINS) --lef $(SCRIPTS_BAD)/renamed_pin.lef,\
		pin smp_valid of the release is missing)
	@awk '$$1 == "PIN" && $$2 == "llr_valid" { pin = 1 } \
		pin && $$1 == "RECT" { $$0 = "        RECT 0 1 0.1 1.1 ;"; pin = 0; moved = 1 } \
		{ print } END { exit !moved }' $(BUILD)/views/$(DESIGN).lef > $(SCRIPTS_BAD)/edge_pin.lef
	$(call expect_script_failure,lef-pins-edge,$(COMPARE_PINS) --lef $(SCRIPTS_BAD)/edge_pin.lef,\
		pin llr_valid is .* at the west edge against .* at the south edge)
