# Release 1.6 from its own commit: the wide-SRAM derivative's layout and views, rebuilt in build/r16/tree
# with the commit's own make and compared with the digest list of its built files. Every later
# build of the wide-SRAM derivative at the head is compared with the same list (make release-1.6-head).

RELEASE_1_6 := a2d12c0301ddedd58f6c8f7b0bf83e76f7dd0846
R16 := build/r16
R16_TREE := $(R16)/tree
R16_MANIFEST := runs/release-1.6-files.sha256
R16_BAD := $(R16)/bad
R16_THREADS := 8

R16_MAKE = cd $(R16_TREE) && env $(R12_CLEAN_ENV) -u LEVEL $(MAKE) --no-print-directory THREADS=$(R16_THREADS) \
	LEVEL=tomintoul_w256

.PHONY: release-1.6 release-1.6-tree release-1.6-bad release-1.6-manifest release-1.6-head release-1.6-head-bad

release-1.6-tree:
	@rm -rf $(R16_TREE) && mkdir -p $(R16_TREE)
	@git archive $(RELEASE_1_6) | tar -x -C $(R16_TREE) \
		|| { echo "release-1.6: commit $(RELEASE_1_6) is not in this clone"; exit 1; }
	@echo "release-1.6: sources of $(RELEASE_1_6) in $(R16_TREE)"

# Synthesis, layout and views of the wide-SRAM level, byte for byte as listed
release-1.6: release-1.6-tree
	@$(R16_MAKE) layout views
	@python3 scripts/release_files.py --root $(R16_TREE)/build/w256 --manifest $(R16_MANIFEST)

# The comparison must fail on a list with one digest changed
release-1.6-bad:
	@mkdir -p $(R16_BAD)
	@awk '$$2 ~ /flow\/final.def$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R16_MANIFEST) > $(R16_BAD)/manifest
	@if python3 scripts/release_files.py --root $(R16_TREE)/build/w256 --manifest $(R16_BAD)/manifest \
		> $(R16_BAD)/check.log 2>&1; then \
		cat $(R16_BAD)/check.log; echo "release-1.6-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R16_BAD)/check.log; echo "release-1.6-bad: failed, as it should"; \
	fi

R16_FILES = $(sort flow/1_synth.v $(addprefix flow/final.,def v spef gds) \
	$(patsubst $(R16_TREE)/build/w256/%,%,$(wildcard $(R16_TREE)/build/w256/flow/views/*)))

release-1.6-manifest:
	@test -f $(R16_TREE)/build/w256/flow/final.def || { echo "release-1.6-manifest: run make release-1.6-tree and its layout first"; exit 1; }
	@python3 scripts/release_files.py --root $(R16_TREE)/build/w256 --manifest $(R16_MANIFEST) \
		--source "release 1.6 (commit a2d12c0) rebuilt with its own make LEVEL=tomintoul_w256 layout views at $(R16_THREADS) threads" \
		--write $(R16_FILES)

# The wide-SRAM derivative built at the head against the same list
release-1.6-head:
	@$(MAKE) --no-print-directory LEVEL=tomintoul_w256 layout views
	@python3 scripts/release_files.py --root build/w256 --manifest $(R16_MANIFEST)

release-1.6-head-bad:
	@mkdir -p $(R16_BAD)
	@awk '$$2 ~ /views\/tomintoul.lef$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
		$(R16_MANIFEST) > $(R16_BAD)/head_manifest
	@if python3 scripts/release_files.py --root build/w256 --manifest $(R16_BAD)/head_manifest \
		> $(R16_BAD)/head_check.log 2>&1; then \
		cat $(R16_BAD)/head_check.log; echo "release-1.6-head-bad: a changed digest passed"; exit 1; \
	else \
		grep -m2 '^FAIL' $(R16_BAD)/head_check.log; echo "release-1.6-head-bad: failed, as it should"; \
	fi
