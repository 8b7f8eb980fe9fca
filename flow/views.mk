# Foglia-CCP hand-off views

ifeq ($(flow_scripts),)
$(error flow/views.mk needs flow/flow.mk, included ahead of it)
endif

VIEWS_DB ?= $(FLOW_BUILD)/final/foglia_ccp.odb
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_BUILD ?= build/views
VIEWS_CHECK_DIR ?= $(VIEWS_BUILD)
VIEWS_THREADS ?= 2
VIEWS_TIMEOUT ?= 3600
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

views_corners := SS TT FF
views_modes := func shift
views_hash := $(VIEWS_BUILD)/hash
views_logs := $(VIEWS_BUILD)/logs
views_model_sdc := $(VIEWS_BUILD)/foglia_ccp_func_model.sdc
views_env = $(flow_env) VIEWS_DB=$(VIEWS_DB) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_THREADS=$(VIEWS_THREADS) \
  VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_MODEL_SDC=$(views_model_sdc)
views_session := $(VIEWS_DB) $(or $(flow_layout_session),$(flow_session))
views_spefs := $(views_corners:%=$(VIEWS_BUILD)/foglia_ccp_%.spef)
views_libs := $(views_corners:%=$(VIEWS_BUILD)/foglia_ccp_%.lib)
views_sdcs := $(views_modes:%=$(VIEWS_BUILD)/foglia_ccp_%.sdc)
views_files := $(addprefix $(VIEWS_BUILD)/foglia_ccp,.gds .lef .v _phys.v) $(views_spefs) $(views_libs) $(views_sdcs)

.PHONY: views views-check views-check-detects

# Run one OpenROAD session for views, print its progress and its warnings
# $(1) log name, $(2) script, $(3) files it writes, $(4) more environment
define views_openroad
	@mkdir -p $(views_logs)
	@echo "views: $(1) started, log $(views_logs)/$(1).log"
	@$(views_env) $(4) timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -exit $(flow_scripts)/$(2).tcl \
	  > $(views_logs)/$(1).log 2>&1; status=$$?; \
	  grep -E '^views_[a-z]+: ' $(views_logs)/$(1).log; \
	  grep -E '^\[(WARNING|ERROR)' $(views_logs)/$(1).log | sort | uniq -c | sed 's/^ */views: $(1) /'; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(views_logs)/$(1).log; rm -f $(3); \
	    echo "views: $(1) failed with status $$status"; exit 1; fi
endef

# GDS
$(views_hash)/gds.sha256: $(VIEWS_GDS) FORCE
	$(flow_update_hash)

$(VIEWS_BUILD)/foglia_ccp.gds: $(views_hash)/gds.sha256
	@cp -f $(VIEWS_GDS) $@.new && mv -f $@.new $@
	@echo "views: copied $(VIEWS_GDS) to $@, $$(stat -c %s $@) bytes"

# Abstract
$(views_hash)/lef.sha256: $(views_session) $(flow_scripts)/views_lef.tcl FORCE
	$(flow_update_hash)

$(VIEWS_BUILD)/foglia_ccp.lef: $(views_hash)/lef.sha256
	$(call views_openroad,lef,views_lef,$@)

# Netlists for timing and for LVS
$(views_hash)/netlist.sha256: $(views_session) $(flow_scripts)/views_netlist.tcl FORCE
	$(flow_update_hash)

$(VIEWS_BUILD)/foglia_ccp.v $(VIEWS_BUILD)/foglia_ccp_phys.v &: $(views_hash)/netlist.sha256
	$(call views_openroad,netlist,views_netlist,$(VIEWS_BUILD)/foglia_ccp.v $(VIEWS_BUILD)/foglia_ccp_phys.v)

# Parasitics for each corner
$(views_corners:%=$(views_hash)/spef_%.sha256): $(views_hash)/spef_%.sha256: $(views_session) \
  $(flow_scripts)/views_spef.tcl $(VIEWS_RCX_RULES) FORCE
	$(flow_update_hash)

$(views_spefs): $(VIEWS_BUILD)/foglia_ccp_%.spef: $(views_hash)/spef_%.sha256
	$(call views_openroad,spef_$*,views_spef,$@,VIEWS_CORNER=$*)

# Constraints for the timing model
# write_timing_model counts the clock port's driving cell into every arc, and
# a top that adds the chip's own clock buffer would count it twice. The model
# is therefore written from the functional constraints without
# set_driving_cell, and a line that continues or hides the command stops here.
$(views_hash)/model_sdc.sha256: $(FLOW_CONSTRAINTS)/foglia_ccp_func.sdc FORCE
	$(flow_update_hash)

$(views_model_sdc): $(views_hash)/model_sdc.sha256
	@sdc=$(FLOW_CONSTRAINTS)/foglia_ccp_func.sdc; \
	  if grep -q -E '^\s*set_driving_cell.*\\$$' $$sdc; then \
	    echo "views: a set_driving_cell line in $$sdc continues on the next one"; exit 1; fi; \
	  grep -v -E '^\s*set_driving_cell\s' $$sdc > $@.new; \
	  removed=$$(( $$(wc -l < $$sdc) - $$(wc -l < $@.new) )); \
	  if [ $$removed -eq 0 ] || grep -q -E '^[^#]*set_driving_cell' $@.new; then \
	    rm -f $@.new; echo "views: set_driving_cell could not be removed from $$sdc"; exit 1; fi; \
	  mv -f $@.new $@; echo "views: wrote $@ without its $$removed set_driving_cell lines"

