# Foglia-CCP build

SIGNOFF_CONFIG := signoff/foglia_ccp.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=

.PHONY: all test bench coverage open-cases early ci signoff signoff-run layout clean

all: place

# Bench, lock, coverage and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Open cases, each a variant with its pending row
open-cases:
	signoff run $(SIGNOFF_CONFIG) -D variant=-s1 -D design=designs/foglia_ccp_s1.json --only bench -j $(SIGNOFF_JOBS) --out build/signoff/open_s1
	signoff run $(SIGNOFF_CONFIG) -D variant=-bank -D design=designs/foglia_ccp_bank.json --only bench -j $(SIGNOFF_JOBS) --out build/signoff/open_bank

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Everything that CI runs
ci: test open-cases flow-ci early check-floorplan

# Layout, views and the full sign-off
layout: final layout-image views route-report

signoff-run: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full

# Run every check even when one fails, and fail at the end
signoff: layout
	@status=0; \
	for target in signoff-run own-checks scan-sim xsim rc-check views-check; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "signoff: $$target FAILED"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks failed, see signoff/pending"; fi; \
	exit $$status

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/rcfit.mk
-include sim/gate.mk
-include model/model.mk
