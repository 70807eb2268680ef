# What the sign-off configurations of both levels take from the implementation flow

# The controller divides s_axil_aclk from clk, with rising edges aligned at the block's pins, so the two
# clocks keep a fixed phase and their paths are timed.
related_clocks = [["clk", "s_axil_aclk"]]

# The workload run of the testbench gives the activity. The supplies are fed over the block's M9 pins,
# which is where the controller's grid meets them.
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
reason = "scan flops replace the flops after the floorplan and are stitched into eight chains after the first global placement"
