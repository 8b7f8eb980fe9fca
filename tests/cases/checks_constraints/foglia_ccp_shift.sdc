# Foglia-CCP shift mode with faults for the clock script

source constraints/foglia_ccp_shift.sdc

# Clock-path transition limit that no tree meets
set_max_transition -clock_path 10 [get_clocks core_clk]

# Source latency that moves the AXI tree 60 ps away from the core tree
set_clock_latency -source 60 [get_clocks axi_clk]
