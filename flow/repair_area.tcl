# Cells that each stage of bchd adds, removes or resizes, by the names that repair gives them
source $::env(SETUP_TCL)
package require csv

set layout $::env(LAYOUT)
set out $::env(OUT)
set stages {3_power_grid 4_place 5_cts 6_global_route 7_route 8_repair}

# Instances and masters of one stage, read into a database of its own, since a session holds one block
set master_areas {}
set master_roles {}
proc read_stage {stage} {
  global layout tech_lef cell_lefs macro_lefs tap_cell fill_cells master_areas master_roles dbu
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $layout/$stage.def]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    error "repair_area: $layout/$stage.def could not be read"
  }
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_areas $name]} {
      dict set master_areas $name [$master getArea]
      if {[$master isBlock]} {
        dict set master_roles $name macro
      } elseif {$name eq $tap_cell} {
        dict set master_roles $name tap
      } elseif {$name in $fill_cells} {
        dict set master_roles $name fill
      } else {
        dict set master_roles $name cell
      }
    }
    dict set cells [$inst getName] $name
  }
  odb::dbDatabase_destroy $db
  return $cells
}

# Kind and class of a change. Resized cells keep the class of their name, so that a hold buffer sized later
# still counts as hold repair. A name that no rule knows is written as unknown, which the report refuses.
proc classify {name change before after} {
  global master_areas master_roles
  set master [expr {$after ne "" ? $after : $before}]
  set role [dict get $master_roles $master]
  if {$role in {tap fill macro}} {
    return [list $role $role]
  }
  set rules {
    {^hold[0-9]+$} hold hold
    {^rebuffer[0-9]+$} rebuffer setup_buffer
    {^split[0-9]+$} split setup_buffer
    {^clone[0-9]+$} clone setup_buffer
    {^remap[0-9]+$} remap setup_buffer
    {^(load_slew|wire|max_cap|fanout|gain)[0-9]+$} design_rule setup_buffer
    {^(input|output)[0-9]+$} port_buffer other
    {^(scan_en|test_mode)_buffer[0-9]*$} port_buffer other
    {^(clkbuf_|clkload|delaybuf_)} clock_tree clock
    {^memory_clock_[0-9]+} memory_clock clock
    {^register_clock_delay[0-9]*$} clock_balance clock
    {^spare_[0-9]+_} spare spare
  }
  set kind ""
  foreach {pattern rule_kind rule_class} $rules {
    if {[regexp $pattern $name]} {
      set kind $rule_kind
      set class $rule_class
      break
    }
  }
  if {[string match TIE* $master] && $kind ne "spare"} {
    return [list tie other]
  }
  switch $change {
    added {
      if {$kind eq ""} {
        return {unknown unknown}
      }
      return [list $kind $class]
    }
    removed {
      if {$kind eq "" || $class eq "setup_buffer"} {
        set buffer [regexp {^(BUF|HB|INV|CKINV)} $master]
        return [list [expr {$buffer ? "removed_buffer" : "removed_logic"}] setup_buffer]
      }
      return [list removed_$kind $class]
    }
    resized {
      set swap [expr {[dict get $master_areas $before] == [dict get $master_areas $after]}]
      if {$kind eq "" || $class eq "setup_buffer"} {
        return [list [expr {$swap ? "swap" : "resize"}] setup_resize]
      }
      return [list ${kind}_resize $class]
    }
  }
}

proc area_um2 {area} {
  global dbu
  format %.6f [expr {$area / double($dbu * $dbu)}]
}

# Stage areas
set cells {}
set channel [open $out/stage_area.csv w]
puts $channel [csv::join {stage instances cell_area_um2 cells tap_area_um2 taps fill_area_um2 fills macro_area_um2 macros}]
foreach stage $stages {
  dict set cells $stage [read_stage $stage]
  set sums [dict create cell 0 tap 0 fill 0 macro 0]
  set counts [dict create cell 0 tap 0 fill 0 macro 0]
  dict for {name master} [dict get $cells $stage] {
    set role [dict get $master_roles $master]
    dict incr sums $role [dict get $master_areas $master]
    dict incr counts $role
  }
  set row [list $stage [dict size [dict get $cells $stage]]]
  foreach role {cell tap fill macro} {
    lappend row [area_um2 [dict get $sums $role]] [dict get $counts $role]
  }
  puts $channel [csv::join $row]
  puts [format "repair_area: %s, %d instances, cell area %s um2 in %d cells" $stage [lindex $row 1] [lindex $row 2] \
    [lindex $row 3]]
}
close $channel

# Changes between consecutive stages
set changes {}
foreach before_stage [lrange $stages 0 end-1] after_stage [lrange $stages 1 end] {
  set before_cells [dict get $cells $before_stage]
  set after_cells [dict get $cells $after_stage]
  set rows {}
  dict for {name master} $after_cells {
    if {![dict exists $before_cells $name]} {
      lappend rows [list $name added "" $master]
    } elseif {[dict get $before_cells $name] ne $master} {
      lappend rows [list $name resized [dict get $before_cells $name] $master]
    }
  }
  dict for {name master} $before_cells {
    if {![dict exists $after_cells $name]} {
      lappend rows [list $name removed $master ""]
    }
  }
  dict set changes $after_stage [lsort -index 0 $rows]
}
unset cells

