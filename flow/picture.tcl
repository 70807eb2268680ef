# Picture of a placed bchd, drawn from its DEF, with each unit in its own colour and the spare cells selected
source $::env(SETUP_TCL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# Each unit in a highlight colour, with its name at the mean place of its cells
set units {u_erasure_locator u_key_equation u_syndrome u_regs u_chien u_ingest u_correct u_slot_buffer}
set group 0
foreach unit $units {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}
# Spare cells in the selection colour
select -type Inst -name "spare_*"

set sums {}
foreach inst [[ord::get_db_block] getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $units || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict set sums $unit [lmap total [expr {[dict exists $sums $unit] ? [dict get $sums $unit] : {0 0 0}}] \
    value [list $x $y 1] { expr {$total + $value} }]
}
dict for {unit total} $sums {
  lassign $total x y count
  add_label -position [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
    -color white -size 14 $unit
}

# Without an area the offscreen window has no size yet and the picture stays empty.
set die [[ord::get_db_block] getDieArea]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -resolution 0.1 $::env(IMAGE)
exit
