# Synthesis of either level at the slow corner, run by gatesyn
# Words: set-up file, constraints, folder the constraints may source from, result folder, then the RTL files
set sources [lassign $argv setup_file sdc_file sdc_dir out_dir]
source $setup_file
set_thread_count 8

# Libraries, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Wires as the layout will estimate them
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
source $layer_rc_file

# Registers map to plain flops, and the scan step swaps each for its SDFH twin after the floorplan.
set_dont_use [concat $dont_use_cells {SDFH*}]

# Design, with the level's defines (BCHD_LANES for the ten-lane derivative)
set define_options {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
  lappend define_options -define $define
}
read_rtl -top bchd {*}$define_options {*}$sources
set_reset_inputs {rst_n s_axil_aresetn}

# Registers keep their names and polarity, so that the register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every cell keeps the name of its unit for the counts, and logic is still optimised across unit borders.
set_keep_hierarchy -all -across

read_sdc -read_dir $sdc_dir $sdc_file

# The RTL's clock gates stay as written, even one that a constant would open for good.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/bchd.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
