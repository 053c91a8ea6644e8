# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports without a budget in the specification
# Clocks, resets and scan ports get the interfaces' driver and load. In shift every port is timed
# against scan_clk in the tester's window, as the shift constraints explain.

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.5, 3.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sram macros
# The kit's Liberty for these three is typical only, so each SDC derates them by 10% at every corner,
# and paths through them are estimates.

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# asynchronous inputs, functional mode

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, into three-flop synchronizers on clk and on hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset, asynchronous at the pin, into a three-flop synchronizer on hclk"

[[crossing]]
scheme = "static"
from = ["scan_trim*"]
modes = ["func"]
reason = "scan_trim is a static setting of the stagger taps, chosen by the chip from its process monitor"

# inputs and outputs that the specification leaves unused

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "axi_rresp[0]",
         "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"]
reason = "the interface specification ignores these: the slave answers whole 32-bit words at word addresses, NONSEQ and SEQ are both transfers, OKAY and EXOKAY both give the descriptor, and descriptor bits 4 to 11 and 40 to 63 are ignored"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every read is one 8-byte descriptor at an 8-byte aligned address, so the three low address bits are 0"

# clk and hclk crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req", "u_regs.stat_ack", "u_cmd.cmd_ack", "u_cmd.cmd_active", "u_cmd.stat_req"]
reason = "request and acknowledge levels of the command and status handshakes, each into a two-flop tlb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_op", "u_regs.cmd_ctx", "u_regs.cmd_vpn", "u_regs.cmd_base", "u_regs.cmd_set_base"]
reason = "command fields, held by the fabric from its request until the acknowledge; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.stat_data"]
reason = "fault status, held by the core from its request until the acknowledge; the fabric loads it only behind the synchronized request"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL leaves scan_in unread and scan_out low"
