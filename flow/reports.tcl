# Timing summaries of a stage, shared by the stages from the clock tree on

# Worst slack and total negative slack of each corner, setup and hold, as "timing:" lines in ps
proc report_corners {corners} {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path_end $ends {
        set total [expr {$total + [get_property $path_end slack]}]
      }
      set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      foreach path_end [lrange $worst 1 end] {
        set slack [expr {min($slack, [get_property $path_end slack])}]
      }
      puts [format "timing: %s %s worst %.1f ps, total %.1f ps, %d failing" $check $corner $slack $total [llength $ends]]
    }
  }
}

# Worst setup endpoints, one a line with slack and the stage's margin in ps, for the stage-margin
# correlation against sign-off
proc write_endpoints {file_name stage margin {count 1000}} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "" || $slack > 1e20} continue
    lappend rows [list [get_full_name [get_property $path_end endpoint]] \
      [get_property [get_property $path_end endpoint_clock] full_name] $slack]
  }
  set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$count - 1}]]
  set channel [open $file_name w]
  puts $channel "stage,endpoint,clock,slack_ps,margin_ps"
  foreach row $rows {
    lassign $row endpoint clock slack
    puts $channel [format "%s,%s,%s,%.1f,%.1f" $stage $endpoint $clock $slack $margin]
  }
  close $channel
  set under [llength [lmap row $rows { if {[lindex $row 2] < $margin} { set row } else continue }]]
  puts [format "endpoints: %d in %s, worst %.1f ps, %d under the margin of %.1f ps" [llength $rows] $file_name \
    [lindex $rows 0 2] $under $margin]
}
