# Straight wire segments of the routed bchd, signal and supply, for the neighbour occupancy of each layer
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN).def
set block [ord::get_db_block]
set channel [open $::env(OUT) w]
puts $channel "net,type,layer,x0,y0,x1,y1"

# Signal and clock wires, as centre lines between the points of each path
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [string tolower [$net getSigType]]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        puts $channel [join [list $name $type [[$decoder getLayer] getName] {*}$last {*}$point] ,]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last [lrange [$decoder getPoint] 0 1]
    }
  }
}
odb::delete_dbWireDecoder $decoder

# Supply shapes as their centre lines along the longer side
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        puts $channel [join [list [$net getName] supply [[$box getTechLayer] getName] $x0 $y $x1 $y] ,]
      } else {
        set x [expr {($x0 + $x1) / 2}]
        puts $channel [join [list [$net getName] supply [[$box getTechLayer] getName] $x $y0 $x $y1] ,]
      }
    }
  }
}
close $channel
puts "segments: written to $::env(OUT)"
