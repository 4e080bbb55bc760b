# Worst clk setup paths, one line each

# Write the worst clk endpoints with their startpoints, for scripts/worst_paths.py to sort by unit and kind
set worst_file $reports/${stage_name}_worst.txt
set period [get_property [get_clocks clk] period]
set stream [open $worst_file w]
puts $stream "# stage $stage_name, clk period [format %.3f $period] ns, slow corner, setup"
foreach path [find_timing_paths -path_group clk -path_delay max -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  set start_ref [expr {[llength $start_cell] ? [get_property $start_cell ref_name] : "port"}]
  puts $stream [format "%.3f %s %s %s" [expr {[$path slack] * 1e9}] $start $end $start_ref]
}
close $stream
puts "Worst paths: wrote $worst_file"
