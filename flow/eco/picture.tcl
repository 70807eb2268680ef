# Picture of the ECO's corner of the register block: the routed nets of the change and the spares it used
source $::env(SETUP_TCL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set channel [open $::env(NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Changed nets in one highlight colour, used spares in another, register cells in a third
foreach net $nets {
  select -type Net -name [string map {\\ {}} $net] -highlight 0
}
foreach spare $::env(SPARES) {
  select -type Inst -name $spare -highlight 1
}
select -type Inst -name "u_regs.*" -highlight 2

save_image -area $::env(AREA) -resolution 0.02 $::env(IMAGE)
exit
