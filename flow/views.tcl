# Hand-off views of the routed bchd, in OpenROAD on the routed DEF, one session for each STEP
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set step $::env(STEP)
set views $::env(VIEWS)
set work $::env(WORK)

# Each session holds one corner only. With several loaded, the fast model takes the slow clock-to-output
# and hides hold at the top, and the resolved constraints lose their port drivers.
set corner $::env(CORNER)
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]

# The timer passes no edge through a clock gate whose enable or test enable is held at 1 while its output
# arc carries this condition, which leaves the gated registers unclocked in scan shift. Sign-off reads the
# gates without it, so these sessions read a copy of each library without it too.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib [concat $libs $macro_libs] {
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[string first $gate_condition $text] >= 0} {
    set lib $work/[regsub {\.gz$} [file tail $lib] {}]
    set channel [open $lib w]
    puts -nonewline $channel [string map [list $gate_condition ""] $text]
    close $channel
  }
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN).def

if {$step eq "layout"} {
  # Abstract. The writer bounds each layer's blockage by the shapes on it and covers the supply pins on
  # M9 too, so the blockages are redrawn over the whole outline on every layer but the supply pins' own.
  write_abstract_lef -bloat_occupied_layers $views/bchd.lef.raw
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set input [open $views/bchd.lef.raw]
  set output [open $views/bchd.lef w]
  set blocked 0
  while {[gets $input line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set blocked 1
      puts $output $line
      continue
    }
    if {$blocked && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer ne $supply_pin_layer} {
        puts $output "    LAYER $layer ;"
        puts $output "     RECT  $outline ;"
      }
      continue
    }
    if {$blocked && [regexp {^\s*(RECT|POLYGON)} $line]} continue
    if {$blocked && [string trim $line] eq "END"} {
      set blocked 0
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views/bchd.lef.raw

  # Netlist without the cells that have no signal pin (taps, fill, decaps)
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views/bchd.v

  # Parasitics by OpenRCX, as sign-off extracts them. The kit's LEF gives the cuts no resistance, so they
  # take the set-up's via values first, as sign-off does.
  set channel [open $layer_rc_file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "set_layer_rc" && [lindex $line 1] eq "-via"} {
      {*}$line
    }
  }
  close $channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  # The kit's rules hold a single process corner, so every corner's SPEF is this one extraction, as at sign-off.
  foreach name {SS TT FF} {
    write_spef $views/bchd_$name.spef
  }

} elseif {$step eq "model"} {
  # Parasitics ahead of the constraints, because the port delays count from the mean clock arrival that the
  # constraints compute as they are read
  read_spef $views/bchd_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # The model writer sets the derates aside, and takes a port's driver into every arc. So every delay is
  # written out, derated here as the timer would derate it, and read back. An input port's net then keeps
  # only its wire's own delay, from the session with ideal drivers, since the top adds its driver's delay
  # into the pin's capacitance. The drivers still set the slews at the pins. A clock port's net gets no
  # delay, because a top gives the clock's arrival at the loads of that net.
  set wires {}
  set channel [open $work/wires_$corner.sdf]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (\([-0-9.:]+\) \([-0-9.:]+\))\)$} $line -> from to delays] &&
        [string first / $from] < 0} {
      dict set wires "$from $to" $delays
    }
  }
  close $channel
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  write_sdc -no_timestamp -digits 6 $work/model_$corner.sdc
  set factors {}
  set channel [open $work/model_$corner.sdc]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_timing_derate (.*)$} $line -> words]} continue
    if {[regexp {^(-cell_delay )?-(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/([^/\}]+)\}\]$} $words -> - side value cell]} {
      dict set factors $cell $side $value
    } elseif {[regexp {^-(early|late) ([0-9.]+)$} $words -> side value]} {
      dict set factors "" $side $value
    } else {
      error "derate not carried into the model: set_timing_derate $words"
    }
  }
  close $channel
  dict for {cell sides} $factors {
    dict set factors $cell [list [dict get $sides early] [dict get $sides late]]
  }
  write_sdf -digits 4 -no_timestamp $work/bchd_$corner.sdf
  set input [open $work/bchd_$corner.sdf]
  set output [open $work/bchd_${corner}_derated.sdf w]
  set scale [dict get $factors ""]
  set checks ""
  while {[gets $input line] >= 0} {
    # Timing checks stay with the timer, which takes the data and clock slews from opposite sides.
    if {$checks ne ""} {
      if {$line eq "$checks)"} {
        set checks ""
      }
      continue
    } elseif {[regexp {^(\s*)\(TIMINGCHECK} $line -> checks]} {
      continue
    } elseif {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> type]} {
      set scale [dict get $factors [expr {[dict exists $factors $type] ? $type : ""}]]
    } elseif {[regexp {^(\s*)\(COND (.*)$} $line -> indent condition]} {
      # The reader misses some conditions that hold blanks, which then keep the unconditional delay.
      set line "${indent}(COND [string map {{ } {}} $condition]"
    } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line]} {
      if {[regexp {^(\s*)\(INTERCONNECT (\S+) (\S+) } $line -> indent from to] && [string first / $from] < 0} {
        if {$from in $clock_ports} {
          set line "${indent}(INTERCONNECT $from $to (0::0) (0::0))"
        } elseif {[dict exists $wires "$from $to"]} {
          set line "${indent}(INTERCONNECT $from $to [dict get $wires "$from $to"])"
        } else {
          error "no wire delay from $from to $to in $work/wires_$corner.sdf"
        }
      }
      lassign $scale early late
      set edited ""
      set start 0
      foreach {whole low high} [regexp -all -inline -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line] {
        append edited [string range $line $start [expr {[lindex $low 0] - 1}]]
        append edited [format %.4f [expr {[string range $line {*}$low] * $early}]] ::
        append edited [format %.4f [expr {[string range $line {*}$high] * $late}]]
        set start [expr {[lindex $high 1] + 1}]
      }
      set line "$edited[string range $line $start end]"
    }
    puts $output $line
  }
  close $input
  close $output
  read_sdf $work/bchd_${corner}_derated.sdf
  dict for {cell sides} $factors {
    foreach side {-early -late} {
      set_timing_derate {*}[expr {$cell eq "" ? {} : "-cell_delay"}] $side 1.0 {*}[expr {$cell eq "" ? {} : [list [get_lib_cells */$cell]]}]
    }
  }
  write_timing_model -library_name bchd_$corner -cell_name bchd $views/bchd_$corner.lib

  # The model holds the latest clock-to-output only, which hides hold at the top. A second library for the
  # timer's min side takes the earliest: each output's arcs less the spread between its latest and earliest
  # arrival here, at the same load.
  set spread {}
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
    foreach edge {rise fall} {
      set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      if {$late eq "NULL" || $early eq "NULL"} continue
      dict set spread [get_full_name $port] $edge [sta::time_sta_ui [expr {[$late arrival] - [$early arrival]}]]
    }
  }
  set input [open $views/bchd_$corner.lib]
  set output [open $views/bchd_${corner}_min.lib w]
  set pin ""
  set launch 0
  set table ""
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(bchd_[A-Z]+\)} $line]} {
      set line "library (bchd_${corner}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set launch 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set launch 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set launch 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$launch && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
      set less [dict get $spread $pin $table]
      set line "$head[join [lmap number [split $numbers ,] { format %.5f [expr {$number - $less}] }] ,]$tail"
      set table ""
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    }
    puts $output $line
  }
  close $input
  close $output

} elseif {$step eq "wires"} {
  # Port nets with ideal drivers, read from constraints without port drivers
  read_spef $views/bchd_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdf -digits 4 -no_timestamp $work/wires_$corner.sdf

} elseif {$step eq "constraints"} {
  # Every value resolved at this corner. The reference pins of the port delays are the registers nearest
  # the mean clock arrival here, as sign-off picks them at this corner.
  read_spef $views/bchd_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set mode $::env(MODE)
  write_sdc -no_timestamp -digits 6 $views/bchd_${mode}_$corner.sdc.raw
  set input [open $views/bchd_${mode}_$corner.sdc.raw]
  set output [open $views/bchd_${mode}_$corner.sdc w]
  puts $output "# bchd $mode mode at $corner on the routed layout, times in ps and loads in fF"
  puts -nonewline $output [read $input]
  close $input
  close $output
  file delete $views/bchd_${mode}_$corner.sdc.raw

} else {
  error "STEP must be layout, wires, model or constraints, not $step"
}
