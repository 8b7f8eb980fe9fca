# Foglia-CCP physical checks of the project

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_FINAL ?= $(FLOW_BUILD)/final/foglia_ccp.odb
CHECK_START ?= $(FLOW_BUILD)/floorplan.odb
CHECK_PARASITICS ?= $(FLOW_BUILD)/final $(VIEWS_BUILD)
CHECK_REPORTS ?= $(FLOW_BUILD)/reports
CHECK_LIMITS ?= signoff/foglia_ccp.limits.toml
CHECK_CORNERS ?= SS TT FF
CHECK_MODES ?= func shift

check_logs := $(CHECKS_BUILD)/logs
check_cases := $(CHECKS_BUILD)/cases
check_env = CHECK_THREADS=$(CHECK_THREADS) CHECK_LIMITS=$(CHECK_LIMITS)
check_run = $(PYTHON) scripts/checks/run.py --timeout $(CHECK_TIMEOUT)
checks_top := $(firstword $(MAKEFILE_LIST))
own_checks := check-slvt check-utilization check-instances check-clocks check-stage-margins

.PHONY: own-checks own-checks-detects $(own_checks)

# Run one OpenROAD check on the layout
# $(1) check, $(2) script, $(3) log name, $(4) more environment, $(5) and $(6) FAIL patterns that a bad input must give
define check_openroad
	@$(flow_env) $(check_env) CHECK_NAME=$(1) $(4) $(check_run) --name $(1) --log $(check_logs)/$(3).log \
	  $(if $(5),--expect '$(5)') $(if $(6),--expect '$(6)') -- $(OPENROAD) -no_init -exit scripts/checks/$(2).tcl
endef

check-slvt:
	$(call check_openroad,check-slvt,slvt,check_slvt,CHECK_FINAL=$(CHECK_FINAL))

check-utilization:
	$(call check_openroad,check-utilization,utilization,check_utilization,CHECK_START=$(CHECK_START) CHECK_FINAL=$(CHECK_FINAL))

check-instances:
	$(call check_openroad,check-instances,instances,check_instances,CHECK_FINAL=$(CHECK_FINAL))

# The clock script runs one session for each corner and mode, and gets a
# time-out for each.
check-clocks:
	@$(flow_env) $(check_run) --timeout $$(( 4 * $(CHECK_TIMEOUT) )) --name check-clocks --log $(check_logs)/check_clocks.log -- \
	  $(PYTHON) scripts/checks/clocks.py --database $(CHECK_FINAL) --parasitics '$(CHECK_PARASITICS)' \
	  --scratch $(CHECKS_BUILD)/scratch --logs $(check_logs) --corners '$(CHECK_CORNERS)' --modes '$(CHECK_MODES)' \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) --openroad $(OPENROAD)

check-stage-margins:
	@$(flow_env) CHECK_REPORTS=$(CHECK_REPORTS) $(check_run) --name check-stage-margins \
	  --log $(check_logs)/check_stage_margins.log -- tclsh scripts/checks/stage_margins.tcl

# Run every check, even after one has failed
own-checks:
	@failed=""; for check in $(own_checks); do \
	  $(MAKE) --no-print-directory -f $(checks_top) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: every own check passed"

# Write a bad copy of the final block
# $(1) generator, $(2) database name
define check_case
	@$(flow_env) CASE_IN=$(CHECK_FINAL) CASE_OUT=$(check_cases)/$(2).odb timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) -no_init -exit tests/cases/$(1).tcl > $(check_logs)/case_$(2).log 2>&1 || \
	  { tail -n 20 $(check_logs)/case_$(2).log; echo "checks: tests/cases/$(1).tcl failed"; exit 1; }
	@grep -E '^case: ' $(check_logs)/case_$(2).log
endef

