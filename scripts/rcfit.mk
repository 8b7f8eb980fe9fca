# Layer RC fit and the global-route estimate check

FLOW_BUILD ?= build/flow
PYTHON ?= python3
RCFIT_BUILD ?= build/rcfit
RCFIT_THREADS ?= 2
RCFIT_ROUTED ?= $(FLOW_BUILD)/final/foglia_ccp.odb
RCFIT_GROUTED ?= $(FLOW_BUILD)/groute.odb
RCFIT_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RCFIT_PLATFORM_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
RCFIT_RC ?= flow/layer_rc.tcl
RCFIT_PATHS ?= 500
RCFIT_RUN ?=
RCFIT_BLOCK ?=
RCFIT_TIMEOUT ?= 3600

# Set B macros, over which the fit reports each net's M6 wire
RCFIT_BANKS ?= u_calendar.u_bank_b0.u_macro u_calendar.u_bank_b1.u_macro \
  u_calendar.u_bank_b2.u_macro u_calendar.u_bank_b3.u_macro

rcfit_scripts := scripts/rcfit
rcfit_env = FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_OVERRIDE=$(FLOW_OVERRIDE) FLOW_BUILD=$(FLOW_BUILD) \
  FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) DESIGN_JSON=$(DESIGN_JSON) RCFIT_THREADS=$(RCFIT_THREADS) \
  RCFIT_BUILD=$(RCFIT_BUILD) RCFIT_ROUTED=$(RCFIT_ROUTED) RCFIT_GROUTED=$(RCFIT_GROUTED) \
  RCFIT_RULES=$(RCFIT_RULES) RCFIT_SPEF=$(RCFIT_BUILD)/foglia_ccp.spef RCFIT_PATHS=$(RCFIT_PATHS) \
  RCFIT_BANKS="$(RCFIT_BANKS)"

.PHONY: rc-fit rc-check rc-check-detects rc-check-pins-detects rcfit-force
rcfit-force:

# Run one OpenROAD step of the fit or the check, keeping its log
# $(1) script, $(2) log, $(3) extra environment
define rcfit_openroad
	@echo "rcfit: $(1) started, log $(2)"
	@$(rcfit_env) $(3) timeout $(RCFIT_TIMEOUT) $(OPENROAD) -no_init -exit $(rcfit_scripts)/$(1).tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^$(1): ' $(2); \
	  if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "rcfit: $(1) failed with status $$status"; exit 1; fi
endef

