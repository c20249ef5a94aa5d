# Kloof-TL1 sign-off configuration

include = ["signoff/kloof_tl1.limits.toml", "signoff/kloof_tl1-$rev.goals.toml"]
name = "kloof_tl1-$rev"
design = "design.json"

# Reading the whole design for the mutants takes yosys over 15 minutes, so every time-out is tripled.
patience = 3

[vars]
rev = "base"

[files]
synth = "build/base/synth/kloof_tl1.v"
def = "build/$rev/final/kloof_tl1.def"
gds = "build/$rev/final/kloof_tl1.gds"

# Drop-in against the same revision's 1.0 layout, which make old-releases rebuilds
[frozen]
start = "build/old-releases/build/$rev/final/kloof_tl1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout, with the register port mended and ID 0x4B54_0102, so its netlist, placement and clock tree are new; the top places the block by its 1.0 LEF, so ports, pin shapes, pin order and outline are kept"

# Kit SRAMs; the kit ships no usable model for the tag and FIFO macros.
# Ports without a budget in the specification: the flow's own timing of the scan pins,
# the drivers of clocks and resets, and every port in scan shift.
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_case.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode takes the reset pins past the synchronizers to the reset flops, as the scan patterns need"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl*", "u_regs.core_req*"]
to = ["u_regs_core.u_enable_sync.meta*", "u_regs_core.u_count_sync.meta*", "u_regs_core.u_req_sync.meta*"]
gated_by = ["u_reset.reg_rst"]
reason = "CTRL bits and the access request are levels from clk_reg into two-flop synchronizers on clk_core; the register side's reset clears the request synchronizer, and is released only while the request is low"

[[crossing]]
scheme = "reset"
from = ["u_reset.reg_rst"]
to = ["u_regs_core.u_req_sync.meta*", "u_regs_core.u_req_sync.q*"]
reason = "the register side's reset clears both stages of the core's request synchronizer asynchronously, so that a request dropped by the reset can't come out while clk_core is stopped; it is released while core_req is low, which it stays for two more clk_reg edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core.core_ack*", "u_regs_core.core_busy*"]
to = ["u_regs.u_ack_sync.meta*", "u_regs.u_busy_sync.meta*"]
reason = "the access acknowledge and the core's busy flag are levels from clk_core into two-flop synchronizers on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_op*"]
to = ["u_regs_core.op*"]
reason = "core_op is loaded only with the rising request, which waits until the synchronized busy flag and acknowledge of the core are low, so it holds while the core may act on it; op is taken as the synchronized request leaves idle"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.core_rdata*"]
to = ["u_regs.reg_rdata*"]
reason = "core_rdata is loaded with the rising acknowledge and held until the next access or a repeated answer after a core reset; reg_rdata takes it on the synchronized acknowledge, within two clk_reg periods, and rst_core_n stays low for at least 16 core clocks, which is longer"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "scan controls are set before a test starts and held by case analysis in every mode"

[[allow]]
what = "unread_input"
names = ["tex_req_desc[52]", "tex_req_desc[53]", "tex_req_desc[54]", "tex_req_desc[55]", "tex_req_desc[56]", "tex_req_desc[57]", "tex_req_desc[58]", "tex_req_desc[59]", "tex_req_desc[60]", "tex_req_desc[61]", "tex_req_desc[62]", "tex_req_desc[63]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the specification reserves descriptor bits 63:52 and ignores them, and no register has a writable bit above bit 2, so the upper write data is never read"

