# Hand-off views of the routed bchd at one corner: parasitics and timing model, and at the typical corner
# also the abstract and the netlist
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# A session holds one corner only. With several loaded, the fast model takes the slow clock-to-output and
# hides hold at the top.
set corner $::env(CORNER)
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set views $::env(VIEWS)
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/bchd_$corner.spef
read_spef $views/bchd_$corner.spef
write_timing_model -library_name bchd_$corner -cell_name bchd $views/bchd_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/bchd.lef
  write_verilog $views/bchd.v
}
