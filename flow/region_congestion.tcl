# Placement density and global-route usage of the three unit columns, from a global-routed database
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(COLUMNS) west_x1 east_x0
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [list west $core_x0 $west_x1 middle $west_x1 $east_x0 east $east_x0 $core_x1]

proc column_of {x} {
  global columns
  foreach {name x0 x1} $columns {
    if {$x >= $x0 && $x < $x1} {
      return $name
    }
  }
  return east
}

# Cell area by column, against the column's area outside the macros
set cell_area [dict create west 0.0 middle 0.0 east 0.0]
set macro_area [dict create west 0.0 middle 0.0 east 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    foreach {name x0 x1} $columns {
      set overlap [expr {max(0.0, min($x1, double([$box xMax]) / $dbu) - max($x0, double([$box xMin]) / $dbu))}]
      dict set macro_area $name [expr {[dict get $macro_area $name] + $overlap * [$box dy] / $dbu}]
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set name [column_of [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
  dict set cell_area $name [expr {[dict get $cell_area $name] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach {name x0 x1} $columns {
  set free [expr {($x1 - $x0) * ($core_y1 - $core_y0) - [dict get $macro_area $name]}]
  puts [format "congestion: %s column %.1f to %.1f um, cells %.1f um2 on %.1f um2 outside the macros, density %.1f%%" \
    $name $x0 $x1 [dict get $cell_area $name] $free [expr {100.0 * [dict get $cell_area $name] / $free}]]
}

# Global-route usage over capacity by column and layer, where the database has been routed globally
if {$::env(STAGE) eq "place"} {
  exit
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid, so no global-route usage"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set sums [dict create]
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x [expr {double([lindex $grid_x $i]) / $dbu}]
    set name [column_of $x]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set usage [$grid getUsage $layer $i $j]
      set capacity [$grid getCapacity $layer $i $j]
      lassign [expr {[dict exists $sums $name] ? [dict get $sums $name] : {0 0 0 0.0}}] used room over worst
      if {$capacity > 0} {
        set worst [expr {max($worst, double($usage) / $capacity)}]
      }
      dict set sums $name [list [expr {$used + $usage}] [expr {$room + $capacity}] \
        [expr {$over + ($usage > $capacity)}] $worst]
    }
  }
  foreach {name x0 x1} $columns {
    lassign [dict get $sums $name] used room over worst
    puts [format "congestion: %s column %s usage %.1f%% of capacity, worst gcell %.0f%%, %d gcells over" \
      $name $layer_name [expr {$room ? 100.0 * $used / $room : 0.0}] [expr {100.0 * $worst}] $over]
  }
}
