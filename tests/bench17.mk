# Release 1.7's planted faults, write = pop in each level's coefficient memory and the table released a
# cycle early or late, each caught by the testbench. The faults check also plants ECO 1's two faults.

BENCH17_JOBS := 4

.PHONY: bench17-faults

bench17-faults:
	$(SIGNOFF) run signoff/tomintoul.toml -j $(BENCH17_JOBS) --only lock,design,bench,faults --out build/signoff-faults17
	$(SIGNOFF) run signoff/tomintoul_w256.toml -j $(BENCH17_JOBS) --only lock,design,bench,faults --out build/w256/signoff-faults17
