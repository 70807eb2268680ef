# Database of the metal-only ECO from its spliced DEF, with its own check of the wiring
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] .. settings.tcl]
source $::env(ECO_HOOKS)
set_thread_count 8

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN).def
set block [ord::get_db_block]

# Guides of the start for the nets that did not change and of the ECO's route for the others, so that estimates
# on this database are made as on the flow's own
read_guides $::env(IN).guide

# DEF holds no dont_touch: the spares that the ECO left free and their tie nets get it back
set free 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![string match "*_flop" [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && ![string match "spare_*" [$net getName]]} {
        set used 1
      }
    }
    if {!$used} {
      $inst setDoNotTouch 1
      incr free
    }
  }
}
foreach net [$block getNets] {
  if {[string match "spare_*_low" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $free free spare gates and ties kept dont_touch"

# The database is written before the check. Written after it, the database gave another global-route estimate
# for most nets (76.4% of long nets within 10% of OpenRCX, against 86.7% on the same DEF and guides read
# plainly), so the check leaves state behind that the estimate reads. The files take their names only once the
# check passes.
write_db $::env(OUT)_unchecked.odb
write_def $::env(OUT)_unchecked.def
write_verilog $::env(OUT)_unchecked.v

set faults [eco_route_faults $::env(OUT)_drc.rpt]
puts "eco: final layout has $faults routing violations and wiring faults"
if {$faults} {
  error "eco: the spliced layout is not clean"
}
foreach suffix {def v odb} {
  file rename -force $::env(OUT)_unchecked.$suffix $::env(OUT).$suffix
}
