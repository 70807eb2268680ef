# Detailed route of bchd, fill, and the routed timing on extracted parasitics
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

# Route. A call that stops with a few knots left can close them in a further call, which goes on from its
# wires. The detailed router draws no wire on M1, where a short piece over a cell pin can make the M1 wider
# than the cell's V0 cut beneath it.
set drc_report $::env(OUT)_drc.rpt
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer [lindex $detail_route_layers 0] \
    -top_routing_layer [lindex $detail_route_layers 1] {*}$detail_route_options
  set channel [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: call $call leaves $left violations"
  if {!$left} break
}

# Fill. Only the plain fillers go in after routing: the decap cells carry M1 obstructions that would break
# the spacing to wires already routed through the gaps.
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
report_clock_skew >> $report
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_endpoints $::env(OUT)_endpoints.csv route 0
