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
views_raw_libs := $(views_corners:%=$(VIEWS_BUILD)/raw/foglia_ccp_%.lib)
views_correct_dir := $(VIEWS_BUILD)/correct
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

$(views_raw_libs): $(VIEWS_BUILD)/raw/foglia_ccp_%.lib: $(views_hash)/lib_%.sha256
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
	  for expected in 'FAIL missing .*foglia_ccp_func.sdc' 'FAIL lef foglia_ccp.gds' 'FAIL lef pins: .*cmp_valid' \
	    'FAIL liberty foglia_ccp_SS.lib' 'FAIL liberty foglia_ccp_TT.spef' 'FAIL phys foglia_ccp_phys.v' \
	    'FAIL sdc foglia_ccp_shift.sdc: .*cmp_vaild' 'FAIL sdc shift endpoints: '; do \
	    grep -q -E "$$expected" $(views_logs)/damaged.log || { echo "views: views-check missed '$$expected'"; exit 1; }; \
	  done; echo "views: views-check caught every damaged view"

# Timing of the final block on the views' parasitics, beside the repair
# stage's first extraction in the stage margin check
$(flow_hash)/report_final.sha256: $(VIEWS_DB) $(VIEWS_BUILD)/foglia_ccp_SS.spef $(VIEWS_BUILD)/foglia_ccp_FF.spef \
  $(FLOW_BUILD)/reports/route_timing.txt $(flow_scripts)/report.tcl $(flow_scripts)/stage_report.tcl \
  $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/reports/final_timing.txt: $(flow_hash)/report_final.sha256
	@mkdir -p $(flow_logs)
	@echo "flow: report after final, log $(flow_logs)/report_final.log"
	@$(views_env) FLOW_REPORT_STAGE=final timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit \
	  $(flow_scripts)/report.tcl > $(flow_logs)/report_final.log 2>&1 || { tail -n 20 $(flow_logs)/report_final.log; exit 1; }
	@grep -E '^report: ' $(flow_logs)/report_final.log

.PHONY: final-report
final-report: $(FLOW_BUILD)/reports/final_timing.txt

# Compare the timing models with the block's own port timing
# Each corner times the routed block in OpenROAD and then its model alone in
# OpenSTA, one session each, on the SDC the models were written with. With
# the derates taken out of both frames, route-05's FF model matched the block
# within 0.01 ps on every input row and within +0.83 ps on every output
# setup row, which is the load interpolation of its tables. A model that is
# optimistic on hold hides hold misses at the top, so that limit is kept near
# this noise. Pessimism only costs the top some margin.
VIEWS_COMPARE_STA ?= sta
VIEWS_COMPARE_SETUP_LIMIT ?= 5 20
VIEWS_COMPARE_HOLD_LIMIT ?= 2 10
views_compare_dir := $(VIEWS_BUILD)/compare
views_compare_tests := $(VIEWS_BUILD)/tests/compare

.PHONY: views-compare views-compare-detects

# Time one side in a session of its own
# $(1) corner, $(2) block or model, $(3) output table, $(4) log name, $(5) model,
# $(6) folder of the SPEF and the model SDC
define views_compare_session
log=$(views_logs)/$(4).log; rm -f $(3); \
echo "views: compare $(1), $(2) session, log $$log"; \
$(views_env) VIEWS_MODEL_SDC=$(6)/foglia_ccp_func_model.sdc VIEWS_CHECK_DIR=$(6) \
  VIEWS_CORNER=$(1) VIEWS_COMPARE_SIDE=$(2) VIEWS_COMPARE_OUT=$(3) VIEWS_COMPARE_LIB=$(5) timeout $(VIEWS_TIMEOUT) \
  $(if $(filter block,$(2)),$(OPENROAD),$(VIEWS_COMPARE_STA)) -no_init -exit $(flow_scripts)/views_compare.tcl > $$log 2>&1; \
  code=$$?; grep -E '^views_compare: ' $$log; \
  grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $$log | sort | uniq -c | sed "s/^ */views: $(4) /"; \
  if [ $$code -ne 0 ]; then tail -n 5 $$log; echo "views_compare: FAIL $(1) $(2) session stopped with status $$code"; status=1; fi
endef

