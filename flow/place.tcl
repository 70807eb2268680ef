# Placement of bchd: global placement, scan stitching, repair, detailed placement and the placed timing
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count 8

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]

# Global placement, first in the unit regions of the floorplan, then free of them. The regions set the order
# of the units from west to east; they are dissolved before timing-driven placement, because its buffers
# and those of later repairs may not enter a region.
set block [ord::get_db_block]
global_placement -density $place_density
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $place_density

# Macro clock gates on the row above their pins, in the low-Vt flavour of the clock cells. Each is found as the
# driver of its macro's clock pin. The pins sit 0.6 um below the top of the macros' channel edges, so the row
# above a macro is the mouth of its channel.
set dbu [$block getDbUnitsPerMicron]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set gate ""
  foreach pin [[$clock_pin getNet] getITerms] {
    if {[$pin isOutputSignal]} { set gate [$pin getInst] }
  }
  if {$gate eq "" || ![string match ICGx8DC* [[$gate getMaster] getName]]} {
    error "place: the clock pin of [$inst getName] is not driven by a macro clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate_cell]
  lassign [$clock_pin getAvgXY] found x y
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {max([[$block getCoreArea] xMin], $x - $width / 2)}] [[$inst getBBox] yMax]
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $gate $clock_pin]
}

# Spare clusters, then the scan chains by where the flops now stand
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and legalization. scan_en carries a constant in both modes, which hides its fanout from repair, so
# its case analysis is lifted while it runs. The annealing of improve_placement stretches some
# nets past their slew limit, so repair runs again after it.
set constant_ports [get_ports scan_en]
unset_case_analysis $constant_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Spares and the macro clock gates stay where the first legalization put them, so that no later one pulls a
# cluster apart or moves a gate off its pin.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach entry $macro_gates {
  lassign $entry gate clock_pin
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
  puts [format "place: clock gate %s %.1f um from the clock pin of %s" [$gate getName] $distance \
    [[$clock_pin getInst] getName]]
  if {$distance > 5.0} {
    error "place: clock gate [$gate getName] ended [format %.1f $distance] um from its pin, over 5 um"
  }
  $gate setPlacementStatus FIRM
}
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
set_case_analysis 0 $constant_ports

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Placed timing at the slow corner
estimate_parasitics -placement
set report $::env(OUT)_timing.rpt
report_design_area > $report
report_wns >> $report
report_tns >> $report
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst endpoints of each unit, for the RTL authors
set units {u_ingest u_slot_buffer u_erasure_list u_syndrome u_erasure_locator u_key_equation u_chien u_correct u_regs}
set endpoints {}
set memories [get_cells -filter "ref_name =~ fakeram*"]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $memories -filter "direction == input"]] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} continue
  set unit [lindex [split $name .] 0]
  if {$unit ni $units} {
    set unit top
  }
  dict lappend endpoints $unit $pin
}
dict set endpoints ports [all_outputs]
set paths $::env(OUT)_units_paths.rpt
file delete $paths
set summary [open $::env(OUT)_units.rpt w]
puts $summary [format "%-20s %10s %10s %8s" unit worst_ps tns_ps failing]
foreach unit [concat $units top ports] {
  if {![dict exists $endpoints $unit]} continue
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin [dict get $endpoints $unit] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-20s %10.1f %10.1f %8d" $unit $worst $total $failing]
  report_checks -path_delay max -to [dict get $endpoints $unit] -group_path_count 3 -digits 1 >> $paths
}
close $summary

write_endpoints $::env(OUT)_endpoints.csv place $place_setup_margin
