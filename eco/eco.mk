# ECO 1 in the sources: its patch is folded into rtl/, model/ and tb/ from release 1.3 on

ECO_PATCH := eco/eco1.patch
FOLD_DIR := build/fold
FOLD_LOGS := $(FOLD_DIR)/logs
FOLDED := rtl model tb
FAULTS_JOBS := 4
# The commit that folded ECO 1 into the sources, and release 1.1's commit
ECO1_FOLD := 0cd5fe2a20a0ac9912a1729a5e12a99f0b67936d
RELEASE_1_1 := 82c201f9e52a255d622e946aa9fa0d767a3b94bb

.PHONY: fold-check fold-check-bad eco1-faults fold-verify

# With -F0 a hunk whose context differs at all is rejected, and the log is searched for offsets and
# fuzz as well, so the patch goes in or out exactly as written or the copy is refused.
# $(1) the copy, $(2) its log, $(3) -R to reverse
fold_apply = patch -d $(1) -p1 -F0 $(3) --no-backup-if-mismatch -r - -i $(CURDIR)/$(ECO_PATCH) > $(2) 2>&1 \
	&& ! grep -q -i -E 'offset|fuzz|fail|malformed|reversed|skipping|assume' $(2)

# $(1) the copy, $(2) a command that alters the copy first. The copy is of the fold's commit,
# since main's RTL has changed after it (release 1.3's clock gates, whose function make lockstep
# compares with the fold's).
fold_copy = { git cat-file -e $(ECO1_FOLD)^{commit} 2> /dev/null \
	|| { echo "fold-check: commit $(ECO1_FOLD) is not in this clone"; exit 1; }; } \
	&& rm -rf $(1) && mkdir -p $(1) && git archive $(ECO1_FOLD) $(FOLDED) | tar -x -C $(1) && $(2)

# Main's model and testbench gain cases after the fold, so they are held to ECO 1's hunks rather than
# to the fold's files: the patch's model and tb part must come out of a copy of them, each hunk
# exactly as written (no fuzz), though it may have moved down the file.
# $(1) the copy, $(2) a command that alters the copy first
fold_main = rm -rf $(1) && mkdir -p $(1) && cp -r model tb $(1) && $(2) \
	&& awk '/^--- a\// { keep = ($$2 ~ /^a\/(model|tb)\//) } keep' $(ECO_PATCH) > $(FOLD_LOGS)/main.patch \
	&& grep -q '^+++ b/tb/' $(FOLD_LOGS)/main.patch && grep -q '^+++ b/model/' $(FOLD_LOGS)/main.patch \
	&& patch -d $(1) -p1 -F0 -R --dry-run --no-backup-if-mismatch -r - -i $(CURDIR)/$(FOLD_LOGS)/main.patch > $(FOLD_LOGS)/main.log 2>&1 \
	&& ! grep -q -i -E 'fuzz|fail|malformed|reversed|skipping|assume' $(FOLD_LOGS)/main.log

