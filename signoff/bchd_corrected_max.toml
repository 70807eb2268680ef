# bchd with CORRECTED_MAX, a metal-only ECO on the routed layout of release 2.0
include = ["signoff/bchd.limits.toml"]
design = "build/eco/corrected_max/source/design.json"

# The mutants' instrumented bench is one large C++ unit whose compile timed out after 8 minutes on a loaded
# machine, so every tool's time-out is doubled.
patience = 2

# The controller divides s_axil_aclk from clk, with rising edges aligned at the block's pins, so the two
# clocks keep a fixed phase and their paths are timed.
related_clocks = [["clk", "s_axil_aclk"]]

# The netlist twin of the edit is the reference of the equivalence check; -D synth= names a plain resynthesis
[vars]
synth = "build/eco/corrected_max/netlist/bchd.v"

[files]
synth = "$synth"
def = "build/eco/corrected_max/layout/8_eco.def"
gds = "build/eco/corrected_max/layout/bchd.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/bchd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bchd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into eight chains after the first global placement, and the ECO splices its six spare flops into chain 7"

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY by the register map, so bresp and rresp are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and every writable bit of the map lies in bits 5:0 of byte 0"

[[coverage.exclude]]
module = "bchd_chien"
text = ["root_total = root_sum[6] ? 6'd63", "flip_total = flip_sum[6] ? 6'd63"]
reason = "Psi_0 is never zero, because each iteration only scales it by a nonzero gamma, so Psi has at most 32 roots among the 8,528 distinct positions and neither count can reach 64"

[[coverage.exclude]]
module = "bchd_erasure_locator"
text = ["count <= (locator_count > 5'(MAX_ERASURES))"]
reason = "landing records an erasure count of 0 for an overflow and at most 16 otherwise, so the clamp never acts"

[[coverage.exclude]]
module = "bchd_key_equation"
text = ["default: begin"]
reason = "reset and the sequencer only ever load the twelve phase codes, so no input reaches the default arm"

# The start is release 2.0's final layout. The change is wired from spare cells alone, so every cell, its place,
# the fill and the clock tree stay, and only layers M1 to M4 with vias V1 to V3 change.
[frozen]
start = "build/layout/8_repair.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Ceilings from the plan: no cell changes, and only the 72 new nets and the 62 start nets whose pins change are
# routed, because every other net is fixed metal while the router runs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 134
