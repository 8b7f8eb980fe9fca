# Foglia-CCP scan shift mode

# Check the session's units
# OpenSTA takes its units from the first Liberty file read and only warns
# here, so a session that reads the memories first is caught at once.
set_units -time ps -capacitance fF

# Core clock
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# AXI clock
# The tester drives both clock ports from one source during shift, so the
# AXI clock stays a clock of the core family at the same rate.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 36 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
set_max_transition -clock_path 60 [get_clocks axi_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins held active
# Every scan flip-flop takes its SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The reset ports bypass their synchronizers, so the tester controls resets.
set_case_analysis 1 [get_ports test_mode]

# Clock gates open for the timer
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a gate without a clock and untimed. The
# gates' own SE pins are held at 0 instead, so that the clock reaches those
# registers, with ENA timed as a gating check, while the flip-flops keep SE
# at 1. The timer warns once a gate that 0 differs from the propagated 1
# (STA-1521).
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
# The tester's path on the chip ends in a medium buffer at each input, and
# the clock ports come from the chip's clock buffers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
# An output sees the pin of a register in the abutting block and the wire to it.
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan ports, south edge
# The chains run between the tester's pins, which take a fifth of the cycle.
set_input_delay {*}$core_outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Completion interface, west edge
# The functional budgets stay in force, so no port is left open in shift.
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

# Resets
# With test_mode high the reset ports drive the reset registers directly.
# They still change asynchronously to the tester's clocks, so they are
# bounded by one shift cycle and have no hold check. A zero input delay
# gives each bound its start.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
