# Generated parts of the documents

PIN_TABLE := python3 scripts/pin_table.py
PIN_TABLE_BAD := $(BUILD)/bad/pin-table

.PHONY: pin-table pin-table-bad

# Pin and supply tables of the integration notes, from the final layout
pin-table:
	@$(PIN_TABLE) --def $(BUILD)/final.def --out doc/integration_pins$(LEVEL_SUFFIX).rst

# The bad case passes only when the script fails with a FAIL line that names the fault
define expect_pin_table_failure
	@if $(PIN_TABLE) --def $(2) --out $(PIN_TABLE_BAD)/$(1).rst > $(PIN_TABLE_BAD)/$(1).log 2>&1; then \
		cat $(PIN_TABLE_BAD)/$(1).log; echo "pin-table-bad $(1): the script passed a bad DEF"; exit 1; \
	elif ! grep -q -E '^FAIL pin-table: .*$(3)' $(PIN_TABLE_BAD)/$(1).log; then \
		cat $(PIN_TABLE_BAD)/$(1).log; echo "pin-table-bad $(1): the script failed for another reason"; exit 1; \
	fi
	@grep -m1 '^FAIL' $(PIN_TABLE_BAD)/$(1).log
	@echo "pin-table-bad $(1): failed the bad DEF, as it should"
endef

# One copy of the final DEF has no pins, one has a pin cut short after its first corner, and
# the third DEF does not exist
pin-table-bad:
	@rm -rf $(PIN_TABLE_BAD) && mkdir -p $(PIN_TABLE_BAD)
	@test -f $(BUILD)/final.def || { echo "FAIL pin-table-bad: no $(BUILD)/final.def to break"; exit 1; }
	@awk '/^PINS / { print "PINS 0 ;"; skip = 1; next } /^END PINS/ { skip = 0 } !skip' \
		$(BUILD)/final.def > $(PIN_TABLE_BAD)/no_pins.def
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
		pins && !cut && /LAYER M[0-8] \(/ { sub(/ \) \(.*$$/, " )"); cut = 1 } { print }' \
		$(BUILD)/final.def > $(PIN_TABLE_BAD)/cut_pin.def
	$(call expect_pin_table_failure,no-pins,$(PIN_TABLE_BAD)/no_pins.def,has no pins)
	$(call expect_pin_table_failure,cut-pin,$(PIN_TABLE_BAD)/cut_pin.def,cannot parse pin)
	$(call expect_pin_table_failure,missing,$(PIN_TABLE_BAD)/missing.def,cannot read)
