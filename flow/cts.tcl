# Clock trees of bchd and timing repair behind them, setup at SS and hold at SS and FF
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
read_sdc $::env(SDC)
read_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers. The timer holds scan_en constant in both modes, so buffer_ports passes it by and it gets its
# buffer by hand.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer -buffer_name ${port}_buffer \
    -net_name ${port}_buffered
}
detailed_placement

# Macro clock gates off the core net. Left on it, the tree builder gives the macros a tree of their own with
# a much shorter insertion delay than the registers, and every macro input then needs a long chain of hold
# buffers. Each gate drives its macro's clock pin alone and stands at that pin since placement.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [[[$inst findITerm clk] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set gate [$pin getInst]
      set gate_clock [$gate findITerm CLK]
      lappend macro_gates [list $gate_clock [$inst getName]]
      $gate_clock disconnect
    }
  }
}
if {[llength $macro_gates] != 9} {
  error "cts: [llength $macro_gates] macro clock gates found, not 9"
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
detailed_placement

# Macro clock gates on the register tree. Each gate's clock pin joins the net that feeds the nearest leaf
# buffer, so that the macro is clocked with the registers around it, one gate delay after that net as its
# neighbours are one buffer delay after it. Nets behind a clock gate are left out, since the macro would lose
# its clock whenever that gate closes.
proc ungated {net} {
  while {[$net getName] ne "clk"} {
    set driver [lindex [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set feeds {}
foreach clock_pin [all_registers -clock clk -clock_pins] {
  set leaf [[sta::sta_to_db_pin $clock_pin] getNet]
  foreach pin [$leaf getITerms] {
    if {![$pin isOutputSignal] || ![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
    set feed [[[$pin getInst] findITerm A] getNet]
    if {[$feed getName] ne "clk" && ![dict exists $feeds [$feed getName]] && [ungated $feed]} {
      dict set feeds [$feed getName] $feed
    }
  }
}

foreach entry $macro_gates {
  lassign $entry gate_clock macro
  lassign [$gate_clock getAvgXY] found x y
  set best ""
  set best_distance 1e30
  dict for {name feed} $feeds {
    foreach other [$feed getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
  }
  $gate_clock connect $best
  puts [format "cts: macro clock gate %s of %s on %s, %.1f um away" [[$gate_clock getInst] getName] $macro \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Register tree to the core tree's insertion delay, by buffers at its root near the pin. Each step is timed
# again, and the chain stops once the gap is under half a buffer.
set register_pin [[$block findBTerm s_axil_aclk] getBBox]
set buffer_x [expr {([$register_pin xMin] + [$register_pin xMax]) / 2.0 / $dbu}]
set buffer_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axil_aclk slow]}]
puts [format "cts: register tree %.1f ps ahead of the core tree" $gap]
set step 0
while {$gap > 0 && $step < 40} {
  set cell [expr {$gap > 40 ? [lindex $clock_balance_cells end] : [lindex $clock_balance_cells 0]}]
  set root [sta::db_to_sta_net [[$block findBTerm s_axil_aclk] getNet]]
  set buffer [insert_buffer -net $root -buffer_cell $cell -buffer_name register_clock_delay \
    -net_name register_clock_delay -location [list $buffer_x $buffer_y]]
  estimate_parasitics -placement
  set new_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axil_aclk slow]}]
  incr step
  if {$new_gap < -($gap - $new_gap) / 2} {
    remove_buffers [list [get_full_name $buffer]]
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axil_aclk slow]}]
    break
  }
  set gap $new_gap
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: mean latency at %s, clk %.1f ps, s_axil_aclk %.1f ps, %d balance buffers" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival s_axil_aclk $corner] $step]
}

# Repair: limits, setup at SS, hold at SS and FF
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin {*}$cts_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The scan_en tree carries a constant in both modes, which hides its slews from repair, so its limits are
# repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
read_sdc $::env(SDC)

write_db $::env(OUT).odb
write_def $::env(OUT).def

# Clock tree timing
estimate_parasitics -placement
set report $::env(OUT)_timing.rpt
report_design_area > $report
report_clock_skew >> $report
foreach corner {slow fast} {
  foreach clock {clk s_axil_aclk} {
    puts [format "latency: %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_endpoints $::env(OUT)_endpoints.csv cts $cts_setup_margin
