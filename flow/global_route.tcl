# Global route of bchd, signals on M1 to M7, and timing repair on the routed estimates
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count 8

# Corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]

# Route. The detailed router lays about a fifth less wire on M6 and M7 than the global route gives them, so
# those layers offer global routing a quarter less room, and the estimate sees wires where they will be.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The 1.1 um strip between the east pair of slot SRAMs and the die edge gathers the pair's read outputs on their
# way to the correction stage, and its knots kept the detailed router from closing in run 27. Global routing
# gets half its room under that pair, so those nets cross the macros on M6 and M7 instead. Under the whole bank
# the same cut sent nets from the landing to the correction stage round the east edge of the die, three times
# their length, and broke the slew limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set box [$inst getBBox]
    lappend slots [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set east_pair [lrange [lsort -integer -index 0 $slots] end-1 end]
set x0 [lindex $east_pair 0 0]
set y0 [lindex $east_pair 0 1]
set x1 [lindex $east_pair 1 2]
set region [list [expr {double($x0) / $dbu}] 0.0 [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu + $bank_strip_height}]]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $bank_strip_adjustment
}
global_route -congestion_report_file $::env(OUT)_congestion_first.rpt -verbose

# Repair on the routes, with the estimate corrected for the usage along each net's guides
estimate_global_routes $::env(OUT)_estimate {slow fast}
report_corners {slow fast}
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Limits of the scan_en tree, which carries a constant in both modes
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
read_sdc $::env(SDC)
detailed_placement
check_placement

# Route the repaired placement again in full. It takes seconds, and unlike an incremental update it ends with
# a congestion report of its own and fails on any overflow that is left.
global_route -congestion_report_file $::env(OUT)_congestion.rpt -verbose

# The new routes can stretch a net past its slew limit, most often that of a hold buffer outside a channel
# driving a macro pin inside it, so the limits are repaired once more on them and the touched nets rerouted.
global_route -start_incremental
estimate_global_routes $::env(OUT)_estimate {slow fast}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
read_sdc $::env(SDC)
detailed_placement
check_placement
global_route -end_incremental

write_db $::env(OUT).odb
write_def $::env(OUT).def

# Routed estimates
estimate_global_routes $::env(OUT)_estimate {slow fast}
set report $::env(OUT)_timing.rpt
report_design_area > $report
report_clock_skew >> $report
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_endpoints $::env(OUT)_endpoints.csv global_route $route_setup_margin
