set clock_tree_built 1
set read_constraints 0
source flow/load.tcl

# One mode at one corner, from the parasitics of the sign-off extraction,
# which are read ahead of the constraints because the port references come
# from the clock arrivals on those wires. A session with TIMING_SPEF set to
# "own" extracts with the router's rules instead, to measure how far two
# extractions of one layout lie apart.
set mode $::env(TIMING_MODE)
set corner [lindex $CORNERS 0]
set out_dir $::env(TIMING_DIR)
set tag $CORNER_TAG($corner)
file mkdir $out_dir
if {$::env(TIMING_SPEF) eq "own"} {
    extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    append tag _own
} else {
    read_spef $::env(TIMING_SPEF)
}
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# WORST SLACK
proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $::corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "timing: no $delay path in $::mode at $::corner"
    }
    lindex $paths 0
}

set handle [open $out_dir/${mode}_$tag.txt w]
foreach {delay check} {max setup min hold} {
    set path [worst $delay]
    puts $handle [format "%s %s %s %.1f %s" $mode $tag $check [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
}
close $handle

report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $out_dir/${mode}_${tag}_setup.rpt
report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $out_dir/${mode}_${tag}_hold.rpt

# LEAKAGE
# The functional sessions also report power at their corner, for the
# leakage beside sign-off's workload power at TT
if {$mode eq "func"} {
    report_power -corner $corner > $out_dir/power_$tag.txt
}
