include = ["signoff/bchd_lanes10.limits.toml", "signoff/bchd.flow.toml", "signoff/bchd.common.toml"]
design = "design_lanes10.json"

# The final layout is the routed one after its last repairs; -D layout= names another for a partial run.
[vars]
layout = "build/bchd_lanes10/layout/8_repair"

[files]
synth = "build/bchd_lanes10/synth/bchd.v"
def = "$layout.def"
gds = "$layout.gds"

# Outline of the first synthesis at the RTL freeze, 56% and 1.5:1: a die of 173.88 x 116.64 um
[[goal]]
figure = "die_area_um2"
max = 20281.4

# The derivative has its own, larger outline, and the controller routes to it in the order it routes to bchd.
[frozen]
start = "build/release_3_0/bchd.def"
keep = ["ports", "pin_order"]
reason = "the controller routes to the faster part in the same order as to bchd, so its ports and the order of its pins along each edge must be release 3.0's"

# Register reset released around an event, and CORRECTED_MAX read in the first cycle after a core reset
[[extra_bench]]
top = "bchd_reset_edges_tb"
files = ["tests/bchd_reset_edges_tb.sv"]
plusargs = ["+seed=1"]

# Roots on padded lanes 0 and 1 of the first Chien group (positions 8,529 and 8,528), among good codewords
[[extra_bench]]
top = "bchd_padded_lanes_tb"
files = ["tests/bchd_padded_lanes_tb.sv"]
plusargs = ["+seed=1"]
