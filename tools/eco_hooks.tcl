# Layout tool commands of the metal-only ECO, sourced by flow/eco/metal_only.tcl and metal_final.tcl

# The changed nets keep to the ECO's layers while every other net keeps its own
proc eco_route_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Antennas are cured with metal bridges alone, since an ECO on spares may add no diode
lappend eco_route_options -bridge_antennas

# Opens, dead ends and rule violations of the routed layout, counted without routing anything
proc eco_route_faults {report} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $report -verbose 0
  set channel [open $report]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return [expr {$faults + $left}]
}