# Routed layout for the hold buffers, timed at FF, where nearly all hold repair happened, on placement
# estimates
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout/[lindex $stages end].def
source $layer_rc_file
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_port {object} {
  string match *dbBTerm $object
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Sinks behind a hold buffer, through any buffers and inverters after it, and the source in front of it
proc hold_sinks {inst} {
  set sinks {}
  set loads {}
  set queue [list $inst]
  set seen [list $inst]
  while {[llength $queue] && [llength $sinks] < 200} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {$current eq $inst} {
          lappend loads [pin_name $load]
        }
        if {[is_buffer $load_inst]} {
          if {$load_inst ni $seen} {
            lappend seen $load_inst
            lappend queue $load_inst
          }
        } else {
          lappend sinks $load
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend sinks $port
          if {$current eq $inst} {
            lappend loads [$port getName]
          }
        }
      }
    }
  }
  return [list $loads $sinks]
}

proc hold_source {inst} {
  set driver ""
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [set net [$input getNet]] eq "NULL"} {
      return [list $driver unconnected]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set source $port
        }
      }
      if {$source eq ""} {
        return [list $driver undriven]
      }
      if {$driver eq ""} {
        set driver [$source getName]
      }
      return [list $driver $source]
    }
    if {$driver eq ""} {
      set driver [pin_name $source]
    }
    if {![is_buffer [$source getInst]]} {
      return [list $driver $source]
    }
    set current [$source getInst]
  }
  return [list $driver unconnected]
}

# Classes of a hold buffer, first match wins: SRAM pin, scan path, port, elsewhere. The worst hold path
# through the buffer decides, and the pins around it only where no path is timed. A buffer on a register
# output that feeds both a D and the next SI pin is placed by whichever of the two fails worse.
proc first_class {classes} {
  foreach candidate {sram scan port} {
    if {$candidate in $classes} {
      return $candidate
    }
  }
  return elsewhere
}

proc path_class {path} {
  set classes {}
  foreach end {startpoint endpoint} {
    set pin [get_property $path $end]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      lappend classes [expr {[string match scan_* $name] ? "scan" : "port"}]
    } elseif {$end eq "endpoint"} {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend classes sram
      } elseif {[string match */SI $name]} {
        lappend classes scan
      }
    }
  }
  return [first_class $classes]
}

proc hold_class {sinks source} {
  set names {}
  set classes {}
  foreach sink $sinks {
    if {[is_port $sink]} {
      set name [$sink getName]
      lappend classes [expr {[string match scan_out* $name] ? "scan" : "port"}]
    } else {
      set name [pin_name $sink]
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend classes sram
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend classes scan
      }
    }
    lappend names $name
  }
  if {$source in {unconnected undriven}} {
    set source_name $source
  } elseif {[is_port $source]} {
    set source_name [$source getName]
    lappend classes [expr {[string match scan_in* $source_name] ? "scan" : "port"}]
  } else {
    set source_name [pin_name $source]
  }
  return [list [first_class $classes] $names $source_name]
}

proc hold_fields {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return {absent {} {} {} {} {} {}}
  }
  lassign [hold_sinks $inst] loads sinks
  lassign [hold_source $inst] driver source
  lassign [hold_class $sinks $source] class sink_names source_name
  set startpoint ""
  set endpoint ""
  set worst ""
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach path [find_timing_paths -through $inputs -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set startpoint [get_full_name [get_property $path startpoint]]
      set endpoint [get_full_name [get_property $path endpoint]]
      set class [path_class $path]
    }
  }
  return [list $class [join $loads " "] [join $sink_names " "] $driver $source_name $startpoint $endpoint]
}

# One file a transition
set header {stage instance change kind class master_before master_after area_change_um2 sink_class loads sinks
  driver source startpoint endpoint}
dict for {stage rows} $changes {
  set channel [open $out/changes_$stage.csv w]
  puts $channel [csv::join $header]
  set totals {}
  foreach row $rows {
    lassign $row name change before after
    lassign [classify $name $change $before $after] kind class
    set area 0
    if {$after ne ""} {
      incr area [dict get $master_areas $after]
    }
    if {$before ne ""} {
      incr area -[dict get $master_areas $before]
    }
    set fields [lrepeat 7 ""]
    if {$class eq "hold" && $change ne "removed"} {
      set fields [hold_fields $name]
    }
    puts $channel [csv::join [concat [list $stage $name $change $kind $class $before $after [area_um2 $area]] $fields]]
    dict incr totals $class $area
  }
  close $channel
  dict for {class area} $totals {
    puts [format "repair_area: %s %s %s um2" $stage $class [area_um2 $area]]
  }
}
