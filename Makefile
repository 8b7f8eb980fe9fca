# Foglia-CCP build

SIGNOFF_CONFIG := signoff/foglia_ccp.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=

# CI runs signoff beside the flow's 8 threads, within the 15 cores
CI_SIGNOFF_JOBS ?= 7

.PHONY: all test bench coverage bench-wrap early ci ci-bench ci-flow signoff signoff-run layout clean

all: place

# Bench, lock, coverage and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Time wrap, a variant of its own, since its testbench sets the core's time
# counter inside the design
bench-wrap:
	signoff run $(SIGNOFF_CONFIG) -D variant=-wrap -D design=designs/foglia_ccp_wrap.json --only bench -j $(SIGNOFF_JOBS) --out build/signoff/wrap

# Constraints and taps on the legal copy of the global placement
early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/gplace_legal.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Everything that CI runs
# The bench and mutant run is the longest, so it starts beside the flow. The
# checks after global placement are mostly single-threaded sessions, so they
# run four at a time beside an early run of 4 jobs, and -k lets every branch
# report.
ci:
	$(MAKE) --no-print-directory -j2 -k SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) ci-bench ci-flow

ci-bench: test bench-wrap

ci-flow:
	$(MAKE) --no-print-directory -j1 gplace
	$(MAKE) --no-print-directory -j4 --output-sync=target SIGNOFF_JOBS=4 flow-ci early

# Layout, views and the full sign-off
layout: final layout-image views final-report

signoff-run: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full

# Run every check even when one fails, and fail at the end
signoff: layout
	@status=0; \
	for target in signoff-run bench-wrap own-checks scan-sim xsim rc-check views-check views-compare clock-window check-stitched check-stitched-detects eco-route-detects; do \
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
