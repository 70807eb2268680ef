# Setup slack of every endpoint of the routed bchd at SS, on the sign-off's extracted parasitics
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] reports.tcl]
set_thread_count 4

# The routed DEF, as sign-off reads it, with the kit's views
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN).def

# Parasitics ahead of the constraints, because the port delays count from the mean clock arrival that the
# constraints compute as they are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_endpoints $::env(OUT) signoff 0 100000