# Time the block, or take the table of the correction when the database,
# the SPEF, the model SDC and the session's scripts are the same by content
# $(1) corner, $(2) output table, $(3) log name
define views_compare_block
inputs=$$(sha256sum $(views_session) $(flow_scripts)/views_compare.tcl $(VIEWS_CHECK_DIR)/foglia_ccp_func_model.sdc \
  $(VIEWS_CHECK_DIR)/foglia_ccp_$(1).spef 2>/dev/null | cut -d' ' -f1); \
if [ -s $(views_correct_dir)/block_$(1).txt ] && \
  [ "$$inputs" = "$$(cut -d' ' -f1 $(views_correct_dir)/block_$(1).inputs 2>/dev/null)" ]; then \
  echo "views: compare $(1), block table of the correction taken, same inputs by content"; \
  cp -f $(views_correct_dir)/block_$(1).txt $(2) || status=1; \
else $(call views_compare_session,$(1),block,$(2),$(3),,$(VIEWS_CHECK_DIR)); fi
endef

# $(1) corner, $(2) folder, $(3) model name, $(4) more arguments
define views_compare_ports
$(PYTHON) $(flow_scripts)/views_compare.py --corner $(1) --block $(2)/block_$(1).txt --model $(2)/model_$(3).txt \
  --table $(2)/ports_$(3).txt --setup-limit $(VIEWS_COMPARE_SETUP_LIMIT) --hold-limit $(VIEWS_COMPARE_HOLD_LIMIT) \
  --output-checks $(VIEWS_OUTPUT_CHECKS) $(4)
endef

# Fit the models to the block's port timing
# write_timing_model leaves out set_timing_derate, so its setup and hold arcs
# lack the block's variation, and it gives each output edge one arc, from the
# late path, which is optimistic for hold by the gap to the early path. Each
# table therefore takes the difference measured on its row. An output arc
# serves both checks, so the slow models are fitted for setup and the fast
# one for hold, as a top reads them for late and early analysis; the other
# output check stays off by the early and late gap and views-compare prints
# it as an exception.
VIEWS_OUTPUT_CHECKS ?= SS=setup TT=setup FF=hold

$(views_corners:%=$(views_hash)/correct_block_%.sha256): $(views_hash)/correct_block_%.sha256: $(views_session) \
  $(flow_scripts)/views_compare.tcl $(views_model_sdc) $(VIEWS_BUILD)/foglia_ccp_%.spef FORCE
	$(flow_update_hash)

$(views_corners:%=$(views_correct_dir)/block_%.txt): $(views_correct_dir)/block_%.txt: $(views_hash)/correct_block_%.sha256
	@mkdir -p $(views_logs) $(@D)
	@rm -f $(@D)/block_$*.inputs; status=0; \
	  $(call views_compare_session,$*,block,$@,correct_block_$*,,$(VIEWS_BUILD)); \
	  [ $$status -eq 0 ] && cp -f $< $(@D)/block_$*.inputs

$(views_corners:%=$(views_hash)/correct_model_%.sha256): $(views_hash)/correct_model_%.sha256: \
  $(flow_scripts)/views_compare.tcl $(views_model_sdc) $(VIEWS_BUILD)/raw/foglia_ccp_%.lib FORCE
	$(flow_update_hash)

$(views_corners:%=$(views_correct_dir)/model_%.txt): $(views_correct_dir)/model_%.txt: $(views_hash)/correct_model_%.sha256
	@mkdir -p $(views_logs) $(@D)
	@status=0; \
	  $(call views_compare_session,$*,model,$@,correct_model_$*,$(VIEWS_BUILD)/raw/foglia_ccp_$*.lib,$(VIEWS_BUILD)); \
	  [ $$status -eq 0 ]

$(views_corners:%=$(views_hash)/correct_%.sha256): $(views_hash)/correct_%.sha256: $(VIEWS_BUILD)/raw/foglia_ccp_%.lib \
  $(views_correct_dir)/block_%.txt $(views_correct_dir)/model_%.txt $(flow_scripts)/views_correct.py \
  $(flow_scripts)/views_compare.py FORCE
	$(flow_update_hash)

$(views_libs): $(VIEWS_BUILD)/foglia_ccp_%.lib: $(views_hash)/correct_%.sha256
	@echo "views: correcting the $* model, log $(views_logs)/correct_$*.log"
	@$(PYTHON) $(flow_scripts)/views_correct.py --corner $* --raw $(VIEWS_BUILD)/raw/foglia_ccp_$*.lib \
	  --block $(views_correct_dir)/block_$*.txt --model $(views_correct_dir)/model_$*.txt --out $@ \
	  --output-checks $(VIEWS_OUTPUT_CHECKS) > $(views_logs)/correct_$*.log 2>&1; status=$$?; \
	  cat $(views_logs)/correct_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "views: correct_$* failed with status $$status"; exit 1; fi