# Timing models for each corner, one session each
# With several corners loaded the fast model takes the slow clock-to-output
# and hides hold misses at the top.
$(views_corners:%=$(views_hash)/lib_%.sha256): $(views_hash)/lib_%.sha256: $(views_session) \
  $(flow_scripts)/views_liberty.tcl $(views_model_sdc) $(VIEWS_BUILD)/foglia_ccp_%.spef FORCE
	$(flow_update_hash)

$(views_libs): $(VIEWS_BUILD)/foglia_ccp_%.lib: $(views_hash)/lib_%.sha256
	$(call views_openroad,liberty_$*,views_liberty,$@,VIEWS_CORNER=$*)

# Constraints for each mode
$(views_modes:%=$(views_hash)/sdc_%.sha256): $(views_hash)/sdc_%.sha256: $(views_session) \
  $(flow_scripts)/views_sdc.tcl $(FLOW_CONSTRAINTS)/foglia_ccp_%.sdc $(VIEWS_BUILD)/foglia_ccp_SS.spef FORCE
	$(flow_update_hash)

$(views_sdcs): $(VIEWS_BUILD)/foglia_ccp_%.sdc: $(views_hash)/sdc_%.sha256
	$(call views_openroad,sdc_$*,views_sdc,$@,VIEWS_MODE=$*)

views: $(views_files)
	@ls -l $(views_files) | awk '{ printf "views: %12d  %s\n", $$5, $$NF }'

# Read every view back
# The check builds nothing, so that a missing view fails here. Each part
# runs in a session of its own and all of them run before the verdict.
views_checks := lef phys $(views_corners:%=liberty:%) $(views_modes:%=sdc:%)

# $(1) folder of the views, $(2) log name prefix
define views_check_shell
failed=0; \
for file in $(notdir $(views_files)); do \
  if [ ! -s $(1)/$$file ]; then echo "views_check: FAIL missing $(1)/$$file"; failed=1; fi; \
done; \
for check in $(views_checks); do \
  log=$(views_logs)/$(2)_$$(echo $$check | tr : _).log; \
  echo "views: check $$check on $(1), log $$log"; \
  $(views_env) VIEWS_CHECK=$$check VIEWS_CHECK_DIR=$(1) timeout $(VIEWS_TIMEOUT) \
    $(OPENROAD) -no_init -exit $(flow_scripts)/views_check.tcl > $$log 2>&1; status=$$?; \
  grep -E '^views_check: ' $$log; \
  if [ $$status -ne 0 ]; then failed=1; \
    grep -q '^views_check: .* failed' $$log || { tail -n 5 $$log; echo "views_check: FAIL $$check stopped with status $$status"; }; fi; \
done; \
[ $$failed -eq 0 ]
endef

views-check:
	@mkdir -p $(views_logs)
	@$(call views_check_shell,$(VIEWS_CHECK_DIR),check) || { echo "views: views-check failed on $(VIEWS_CHECK_DIR)"; exit 1; }; \
	  echo "views: every view in $(VIEWS_CHECK_DIR) read back"

# Show that views-check fails on damaged views
views_damaged := $(VIEWS_BUILD)/tests/damaged

views-check-detects: $(views_files)
	@mkdir -p $(views_logs)
	@echo "views: writing damaged copies of the views into $(views_damaged)"
	@rm -rf $(views_damaged)
	@CASE_IN=$(VIEWS_BUILD) CASE_OUT=$(views_damaged) tclsh tests/cases/views_damaged.tcl
	@( $(call views_check_shell,$(views_damaged),damaged) ) > $(views_logs)/damaged.log 2>&1; status=$$?; \
	  grep -E '^views_check: FAIL' $(views_logs)/damaged.log; \
	  if [ $$status -eq 0 ]; then echo "views: views-check passed damaged views"; exit 1; fi; \
	  for expected in 'FAIL missing .*foglia_ccp_shift.sdc' 'FAIL lef foglia_ccp.gds' 'FAIL lef pins: .*cmp_valid' \
	    'FAIL liberty foglia_ccp_SS.lib' 'FAIL liberty foglia_ccp_TT.spef' 'FAIL phys foglia_ccp_phys.v' \
	    'FAIL sdc foglia_ccp_func.sdc: .*cmp_vaild'; do \
	    grep -q -E "$$expected" $(views_logs)/damaged.log || { echo "views: views-check missed '$$expected'"; exit 1; }; \
	  done; echo "views: views-check caught every damaged view"

# Timing of the routed block on the extracted parasitics, for the stage
# margin check
$(flow_hash)/report_route.sha256: $(VIEWS_DB) $(VIEWS_BUILD)/foglia_ccp_SS.spef $(VIEWS_BUILD)/foglia_ccp_FF.spef \
  $(FLOW_BUILD)/reports/groute_timing.txt $(flow_scripts)/report.tcl $(flow_scripts)/stage_report.tcl \
  $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/reports/route_timing.txt: $(flow_hash)/report_route.sha256
	@mkdir -p $(flow_logs)
	@echo "flow: report after route, log $(flow_logs)/report_route.log"
	@$(views_env) FLOW_REPORT_STAGE=route timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit \
	  $(flow_scripts)/report.tcl > $(flow_logs)/report_route.log 2>&1 || { tail -n 20 $(flow_logs)/report_route.log; exit 1; }
	@grep -E '^report: ' $(flow_logs)/report_route.log

.PHONY: route-report
route-report: $(FLOW_BUILD)/reports/route_timing.txt
