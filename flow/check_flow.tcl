# Flow checks on the placed bchd in one mode, for CI
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN).odb
read_layer_rc

set findings {}

# Queries that match nothing. Each query command is wrapped while the constraints are read; the timer's own
# lookups (with -quiet) may come back empty.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query args [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::findings "constraint matches nothing: %1$s $args"
    }
    return $found
  } $query]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}

# Unconstrained endpoints
estimate_parasitics -placement
set report $::env(RESULT).unconstrained
check_setup -verbose -unconstrained_endpoints > $report
set text [read [set channel [open $report]]]
close $channel
if {[regexp {(\d+) unconstrained endpoint} $text -> count] && $count > 0} {
  lappend findings "$count unconstrained endpoints, listed in $report"
}

# Macros: placed, inside the core, on the manufacturing grid, on a planned orientation, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is not fixed in place ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend findings "macro $name has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend findings "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 9} {
  lappend findings "[llength $boxes] macros, expected 9"
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend findings "supply $net: $message"
  }
}

set result [open $::env(RESULT) w]
foreach finding $findings {
  puts $result $finding
}
close $result
if {[llength $findings]} {
  puts "check: [llength $findings] findings in $::env(RESULT)"
  foreach finding [lrange $findings 0 19] {
    puts "  $finding"
  }
  exit 1
}
puts "check: constraints, macros and supplies clean for $::env(SDC)"
