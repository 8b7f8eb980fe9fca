# Foglia-CCP sign-off configuration
include = "signoff/foglia_ccp.limits.toml"
design = "$design"
patience = 4

name = "foglia_ccp$variant"

# The time-wrap run is a variant of its own, since its testbench sets the
# core's time counter inside the design:
#   -D variant=-wrap -D design=designs/foglia_ccp_wrap.json
[vars]
variant = ""
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/foglia_ccp.odb"
gds = "build/flow/final/foglia_ccp.gds"

[[mode]]
name = "func"
sdc = ["constraints/foglia_ccp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foglia_ccp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the eight chains are stitched by placement"

# Registers that synthesis moved
[[retimed]]
registers = ["u_regs.aw_address"]
reason = "synthesis keeps the MAPPED lookup of the write address in a flip-flop loaded with the next address's decode"

# Reset ports
# In the functional mode each reset enters its domain through ccp_sync. In
# the shift mode test_mode bypasses the synchronizers, and the reset ports
# drive the reset registers and, through them, the ready outputs directly.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously by the chip's reset controller and enters its domain through ccp_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports bypass their synchronizers under the tester's control, which holds each reset steady through the shift cycles; the shift SDC bounds each port's wire by one shift period with no hold check"

[power]
workload = "test=workload"

# Interface bits with no function
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]", "cmp_data[15]", "cmp_data[14]", "cmp_data[13]", "cmp_data[12]", "cmp_data[11]", "cmp_data[10]"]
reason = "register addresses are word aligned, and the completion word's reserved bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wstrb[3]"]
reason = "no writable register field lies above bit 19, so the upper write data and the strobe of byte 3 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10)"

[[allow]]
what = "constant_output"
names = ["desc_data[53]"]
reason = "the descriptor's count field is 8 bits wide and carries 1 to 127 from the flow's 7-bit pending count, so its top bit is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lock-up latch where a scan chain passes from axi_clk to clk flip-flops, transparent only while its launching clock is low"

# Port drivers and loads
# The chip's clock buffers drive the clock ports.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_L"

# Registers of the abutting blocks drive every other input through a medium
# buffer, and every output sees a register pin and the wire to it.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Port budgets in the shift mode, as in the functional mode
[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.08]
output_ns = [0.0, 1.08]

# Scan ports, which the specification gives no budget
# The tester drives scan_in and samples scan_out a quarter of the core period
# from the clock edge in the functional mode, and a fifth of the shift period
# in the shift mode, as the SDC of each mode sets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
