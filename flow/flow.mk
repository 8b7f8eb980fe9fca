# Foglia-CCP physical flow

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_LAYOUT_SETTINGS ?= flow/settings_layout.tcl
FLOW_OVERRIDE ?=
FLOW_LAYER_RC ?= flow/layer_rc.tcl
FLOW_CONSTRAINTS ?= constraints
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

FLOW_TIMEOUT_SYNTH ?= 3600
FLOW_TIMEOUT_PLACE ?= 7200
FLOW_TIMEOUT_STAGE ?= 1800
FLOW_TIMEOUT_ROUTE ?= 21600

flow_scripts := flow/scripts
flow_hash := $(FLOW_BUILD)/hash
flow_logs := $(FLOW_BUILD)/logs
flow_kit = $(FLOW_HOME)/platforms/asap7
flow_env = FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_LAYOUT_SETTINGS=$(FLOW_LAYOUT_SETTINGS) FLOW_OVERRIDE=$(FLOW_OVERRIDE) FLOW_BUILD=$(FLOW_BUILD) \
  FLOW_LAYER_RC=$(FLOW_LAYER_RC) \
  FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) DESIGN_JSON=$(DESIGN_JSON)
flow_common := $(flow_scripts)/common.tcl $(FLOW_SETTINGS) $(FLOW_OVERRIDE)
flow_session := $(flow_common) $(flow_scripts)/load.tcl $(FLOW_BUILD)/platform/platform.tcl
# Stages after placement also read the layout settings, which the earlier
# stages source but never use.
flow_layout_session := $(flow_session) $(FLOW_LAYOUT_SETTINGS)
# Placement and the cts stage mirror their cells in a session of their own.
flow_mirror := $(flow_scripts)/mirror.tcl $(flow_scripts)/mirror_run.tcl
# The layout stages read the functional constraints only and free the test
# pins themselves, so the shift constraints are an input of the views alone.
flow_sdc := $(FLOW_CONSTRAINTS)/foglia_ccp_func.sdc
flow_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: stitch tree cts cts-report groute route eco final gds layout-image synth scan floorplan tapcell pdn grid gplace place place-report \
  flow-ci flow-ci-checks flow-ci-checks-func flow-ci-checks-shift check-floorplan check-floorplan-detects check-stitched check-stitched-detects flow-ci-detects eco-hold-corner FORCE
FORCE:

# Write a stage's input hash only when it differs from the last one, so that a
# stage reruns when the content of its inputs changes and never on dates alone.
define flow_update_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one OpenROAD stage, print its progress lines and keep its log.
# $(1) stage name, $(2) time-out in seconds
define flow_openroad
	@mkdir -p $(flow_logs)
	@echo "flow: $(1) started, log $(flow_logs)/$(1).log"
	@$(flow_env) timeout $(2) $(OPENROAD) -no_init -exit $(flow_scripts)/$(1).tcl > $(flow_logs)/$(1).log 2>&1; \
	  status=$$?; grep -E '^$(1): ' $(flow_logs)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(flow_logs)/$(1).log; echo "flow: $(1) failed with status $$status"; exit 1; fi
endef

