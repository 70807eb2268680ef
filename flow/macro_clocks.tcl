# Clocks at the macros: insertion at each macro's clock pin against the registers that feed it, the worst setup
# and hold into its inputs, and the setup and hold of its clock gate's enable, at one corner on the sign-off's
# parasitics
source $::env(SETUP_TCL)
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

# Launch and capture clock latency and the slack of the worst path, from the timer's own path report. A path
# from a port has no launch latency.
proc worst_path {delay args} {
  sta::redirect_string_begin
  report_checks -path_delay $delay {*}$args -format full -digits 2
  set text [sta::redirect_string_end]
  set split [string first "data arrival time" $text]
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack] || $split < 0} {
    error "macro clocks: no $delay path for $args"
  }
  set latency {}
  foreach part [list [string range $text 0 $split] [string range $text $split end]] {
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $part -> value]} {
      lappend latency [format %.1f $value]
    } else {
      lappend latency port
    }
  }
  if {[lindex $latency 1] eq "port"} {
    error "macro clocks: no capture latency on the $delay path for $args"
  }
  return [list $slack {*}$latency]
}

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set gate ""
  foreach pin [[[$inst findITerm clk] getNet] getITerms] {
    if {[$pin isOutputSignal]} { set gate [[$pin getInst] getName] }
  }
  if {$gate eq ""} {
    error "macro clocks: nothing drives the clock pin of $name"
  }
  lassign [worst_path max -to $inputs] setup launch capture
  lassign [worst_path min -to $inputs] hold hold_launch hold_capture
  lassign [worst_path max -to [get_pins $gate/ENA]] enable_setup
  lassign [worst_path min -to [get_pins $gate/ENA]] enable_hold
  puts [format "macro clock: %-40s %s %s setup %6.1f (latency %s from %s) hold %6.1f (latency %s from %s) enable setup %6.1f hold %6.1f ps" \
    $name $::env(CORNER) [[[$block findInst $gate] getMaster] getName] \
    $setup $capture $launch $hold $hold_capture $hold_launch $enable_setup $enable_hold]
  incr count
}
if {$count != 9} {
  error "macro clocks: $count macros, not 9"
}
