# ECO 1 in the sources: its patch is folded into rtl/, model/ and tb/ from release 1.3 on

ECO_PATCH := eco/eco1.patch
FOLD_DIR := build/fold
FOLD_LOGS := $(FOLD_DIR)/logs
FOLDED := rtl model tb
FAULTS_JOBS := 4

.PHONY: fold-check fold-check-bad eco1-faults fold-verify

# With -F0 a hunk whose context differs at all is rejected, and the log is searched for offsets and
# fuzz as well, so the patch goes in or out exactly as written or the copy is refused.
# $(1) the copy, $(2) its log, $(3) -R to reverse
fold_apply = patch -d $(1) -p1 -F0 $(3) --no-backup-if-mismatch -r - -i $(CURDIR)/$(ECO_PATCH) > $(2) 2>&1 \
	&& ! grep -q -i -E 'offset|fuzz|fail|malformed|reversed|skipping|assume' $(2)

# $(1) the copy, $(2) a command that alters the copy first
fold_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(FOLDED) $(1)/ \
	&& find $(1) -name __pycache__ -prune -exec rm -rf {} + && $(2)

# Reversed, the patch gives release 1.1's sources; applied again, exactly the folded ones
fold-check:
	@mkdir -p $(FOLD_LOGS)
	@$(call fold_copy,$(FOLD_DIR)/release-1.1,true)
	@$(call fold_apply,$(FOLD_DIR)/release-1.1,$(FOLD_LOGS)/reverse.log,-R) \
		|| { cat $(FOLD_LOGS)/reverse.log; echo "fold-check: $(ECO_PATCH) does not come out of the sources cleanly"; exit 1; }
	@rm -rf $(FOLD_DIR)/again && cp -r $(FOLD_DIR)/release-1.1 $(FOLD_DIR)/again
	@$(call fold_apply,$(FOLD_DIR)/again,$(FOLD_LOGS)/forward.log,) \
		|| { cat $(FOLD_LOGS)/forward.log; echo "fold-check: $(ECO_PATCH) does not go back in cleanly"; exit 1; }
	@for folder in $(FOLDED); do \
		diff -r -x __pycache__ $$folder $(FOLD_DIR)/again/$$folder > $(FOLD_LOGS)/diff_$$folder.log \
			|| { cat $(FOLD_LOGS)/diff_$$folder.log; echo "fold-check: $$folder differs from release 1.1 with ECO 1"; exit 1; }; \
	done
	@echo "fold-check: $(FOLDED) equal release 1.1's sources with $(ECO_PATCH) applied"

# Bad cases: a folded unpacker with one context line changed, and one whose compared line has
# changed, must both be refused
define fold_bad
	@mkdir -p $(FOLD_LOGS)
	@$(call fold_copy,$(FOLD_DIR)/bad-$(1),sed -i '$(2)' $(FOLD_DIR)/bad-$(1)/rtl/tmd_unpacker.sv)
	@if cmp -s rtl/tmd_unpacker.sv $(FOLD_DIR)/bad-$(1)/rtl/tmd_unpacker.sv; then \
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

# ECO 1's deliberate faults, now on the folded unpacker, each caught by the testbench
eco1-faults:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(FAULTS_JOBS) --only lock,design,bench,faults --out build/signoff-faults

fold-verify: fold-check fold-check-bad eco1-faults
