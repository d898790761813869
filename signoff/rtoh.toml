include = "signoff/rtoh.limits.toml"
design = "design.json"

# The flat layout covers 8.2 mm2, which takes the decks and the gate-level runs past the default
# time-outs
patience = 4

# A trial flow folder can be judged with -D work=build/NAME
[vars]
work = "build/flow"

[files]
synth = "$work/results/sky130hd/rtoh/base/1_2_yosys.v"
odb = "$work/results/sky130hd/rtoh/base/6_final.odb"
gds = "$work/results/sky130hd/rtoh/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rtoh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtoh_shift.sdc"]

# SRAM macros

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$work/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0", "u_sram_*.u_macro/addr1", "u_sram_*.u_macro/wmask0"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, the edge of its own table, which no cell meets; the SDC's max transition holds these pins instead"

# Scan

# The scan ports have no budget of their own in func, so they get the south edge's, where they sit
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after synthesis, and the chains are stitched after placement"

# Structure

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the port is 32 bits wide, and no register has a writable bit above bit 7 (J0_EXPECT and CAPTURE)"

# Clock-domain crossings of the register port

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ctrl.request", "u_regs.u_ctrl.running", "u_regs.u_line.running", "u_regs.u_line.ready", "u_regs.u_line.ack"]
reason = "the request and acknowledge levels and each domain's reset state, each through a two-flop rtoh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ctrl.hold_write", "u_regs.u_ctrl.hold_address", "u_regs.u_ctrl.hold_data", "u_regs.u_line.read_data"]
reason = "held while the synchronised request or acknowledge level is up, and loaded only when an access starts or a read is carried out"

# Resets: synchronised in func; in shift scan_mode passes each pin straight to its domain
[[crossing]]
scheme = "reset"
from = ["line_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset is released through its own domain's two-flop rtoh_reset_sync"

[[crossing]]
scheme = "other"
from = ["line_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both reset pins inactive, and scan_mode routes each pin around its synchroniser so that shifted data cannot clear the chains"
