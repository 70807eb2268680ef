# Estimated against extracted net capacitance of the routed bchd, in two sessions chosen by STEP
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set step $::env(STEP)
set out $::env(OUT)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# Routed length of a net by layer, in um, from the centre lines of its wire paths
proc layer_lengths {net dbu} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + (abs([lindex $point 0] - [lindex $last 0])
          + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last [lrange [$decoder getPoint] 0 1]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

if {$step eq "estimate"} {
  # The flow's own database and estimate, as at the global-route stage
  read_db $::env(IN).odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_layer_rc
  set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers 1]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]

  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  set source [expr {$guided ? "global_routing" : "placement"}]
  puts "rc: $guided nets carry global-route guides, estimating from $source"

  set nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$db_net getName] [list $net $db_net]
  }

  # The global-route estimate as the stage corrects it, and without the correction for its fit
  estimate_parasitics -$source
  set uncorrected {}
  dict for {name pair} $nets {
    dict set uncorrected $name [sta::Net_wire_capacitance [lindex $pair 0] $scene max]
  }
  if {$source eq "global_routing"} {
    estimate_global_routes $out/estimate {}
  }
  set estimate {}
  dict for {name pair} $nets {
    lassign $pair net
    dict set estimate $name [list [sta::Net_pin_capacitance $net $scene max] \
      [sta::Net_wire_capacitance $net $scene max]]
  }
  estimate_parasitics -placement
  set placement {}
  dict for {name pair} $nets {
    dict set placement $name [sta::Net_wire_capacitance [lindex $pair 0] $scene max]
  }

  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set channel [open $out/estimate.csv w]
  puts $channel [join [concat net type pins source pin_ff estimate_wire_ff placement_wire_ff \
    [lmap layer $layers { set layer ${layer}_um }] uncorrected_wire_ff] ,]
  dict for {name pair} $nets {
    set db_net [lindex $pair 1]
    set lengths [layer_lengths $db_net $dbu]
    lassign [dict get $estimate $name] pin_cap wire_cap
    set pins [llength [concat [$db_net getITerms] [$db_net getBTerms]]]
    set row [list $name [string tolower [$db_net getSigType]] $pins $source [format %.4f [expr {$pin_cap * 1e15}]] \
      [format %.4f [expr {$wire_cap * 1e15}]] [format %.4f [expr {[dict get $placement $name] * 1e15}]]]
    foreach layer $layers {
      lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    lappend row [format %.4f [expr {[dict get $uncorrected $name] * 1e15}]]
    puts $channel [join $row ,]
  }
  close $channel
  puts "rc: [dict size $nets] nets estimated into $out/estimate.csv"

} elseif {$step eq "extract"} {
  # OpenRCX, as sign-off runs it. The layout tool's own extraction is a different engine, and its database
  # cannot be read here, so this step takes the routed DEF.
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(IN).def
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set scene [sta::cmd_scene]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/bchd.spef
  read_spef $out/bchd.spef

  set nets {}
  foreach net [get_nets *] {
    dict set nets [string map {\\ {}} [[sta::sta_to_db_net $net] getName]] $net
  }

  set input [open $out/estimate.csv]
  set channel [open $out/nets.csv w]
  puts $channel "[gets $input],extract_pin_ff,extract_wire_ff"
  while {[gets $input line] >= 0} {
    set name [string map {\\ {}} [lindex [split $line ,] 0]]
    if {![dict exists $nets $name]} {
      error "net $name of the estimate is not in the routed DEF"
    }
    set net [dict get $nets $name]
    set pin_cap [sta::Net_pin_capacitance $net $scene max]
    set wire_cap [sta::Net_wire_capacitance $net $scene max]
    puts $channel [format "%s,%.4f,%.4f" $line [expr {$pin_cap * 1e15}] [expr {$wire_cap * 1e15}]]
  }
  close $input
  close $channel
  puts "rc: [dict size $nets] nets extracted, both figures in $out/nets.csv"

} else {
  error "STEP must be estimate or extract, not $step"
}
