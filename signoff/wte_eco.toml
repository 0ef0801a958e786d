include = "signoff/wte.limits.toml"
patience = 4

[vars]
build = "build/wte"

# the leakage-recovery ECO on the closed database
[files]
synth = "$build/1_synth.v"
odb = "$build/leakage/final.odb"
gds = "$build/leakage/final.gds"

# A flavor swap changes only the implant of a cell, so the netlist may differ
# from the closed database in cell sizes alone, and no wire, via, cell
# position or pin may move.
[frozen]
start = "$build/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
  "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage-recovery ECO swaps the threshold-voltage flavor of cells in place"

# leakage at TT below that of the closed database: sign-off's power check
# read 1.2968 mW on release 1.1's closed database (run tree-3, commit
# e61416e), so the bar stands below it (release 1.0's was 1.275 mW, below
# close-2b's 1.2827 mW)
[[goal]]
figure = "leakage_power_mw"
max = 1.29

# release 1.1's targets on the hand-off database, at TT on the workload:
# total power at most 43.5 mW (release 1.0: 44.81 mW) and the clock
# network at most 5.0 mW (release 1.0: 6.45 mW on its closed database)
[[goal]]
figure = "power_mw"
max = 43.5

[[goal]]
figure = "clock_power_mw"
max = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wte_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_out is tied low in the RTL"

# scan ports, and the functional ports while shifting
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["pixel_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["frame_sync"]
modes = ["shift"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_port.request_forward"]
to = ["u_control.u_reg_port.u_request_sync.sync_stage1"]
reason = "register port request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_port.core_ack"]
to = ["u_control.u_reg_port.u_acknowledge_sync.sync_stage1"]
reason = "register port acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_port.write_held", "u_control.u_reg_port.address_held", "u_control.u_reg_port.data_held"]
to = ["u_control.u_reg_port.access_write", "u_control.u_reg_port.access_address", "u_control.u_reg_port.access_data"]
reason = "held from the request edge until the port is idle, and loaded through u_access_gate after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.read_data"]
to = ["u_control.u_reg_port.reg_rdata"]
reason = "held by the core while its acknowledge is high, and loaded through u_read_data_gate after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.reset"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_control.u_reg_port.u_reset_sync.sync_stage1", "u_control.u_reg_port.u_reset_sync.reset"]
reason = "register port reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.reset"]
to = ["u_control.u_reg_port.u_core_reset_sync.sync_stage1", "u_control.u_reg_port.u_core_reset_sync.reset"]
reason = "the early core reset clears the register port handshake at the next reg_clk edge"

# resets in scan shift
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n", "reg_rst_n", "u_core_reset_sync.reset"]
reason = "the reset synchronizers are not scanned and have no bypass in scan shift"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between the reg_clk and core_clk segments of a scan chain"

[[allow]]
what = "constant_output"
names = ["pixel_tdata[30]", "pixel_tdata[31]"]
reason = "bits 31:30 of a pixel are zero by the interface specification, Ports"

[[allow]]
what = "unread_input"
names = [
  "fetch_tdata[228]", "fetch_tdata[229]", "fetch_tdata[230]", "fetch_tdata[231]",
  "fetch_tdata[232]", "fetch_tdata[233]", "fetch_tdata[234]", "fetch_tdata[235]",
  "fetch_tdata[236]", "fetch_tdata[237]", "fetch_tdata[238]", "fetch_tdata[239]",
  "fetch_tdata[240]", "fetch_tdata[241]", "fetch_tdata[242]", "fetch_tdata[243]",
  "fetch_tdata[244]", "fetch_tdata[245]", "fetch_tdata[246]", "fetch_tdata[247]",
  "fetch_tdata[248]", "fetch_tdata[249]", "fetch_tdata[250]", "fetch_tdata[251]",
  "fetch_tdata[252]", "fetch_tdata[253]", "fetch_tdata[254]", "fetch_tdata[255]",
  "reg_wdata[30]", "reg_wdata[31]"
]
reason = "bits 255:228 of a fetch beat are ignored, and no register has a field in bits 31:30"