# Show that each check fails on a bad input
# The heavy copy of the final block has every other cell swapped to SLVT and
# 25,000 cells added. The clock copy hangs one macro on another's clock net,
# and the slew copy has both root buffers swapped to BUFx2, which the
# project's own constraints must fail at every corner.
# The case settings give a synthesis margin under the 12.5 ps that the case
# reports lose, and an end utilization limit of 50%, under any layout of the
# block.
own-checks-detects:
	@mkdir -p $(check_cases) $(check_logs)
	@echo "checks: writing the bad inputs into $(check_cases)"
	$(call check_case,checks_heavy,heavy)
	$(call check_case,checks_macro_clock,macro_clock)
	$(call check_case,checks_clock_slew,clock_slew)
	@$(PYTHON) tests/cases/checks_reports.py --out $(check_cases)/reports
	@$(PYTHON) tests/cases/checks_reports.py --out $(check_cases)/reports_bogus --garble place
	$(call check_openroad,check-slvt,slvt,detect_slvt,CHECK_FINAL=$(check_cases)/heavy.odb,above the limit of 28%)
	$(call check_openroad,check-instances,instances,detect_instances,CHECK_FINAL=$(check_cases)/heavy.odb,from the planned 82000,not below the ceiling of 100000)
	$(call check_openroad,check-utilization,utilization,detect_utilization,CHECK_START=$(check_cases)/heavy.odb CHECK_FINAL=$(CHECK_FINAL) \
	  FLOW_OVERRIDE=tests/cases/checks_settings.tcl,start utilization .* is not within 1 point of 54%,end utilization .* is above the limit of 50.0%)
	@$(flow_env) FLOW_CONSTRAINTS=tests/cases/checks_constraints $(check_run) --timeout $(CHECK_TIMEOUT) --name check-clocks \
	  --log $(check_logs)/detect_clocks.log --expect 'lack a buffer of their own' --expect 'over the clock-path max transition of 10' \
	  --expect 'mean insertion delays .* differ by' -- \
	  $(PYTHON) scripts/checks/clocks.py --database $(check_cases)/macro_clock.odb --parasitics $(check_cases)/none \
	  --scratch $(CHECKS_BUILD)/scratch --logs $(check_logs)/detect --corners SS --modes func \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) --openroad $(OPENROAD)
	@$(flow_env) $(check_run) --timeout $$(( 6 * $(CHECK_TIMEOUT) )) --name check-clocks --log $(check_logs)/detect_clock_slew.log \
	  --expect 'SS func: core_clk slew over the clock-path max transition of 60' --expect 'TT shift: axi_clk slew over the clock-path max transition of 60' \
	  --expect 'FF func: core_clk slew over the clock-path max transition of 60' --expect 'FF shift: axi_clk slew over the clock-path max transition of 60' -- \
	  $(PYTHON) scripts/checks/clocks.py --database $(check_cases)/clock_slew.odb --parasitics $(check_cases)/none \
	  --scratch $(CHECKS_BUILD)/scratch --logs $(check_logs)/detect_slew --corners 'SS TT FF' --modes 'func shift' \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) --openroad $(OPENROAD)
	@$(flow_env) FLOW_OVERRIDE=tests/cases/checks_settings.tcl CHECK_REPORTS=$(check_cases)/reports $(check_run) \
	  --name check-stage-margins --log $(check_logs)/detect_stage_margins.log --expect 'synth lost 12.5 ps to floorplan' -- \
	  tclsh scripts/checks/stage_margins.tcl
	@$(flow_env) CHECK_REPORTS=$(check_cases)/reports_bogus $(check_run) --name check-stage-margins \
	  --log $(check_logs)/detect_stage_margins_bogus.log --expect 'unparsed line in .*place_timing.txt' -- \
	  tclsh scripts/checks/stage_margins.tcl
	@echo "checks: every own check failed on its bad input"

# Skew window between the clock pins, one session a corner
clock_window_corners := SS TT FF

.PHONY: clock-window
clock-window:
	@mkdir -p $(check_logs)
	@failed=0; for corner in $(clock_window_corners); do \
	  log=$(check_logs)/clock_window_$$corner.log; \
	  echo "clock-window: $$corner started, log $$log"; \
	  $(flow_env) CHECK_THREADS=$(CHECK_THREADS) CHECK_CORNER=$$corner CHECK_DB=$(CHECK_FINAL) \
	    CHECK_SPEF=$(VIEWS_BUILD)/foglia_ccp_$$corner.spef timeout $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_init -exit scripts/checks/clock_window.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(clock-window: |FAIL )' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock-window: $$corner done" $$log; then \
	    tail -n 5 $$log; echo "clock-window: $$corner failed"; failed=1; fi; \
	done; [ $$failed -eq 0 ]
