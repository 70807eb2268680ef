# Setup and hold of the paths that an ECO made or changed, at one corner and mode, on the sign-off's parasitics
source $::env(SETUP_TCL)
source $::env(CONES)
set_thread_count 4

set libraries [dict get {SS slow_libs TT typical_libs FF fast_libs} $::env(CORNER)]
foreach lib [concat [set $libraries] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN).def
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Endpoints: the D pins of new and changed registers in the functional mode, and the scan inputs of the new
# flops and the register chain's scan_out in shift
set new_flops [lmap entry $eco_flops { lindex $entry 0 }]
set changed [lmap entry $eco_changed { lindex $entry 0 }]
set scan_after [expr {[info exists eco_scan_after] ? $eco_scan_after : {}}]
if {$::env(MODE) eq "func"} {
  set ends [get_pins [lmap name [concat $new_flops $changed] { string cat $name /D }]]
  set starts [get_pins [lmap name $new_flops { string cat $name /CLK }]]
} else {
  set ends [concat [get_pins [lmap name [concat $new_flops $scan_after] { string cat $name /SI }]] \
    [get_ports {scan_out[7]}]]
  set starts {}
}

foreach {delay kind} {max setup min hold} {
  set worst ""
  foreach group [list [list -to $ends] [expr {[llength $starts] ? [list -from $starts] : {}}]] {
    if {![llength $group]} continue
    foreach path [find_timing_paths {*}$group -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq ""} {
    error "new paths: no $kind path found"
  }
  puts [format "new paths: %s %s %s %.1f ps, %s" $::env(MODE) $::env(CORNER) $kind $worst $worst_path]
}