views-compare:
	@mkdir -p $(views_logs) $(views_compare_dir)
	@echo "views: comparing the models in $(VIEWS_CHECK_DIR) with $(VIEWS_DB)"
	@hashes=$$(sha256sum $(VIEWS_DB) $(VIEWS_CHECK_DIR)/foglia_ccp_func_model.sdc $(views_corners:%=$(VIEWS_CHECK_DIR)/foglia_ccp_%.spef) \
	  $(views_corners:%=$(VIEWS_CHECK_DIR)/foglia_ccp_%.lib)) || { echo "views: views-compare is missing an input"; exit 1; }; \
	  echo "$$hashes" | sed 's/^/views: /'
	@status=0; for corner in $(views_corners); do \
	  $(call views_compare_block,$$corner,$(views_compare_dir)/block_$$corner.txt,compare_block_$$corner); \
	  $(call views_compare_session,$$corner,model,$(views_compare_dir)/model_$$corner.txt,compare_model_$$corner,$(VIEWS_CHECK_DIR)/foglia_ccp_$$corner.lib,$(VIEWS_CHECK_DIR)); \
	  $(call views_compare_ports,$$corner,$(views_compare_dir),$$corner) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: views-compare failed, tables in $(views_compare_dir)"; exit 1; fi; \
	echo "views: every model in $(VIEWS_CHECK_DIR) within the limits, tables in $(views_compare_dir)"

