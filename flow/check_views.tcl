# Hand-off views of bchd at a top against the block's own flat timing, in two sessions chosen by STEP
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set step $::env(STEP)
set views $::env(VIEWS)
set out $::env(OUT)
set corner_libs [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
set compared {SS FF}
# Largest difference in ps between a model's slack at the top and the flat slack of the same port
set tolerance 5.0
set failures {}

proc fail {item} {
  lappend ::failures $item
  puts "check_views: FAIL $item"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst slack of the paths that rise or fall at an input or an output, in ps, or "none"
proc port_slack {port delay transition {corner ""}} {
  set side [expr {[get_property $port direction] eq "input" ? "-${transition}_from" : "-${transition}_to"}]
  set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set ends [find_timing_paths $side $port -path_delay $delay {*}$scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

# A resolved constraint file, read in a safe interpreter that knows none of the timer's commands, which
# also shows that the file needs nothing installed. The port delays come back as budgets
# {port {direction clock reference max min}}, every other command as a call {command arguments}, in which
# a query stands as {get_ports names}.
proc read_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string first /opt $text] >= 0} {
    fail "constraints: $file names a path into /opt"
  }
  set reader [interp create -safe]
  $reader eval {
    set calls {}
    set budgets {}
    proc unknown {command args} { lappend ::calls [list $command $args] }
    foreach query {get_ports get_pins get_clocks get_lib_cells get_cells get_nets current_design} {
      proc $query {{names {}} args} "list $query \$names"
    }
    proc record {direction value args} {
      set clock [lindex $args [expr {[lsearch $args -clock] + 1}] 1]
      set reference [lindex $args [expr {[lsearch $args -reference_pin] + 1}] 1]
      set side [expr {"-min" in $args ? "min" : "max"}]
      foreach port [lindex $args end 1] {
        dict set ::budgets $port direction $direction
        dict set ::budgets $port clock $clock
        dict set ::budgets $port reference $reference
        dict set ::budgets $port $side $value
      }
    }
    proc set_input_delay {value args} { record input $value {*}$args }
    proc set_output_delay {value args} { record output $value {*}$args }
    rename proc {}
  }
  if {[catch {$reader invokehidden source $file} message]} {
    fail "constraints: $file does not read on its own: $message"
  }
  set calls [$reader eval {set calls}]
  foreach call $calls {
    if {[lindex $call 0] in {source proc package load exec open}} {
      fail "constraints: $file calls [lindex $call 0]"
    }
  }
  set budgets [$reader eval {set budgets}]
  interp delete $reader
  return [dict create budgets $budgets calls $calls]
}

if {$step eq "flat"} {
  # The block's own netlist, parasitics and constraints at one corner
  set corner $::env(CORNER)
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $views/bchd.v
  link_design bchd
  read_spef $views/bchd_$corner.spef
  set constraints $views/bchd_func_$corner.sdc
  read_sdc $constraints

  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set channel [open $out/flat_$corner.csv w]
  puts $channel "kind,name,setup_rise_ps,setup_fall_ps,hold_rise_ps,hold_fall_ps"
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output} || [get_full_name $port] in $clock_ports} continue
    puts $channel [join [concat port [get_full_name $port] [lmap {delay transition} {max rise max fall min rise min fall} {
      port_slack $port $delay $transition }]] ,]
  }

  # Late and early arrival of each clock at the loads of its port, which the port's driver sets, and at each
  # reference pin of the port delays
  proc arrival {pin side} {
    return [ps [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side] arrival]]
  }
  foreach clock [all_clocks] {
    set loads [get_pins -of_objects [get_nets [get_full_name [get_property $clock sources]]]]
    set late [tcl::mathfunc::max {*}[lmap pin $loads { arrival $pin max }]]
    set early [tcl::mathfunc::min {*}[lmap pin $loads { arrival $pin min }]]
    puts $channel [format "clock,%s,%.3f,%.3f" [get_full_name $clock] $late $early]
  }
  foreach reference [lsort -unique [lmap {port budget} [dict get [read_constraints $constraints] budgets] {
      dict get $budget reference }]] {
    set pin [sta::find_pin $reference]
    puts $channel [format "reference,%s,%.3f,%.3f" $reference [arrival $pin max] [arrival $pin min]]
  }
  close $channel
  if {[llength $failures]} {
    exit 1
  }
  puts "check_views: flat timing at $corner in $out/flat_$corner.csv"

} elseif {$step eq "top"} {
  # Technology, cells for the rows, and the block
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views/bchd.lef
  set db [ord::get_db]
  set tech [$db getTech]
  set master [$db findMaster bchd]
  set dbu [$tech getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  # Every corner's models, the earliest for the min side, with the driving cell's library
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib [lsearch -all -inline $libs *INVBUF*] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner -max $views/bchd_$corner.lib
    read_liberty -corner $corner -min $views/bchd_${corner}_min.lib
  }

  # Pins of the abstract: edge and layer as the specification's floorplan gives them, and a port of the
  # same direction in every model
  set pin_edges {
    west {s_axis_* scan_in* scan_en test_mode}
    east {m_axis_* scan_out*}
    north {s_axil_* irq rst_n clk}
  }
  set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical]
  set signal_levels [lmap layer $signal_layers { [$tech findLayer $layer] getRoutingLevel }]
  set signals {}
  set edge_of {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set boxes [concat {*}[lmap mpin [$term getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
      fail "abstract: pin $name has no shape"
      continue
    }
    if {[$term getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "abstract: supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        foreach blockage [$master getObstructions] {
          if {[[$blockage getTechLayer] getName] eq $supply_pin_layer && [$blockage xMin] < [$box xMax] &&
              [$blockage xMax] > [$box xMin] && [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
            fail "abstract: supply pin $name is covered by a blockage on $supply_pin_layer"
          }
        }
      }
      continue
    }
    lappend signals $name
    set edge ""
    dict for {side patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {$edge eq ""} {
      fail "abstract: pin $name has no edge in the specification"
      continue
    }
    dict set edge_of $name $edge
    foreach box $boxes {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < [lindex $signal_levels 0] || $level > [lindex $signal_levels 1]} {
        fail "abstract: pin $name is on [$layer getName], outside $signal_layers"
      } elseif {[$layer getName] ne [dict get $edge_layers $edge]} {
        fail "abstract: pin $name is on [$layer getName], not [dict get $edge_layers $edge] as on its edge"
      }
      set touches [dict get [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
      if {!$touches} {
        fail "abstract: pin $name is not on the $edge edge ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
      }
    }
  }
  foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
      fail "abstract: no supply pin $supply"
    }
  }
  set terms [lmap term [$master getMTerms] { $term getName }]
  foreach corner [concat {*}[lmap corner [dict keys $corner_libs] { list $corner ${corner}_min }]] {
    set cell [lindex [get_lib_cells bchd_$corner/bchd] 0]
    foreach name $signals {
      set port [$cell find_liberty_port $name]
      set direction [string tolower [[$master findMTerm $name] getIoType]]
      if {$port eq "NULL"} {
        fail "model $corner: no port $name"
      } elseif {[sta::liberty_port_direction $port] ne $direction} {
        fail "model $corner: port $name is not an $direction"
      }
    }
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set names [$port name]
      if {[$port is_bus]} {
        set names {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [[$members next] name]
        }
        $members finish
      }
      foreach name $names {
        if {$name ni $terms} {
          fail "model $corner: port $name is not in the abstract"
        }
      }
    }
    $iterator finish
  }

  # Top netlist: four copies, shared clocks, every other port brought out on its own
  set buses {}
  foreach name $signals {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    set direction [string tolower [[$master findMTerm $name] getIoType]]
    if {$index eq ""} {
      dict set buses $base [list $direction {}]
    } else {
      set width_bits [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
      dict set buses $base [list $direction $width_bits]
    }
  }
  set instances {u0 u1 u2 u3}
  set shared {clk s_axil_aclk}
  set ports $shared
  set declarations [lmap name $shared { format "  input %s;" $name }]
  set cells {}
  foreach instance $instances {
    set connections {}
    dict for {base bus} $buses {
      lassign $bus direction msb
      set net [expr {$base in $shared ? $base : "${instance}_$base"}]
      if {$base ni $shared} {
        lappend ports $net
        lappend declarations [format "  %s %s%s;" $direction [expr {$msb eq "" ? "" : "\[$msb:0\] "}] $net]
      }
      lappend connections ".$base\($net\)"
    }
    lappend cells "  bchd $instance ([join $connections {, }]);"
  }
  set channel [open $out/bchd_array.v w]
  puts $channel "module bchd_array ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel [join $cells \n]
  puts $channel "endmodule"
  close $channel
  read_verilog $out/bchd_array.v
  link_design bchd_array
  set block [ord::get_db_block]

  # Outline: a 2 x 2 array with 20 um channels. The east copies are mirrored so that the outputs face
  # each other, and the north ones flipped so that every register interface faces the middle channel.
  foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
      set site_object [$lib findSite $site]
    }
  }
  set site_width [$site_object getWidth]
  set row_height [$site_object getHeight]
  set margin [expr {40 * $row_height}]
  set channel_x [expr {370 * $site_width}]
  set channel_y [expr {75 * $row_height}]
  set die_x [expr {2 * $margin + 2 * $width + $channel_x}]
  set die_y [expr {2 * $margin + 2 * $height + $channel_y}]
  initialize_floorplan -site $site -die_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]] \
    -core_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]
  source $tracks_file

  # Each copy goes to the first spot on the site grid, up to 16 sites and rows from where it is wanted,
  # that puts every signal pin on a routing track of its layer, as the top's router needs.
  proc on_tracks {inst} {
    global block
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {$middle ni $tracks} {
        return 0
      }
    }
    return 1
  }
  set placements [list \
    u0 R0 $margin $margin \
    u1 MY [expr {$margin + $width + $channel_x}] $margin \
    u2 MX $margin [expr {$margin + $height + $channel_y}] \
    u3 R180 [expr {$margin + $width + $channel_x}] [expr {$margin + $height + $channel_y}]]
  foreach {name orient x y} $placements {
    set inst [$block findInst $name]
    $inst setOrient $orient
    set placed 0
    for {set step_y 0} {$step_y < 16 && !$placed} {incr step_y} {
      for {set step_x 0} {$step_x < 16 && !$placed} {incr step_x} {
        $inst setLocation [expr {$x + $step_x * $site_width}] [expr {$y + $step_y * $row_height}]
        set placed [on_tracks $inst]
      }
    }
    $inst setPlacementStatus FIRM
    if {!$placed} {
      fail "placement: no spot on the site grid puts every pin of $name ($orient) on a track"
    }
    puts [format "check_views: %s %s at %.3f %.3f um" $name $orient [expr {double([[$inst getBBox] xMin]) / $dbu}] \
      [expr {double([[$inst getBBox] yMin]) / $dbu}]]
  }

  # Pins of each copy on the side of the copy that its orientation makes of the specified edge
  set turned {
    R0 {west west east east north north}
    MY {west east east west north north}
    MX {west west east east north south}
    R180 {west east east west north south}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![dict exists $edge_of $name]} continue
      set side [dict get [dict get $turned [$inst getOrient]] [dict get $edge_of $name]]
      set pin [$iterm getBBox]
      set touches [dict get [dict create west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
        south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] $side]
      if {!$touches} {
        fail "placement: [$inst getName]/$name is not on the $side side of its copy"
      }
    }
  }

  # Supplies
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst [$block getInsts] {
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        fail "supply: [$inst getName]/$supply does not reach the net $supply"
      }
    }
  }

  # Every mode's constraints at every corner read on their own
  foreach file [lsort [glob $views/bchd_*.sdc]] {
    read_constraints $file
  }

  # Top constraints from the block's resolved functional ones: clocks, uncertainty, derates, test ports,
  # drivers and loads, where each port of the block stands for that port of every copy. Derates on the
  # block's own cells have no object here.
  proc top_objects {query names} {
    global instances shared
    if {$query ne "get_ports"} {
      return [$query $names]
    }
    set ports {}
    foreach name $names {
      if {$name in $shared} {
        lappend ports $name
      } else {
        foreach instance $instances {
          lappend ports ${instance}_$name
        }
      }
    }
    return [get_ports $ports]
  }
  foreach call [dict get [read_constraints $views/bchd_func_SS.sdc] calls] {
    lassign $call command arguments
    if {$command ni {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_driving_cell
        set_load}} continue
    set words {}
    set inside 0
    foreach word $arguments {
      if {[lindex $word 0] in {get_pins get_lib_cells get_cells get_nets}} {
        set inside 1
      } elseif {[lindex $word 0] in {get_ports get_clocks}} {
        set word [top_objects {*}$word]
      }
      lappend words $word
    }
    # The clocks get their arrival at the pins from the flat timing instead of a driver.
    if {$command eq "set_driving_cell" && [lindex $arguments end 1] in $shared} continue
    if {!$inside} {
      $command {*}$words
    }
  }

  # The clocks reach each copy as they reach the block's registers in flat timing, behind its port driver.
  # A reference pin stands inside the block, so at the top its clock arrival moves into the port delay, which
  # then holds the source latency: the late arrival into the latest delays, the early one into the earliest,
  # as the timer takes them.
  set groups {}
  set counted {}
  foreach corner $compared {
    set flat {}
    set arrival {}
    set channel [open $out/flat_$corner.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] kind name late early
      if {$kind eq "port"} {
        dict set flat $name [lrange [split $line ,] 2 end]
      } elseif {$kind eq "clock"} {
        set_clock_latency -source -late $late [get_clocks $name]
        set_clock_latency -source -early $early [get_clocks $name]
      } else {
        dict set arrival $name [list $late $early]
      }
    }
    close $channel
    foreach name $signals {
      if {$name ni $shared && ![dict exists $flat $name]} {
        fail "timing $corner: the flat timing has no port $name"
      }
    }
    set budgets [dict get [read_constraints $views/bchd_func_$corner.sdc] budgets]
    dict for {port budget} $budgets {
      if {$port in $shared} continue
      dict with budget {
        lassign [dict get $arrival $reference] late early
        set objects [top_objects get_ports $port]
        if {$direction eq "input"} {
          set_input_delay -clock $clock -source_latency_included -max [expr {$max + $late}] $objects
          set_input_delay -clock $clock -source_latency_included -min [expr {$min + $early}] $objects
        } else {
          set_output_delay -clock $clock -source_latency_included -max [expr {$max - $late}] $objects
          set_output_delay -clock $clock -source_latency_included -min [expr {$min - $early}] $objects
        }
      }
    }

    dict for {port flat_slacks} $flat {
      if {![dict exists $budgets $port]} {
        fail "constraints: port $port has no delay in bchd_func_$corner.sdc"
        continue
      }
      dict with budgets $port {
        set group [format "%s %s %.1f" $direction $clock $max]
      }
      foreach instance $instances {
        foreach check {setup setup hold hold} delay {max max min min} transition {rise fall rise fall} \
            flat_slack $flat_slacks {
          set top_slack [port_slack [get_ports ${instance}_$port] $delay $transition $corner]
          if {"none" in [list $flat_slack $top_slack]} {
            if {$flat_slack ne $top_slack} {
              fail "timing $corner: $check of a $transition at $instance/$port, flat $flat_slack ps, model $top_slack ps"
            }
            dict incr counted "$corner unconstrained"
            continue
          }
          dict incr counted "$corner compared"
          set difference [expr {$top_slack - $flat_slack}]
          set key [list $corner $check $group]
          if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
            dict set groups $key [list $difference "$port $transition" $flat_slack $top_slack]
          }
          if {abs($difference) > $tolerance} {
            fail [format "timing %s: %s of a %s at %s/%s, flat %.2f ps, model %.2f ps, %+.2f ps over %.1f" $corner \
              $check $transition $instance $port $flat_slack $top_slack $difference $tolerance]
          }
        }
      }
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] difference port flat_slack top_slack
    puts [format "check_views: timing %-3s %-5s %-22s largest %+6.2f ps at %-25s flat %8.2f model %8.2f" \
      {*}$key $difference $port $flat_slack $top_slack]
  }
  dict for {key count} $counted {
    puts "check_views: timing $key: $count checks (ports, copies, setup and hold, rise and fall)"
  }

  if {[llength $failures]} {
    puts "check_views: [llength $failures] failed"
    exit 1
  }
  puts "check_views: PASS, within $tolerance ps at [join $compared { and }]"

} else {
  error "STEP must be flat or top, not $step"
}
