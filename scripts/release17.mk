# Release 1.7 from its own commit: the 3:1 block's layout, ECO 2 on it and ECO 2's views, rebuilt in
# build/r17/tree with the commit's own make and compared with the digest list of its built files.
# Every later build of the 3:1 block at the head is compared with the same list (make
# release-1.7-head). Release 1.4's own files, which ECO 2 starts from, stay under release 1.4's list.

RELEASE_1_7 := a8c7c0809284b439fb1223f450a4e17205824053
R17 := build/r17
R17_TREE := $(R17)/tree
R17_MANIFEST := runs/release-1.7-files.sha256
R17_BAD := $(R17)/bad
R17_THREADS := 8
R17_TARGETS := layout views eco2 eco2-views
# The build the list is written from, the rebuild's own by default
R17_ROOT ?= $(R17_TREE)/build

R17_MAKE = cd $(R17_TREE) && env $(R12_CLEAN_ENV) -u LEVEL $(MAKE) --no-print-directory THREADS=$(R17_THREADS) \
	LEVEL=tomintoul

.PHONY: release-1.7 release-1.7-tree release-1.7-bad release-1.7-manifest release-1.7-head release-1.7-head-bad

release-1.7-tree:
	@rm -rf $(R17_TREE) && mkdir -p $(R17_TREE)
	@git archive $(RELEASE_1_7) | tar -x -C $(R17_TREE) \
		|| { echo "release-1.7: commit $(RELEASE_1_7) is not in this clone"; exit 1; }
	@echo "release-1.7: sources of $(RELEASE_1_7) in $(R17_TREE)"

release-1.7: release-1.7-tree
	@$(R17_MAKE) $(R17_TARGETS)
	@python3 scripts/release_files.py --root $(R17_TREE)/build --manifest $(R17_MANIFEST)

# The comparison must fail on a list with one digest changed
release-1.7-bad:
	@mkdir -p $(R17_BAD)
	@awk '$$2 ~ /eco2\/flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R17_MANIFEST) > $(R17_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R17_ROOT) --manifest $(R17_BAD)/manifest \
		> $(R17_BAD)/check.log 2>&1; then \
		cat $(R17_BAD)/check.log; echo "release-1.7-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R17_BAD)/check.log; echo "release-1.7-bad: failed, as it should"; \
	fi

R17_FILES = $(sort flow/1_synth.v $(addprefix eco2/flow/final.,def v spef gds) \
	$(patsubst $(R17_ROOT)/%,%,$(wildcard $(R17_ROOT)/eco2/flow/views/*)))

release-1.7-manifest:
	@test -f $(R17_ROOT)/eco2/flow/final.def || { echo "release-1.7-manifest: no ECO 2 layout in $(R17_ROOT)"; exit 1; }
	@python3 scripts/release_files.py --root $(R17_ROOT) --manifest $(R17_MANIFEST) \
		--source "release 1.7 (commit a8c7c08) built with its own make signoff SIGNOFF_FLAGS=--release (layout, views, eco2, eco2-views) at $(R17_THREADS) threads" \
		--write $(R17_FILES)

# The 3:1 block built at the head against the same list
release-1.7-head:
	@$(MAKE) --no-print-directory LEVEL=tomintoul $(R17_TARGETS)
	@python3 scripts/release_files.py --root build --manifest $(R17_MANIFEST)

release-1.7-head-bad:
	@mkdir -p $(R17_BAD)
	@awk '$$2 ~ /views\/tomintoul_func_ff.lib$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R17_MANIFEST) > $(R17_BAD)/head_manifest
	@if python3 scripts/release_files.py --root build --manifest $(R17_BAD)/head_manifest \
		> $(R17_BAD)/head_check.log 2>&1; then \
		cat $(R17_BAD)/head_check.log; echo "release-1.7-head-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R17_BAD)/head_check.log; echo "release-1.7-head-bad: failed, as it should"; \
	fi
