# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 6.0

# Scan flops by clock
set clock_of {}
foreach clock {clk s_axil_aclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [get_full_name $cell] $clock
  }
}
set by_clock [dict create clk {} s_axil_aclk {}]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  # The database escapes brackets in names, the timer does not.
  set name [$inst getName]
  set timer_name [string map {\\ {}} $name]
  if {![dict exists $clock_of $timer_name] || [llength [dict get $clock_of $timer_name]] != 1} {
    error "scan flop $timer_name is not clocked by exactly one of clk and s_axil_aclk"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock [dict get $clock_of $timer_name] [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Order a chain's flops west to east, in columns that alternate north-going and south-going
proc snake {flops column_width} {
  set ordered {}
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
  }
  set turn 0
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {$turn % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    incr turn
  }
  return [lmap flop $ordered { lindex $flop 0 }]
}

# The register chain holds the s_axil_aclk flops, the others the clk flops in bands from south to north.
# Each chain runs from its scan_in pin on the west edge to its scan_out pin on the east edge.
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -real -index 2 [dict get $by_clock clk]]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [list $chain clk [snake $band $column_width]]
}
lappend chains [list $register_chain s_axil_aclk [snake [dict get $by_clock s_axil_aclk] $column_width]]

# Stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to scan_out[i]
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set record [open $::env(CHAINS) w]
puts $record "# chain clock scan_in scan_out flops inversions, then one flop a line from scan_in to scan_out"
foreach entry $chains {
  lassign $entry chain clock flops
  set from [port_net $block "scan_in\[$chain\]"]

  # scan_out[i] is tied low in the RTL: free the pin from its constant first, and drop the port buffer that
  # drove it.
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_pin getNet]
  if {$tie_net ne "NULL"} {
    $out_pin disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $from
    }
  }
  $out_pin connect $from

  # Every SDFH flop inverts from SI to QN.
  puts $record "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [llength $flops]"
  foreach name $flops {
    puts $record [string map {\\ {}} $name]
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
}
close $record
