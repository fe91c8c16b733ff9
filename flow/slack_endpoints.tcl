set clock_tree_built 1
set read_constraints 0
source flow/load.tcl

# Every setup endpoint of the functional mode under a slack bound, with its
# start point, from the sign-off extraction of a final layout
set corner [lindex $CORNERS 0]
read_spef $::env(TIMING_SPEF)
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

set bound [expr {$::env(SLACK_BOUND)}]
set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $bound -sort_by_slack]
set handle [open $::env(ENDPOINTS_TSV) w]
foreach path $paths {
    puts $handle [format "%.1f\t%s\t%s" [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
puts "endpoints: [llength $paths] below $bound ps"