# Platform lists
$(flow_hash)/platform.sha256: $(flow_scripts)/platform.tcl $(FLOW_SETTINGS) $(FLOW_OVERRIDE) \
  $(wildcard $(flow_kit)/lef/*.lef) $(wildcard $(flow_kit)/lib/NLDM/*.lib*) $(flow_kit)/rcx_patterns.rules FORCE
	@test -n "$(FLOW_HOME)" || { echo "flow: FLOW_HOME must name the OpenROAD flow installation"; exit 1; }
	$(flow_update_hash)

$(FLOW_BUILD)/platform/platform.tcl: $(flow_hash)/platform.sha256
	@mkdir -p $(flow_logs)
	@$(flow_env) tclsh $(flow_scripts)/platform.tcl > $(flow_logs)/platform.log 2>&1 || { cat $(flow_logs)/platform.log; exit 1; }
	@cat $(flow_logs)/platform.log

# Synthesis
$(flow_hash)/synth.sha256: $(DESIGN_JSON) $(flow_rtl) $(flow_scripts)/synth.tcl $(flow_scripts)/abc.script \
  $(flow_common) $(FLOW_BUILD)/platform/platform.tcl FORCE
	@test -n "$(flow_rtl)" || { echo "flow: $(DESIGN_JSON) lists no files"; exit 1; }
	$(flow_update_hash)

$(FLOW_BUILD)/synth.v: $(flow_hash)/synth.sha256
	@mkdir -p $(flow_logs)
	@echo "flow: synth started, log $(flow_logs)/synth.log"
	@$(flow_env) timeout $(FLOW_TIMEOUT_SYNTH) $(YOSYS) -c $(flow_scripts)/synth.tcl > $(flow_logs)/synth.log 2>&1; \
	  status=$$?; grep -E '^synth: ' $(flow_logs)/synth.log | sort -u; \
	  if [ $$status -ne 0 ]; then grep -E 'ERROR' $(flow_logs)/synth.log | head -n 20; echo "flow: synth failed with status $$status"; exit 1; fi

synth: $(FLOW_BUILD)/synth.v

# Scan flip-flop swap
$(flow_hash)/scan_swap.sha256: $(FLOW_BUILD)/synth.v $(flow_scripts)/scan_swap.tcl $(flow_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/scan.odb: $(flow_hash)/scan_swap.sha256
	$(call flow_openroad,scan_swap,$(FLOW_TIMEOUT_STAGE))

scan: $(FLOW_BUILD)/scan.odb

# Floorplan, tap cells and power grid
$(flow_hash)/floorplan.sha256: $(FLOW_BUILD)/scan.odb $(flow_scripts)/floorplan.tcl $(flow_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/floorplan.odb: $(flow_hash)/floorplan.sha256
	$(call flow_openroad,floorplan,$(FLOW_TIMEOUT_STAGE))

floorplan: $(FLOW_BUILD)/floorplan.odb

$(flow_hash)/tapcell.sha256: $(FLOW_BUILD)/floorplan.odb $(flow_scripts)/tapcell.tcl $(flow_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/tapcell.odb: $(flow_hash)/tapcell.sha256
	$(call flow_openroad,tapcell,$(FLOW_TIMEOUT_STAGE))

tapcell: $(FLOW_BUILD)/tapcell.odb

$(flow_hash)/pdn.sha256: $(FLOW_BUILD)/tapcell.odb $(flow_scripts)/pdn.tcl $(flow_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/pdn.odb: $(flow_hash)/pdn.sha256
	$(call flow_openroad,pdn,$(FLOW_TIMEOUT_STAGE))

pdn grid: $(FLOW_BUILD)/pdn.odb

# Global placement and pins, with a legal copy for the CI checks
$(flow_hash)/gplace.sha256: $(FLOW_BUILD)/pdn.odb $(flow_scripts)/gplace.tcl \
  $(flow_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/gplace.odb: $(flow_hash)/gplace.sha256
	$(call flow_openroad,gplace,$(FLOW_TIMEOUT_PLACE))

$(FLOW_BUILD)/gplace_legal.odb: $(FLOW_BUILD)/gplace.odb ;

gplace: $(FLOW_BUILD)/gplace.odb

# Timing-driven placement, repair and legalization
$(flow_hash)/place.sha256: $(FLOW_BUILD)/gplace.odb $(flow_scripts)/place.tcl $(flow_mirror) $(flow_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/place.odb: $(flow_hash)/place.sha256
	$(call flow_openroad,place,$(FLOW_TIMEOUT_PLACE))

place: $(FLOW_BUILD)/place.odb

# Clock trees
$(flow_hash)/tree.sha256: $(FLOW_BUILD)/place.odb $(flow_scripts)/tree.tcl $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/tree.odb: $(flow_hash)/tree.sha256
	$(call flow_openroad,tree,$(FLOW_TIMEOUT_STAGE))

tree: $(FLOW_BUILD)/tree.odb

# Scan chains, ordered by leaf clock net
$(flow_hash)/stitch.sha256: $(FLOW_BUILD)/tree.odb $(flow_scripts)/stitch.tcl $(flow_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/stitch.odb: $(flow_hash)/stitch.sha256
	$(call flow_openroad,stitch,$(FLOW_TIMEOUT_STAGE))

stitch: $(FLOW_BUILD)/stitch.odb

# Repair against the propagated clocks
$(flow_hash)/cts.sha256: $(FLOW_BUILD)/stitch.odb $(flow_scripts)/cts.tcl $(flow_scripts)/repair.tcl $(flow_mirror) \
  $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/cts.odb: $(flow_hash)/cts.sha256
	$(call flow_openroad,cts,$(FLOW_TIMEOUT_PLACE))

cts: $(FLOW_BUILD)/cts.odb

# Routing
# Global route repairs to the slack of the cts report less its margin.
$(flow_hash)/groute.sha256: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/reports/cts_timing.txt $(flow_scripts)/groute.tcl \
  $(flow_scripts)/macro_obstruct.tcl $(flow_scripts)/repair.tcl $(flow_scripts)/stage_report.tcl $(FLOW_LAYER_RC) $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/groute.odb: $(flow_hash)/groute.sha256
	$(call flow_openroad,groute,$(FLOW_TIMEOUT_PLACE))

groute: $(FLOW_BUILD)/groute.odb

# The groute stage writes its own timing report, next to the database.
$(FLOW_BUILD)/reports/groute_timing.txt: $(FLOW_BUILD)/groute.odb ;

$(flow_hash)/route.sha256: $(FLOW_BUILD)/groute.odb $(flow_scripts)/route.tcl $(flow_layout_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/route.odb: $(flow_hash)/route.sha256
	$(call flow_openroad,route,$(FLOW_TIMEOUT_ROUTE))

route: $(FLOW_BUILD)/route.odb

$(flow_hash)/eco.sha256: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/reports/groute_timing.txt $(flow_scripts)/eco.tcl $(flow_scripts)/grid_repair.tcl \
  $(flow_scripts)/eco_timing.tcl $(flow_scripts)/eco_hold.tcl $(flow_scripts)/eco_skew.tcl $(flow_scripts)/eco_extract.tcl $(flow_scripts)/eco_route.tcl \
  $(flow_scripts)/repair.tcl $(flow_scripts)/stage_report.tcl $(flow_layout_session) $(flow_sdc) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/eco.odb: $(flow_hash)/eco.sha256
	$(call flow_openroad,eco,$(FLOW_TIMEOUT_ROUTE))

eco: $(FLOW_BUILD)/eco.odb

# The repair stage reports the routed block on its first extraction.
$(FLOW_BUILD)/reports/route_timing.txt: $(FLOW_BUILD)/eco.odb ;

# Show that the held-wiring check of the ECO route catches a moved wire
.PHONY: eco-route-detects
eco-route-detects: $(FLOW_BUILD)/route.odb
	@mkdir -p $(FLOW_BUILD)/tests $(flow_logs)
	@echo "flow: planting a moved wire and a short on one held net of $(FLOW_BUILD)/route.odb"
	@$(flow_env) CASE_IN=$(FLOW_BUILD)/route.odb CASE_OUT=$(FLOW_BUILD)/tests/eco_route \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit tests/cases/eco_planted.tcl \
	  > $(flow_logs)/eco_planted.log 2>&1; status=$$?; \
	  grep -E '^(eco_planted|eco_route): ' $(flow_logs)/eco_planted.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(flow_logs)/eco_planted.log; echo "flow: eco-route-detects failed"; exit 1; fi; \
	  grep -q '^eco_planted: caught the planted change' $(flow_logs)/eco_planted.log || { echo "flow: the planted change was not caught"; exit 1; }; \
	  grep -q '^eco_planted: the tiled check caught the planted short' $(flow_logs)/eco_planted.log || { echo "flow: the planted short was not caught"; exit 1; }; \
	  rm -rf $(FLOW_BUILD)/tests/eco_route; echo "flow: the held-wiring check caught the planted change, and the tiled check the planted short"

# Show that the scratch router sees a held wire's corner (finding L17)
eco-hold-corner: $(FLOW_BUILD)/platform/platform.tcl
	@mkdir -p $(FLOW_BUILD)/tests $(flow_logs)
	@$(flow_env) CASE_OUT=$(FLOW_BUILD)/tests/eco_hold_corner timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit \
	  tests/cases/eco_hold_corner.tcl > $(flow_logs)/eco_hold_corner.log 2>&1; status=$$?; \
	  grep -E '^eco_hold_corner: ' $(flow_logs)/eco_hold_corner.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(flow_logs)/eco_hold_corner.log; echo "flow: eco-hold-corner failed"; exit 1; fi

# Fill, netlist and GDS
$(flow_hash)/final.sha256: $(FLOW_BUILD)/eco.odb $(flow_scripts)/final.tcl $(flow_scripts)/gds.py $(flow_layout_session) FORCE
	$(flow_update_hash)

$(FLOW_BUILD)/final/foglia_ccp.odb: $(flow_hash)/final.sha256
	$(call flow_openroad,final,$(FLOW_TIMEOUT_STAGE))
	@$(flow_env) timeout $(FLOW_TIMEOUT_STAGE) $(FLOW_PYTHON) $(flow_scripts)/gds.py > $(flow_logs)/gds.log 2>&1; \
	  status=$$?; grep -E '^gds: ' $(flow_logs)/gds.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(flow_logs)/gds.log; rm -f $@; exit 1; fi

# The GDS is written by the same recipe, after the database.
$(FLOW_BUILD)/final/foglia_ccp.gds: $(FLOW_BUILD)/final/foglia_ccp.odb ;

final gds: $(FLOW_BUILD)/final/foglia_ccp.odb

# Routed layout picture
$(FLOW_BUILD)/final/foglia_ccp.png: $(FLOW_BUILD)/final/foglia_ccp.gds $(flow_scripts)/layout_image.py
	@$(flow_env) timeout $(FLOW_TIMEOUT_STAGE) $(FLOW_PYTHON) $(flow_scripts)/layout_image.py

layout-image: $(FLOW_BUILD)/final/foglia_ccp.png

# Timing reports at the setup corner
define flow_report
$$(flow_hash)/report_$(1).sha256: $(2) $$(flow_scripts)/report.tcl $$(flow_scripts)/stage_report.tcl $$(flow_layout_session) $$(flow_sdc) FORCE
	$$(flow_update_hash)

$$(FLOW_BUILD)/reports/$(1)_timing.txt: $$(flow_hash)/report_$(1).sha256
	@mkdir -p $$(flow_logs)
	@echo "flow: report after $(1), log $$(flow_logs)/report_$(1).log"
	@$$(flow_env) FLOW_REPORT_STAGE=$(1) timeout $$(FLOW_TIMEOUT_STAGE) $$(OPENROAD) -no_init -exit \
	  $$(flow_scripts)/report.tcl > $$(flow_logs)/report_$(1).log 2>&1 || { tail -n 20 $$(flow_logs)/report_$(1).log; exit 1; }
	@grep -E '^report: ' $$(flow_logs)/report_$(1).log
endef
$(eval $(call flow_report,synth,$(FLOW_BUILD)/synth.v))
$(eval $(call flow_report,floorplan,$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/reports/synth_timing.txt))
$(eval $(call flow_report,place,$(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/floorplan_timing.txt))
$(eval $(call flow_report,cts,$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/reports/place_timing.txt))

place-report: $(FLOW_BUILD)/reports/place_timing.txt

cts-report: $(FLOW_BUILD)/reports/cts_timing.txt

# CI checks on the legal copy of the global placement
# They run on every call, because a check that passed once proves nothing
# about the inputs of the next run.
flow_ci_db := $(FLOW_BUILD)/gplace_legal.odb

flow_ci_modes := $(addprefix flow-ci-checks-,func shift)

flow-ci-checks: $(flow_ci_modes)

$(flow_ci_modes): flow-ci-checks-%: $(flow_ci_db)
	@mkdir -p $(flow_logs)
	@echo "flow: ci_checks in $* mode, log $(flow_logs)/ci_checks_$*.log"
	@$(flow_env) CHECK_MODE=$* CHECK_DB=$(flow_ci_db) timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit \
	  $(flow_scripts)/ci_checks.tcl > $(flow_logs)/ci_checks_$*.log 2>&1; status=$$?; \
	  grep -E '^ci_checks: ' $(flow_logs)/ci_checks_$*.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(flow_logs)/ci_checks_$*.log; exit 1; fi

# Show that the CI checks catch faulty constraints and a faulty database
flow-ci-detects: $(flow_ci_db)
	@mkdir -p $(FLOW_BUILD)/tests $(flow_logs)
	@echo "flow: writing a faulty copy of $(flow_ci_db)"
	@$(flow_env) CASE_IN=$(flow_ci_db) CASE_OUT=$(FLOW_BUILD)/tests/faulty.odb \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit tests/cases/ci_faults.tcl \
	  > $(flow_logs)/ci_faults.log 2>&1 || { tail -n 20 $(flow_logs)/ci_faults.log; exit 1; }
	@$(flow_env) FLOW_CONSTRAINTS=tests/cases/ci_constraints CHECK_DB=$(FLOW_BUILD)/tests/faulty.odb CHECK_MODE=func \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit $(flow_scripts)/ci_checks.tcl \
	  > $(flow_logs)/ci_checks_faulty.log 2>&1; status=$$?; \
	  grep -E '^ci_checks: ' $(flow_logs)/ci_checks_faulty.log; \
	  if [ $$status -eq 0 ]; then echo "flow: ci_checks passed a faulty block"; exit 1; fi; \
	  for expected in 'FAIL func sdc:.*cmp_vaild' 'FAIL func unconstrained:.*desc_valid' 'FAIL func macros:.*overlaps' \
	    'FAIL func placement:.*DPL' 'FAIL func supplies:.*VDD'; do \
	    grep -q "$$expected" $(flow_logs)/ci_checks_faulty.log || { echo "flow: ci_checks missed '$$expected'"; exit 1; }; \
	  done; echo "flow: ci_checks caught every planted fault"
	@$(flow_env) FLOW_CONSTRAINTS=tests/cases/ci_constraints CHECK_DB=$(flow_ci_db) CHECK_MODE=shift \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit $(flow_scripts)/ci_checks.tcl \
	  > $(flow_logs)/ci_checks_gates_shut.log 2>&1; status=$$?; \
	  grep -E '^ci_checks: (PASS|FAIL) shift (constrained|unconstrained)' $(flow_logs)/ci_checks_gates_shut.log; \
	  if [ $$status -eq 0 ]; then echo "flow: ci_checks passed shift constraints that stop the clock at the gates"; exit 1; fi; \
	  grep -q 'FAIL shift unconstrained:' $(flow_logs)/ci_checks_gates_shut.log || { echo "flow: ci_checks missed the registers behind the gates"; exit 1; }; \
	  echo "flow: ci_checks caught the registers behind the gates left without a clock"

# Hold a database to the floorplan and scan targets
# $(1) database, $(2) log name, $(3) 1 where the chains must be stitched
define flow_check_floorplan
	@mkdir -p $(flow_logs)
	@echo "flow: check_floorplan on $(1), log $(flow_logs)/$(2).log"
	@$(flow_env) CHECK_PLACED=$(1) CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_STITCHED=$(3) \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(flow_logs)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS|NOT CHECKED|check_floorplan)' $(flow_logs)/$(2).log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(flow_logs)/$(2).log; exit 1; fi
endef

# Show that check_floorplan catches a misplaced copy
# $(1) database, $(2) name of the copy, $(3) 1 where the chains must be
# stitched, $(4) the failures expected
define flow_check_floorplan_detects
	@mkdir -p $(FLOW_BUILD)/tests $(flow_logs)
	@echo "flow: writing a misplaced copy of $(1)"
	@$(flow_env) CASE_IN=$(1) CASE_OUT=$(FLOW_BUILD)/tests/$(2).odb \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit tests/cases/floorplan_misplaced.tcl \
	  > $(flow_logs)/$(2).log 2>&1 || { tail -n 20 $(flow_logs)/$(2).log; exit 1; }
	@grep -E '^case: ' $(flow_logs)/$(2).log
	@$(flow_env) CHECK_PLACED=$(FLOW_BUILD)/tests/$(2).odb CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_STITCHED=$(3) \
	  timeout $(FLOW_TIMEOUT_STAGE) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(flow_logs)/check_floorplan_$(2).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS|NOT CHECKED|check_floorplan)' $(flow_logs)/check_floorplan_$(2).log; \
	  if [ $$status -eq 0 ]; then echo "flow: check_floorplan passed $(2).odb"; exit 1; fi; \
	  for expected in $(4); do \
	    grep -q "^FAIL.*$$expected" $(flow_logs)/check_floorplan_$(2).log || \
	      { echo "flow: check_floorplan missed '$$expected'"; exit 1; }; \
	  done; echo "flow: check_floorplan caught every fault in $(2).odb"
endef

# Before stitching the chains are judged by their plan
check-floorplan: $(flow_ci_db) $(FLOW_BUILD)/floorplan.odb
	$(call flow_check_floorplan,$(flow_ci_db),check_floorplan,0)

check-floorplan-detects: $(flow_ci_db) $(FLOW_BUILD)/floorplan.odb
	$(call flow_check_floorplan_detects,$(flow_ci_db),misplaced,0,'orientation of' 'cmp_valid is on the north edge' 'plain' 'no clock port')

# The full flow traces the stitched chains
check-stitched: $(FLOW_BUILD)/stitch.odb $(FLOW_BUILD)/floorplan.odb
	$(call flow_check_floorplan,$(FLOW_BUILD)/stitch.odb,check_stitched,1)

check-stitched-detects: $(FLOW_BUILD)/stitch.odb $(FLOW_BUILD)/floorplan.odb
	$(call flow_check_floorplan_detects,$(FLOW_BUILD)/stitch.odb,misplaced_stitched,1,'orientation of' 'cmp_valid is on the north edge' 'without a lock-up latch')

# CI stops after global placement
flow-ci: gplace flow-ci-checks check-floorplan check-floorplan-detects flow-ci-detects eco-hold-corner