# Reversed, the patch gives release 1.1's sources exactly; applied again, exactly the folded ones.
# Main's model and testbench are still the fold's.
fold-check:
	@mkdir -p $(FOLD_LOGS)
	@$(call fold_copy,$(FOLD_DIR)/release-1.1,true)
	@$(call fold_apply,$(FOLD_DIR)/release-1.1,$(FOLD_LOGS)/reverse.log,-R) \
		|| { cat $(FOLD_LOGS)/reverse.log; echo "fold-check: $(ECO_PATCH) does not come out of the folded sources cleanly"; exit 1; }
	@rm -rf $(FOLD_DIR)/released && mkdir -p $(FOLD_DIR)/released
	@git archive $(RELEASE_1_1) $(FOLDED) | tar -x -C $(FOLD_DIR)/released
	@for folder in $(FOLDED); do \
		diff -r $(FOLD_DIR)/released/$$folder $(FOLD_DIR)/release-1.1/$$folder > $(FOLD_LOGS)/released_$$folder.log \
			|| { cat $(FOLD_LOGS)/released_$$folder.log; echo "fold-check: $$folder without ECO 1 differs from release 1.1's"; exit 1; }; \
	done
	@rm -rf $(FOLD_DIR)/again && cp -r $(FOLD_DIR)/release-1.1 $(FOLD_DIR)/again
	@$(call fold_apply,$(FOLD_DIR)/again,$(FOLD_LOGS)/forward.log,) \
		|| { cat $(FOLD_LOGS)/forward.log; echo "fold-check: $(ECO_PATCH) does not go back in cleanly"; exit 1; }
	@rm -rf $(FOLD_DIR)/folded && $(call fold_copy,$(FOLD_DIR)/folded,true)
	@for folder in $(FOLDED); do \
		diff -r $(FOLD_DIR)/folded/$$folder $(FOLD_DIR)/again/$$folder > $(FOLD_LOGS)/diff_$$folder.log \
			|| { cat $(FOLD_LOGS)/diff_$$folder.log; echo "fold-check: $$folder differs from release 1.1 with ECO 1"; exit 1; }; \
	done
	@$(call fold_main,$(FOLD_DIR)/main,true) \
		|| { cat $(FOLD_LOGS)/main.log; echo "fold-check: ECO 1's hunks in model and tb are not all in main's files"; exit 1; }
	@echo "fold-check: $(FOLDED) of $(ECO1_FOLD) equal release 1.1's with $(ECO_PATCH) applied, and main's model and tb hold its hunks"

# Bad cases: a folded unpacker with one context line changed, and one whose compared line has
# changed, must both be refused
define fold_bad
	@mkdir -p $(FOLD_LOGS)
	@$(call fold_copy,$(FOLD_DIR)/bad-$(1),sed -i '$(2)' $(FOLD_DIR)/bad-$(1)/rtl/tmd_unpacker.sv)
	@git show $(ECO1_FOLD):rtl/tmd_unpacker.sv > $(FOLD_LOGS)/fold_unpacker.sv
	@if cmp -s $(FOLD_LOGS)/fold_unpacker.sv $(FOLD_DIR)/bad-$(1)/rtl/tmd_unpacker.sv; then \
		echo "fold-check-bad $(1): the unpacker was not altered"; exit 1; \
	elif $(call fold_apply,$(FOLD_DIR)/bad-$(1),$(FOLD_LOGS)/bad_$(1).log,-R); then \
		echo "fold-check-bad $(1): the patch came out of an altered unpacker"; exit 1; \
	else \
		echo "fold-check-bad $(1): refused, as it should be: $$(grep -m1 -i -E 'hunk|offset|fuzz' $(FOLD_LOGS)/bad_$(1).log)"; \
	fi
endef

fold-check-bad:
	$(call fold_bad,context,s/Beats outside a slot are dropped/Beats outside a slot are discarded/)
	$(call fold_bad,compare,s/bundle_count <= use_bundles/bundle_count <= use_bundles[6:0]/)
	@mkdir -p $(FOLD_LOGS)
	@if $(call fold_main,$(FOLD_DIR)/main-bad,sed -i 's/string case_folder;/string case_root;/' $(FOLD_DIR)/main-bad/tb/tomintoul_tb.sv); then \
		echo "fold-check-bad main: a testbench without ECO 1's case folder passed"; exit 1; \
	else \
		echo "fold-check-bad main: refused, as it should be: $$(grep -m1 -i -E 'hunk|fuzz|fail' $(FOLD_LOGS)/main.log)"; \
	fi

# ECO 1's deliberate faults, now on the folded unpacker, each caught by the testbench
eco1-faults:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(FAULTS_JOBS) --only lock,design,bench,faults --out build/signoff-faults

fold-verify: fold-check fold-check-bad eco1-faults
