# Release 1.5 from its own commit: the 2:1 derivative's layout and views, rebuilt in build/r15/tree
# with the commit's own make and compared with the digest list of its built files. Every later
# build of the 2:1 derivative at the head is compared with the same list (make release-1.5-head).

RELEASE_1_5 := 5760d48507f1a54ed42b4a4ccf7f65d9a3e0f621
R15 := build/r15
R15_TREE := $(R15)/tree
R15_MANIFEST := runs/release-1.5-files.sha256
R15_BAD := $(R15)/bad
R15_THREADS := 8

R15_MAKE = cd $(R15_TREE) && env $(R12_CLEAN_ENV) -u LEVEL $(MAKE) --no-print-directory THREADS=$(R15_THREADS) \
	LEVEL=tomintoul_2x1

.PHONY: release-1.5 release-1.5-tree release-1.5-bad release-1.5-manifest release-1.5-head release-1.5-head-bad

release-1.5-tree:
	@rm -rf $(R15_TREE) && mkdir -p $(R15_TREE)
	@git archive $(RELEASE_1_5) | tar -x -C $(R15_TREE) \
		|| { echo "release-1.5: commit $(RELEASE_1_5) is not in this clone"; exit 1; }
	@echo "release-1.5: sources of $(RELEASE_1_5) in $(R15_TREE)"

# Synthesis, layout and views of the 2:1 level, byte for byte as listed
release-1.5: release-1.5-tree
	@$(R15_MAKE) layout views
	@python3 scripts/release_files.py --root $(R15_TREE)/build/2x1 --manifest $(R15_MANIFEST)

# The comparison must fail on a list with one digest changed
release-1.5-bad:
	@mkdir -p $(R15_BAD)
	@awk '$$2 ~ /flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R15_MANIFEST) > $(R15_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R15_TREE)/build/2x1 --manifest $(R15_BAD)/manifest \
		> $(R15_BAD)/check.log 2>&1; then \
		cat $(R15_BAD)/check.log; echo "release-1.5-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R15_BAD)/check.log; echo "release-1.5-bad: failed, as it should"; \
	fi

R15_FILES = $(sort flow/1_synth.v $(addprefix flow/final.,def v spef gds) \
	$(patsubst $(R15_TREE)/build/2x1/%,%,$(wildcard $(R15_TREE)/build/2x1/flow/views/*)))

release-1.5-manifest:
	@test -f $(R15_TREE)/build/2x1/flow/final.def || { echo "release-1.5-manifest: run make release-1.5-tree and its layout first"; exit 1; }
	@python3 scripts/release_files.py --root $(R15_TREE)/build/2x1 --manifest $(R15_MANIFEST) \
		--source "release 1.5 (commit 5760d48) rebuilt with its own make LEVEL=tomintoul_2x1 layout views at $(R15_THREADS) threads" \
		--write $(R15_FILES)

# The 2:1 derivative built at the head against the same list
release-1.5-head:
	@$(MAKE) --no-print-directory LEVEL=tomintoul_2x1 layout views
	@python3 scripts/release_files.py --root build/2x1 --manifest $(R15_MANIFEST)

release-1.5-head-bad:
	@mkdir -p $(R15_BAD)
	@awk '$$2 ~ /views\/tomintoul.lef$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R15_MANIFEST) > $(R15_BAD)/head_manifest
	@if python3 scripts/release_files.py --root build/2x1 --manifest $(R15_BAD)/head_manifest \
		> $(R15_BAD)/head_check.log 2>&1; then \
		cat $(R15_BAD)/head_check.log; echo "release-1.5-head-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R15_BAD)/head_check.log; echo "release-1.5-head-bad: failed, as it should"; \
	fi
