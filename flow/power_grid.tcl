# Power grid of bchd: M1 and M2 rails, M8 and M9 straps, supply pins on M9
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps. The M9 straps of each supply repeat at a pitch below the slot macro's width (8.93 um)
# less a strap and half a micron at each edge, so every macro lies under a whole strap of each supply, clear
# of its pins. Each rail reaches M9 by a stack of one or two cuts a level, which leaves the signal layers
# between them nearly free.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch keeps the vias between M6 and M7 and between M8 and M9 apart as the kit's rules ask.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -max_rows 1

# Memories: their M4 stripes run horizontally like M8, so only the M9 straps reach them. The slot macros abut
# in pairs, and a halo would let each one's grid block the straps over its neighbour.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_64x28} \
  -halo {0 0 0 0}
# Four cuts a row keep the M5 to M8 landing pads of each stack inside M7's largest width of 640 nm. Across
# the whole 1.2 um strap, eleven cuts gave pads of 1.17 um, which broke that rule over every macro.
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
pdngen

# M8 straps in a second pass. Each one lies over a rail of its own supply and is narrow enough to pass the
# other supply's rail stacks, which a wide strap would cut off. pdngen leaves out the straps that would cross
# the memories' stacks, so M8 stops above the slot bank.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails_and_m9 -existing
define_pdn_grid -name upper -voltage_domains CORE
set m8_pitch [expr {$m8_pitch_rows * $row_height}]
add_pdn_stripe -grid upper -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {2 * $row_height - $m8_width / 2}]
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT).odb
write_def $::env(OUT).def
