include = ["signoff/bchd.limits.toml", "signoff/bchd.flow.toml", "signoff/bchd.common.toml"]
design = "design.json"

# The final layout is the routed one after its last repairs; -D layout= names another for a partial run.
[vars]
layout = "build/layout/8_repair"

[files]
synth = "build/synth/bchd.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 3.0 is built anew from the RTL, and the controller top takes its abstract unchanged from release 2.1.
[frozen]
start = "build/release_2_1/bchd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the controller top places this block by release 2.1's abstract, so its ports, pins, pin order and outline must not change"

# Register reset released around an event, and CORRECTED_MAX read in the first cycle after a core reset
[[extra_bench]]
top = "bchd_reset_edges_tb"
files = ["tests/bchd_reset_edges_tb.sv"]
plusargs = ["+seed=1"]
