# Foglia-CCP functional mode

# Check the session's units
# OpenSTA takes its units from the first Liberty file read and only warns
# here, so a session that reads the memories first is caught at once.
set_units -time ps -capacitance fF

# Core clock
set core_period 1204.7
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# AXI clock
# The chip divides the core clock by two ahead of the block, with rising
# edges aligned, so both are timed as one family.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 36 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
set_max_transition -clock_path 60 [get_clocks axi_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins held inactive
# Scan shift and the reset bypass are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use whenever the block runs at speed.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
# Neighbouring blocks drive the ports from their own registers through a
# medium buffer, and the clock ports come from the chip's clock buffers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
# An output sees the pin of a register in the abutting block and the wire to it.
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Completion interface, west edge
set cmp_inputs [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core_outside -max 480 $cmp_inputs
set_input_delay {*}$core_outside -min 0 $cmp_inputs
set_output_delay {*}$core_outside -max 480 [get_ports cmp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmp_ready]

# Descriptor interface, east edge
set_input_delay {*}$core_outside -max 600 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]
set desc_outputs [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 600 $desc_outputs
set_output_delay {*}$core_outside -min 0 $desc_outputs

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 1080 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1080 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, south edge
# They carry no data at speed, but the tester's budget is kept so that the
# chain ends stay short in every mode.
set_input_delay {*}$core_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and axi_rst_n are asserted asynchronously by the chip's reset
# controller and enter only through two-stage synchronizers, so they have no
# edge to hold against. The bound of one core cycle keeps the wire from the
# south pins to those synchronizers short. A zero input delay gives each
# bound its start.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
