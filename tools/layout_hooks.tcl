# Layout tool options, sourced at the end of flow/settings.tcl in every stage that the tool runs

# The tree builder spends skew on data paths unless it is bounded, and its slew aim is that of the
# constraints.
lappend tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew

# Setup repair after the tree changes only the cells of failing paths. By default it sizes every cell for
# slack and area and spends the slack of met paths down to the margin, which placement cannot foresee: on
# release 3.0's netlist that put the placement stage's median excess over sign-off at 51.6 ps (run 45).
lappend cts_repair_options -few_cells

# Estimates foretell OpenRCX from the kit's extraction rules. On layer values alone the global-route estimate
# put the median net 9% above OpenRCX, with 54% of the nets within 10%.
# The forecast follows the tool's newest extraction engine unless told otherwise. Measured against the OpenRCX
# of sign-off, the older engines e6c046fa, 164eeb49 and 79f63564 foretell it better and alike (make
# rc-versions), so the estimates follow the newest of those. EXTRACTION_VERSION chooses another for that
# comparison.
set extraction_version e6c046fa
if {[info exists ::env(EXTRACTION_VERSION)]} {
  set extraction_version $::env(EXTRACTION_VERSION)
}
lappend after_layer_rc [list set_extraction_version $extraction_version]
lappend after_layer_rc [list set_extraction_rules_file $rcx_rules]

# The timing-driven detailed router spaces and lifts wires by slack, and leaves wires with fewer neighbours
# than the global route's usage foretells. Routed without timing, the nets with under a fifth of their sides
# one track from a neighbour fell from 1,807 to 900 and the estimate came 1.8 points closer to OpenRCX. Setup
# and hold are repaired before it, on the estimate.
lappend detail_route_options -no_timing

# Repair of a routed layout: slew limits, setup and hold on extracted parasitics, in rounds that route what
# changed and undo a round that makes things worse. It puts new repeaters where wires went round.
proc repair_routed_layout {route_options} {
  global rcx_rules route_slew_margin route_setup_margin hold_margin
  repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] \
    -design_args [list -slew_margin $route_slew_margin] -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -route_args $route_options
}
