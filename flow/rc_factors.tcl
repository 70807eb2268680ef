# Global-route usage along each net's guides, and its global and detailed wire length by layer
source $::env(SETUP_TCL)
read_db $::env(IN).odb
source [file join [file dirname [info script]] settings.tcl]
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend names [$net getName]
  }
}
write_guide_usage $::env(OUT)/guides.csv {SIGNAL CLOCK}
puts "factors: guides of [llength $names] nets in $::env(OUT)/guides.csv"

report_wire_length -net $names -global_route -detailed_route -verbose -file $::env(OUT)/wire_length.txt > /dev/null
puts "factors: global and detailed lengths in $::env(OUT)/wire_length.txt"
