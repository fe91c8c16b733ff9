set clock_tree_built 1
set read_constraints 0
source flow/load.tcl

# One mode at one corner, from sign-off's extraction of the patched layout,
# as in the final timing report
set mode $::env(TIMING_MODE)
set corner [lindex $CORNERS 0]
set out_dir $::env(TIMING_DIR)
file mkdir $out_dir
read_spef $::env(TIMING_SPEF)
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# PATHS THROUGH THE PATCH
# The copied cells and scan buffers carry the eco_ prefix, which the released
# layout's own hold buffers (eco_hold_*) share, and the added flops keep their
# RTL names.
set added [get_cells -quiet {u_regs.clear_lane_q* u_seq.clear_lanes_q*}]
set copied {}
foreach cell [get_cells -quiet eco_*] {
    if {![string match eco_hold_* [get_full_name $cell]]} {
        lappend copied $cell
    }
}
if {[llength $added] != 6 || [llength $copied] == 0} {
    error "patch paths: [llength $added] added flops and [llength $copied] copied cells found"
}
set handle [open $out_dir/${mode}_$CORNER_TAG($corner).txt w]
foreach {delay check} {max setup min hold} {
    foreach {kind option objects} [list through -through $copied from -from $added to -to $added] {
        set paths [find_timing_paths -path_delay $delay $option $objects -scenes $corner -group_path_count 1 \
                       -sort_by_slack]
        if {![llength $paths]} {
            error "patch paths: no $check path $kind the patch in $mode at $corner"
        }
        set path [lindex $paths 0]
        puts $handle [format "%s %s %s %s %.1f %s %s" $mode $CORNER_TAG($corner) $check $kind \
                          [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $delay -through $copied -scenes $corner -group_path_count 3 \
        -format full_clock_expanded > $out_dir/${mode}_$CORNER_TAG($corner)_$check.rpt
}
close $handle
