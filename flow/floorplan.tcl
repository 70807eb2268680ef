# Floorplan of bchd: outline, macros, keep-outs, unit regions, pins, taps and tracks
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# Views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bchd
read_sdc $::env(SDC)
read_layer_rc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the instances whose unit is in the list (all units if it is empty). A flop counts as the scan twin
# that replaces it after this stage.
proc cell_area {units} {
  global db block dbu scan_twins
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[llength $units] && [lindex [split [$inst getName] .] 0] ni $units} continue
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc microns {box} {
  global dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Memories
set slots {}
set list_memory {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 { lappend slots [list [$inst getName] $inst] }
    fakeram7_64x28 { lappend list_memory $inst }
  }
}
set slots [lmap entry [lsort -dictionary -index 0 $slots] { lindex $entry 1 }]
if {[llength $slots] != 8 || [llength $list_memory] != 1} {
  error "expected eight slot memories and one erasure-list memory"
}
set macro_area 0.0
foreach inst [concat $slots $list_memory] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline of the level, on whole rows and sites
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set total_area [expr {[cell_area {}] + $macro_area}]
# A margin of four rows keeps the rows off the die edge, where the pins stand.
set margin [expr {4 * $row_height}]
set core_x1 [expr {$margin + $core_sites * $site_width}]
set core_y1 [expr {$margin + $core_rows * $row_height}]
initialize_floorplan -site $site -core_area [list $margin $margin $core_x1 $core_y1] \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]

source $tracks_file

lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells with scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  [expr {$total_area - $macro_area}] $macro_area $core_width $core_height \
  [expr {100.0 * $total_area / $core_width / $core_height}]]

# Slot bank along the south edge: four pairs, FN then N, pin edges facing a common channel. place_macro
# lifts each macro by up to half an M4 pitch (24 nm here) so that its M4 pins of 24 nm lie on tracks, which
# the router needs to reach them.
set slot_master [[lindex $slots 0] getMaster]
set slot_width [expr {double([$slot_master getWidth]) / $dbu}]
set slot_height [expr {double([$slot_master getHeight]) / $dbu}]
set pair_width [expr {2 * $slot_width + $channel_width}]
set bank_x0 [snap [expr {$core_x0 + ($core_width - 4 * $pair_width) / 2}] $site_width]
set bank_top [expr {$core_y0 + $slot_height}]

set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$bank_x0 + $pair * $pair_width}]
  set right [expr {$left + $slot_width + $channel_width}]
  place_macro -macro_name [[lindex $slots [expr {2 * $pair}]] getName] -location [list $left $core_y0] \
    -orientation MY
  place_macro -macro_name [[lindex $slots [expr {2 * $pair + 1}]] getName] -location [list $right $core_y0] \
    -orientation R0
  lappend channels [list [expr {$left + $slot_width}] $right]
}

# Erasure-list memory in the south-west corner, pins facing east into the landing logic
place_macro -macro_name [$list_memory getName] -location [list $core_x0 $core_y0] -orientation MY

foreach inst [concat $slots $list_memory] {
  $inst setPlacementStatus FIRM
}

# Keep-outs over every gap under the narrow limit beside a macro, to another macro or to the core edge.
# Rows there would get no tap cells, and cells would block the macros' pins.
set boxes [lmap inst [concat $slots $list_memory] { microns [$inst getBBox] }]
set keep_outs {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set left $core_x0
  set right $core_x1
  set below $core_y0
  set above $core_y1
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $other other_x0 other_y0 other_x1 other_y1
    if {$other_y0 < $y1 && $other_y1 > $y0} {
      if {$other_x1 <= $x0 + 0.001} { set left [expr {max($left, $other_x1)}] }
      if {$other_x0 >= $x1 - 0.001} { set right [expr {min($right, $other_x0)}] }
    }
    if {$other_x0 < $x1 && $other_x1 > $x0} {
      if {$other_y1 <= $y0 + 0.001} { set below [expr {max($below, $other_y1)}] }
      if {$other_y0 >= $y1 - 0.001} { set above [expr {min($above, $other_y0)}] }
    }
  }
  foreach {gap region} [list [expr {$x0 - $left}] [list $left $y0 $x0 $y1] [expr {$right - $x1}] [list $x1 $y0 $right $y1] \
                          [expr {$y0 - $below}] [list $x0 $below $x1 $y0] [expr {$above - $y1}] [list $x0 $y1 $x1 $above]] {
    if {$gap > 0.001 && $gap < $narrow_gap} {
      lappend keep_outs $region
    }
  }
}
foreach region [lsort -unique $keep_outs] {
  create_blockage -region $region
}

# Channel mouths stay clear of logic in global placement; repair may still put the memories' hold buffers there.
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list [expr {$x0 - $channel_width}] $bank_top [expr {$x1 + $channel_width}] \
    [expr {$bank_top + $mouth_depth}]] -soft
}

# Unit regions. Left alone, the placer mirrors the floorplan and puts the Chien search west, away from the
# correction and output on the east edge. Each region is sized from its units' area with scan at the region
# density; the west one fills the strip beside the slot bank first and then reaches over the bank. The
# placement dissolves the regions once they have set the order of the units.
proc unit_region {name boxes units} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] in $units} {
      $region addInst $inst
    }
  }
}

set upper_y0 [expr {$bank_top + $mouth_depth}]
set upper_height [expr {$core_y1 - $upper_y0}]
set east_x0 [snap [expr {$core_x1 - [cell_area $east_units] / $region_density / $core_height}] $site_width]
lassign [lindex $boxes end] list_x0 list_y0 list_x1 list_y1
set west_strip [expr {($bank_x0 - $core_x0) * $core_height - ($list_x1 - $list_x0) * ($list_y1 - $list_y0)}]
set west_over_bank [expr {max(0.0, [cell_area $west_units] / $region_density - $west_strip)}]
set west_x1 [snap [expr {$bank_x0 + $west_over_bank / $upper_height}] $site_width]

unit_region west [list [list $core_x0 $core_y0 $bank_x0 $core_y1] [list $bank_x0 $upper_y0 $west_x1 $core_y1]] $west_units
unit_region middle [list [list $west_x1 $upper_y0 $east_x0 $core_y1]] $middle_units
unit_region east [list [list $east_x0 $core_y0 $core_x1 $core_y1]] $east_units
puts [format "floorplan: regions west to %.1f um, middle to %.1f um, east from there" $west_x1 $east_x0]

# Pins of the level's list, shape for shape
source $pins_file
foreach entry $release_pins {
  lassign $entry name layer_name box status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the pin list is not a port of the netlist"
  }
  set pin [odb::dbBPin_create $bterm]
  lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
  # DEF calls the database's FIRM status FIXED.
  $pin setPlacementStatus [string map {FIXED FIRM} $status]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in the pin list"
  }
}
puts "floorplan: [llength $release_pins] pins of [file tail $pins_file]"

# Taps. Row pieces narrower than the limit are dropped, as they would hold no tap.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x 1.0 -halo_width_y [expr {2 * $row_height}] -row_min_width $narrow_gap

write_db $::env(OUT).odb
write_def $::env(OUT).def
