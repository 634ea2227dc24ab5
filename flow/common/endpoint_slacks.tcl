# Hold and setup slack of every endpoint

# Write each endpoint's worst slack for one check, in ns.
proc ::write_endpoint_slacks {path check} {
  set out [open $path w]
  puts $out "endpoint\tstartpoint\tslack_ns"
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $out [format "%s\t%s\t%.4f" $end $start [expr {[get_property $path_end slack] / 1000.0}]]
  }
  close $out
  puts "endpoint slacks: $check in $path"
}