# Extract again only when the routed block or the rules change
$(RCFIT_BUILD)/hash/extract.sha256: rcfit-force
	@test -f $(RCFIT_ROUTED) || { echo "rcfit: $(RCFIT_ROUTED) is missing"; exit 1; }
	@test -f $(RCFIT_RULES) || { echo "rcfit: $(RCFIT_RULES) is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(RCFIT_ROUTED) $(RCFIT_RULES) $(rcfit_scripts)/extract.tcl > $@.new
	@echo "banks $(RCFIT_BANKS)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "rcfit: routed block or rules changed"; fi

$(RCFIT_BUILD)/foglia_ccp.spef: $(RCFIT_BUILD)/hash/extract.sha256
	@rm -f $@ $(RCFIT_BUILD)/nets.tsv $(RCFIT_BUILD)/masters.tsv
	$(call rcfit_openroad,extract,$(RCFIT_BUILD)/extract.log)

# Measure the estimate's own wire again when the global route changes
$(RCFIT_BUILD)/hash/lengths.sha256: rcfit-force
	@test -f $(RCFIT_GROUTED) || { echo "rcfit: $(RCFIT_GROUTED) is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(RCFIT_GROUTED) $(RCFIT_ROUTED) $(rcfit_scripts)/lengths.tcl $(rcfit_scripts)/masters.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "rcfit: global-routed block changed"; fi

$(RCFIT_BUILD)/lengths/M7.spef: $(RCFIT_BUILD)/hash/lengths.sha256 $(RCFIT_BUILD)/foglia_ccp.spef
	@rm -rf $(RCFIT_BUILD)/lengths
	$(call rcfit_openroad,lengths,$(RCFIT_BUILD)/lengths.log)

# Fit the layers and write the flow's layer RC
rc-fit: $(RCFIT_BUILD)/foglia_ccp.spef $(RCFIT_BUILD)/lengths/M7.spef
	@$(PYTHON) $(rcfit_scripts)/fit.py --nets $(RCFIT_BUILD)/nets.tsv --lengths $(RCFIT_BUILD)/lengths \
	  --platform-rc $(RCFIT_PLATFORM_RC) --routed $(RCFIT_ROUTED) --grouted $(RCFIT_GROUTED) \
	  --run "$(RCFIT_RUN)" --block "$(RCFIT_BLOCK)" --banks "$(RCFIT_BANKS)" --flow-home "$(FLOW_HOME)" \
	  --output $(RCFIT_RC) --report $(RCFIT_BUILD)/fit.txt

# Compare the global-route estimate with extraction on the worst paths
# $(1) layer RC file, $(2) output folder
define rcfit_check
	@test -f $(RCFIT_GROUTED) || { echo "rc-check: FAIL $(RCFIT_GROUTED) is missing"; exit 1; }
	@test -f $(1) || { echo "rc-check: FAIL $(1) is missing"; exit 1; }
	@mkdir -p $(2)
	@rm -f $(2)/estimated.json $(2)/pairs.tsv $(2)/extracted.txt $(2)/paths.tsv $(2)/rc_check.txt
	$(call rcfit_openroad,estimate,$(2)/estimate.log,RCFIT_RC=$(1) RCFIT_OUT=$(2))
	@$(PYTHON) $(rcfit_scripts)/paths.py select --out $(2) --count $(RCFIT_PATHS)
	$(call rcfit_openroad,extracted,$(2)/extracted.log,RCFIT_OUT=$(2))
	@$(PYTHON) $(rcfit_scripts)/paths.py compare --out $(2) --count $(RCFIT_PATHS) --rc $(1)
endef

rc-check: $(RCFIT_BUILD)/foglia_ccp.spef
	$(call rcfit_check,$(RCFIT_RC),$(RCFIT_BUILD)/check)

# Show that the check fails on a layer RC scaled by 1.5
rc-check-detects: $(RCFIT_BUILD)/foglia_ccp.spef
	@mkdir -p $(RCFIT_BUILD)/tests
	@$(PYTHON) tests/cases/rc_scaled.py $(RCFIT_RC) 1.5 $(RCFIT_BUILD)/tests/layer_rc_scaled.tcl
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rcfit-scaled-check > $(RCFIT_BUILD)/tests/check.log 2>&1; status=$$?; \
	  grep -E '^rc-check: ' $(RCFIT_BUILD)/tests/check.log; \
	  if [ $$status -eq 0 ]; then echo "rcfit: rc-check passed a layer RC scaled by 1.5"; exit 1; fi; \
	  grep -q '^rc-check: FAIL [0-9]* of [0-9]* paths are more than' $(RCFIT_BUILD)/tests/check.log || \
	    { tail -n 20 $(RCFIT_BUILD)/tests/check.log; echo "rcfit: rc-check failed for another reason"; exit 1; }; \
	  echo "rcfit: rc-check caught the scaled layer RC"

.PHONY: rcfit-scaled-check
rcfit-scaled-check:
	$(call rcfit_check,$(RCFIT_BUILD)/tests/layer_rc_scaled.tcl,$(RCFIT_BUILD)/tests)

# Show that the check fails when a pair's pins form no path
rc-check-pins-detects: $(RCFIT_BUILD)/foglia_ccp.spef
	@test -f $(RCFIT_BUILD)/check/pairs.tsv || { echo "rcfit: $(RCFIT_BUILD)/check/pairs.tsv is missing, run make rc-check first"; exit 1; }
	@mkdir -p $(RCFIT_BUILD)/tests/pins
	@rm -f $(RCFIT_BUILD)/tests/pins/extracted.txt
	@$(PYTHON) tests/cases/rc_pins.py $(RCFIT_BUILD)/check/pairs.tsv $(RCFIT_BUILD)/tests/pins/pairs.tsv
	$(call rcfit_openroad,extracted,$(RCFIT_BUILD)/tests/pins/extracted.log,RCFIT_OUT=$(RCFIT_BUILD)/tests/pins)
	@$(PYTHON) $(rcfit_scripts)/paths.py compare --out $(RCFIT_BUILD)/tests/pins --count $(RCFIT_PATHS) \
	  > $(RCFIT_BUILD)/tests/pins/compare.log 2>&1; status=$$?; cat $(RCFIT_BUILD)/tests/pins/compare.log; \
	  if [ $$status -eq 0 ]; then echo "rcfit: rc-check passed a pair whose pins form no path"; exit 1; fi; \
	  grep -q "finds no path through the estimate's pins" $(RCFIT_BUILD)/tests/pins/compare.log || \
	    { echo "rcfit: rc-check failed for another reason"; exit 1; }; \
	  echo "rcfit: rc-check caught the pair without a path"
