# Foglia-CCP build

SIGNOFF_CONFIG := signoff/foglia_ccp.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all test bench open-cases early ci signoff clean

all: place

# Bench, lock and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Open cases, each a variant with its pending row
open-cases:
	signoff run $(SIGNOFF_CONFIG) -D variant=-s1 -D design=designs/foglia_ccp_s1.json --only bench -j $(SIGNOFF_JOBS) --out build/signoff/open_s1
	signoff run $(SIGNOFF_CONFIG) -D variant=-bank -D design=designs/foglia_ccp_bank.json --only bench -j $(SIGNOFF_JOBS) --out build/signoff/open_bank

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Everything that CI runs
ci: test open-cases flow-ci early check-floorplan

# Full sign-off from a clean checkout
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include model/model.mk