# Show that views-compare fails on a damaged FF model, and the correction
# on a model or frames that do not match
# The whole model is compared first, because the damage must show as a
# move against it and not only as a failure. The later output arcs show that
# the exception leaves the fitted check of the outputs judged.
views-compare-detects:
	@mkdir -p $(views_logs) $(views_compare_tests)
	@dir=$(views_compare_tests); lib=$(VIEWS_CHECK_DIR)/foglia_ccp_FF.lib; status=0; \
	  $(PYTHON) tests/cases/lib_shifted.py $$lib $$dir/foglia_ccp_FF_shifted.lib --hold-shift -20 || exit 1; \
	  $(PYTHON) tests/cases/lib_shifted.py $$lib $$dir/foglia_ccp_FF_dropped.lib --drop-pin cmp_valid || exit 1; \
	  $(PYTHON) tests/cases/lib_shifted.py $$lib $$dir/foglia_ccp_FF_delayed.lib --delay-shift 20 || exit 1; \
	  $(call views_compare_block,FF,$$dir/block_FF.txt,detects_block_FF); \
	  $(call views_compare_session,FF,model,$$dir/model_FF.txt,detects_model_FF,$$lib,$(VIEWS_CHECK_DIR)); \
	  $(call views_compare_session,FF,model,$$dir/model_shifted.txt,detects_model_shifted,$$dir/foglia_ccp_FF_shifted.lib,$(VIEWS_CHECK_DIR)); \
	  $(call views_compare_session,FF,model,$$dir/model_dropped.txt,detects_model_dropped,$$dir/foglia_ccp_FF_dropped.lib,$(VIEWS_CHECK_DIR)); \
	  $(call views_compare_session,FF,model,$$dir/model_delayed.txt,detects_model_delayed,$$dir/foglia_ccp_FF_delayed.lib,$(VIEWS_CHECK_DIR)); \
	  head -c 30000 $$dir/block_FF.txt > $$dir/block_cut.txt; \
	  [ $$status -eq 0 ] || { echo "views: views-compare-detects could not time the cases"; exit 1; }; \
	  $(call views_compare_ports,FF,$$dir,FF) > $$dir/whole.log; \
	  grep -q 'FAIL FF unreadable' $$dir/whole.log && { cat $$dir/whole.log; exit 1; }; \
	  $(call views_compare_ports,FF,$$dir,shifted,--baseline $$dir/ports_FF.txt --hold-shift -20) > $$dir/shifted.log; \
	  shifted=$$?; grep -E '^views_compare: FF (setup|hold):|rows moved' $$dir/shifted.log; \
	  $(call views_compare_ports,FF,$$dir,dropped) > $$dir/dropped.log; dropped=$$?; \
	  grep -E 'FAIL FF port' $$dir/dropped.log; \
	  $(PYTHON) $(flow_scripts)/views_compare.py --corner FF --block $$dir/block_cut.txt --model $$dir/model_FF.txt \
	    --table $$dir/ports_cut.txt --setup-limit $(VIEWS_COMPARE_SETUP_LIMIT) --hold-limit $(VIEWS_COMPARE_HOLD_LIMIT) > $$dir/cut.log; \
	  cut=$$?; grep -E 'FAIL FF unreadable' $$dir/cut.log; \
	  $(call views_compare_ports,FF,$$dir,delayed) > $$dir/delayed.log; delayed=$$?; \
	  grep -E '^views_compare: FF (hold|EXCEPTION)' $$dir/delayed.log; \
	  for side in block model; do \
	    awk '/^row cmp_valid hold / { print "none", $$2, $$3, $$4; next } /^row / { rows++ } \
	      /^end / { print "end", rows; next } { print }' $$dir/$${side}_FF.txt > $$dir/$${side}_unmatched.txt; \
	  done; \
	  rm -f $$dir/foglia_ccp_FF_corrected_*.lib; \
	  $(PYTHON) $(flow_scripts)/views_correct.py --corner FF --raw $$dir/foglia_ccp_FF_dropped.lib --block $$dir/block_FF.txt \
	    --model $$dir/model_FF.txt --out $$dir/foglia_ccp_FF_corrected_dropped.lib --output-checks $(VIEWS_OUTPUT_CHECKS) \
	    > $$dir/correct_dropped.log; correct_dropped=$$?; grep -E 'FAIL' $$dir/correct_dropped.log; \
	  $(PYTHON) $(flow_scripts)/views_correct.py --corner FF --raw $$lib --block $$dir/block_unmatched.txt \
	    --model $$dir/model_unmatched.txt --out $$dir/foglia_ccp_FF_corrected_unmatched.lib --output-checks $(VIEWS_OUTPUT_CHECKS) \
	    > $$dir/correct_unmatched.log; correct_unmatched=$$?; grep -E 'FAIL' $$dir/correct_unmatched.log; \
	  [ $$shifted -ne 0 ] && grep -q -E 'FF [1-9][0-9]* input hold rows moved by \+20.00 ps against the whole model, 0 rows otherwise' $$dir/shifted.log \
	    || { echo "views: views-compare missed the hold arcs lowered by 20 ps"; status=1; }; \
	  [ $$dropped -ne 0 ] && grep -q 'FAIL FF port cmp_valid is missing from the model' $$dir/dropped.log \
	    || { echo "views: views-compare missed the model without cmp_valid"; status=1; }; \
	  [ $$cut -ne 0 ] && grep -q 'FAIL FF unreadable: .*block_cut.txt' $$dir/cut.log \
	    || { echo "views: views-compare read a cut block table"; status=1; }; \
	  [ $$delayed -ne 0 ] && [ $$(awk '$$3 == "hold" && $$9 == "OVER"' $$dir/ports_delayed.txt | wc -l) -gt 0 ] \
	    || { echo "views: views-compare missed the output arcs made 20 ps later"; status=1; }; \
	  [ $$correct_dropped -ne 0 ] && grep -q 'FAIL FF cmp_valid .*: no input pin cmp_valid in the model' $$dir/correct_dropped.log \
	    || { echo "views: views-correct took a model without cmp_valid"; status=1; }; \
	  [ $$correct_unmatched -ne 0 ] && grep -q -E 'FAIL FF cmp_valid: (rise|fall)_constraint of the hold_rising arc .* has no compared row' \
	    $$dir/correct_unmatched.log || { echo "views: views-correct left the hold arc of cmp_valid unmatched"; status=1; }; \
	  ls $$dir/foglia_ccp_FF_corrected_*.lib 2>/dev/null && { echo "views: views-correct wrote a model it failed"; status=1; }; \
	  [ $$status -eq 0 ] && echo "views: views-compare and views-correct caught every damaged case"

# Pin map of the abstract, the source of the integration guide's picture
$(VIEWS_BUILD)/pins.png: $(VIEWS_BUILD)/foglia_ccp.lef $(flow_scripts)/pin_map.py
	@$(flow_env) VIEWS_BUILD=$(VIEWS_BUILD) timeout $(VIEWS_TIMEOUT) $(FLOW_PYTHON) $(flow_scripts)/pin_map.py $@

.PHONY: pin-map
pin-map: $(VIEWS_BUILD)/pins.png
