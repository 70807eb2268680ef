# Layout settings shared by both levels, read by the stage scripts and the layout check. What differs between
# the levels (outline, regions, pins, spare tiles, M9 pitch, build folder) is in flow/levels/, one file a level.
set flow_dir [file dirname [file normalize [info script]]]
set flow_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bchd"}]
source [file join $flow_dir levels $flow_level.tcl]

# Floorplan. The utilization and aspect are what the floorplan check holds the outline to.
set core_utilization 0.56
set core_aspect 1.5
set channel_width 4.0
set narrow_gap 14.0
set mouth_depth 6.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_file [file join $flow_dir $pins_file]

# Power grid
set m8_width 0.3
set m8_pitch_rows 26
set supply_pin_layer M9

# Routing
set signal_layers {M1 M7}
set detail_route_layers {M2 M7}
set supply_layers {M8 M9}
set route_calls 3
set detail_route_options {}
set route_layer_adjustments {M6 0.25 M7 0.25}
# The strip under the east pair of slot SRAMs, from the die edge to 1.2 um above the macros' lower edge
set bank_strip_adjustment 0.5
set bank_strip_height 1.2
# Limits are repaired at global route with a tenth of each slew limit in hand, because the detailed router,
# routing without timing, can lay a long net on other layers than its guides (run 16: a 100 um net that the
# global route had on M3, M5 and M7 went all on M5 and reached 0.211 ns of the 0.2 ns limit at SS).
set route_slew_margin 10

# Scan
set scan_chains 8
set register_chain 7

# Placement
set place_density 0.62

# Spare clusters: whole tiles over the core, four clusters in a tile with register or slot control cells,
# centres clear of the SRAMs
set spare_dense_units {u_regs {1 0.0} u_slot_buffer {10 0.0}}
set spare_register_unit u_regs
set spare_clearance 4.0
set spare_mouth_depth 6.0
set spare_move_limit 6.0
set spare_cells {
  tie_low TIELOx1_ASAP7_75t_R
  flop_tie_low TIELOx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  inv_x2 INVx2_ASAP7_75t_R
  nand2 NAND2xp5_ASAP7_75t_R
  nor2 NOR2xp33_ASAP7_75t_R
  aoi21 AOI21xp5_ASAP7_75t_R
  oai21 OAI21xp5_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  oai22 OAI22xp5_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  buffer BUFx4_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# Port buffers
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 55
set tree_options {}
set clock_balance_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# A macro clock pin loads 25 fF, which ICGx1 drives with some 170 ps of slew at SS, and ICGx8DC with about 40
set macro_clock_gate_cell ICGx8DC_ASAP7_75t_L

# Stage margins, in ps, for repair and the endpoint correlation
set place_setup_margin 70
set cts_setup_margin 30
set cts_repair_options {}
set route_setup_margin 20
set hold_margin 12

# Layer values for the estimates, then any command that must follow them
set after_layer_rc {}
proc read_layer_rc {} {
  global layer_rc_file after_layer_rc
  uplevel #0 [list source $layer_rc_file]
  foreach command $after_layer_rc {
    uplevel #0 $command
  }
}

# Usage correction of the global-route estimate. Each signal net's wire capacitance is scaled by the usage
# over capacity of the gcells under its guides, by layer, and by its pin count and span, with the values that
# scripts/usage_correction.py fitted on an earlier routed layout. The routed neighbours that the estimate
# cannot know follow that usage (Spearman 0.79 on run 16).
set usage_correction [file join $flow_dir technology usage_correction.csv]

# Usage and capacity of the gcells under each guide, summed by net and layer
proc write_guide_usage {path types} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid, so no global-route usage"
  }
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "net,layer,guides,gcells,extent_um,usage,capacity"
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni $types} continue
    incr nets
    set sums {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
      set usage 0.0
      set capacity 0.0
      set gcells 0
      for {set x [$grid getXIdx [expr {[$box xMin] + 1}]]} {$x <= [$grid getXIdx [expr {[$box xMax] - 1}]]} {incr x} {
        for {set y [$grid getYIdx [expr {[$box yMin] + 1}]]} {$y <= [$grid getYIdx [expr {[$box yMax] - 1}]]} \
          {incr y} {
          set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
          incr gcells
        }
      }
      set name [$layer getName]
      if {![dict exists $sums $name]} {
        dict set sums $name {0 0 0 0.0 0.0}
      }
      lassign [dict get $sums $name] count cells length used room
      dict set sums $name [list [incr count] [expr {$cells + $gcells}] [expr {$length + $extent}] \
        [expr {$used + $usage}] [expr {$room + $capacity}]]
    }
    dict for {name sum} $sums {
      lassign $sum count cells length used room
      puts $channel [join [list [$net getName] $name $count $cells [format %.3f [expr {$length / double($dbu)}]] \
        $used $room] ,]
    }
  }
  close $channel
  return $nets
}

# Global-route estimate with the usage correction, read back for each corner, or once where none is defined
proc estimate_global_routes {prefix corners} {
  global flow_dir usage_correction
  estimate_parasitics -global_routing -spef_file $prefix.spef
  write_guide_usage ${prefix}_guides.csv SIGNAL
  set files [expr {[llength $corners] ? [lmap corner $corners { set corner ${prefix}_$corner }] : [list $prefix]}]
  foreach file $files corner [expr {[llength $corners] ? $corners : {{}}}] {
    puts [exec python3 [file join $flow_dir .. scripts usage_correction.py] apply $usage_correction \
      --guides ${prefix}_guides.csv $file.spef ${file}_corrected.spef]
    if {$corner eq ""} {
      read_spef ${file}_corrected.spef
    } else {
      read_spef -corner $corner ${file}_corrected.spef
    }
  }
}

# Options that only the layout tool has
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
