# Gate-level simulations of the block's netlist

FLOW_BUILD ?= build/flow
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

GATE_NETLIST ?= $(FLOW_BUILD)/final/foglia_ccp.v
GATE_CHAINS ?= $(FLOW_BUILD)/scan_chains.json
GATE_BUILD ?= build/gatesim
GATE_TIMEOUT ?= 1800
SCAN_WORK ?= $(GATE_BUILD)/scan
XSIM_WORK ?= $(GATE_BUILD)/xsim

.PHONY: scan-sim scan-sim-detects xsim xsim-detects

# Compile a testbench with the netlist, the kit's cell models and the macro stubs
# $(1) work folder, $(2) testbench, $(3) netlist
define gate_compile
	@test -f $(3) || { echo "gatesim: FAIL netlist $(3) does not exist"; exit 1; }
	@mkdir -p $(1)
	@$(PYTHON) sim/gate_cells.py $(3) $(1)/cells.v --files $(1)/models.f
	@echo "gatesim: compiling $(2) on $(3), log $(1)/compile.log"
	@timeout $(GATE_TIMEOUT) $(IVERILOG) -g2012 -s $(2) -o $(1)/$(2).vvp sim/$(2).v sim/macros.v $(1)/cells.v \
	  -f $(1)/models.f $(3) > $(1)/compile.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' $(1)/compile.log | head -n 20; \
	    if [ $$status -eq 124 ]; then echo "gatesim: FAIL time-out after $(GATE_TIMEOUT) s"; fi; \
	    echo "gatesim: FAIL compiling $(2)"; exit 1; fi
endef

# Run a compiled testbench, keep its log and its exit status
# $(1) work folder, $(2) testbench, $(3) arguments
define gate_run
	@echo "gatesim: running $(2), log $(1)/run.log"
	@{ timeout $(GATE_TIMEOUT) $(VVP) -n $(1)/$(2).vvp $(3) 2>&1; echo $$? > $(1)/run.status; } | tee $(1)/run.log
endef

# Scan shift
scan-sim:
	@test -f $(GATE_NETLIST) || { echo "scan-sim: FAIL netlist $(GATE_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@rm -f $(SCAN_WORK)/chains.args $(SCAN_WORK)/run.status
	@{ $(PYTHON) sim/scan_chains.py $(GATE_NETLIST) $(GATE_CHAINS) $(SCAN_WORK)/chains.args; \
	  echo $$? > $(SCAN_WORK)/trace.status; } | tee $(SCAN_WORK)/trace.log
	@test -f $(SCAN_WORK)/chains.args || { echo "scan-sim: FAIL no chain arguments"; exit 1; }
	$(call gate_compile,$(SCAN_WORK),scan_tb,$(GATE_NETLIST))
	$(call gate_run,$(SCAN_WORK),scan_tb,$$(cat $(SCAN_WORK)/chains.args))
	@trace=$$(cat $(SCAN_WORK)/trace.status); run=$$(cat $(SCAN_WORK)/run.status); \
	  if [ "$$run" = 124 ]; then echo "scan-sim: FAIL time-out after $(GATE_TIMEOUT) s"; fi; \
	  if [ "$$trace" = 0 ] && [ "$$run" = 0 ] && grep -q '^scan-sim: PASS' $(SCAN_WORK)/run.log; then \
	    echo "scan-sim: chains and shift pass on $(GATE_NETLIST)"; \
	  else echo "scan-sim: FAIL on $(GATE_NETLIST), trace status $$trace, simulation status $$run"; exit 1; fi

# Show that scan-sim fails on swapped and tied-off SI pins
scan-sim-detects:
	@mkdir -p $(GATE_BUILD)/scan_broken
	@$(PYTHON) tests/cases/scan_broken.py $(GATE_NETLIST) $(GATE_CHAINS) $(GATE_BUILD)/scan_broken/foglia_ccp.v
	@echo "scan-sim-detects: running scan-sim on the broken netlist, log $(GATE_BUILD)/scan_broken.log"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim GATE_NETLIST=$(GATE_BUILD)/scan_broken/foglia_ccp.v \
	  SCAN_WORK=$(GATE_BUILD)/scan_broken > $(GATE_BUILD)/scan_broken.log 2>&1; status=$$?; \
	  grep -E 'FAIL|pass$$' $(GATE_BUILD)/scan_broken.log; \
	  if [ $$status -eq 0 ]; then echo "scan-sim-detects: scan-sim passed a broken netlist"; exit 1; fi; \
	  length=$$($(PYTHON) -c "import json; print(len(json.load(open('$(GATE_CHAINS)'))['chains'][2]['cells']))"); \
	  short=$$(( length - 300 )); \
	  for expected in "scan_chains: FAIL chain 2: .*$$short flip-flops in the netlist, $$length in the chain file" \
	    'scan_chains: FAIL chain 5: SI of .* is tied to a constant' \
	    "scan-sim: FAIL chain 2: .*marker after $$short cycles" 'scan-sim: FAIL chain 5: .*marker never seen' \
	    'scan-sim: chain 7: .*pass'; do \
	    grep -q "$$expected" $(GATE_BUILD)/scan_broken.log || { echo "scan-sim-detects: missed '$$expected'"; exit 1; }; \
	  done; echo "scan-sim-detects: scan-sim caught both broken chains"

# Four-state reset
xsim:
	$(call gate_compile,$(XSIM_WORK),xsim_tb,$(GATE_NETLIST))
	@rm -f $(XSIM_WORK)/run.status
	$(call gate_run,$(XSIM_WORK),xsim_tb,)
	@run=$$(cat $(XSIM_WORK)/run.status); \
	  if [ "$$run" = 124 ]; then echo "xsim: FAIL time-out after $(GATE_TIMEOUT) s"; fi; \
	  if [ "$$run" = 0 ] && grep -q '^xsim: PASS' $(XSIM_WORK)/run.log; then \
	    echo "xsim: reset leaves no unknown control output on $(GATE_NETLIST)"; \
	  else echo "xsim: FAIL on $(GATE_NETLIST), simulation status $$run"; exit 1; fi

# Show that xsim fails when the core reset synchronizer gives X
xsim-detects:
	@mkdir -p $(GATE_BUILD)/xsim_reset_x
	@$(PYTHON) tests/cases/xsim_reset_x.py $(GATE_NETLIST) $(GATE_BUILD)/xsim_reset_x/foglia_ccp.v
	@echo "xsim-detects: running xsim on the netlist with an unknown core reset, log $(GATE_BUILD)/xsim_reset_x.log"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xsim GATE_NETLIST=$(GATE_BUILD)/xsim_reset_x/foglia_ccp.v \
	  XSIM_WORK=$(GATE_BUILD)/xsim_reset_x > $(GATE_BUILD)/xsim_reset_x.log 2>&1; status=$$?; \
	  grep -E '^xsim: (FAIL|PASS)' $(GATE_BUILD)/xsim_reset_x.log | head -n 5; \
	  if [ $$status -eq 0 ]; then echo "xsim-detects: xsim passed a netlist with an unknown reset"; exit 1; fi; \
	  for expected in 'xsim: FAIL cycle [0-9]*: cmp_ready is x' 'xsim: FAIL cycle [0-9]*: desc_valid is x'; do \
	    grep -q "$$expected" $(GATE_BUILD)/xsim_reset_x.log || { echo "xsim-detects: missed '$$expected'"; exit 1; }; \
	  done; echo "xsim-detects: xsim caught the unknown core reset"
