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

set faults [eco_route_faults $::env(OUT)_drc.rpt]
puts "eco: final layout has $faults routing violations and wiring faults"
if {$faults} {
  error "eco: the spliced layout is not clean"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
