# Spare clusters after the last global placement, before the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $spare_tiles columns rows
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $rows}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc spare_tile {x y} {
  global core_x0 core_y0 tile_width tile_height columns rows
  set column [expr {min($columns - 1, max(0, int(floor(($x - $core_x0) / $tile_width))))}]
  set row [expr {min($rows - 1, max(0, int(floor(($y - $core_y0) / $tile_height))))}]
  return [list $column $row]
}

# Cells of the dense units by tile
set unit_cells {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $spare_dense_units $unit]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set margin [lindex [dict get $spare_dense_units $unit] 1]
  set tiles {}
  foreach dx [list 0 -$margin $margin] {
    foreach dy [list 0 -$margin $margin] {
      lappend tiles [spare_tile [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  foreach tile [lsort -unique $tiles] {
    dict incr unit_cells [list $unit {*}$tile]
  }
}

# Keep-outs of the centres: macros and the slot bank widened by the clearance, the channel mouths, blockages
set keep_outs {}
set bank {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
    [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    if {$bank eq ""} {
      set bank [list $x0 $y0 $x1 $y1]
    }
    lassign $bank bank_x0 bank_y0 bank_x1 bank_y1
    set bank [list [expr {min($bank_x0, $x0)}] [expr {min($bank_y0, $y0)}] [expr {max($bank_x1, $x1)}] \
      [expr {max($bank_y1, $y1)}]]
  }
}
lassign $bank bank_x0 bank_y0 bank_x1 bank_y1
lappend keep_outs [list [expr {$bank_x0 - $spare_clearance}] $core_y0 [expr {$bank_x1 + $spare_clearance}] \
  [expr {$bank_y1 + $spare_mouth_depth}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

proc spare_blocked {x y} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# One cluster: two rows of cells side by side at the centre, inputs on the tie nets, the flop on its clock
proc add_spare_cluster {index x y clock dense} {
  global block db dbu row_height core_y0 spare_cells planned
  set prefix [format spare_%03d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set flop_low [odb::dbNet_create $block ${prefix}_flop_low]
  set clock_net [[$block findBTerm $clock] getNet]
  set insts {}
  foreach {part master_name} $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$part]
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set name [[$pin getMTerm] getName]
      switch -glob -- $part,$name {
        tie_low,L { $pin connect $low }
        flop_tie_low,L { $pin connect $flop_low }
        flop,CLK { $pin connect $clock_net }
        flop,D - flop,SE - flop,SI { $pin connect $flop_low }
        default {
          if {[$pin getIoType] eq "INPUT"} {
            $pin connect $low
          }
        }
      }
    }
    set kind [switch -glob -- $part {
      tie_low - flop_tie_low { set _ tie_low }
      tie_high { set _ tie_high }
      inv_* { set _ inverter }
      default { set _ $part }
    }]
    if {$part ne "flop"} {
      $inst setDoNotTouch 1
    }
    puts $planned [join [list ${prefix}_$part $index $kind $master_name [format %.3f $x] [format %.3f $y] \
      [expr {$part eq "flop" ? $clock : "-"}] $dense] \t]
    lappend insts $inst
  }
  $low setDoNotTouch 1
  $flop_low setDoNotTouch 1

  set half [expr {([llength $insts] + 1) / 2}]
  set row [expr {round(($y - $core_y0) / $row_height)}]
  foreach cells [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]] offset {-1 0} {
    set width 0.0
    foreach inst $cells {
      set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set left [expr {$x - $width / 2}]
    set bottom [expr {$core_y0 + ($row + $offset) * $row_height}]
    foreach inst $cells {
      $inst setLocation [expr {int(round($left * $dbu))}] [expr {int(round($bottom * $dbu))}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
  return [llength $insts]
}

# Clusters tile by tile. A centre in a keep-out moves north a row at a time before it is dropped.
set planned [open $::env(OUT)_spares.tsv w]
puts $planned [join {name cluster kind cell centre_x centre_y clock dense} \t]
set clusters 0
set cells 0
set dense_tiles 0
set moved 0
set dropped 0
set centres 0
set dense_by {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    dict set dense_by [list $column $row] -
    dict for {unit rule} $spare_dense_units {
      set key [list $unit $column $row]
      if {[dict get $dense_by [list $column $row]] eq "-" && [dict exists $unit_cells $key] \
        && [dict get $unit_cells $key] >= [lindex $rule 0]} {
        dict set dense_by [list $column $row] [expr {$unit eq $spare_register_unit ? "u_regs" : "controller"}]
      }
    }
  }
}

# A single cluster beside a register tile puts its flop on s_axil_aclk, for register cells that repair moves
# out of the dense tiles after the spares are made.
proc beside_registers {column row} {
  global dense_by
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $dense_by $key] && [dict get $dense_by $key] eq "u_regs"} {
        return 1
      }
    }
  }
  return 0
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $tile_width}]
    set y [expr {$core_y0 + ($row + 0.5) * $tile_height}]
    set dense [dict get $dense_by [list $column $row]]
    if {$dense eq "-"} {
      set points [list [list $x $y [expr {[beside_registers $column $row] ? "s_axil_aclk" : "clk"}]]]
    } else {
      incr dense_tiles
      set dx [expr {$tile_width / 4}]
      set dy [expr {$tile_height / 4}]
      set register [expr {$dense eq "u_regs" ? "s_axil_aclk" : "clk"}]
      set points [list [list [expr {$x - $dx}] [expr {$y - $dy}] $register] [list [expr {$x + $dx}] [expr {$y - $dy}] clk] \
        [list [expr {$x - $dx}] [expr {$y + $dy}] $register] [list [expr {$x + $dx}] [expr {$y + $dy}] $register]]
    }
    foreach point $points {
      lassign $point px py clock
      incr centres
      set found 0
      for {set step 0} {$step * $row_height <= $spare_move_limit} {incr step} {
        set ty [expr {$py + $step * $row_height}]
        if {$ty < $core_y1 - 2 * $row_height && ![spare_blocked $px $ty]} {
          set found 1
          break
        }
      }
      if {!$found} {
        incr dropped
        continue
      }
      if {$step > 0} {
        incr moved
      }
      incr cells [add_spare_cluster $clusters $px $ty $clock $dense]
      incr clusters
    }
  }
}
close $planned
global_connect
puts [format "spares: %d clusters, %d cells from %d centres in %d tiles (%d dense), %d moved north, %d dropped" \
  $clusters $cells $centres [expr {$columns * $rows}] $dense_tiles $moved $dropped]
