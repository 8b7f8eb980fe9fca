# Murphi models of the calendar

# Tools and limits
MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(abspath $(MODEL_SRC)/../build/model)
MODEL_NAMES   := ccp_messages ccp_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --colour off --deadlock-detection stuttering

# Faults and their expected errors
MODEL_FAULTS := \
  "ccp_messages 1 merge into an unlinked flow" \
  "ccp_messages 2 insertion into the slot being drained" \
  "ccp_messages 3 a future next-send time moved back" \
  "ccp_messages 4 every held word is the newest" \
  "ccp_messages 5 segment released more than a slot before its first pending segment is due" \
  "ccp_messages 6 segment released more than a slot before its first pending segment is due" \
  "ccp_pipeline 1 two set B accesses on one edge" \
  "ccp_pipeline 7 two set C accesses on one edge" \
  "ccp_pipeline 2 filter update does not build on the predecessor's filter word" \
  "ccp_pipeline 3 rate update does not build on the predecessor's rate" \
  "ccp_pipeline 4 rate update does not build on the predecessor's rate" \
  "ccp_pipeline 5 merge into an unlinked flow" \
  "ccp_pipeline 6 scrub writes a stale flow word" \
  "ccp_pipeline 8 walk decides on another deferred bit than the last placement wrote" \
  "ccp_pipeline 9 walk waits for an entry while admission takes one"

.PHONY: model model-selftest
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# Run every checker
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@passed=0; failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name: checking, at most $(MODEL_TIMEOUT) s on $(MODEL_THREADS) threads"; \
	  start=$$(date +%s); rc=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1 || rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' $$log); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, timed out after $(MODEL_TIMEOUT) s"; \
	    failed=$$((failed + 1)); \
	  elif [ $$rc -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$explored" ]; then \
	    echo "model $$name: pass, $$explored, $$seconds s"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "model $$name: FAIL, exit $$rc, trace in $$log"; \
	    grep -A2 'error trace for\|not hit\|violated' $$log | head -6; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Set each fault in a copy of its model, which must then fail with the
# expected error, so that every check is seen to fail.
model-selftest: $(MODEL_SRC)/ccp_messages.m $(MODEL_SRC)/ccp_pipeline.m
	@command -v $(RUMUR) > /dev/null || { echo "model-selftest: FAIL, $(RUMUR) is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/selftest
	@passed=0; failed=0; \
	for entry in $(MODEL_FAULTS); do \
	  set -- $$entry; name=$$1; fault=$$2; shift 2; expect="$$*"; \
	  base=$(MODEL_BUILD)/selftest/$${name}_fault$$fault; \
	  echo "model-selftest $$name fault $$fault: expecting \"$$expect\""; \
	  sed "s/^\(  FAULT *: \)0;/\1$$fault;/" $(MODEL_SRC)/$$name.m > $$base.m; \
	  rc=0; \
	  if ! grep -q "^  FAULT *: $$fault;" $$base.m; then \
	    echo "model-selftest $$name fault $$fault: FAIL, no FAULT line to set"; rc=99; \
	  elif ! $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || \
	       ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; then \
	    echo "model-selftest $$name fault $$fault: FAIL, checker not built"; rc=99; \
	  else \
	    timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || rc=$$?; \
	  fi; \
	  if [ $$rc -eq 1 ] && grep -qF "$$expect" $$base.log; then \
	    echo "model-selftest $$name fault $$fault: fails as expected"; \
	    passed=$$((passed + 1)); \
	  else \
	    [ $$rc -eq 99 ] || echo "model-selftest $$name fault $$fault: FAIL, exit $$rc without the expected error"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Generate and compile checkers
$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: FAIL, $(RUMUR) is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(@D)
	@echo "model $*: generating the checker"
	@$(RUMUR) $(RUMUR_FLAGS) --quiet --output $@.tmp $<
	@mv $@.tmp $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
