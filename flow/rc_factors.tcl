# Global-route usage along each net's guides, and its global and detailed wire length by layer
source $::env(SETUP_TCL)
read_db $::env(IN).odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(IN).odb holds no gcell grid, so no global-route usage"
}
set dbu [$block getDbUnitsPerMicron]

# Usage and capacity of the gcells under each guide, summed by net and layer. The usage counts the net's own
# track as well.
set channel [open $::env(OUT)/guides.csv w]
puts $channel "net,layer,guides,gcells,extent_um,usage,capacity"
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend names [$net getName]
  set sums {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
    set usage 0.0
    set capacity 0.0
    set gcells 0
    for {set x [$grid getXIdx [expr {[$box xMin] + 1}]]} {$x <= [$grid getXIdx [expr {[$box xMax] - 1}]]} {incr x} {
      for {set y [$grid getYIdx [expr {[$box yMin] + 1}]]} {$y <= [$grid getYIdx [expr {[$box yMax] - 1}]]} {incr y} {
        set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        incr gcells
      }
    }
    set name [$layer getName]
    if {![dict exists $sums $name]} {
      dict set sums $name {0 0 0 0.0 0.0}
    }
    lassign [dict get $sums $name] count cells length used room
    dict set sums $name [list [incr count] [expr {$cells + $gcells}] [expr {$length + $extent}] \
      [expr {$used + $usage}] [expr {$room + $capacity}]]
  }
  dict for {name sum} $sums {
    lassign $sum count cells length used room
    puts $channel [join [list [$net getName] $name $count $cells [format %.3f [expr {$length / double($dbu)}]] \
      $used $room] ,]
  }
}
close $channel
puts "factors: guides of [llength $names] nets in $::env(OUT)/guides.csv"

report_wire_length -net $names -global_route -detailed_route -verbose -file $::env(OUT)/wire_length.txt > /dev/null
puts "factors: global and detailed lengths in $::env(OUT)/wire_length.txt"
