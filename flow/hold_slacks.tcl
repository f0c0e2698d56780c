# Hold slack of every endpoint within reach of the repair margin at the fast corner, one line an endpoint

proc write_hold_slacks {file} {
  set output [open $file w]
  puts $output "endpoint\tslack_ps"
  set count 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 60 -group_path_count 100000 \
      -endpoint_path_count 1] {
    puts $output "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
    incr count
  }
  close $output
  puts "Hold slacks: $count endpoints within 60 ps at the fast corner in [file tail $file]"
}
