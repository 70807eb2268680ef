# Settings that both levels share: time-outs, memory models, allowed constant and unread ports, and
# coverage exclusions

# The mutants' instrumented bench is one large C++ unit whose compile timed out after 8 minutes on a loaded
# machine, so every tool's time-out is doubled.
patience = 2

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# The responses are always OKAY, as the register map defines.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY by the register map, so bresp and rresp are tied to 0"

# Word addresses, and only byte 0 of a write holds writable bits.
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
