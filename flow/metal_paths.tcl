set clock_tree_built 1
set read_constraints 0
source flow/load.tcl

# One mode at one corner, from sign-off's extraction of the ECO layout
set mode $::env(TIMING_MODE)
set corner [lindex $CORNERS 0]
set out_dir $::env(TIMING_DIR)
file mkdir $out_dir
read_spef $::env(TIMING_SPEF)
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# PATHS THROUGH THE CHANGE
# The used spare gates, and the used spare flops as start and end
set gates {}
set flops {}
set listing [open $::env(METAL_USED_SPARES)]
foreach name [split [string trim [read $listing]] "\n"] {
    set cell [get_cells $name]
    if {[string match spare_*_flop_* $name]} {
        lappend flops $cell
    } else {
        lappend gates $cell
    }
}
close $listing
if {[llength $gates] == 0 || [llength $flops] == 0} {
    error "metal paths: [llength $gates] used spare gates and [llength $flops] used spare flops"
}
set handle [open $out_dir/${mode}_$CORNER_TAG($corner).txt w]
foreach {delay check} {max setup min hold} {
    foreach {kind option objects} [list through -through $gates from -from $flops to -to $flops] {
        set paths [find_timing_paths -path_delay $delay $option $objects -scenes $corner -group_path_count 1 \
                       -sort_by_slack]
        if {![llength $paths]} {
            error "metal paths: no $check path $kind the used spares in $mode at $corner"
        }
        set path [lindex $paths 0]
        puts $handle [format "%s %s %s %s %.1f %s %s" $mode $CORNER_TAG($corner) $check $kind \
                          [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $delay -through $gates -scenes $corner -group_path_count 3 \
        -format full_clock_expanded > $out_dir/${mode}_$CORNER_TAG($corner)_$check.rpt
}
close $handle
