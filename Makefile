# Foglia-CCP build

SIGNOFF_CONFIG := signoff/foglia_ccp.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all test bench early ci signoff clean

all: place

# Bench, lock and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Everything that CI runs
ci: test flow-ci early check-floorplan

# Full sign-off from a clean checkout
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include model/model.mk
