# Scan flops: every flop becomes its SDFH twin, with its scan enable on scan_en
source $::env(SETUP_TCL)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so each flop is made anew under its own name and takes over the old nets.
# SI stays open until the chains are stitched after the first global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name]} {
    set instance_name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $instance_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $twin
    }
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match "SDFH*" $name] && ![string match "ICG*" $name]
            && ![[$inst getMaster] isBlock]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan: $swapped flops swapped to their scan twins"

write_db $::env(OUT).odb
write_def $::env(OUT).def
