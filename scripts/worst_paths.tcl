source flow/libraries.tcl
source flow/design.tcl
source flow/constraints.tcl
set_thread_count $::env(REPORT_THREADS)

read_db $::env(REPORT_INPUT)
read_timing_views $::env(REPORT_CORNER)

# parasitics of sign-off's extraction, read again after the loads that the constraints set
set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ten worst setup endpoints over every path group, and ten between registers, start and end points only
proc worst_ten {out title arguments} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$arguments] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $out "$title"
  puts $out [format "%-9s %-50s %s" "slack ps" "startpoint" "endpoint"]
  foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    puts $out [format "%-9.1f %-50s %s" {*}$path]
  }
  puts $out ""
}

set out [open $::env(REPORT_FILE) w]
worst_ten $out "all paths" {}
worst_ten $out "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
close $out
report_worst_slack -max
report_tns
