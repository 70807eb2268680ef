# Last repairs of bchd on the routed layout: limits, setup and hold on extracted parasitics, with the wires
# of what changes routed again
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

# Repair, with the fill out and the detailed router's settings of the flow. The layout tool's hooks give the
# repair on routed wires, which extracts, repairs and routes again in rounds.
if {![llength [info procs repair_routed_layout]]} {
  error "the layout tool's hooks give no repair of a routed layout"
}
remove_fillers
set route_options [list -bottom_routing_layer [lindex $detail_route_layers 0] \
  -top_routing_layer [lindex $detail_route_layers 1] {*}$detail_route_options]
repair_routed_layout $route_options
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Routed timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT).spef
}
set report $::env(OUT)_timing.rpt
report_design_area > $report
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_endpoints $::env(OUT)_endpoints.csv route 0
