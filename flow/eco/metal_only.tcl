# Metal-only ECO on the routed database of bchd: spare cells wired up, and only the changed nets routed
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] .. settings.tcl]
source $::env(ECO_HOOKS)
set_thread_count 8

read_db $::env(IN).odb
set block [ord::get_db_block]

# The start's global-route guides, which the final database takes back for the nets that do not change
write_guides $::env(OUT)_start.guide

# Connections from the assignment. Spares and their tie nets are dont_touch, which would refuse the edit.
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}
set cells_before [llength [$block getInsts]]
source $::env(EDIT)
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the edit changed the cell count"
}

# Changed nets lose their wires
set channel [open $::env(NETS)]
set changed [split [string trim [read $channel]] "\n"]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $::env(OUT)_patched.def
write_verilog $::env(OUT).v

# Scratch copy for the router: every other signal net becomes special, with its wires as special wires, so
# that the router sees them as fixed metal and can neither move nor reroute them. Only the changed nets'
# wiring is taken from here into the patched DEF.
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco: block via on [$net getName]"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as fixed metal, [llength $changed] nets to route"

# Route the changed nets on the ECO's layers alone: M2 to M4 carry the longest new net (43 um, the take select
# after its buffer, in release 2.1's CORRECTED_MAX ECO) and every wire of the start nets that change, so V4 and
# everything above stay as they are.
set eco_layers M2-M4
eco_route_layers [string map {\\ {}} $changed] $eco_layers
global_route -congestion_report_file $::env(OUT)_congestion.rpt
write_guides $::env(OUT)_scratch.guide
set drc_report $::env(OUT)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer [lindex $detail_route_layers 0] \
  -top_routing_layer [lindex $detail_route_layers 1] {*}$detail_route_options {*}$eco_route_options
set faults [eco_route_faults $drc_report]
puts "eco: route leaves $faults violations and wiring faults"
write_def $::env(OUT)_scratch.def
