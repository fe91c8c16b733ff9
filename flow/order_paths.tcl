set clock_tree_built 1
set read_constraints 0
source flow/load.tcl

# One mode at one corner, from sign-off's extraction of the layout that
# carries the sweep order fix
set mode $::env(TIMING_MODE)
set corner [lindex $CORNERS 0]
set out_dir $::env(TIMING_DIR)
file mkdir $out_dir
read_spef $::env(TIMING_SPEF)
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# PATHS THROUGH THE CHANGE
# The cells that build oldest_q's new next state (the copied cone at 900 MHz,
# the used spare gates at 1 GHz), listed one name to a line, and oldest_q
# itself as start and end
set gates {}
set listing [open $::env(ORDER_CELLS)]
foreach name [split [string trim [read $listing]] "\n"] {
    lappend gates [get_cells $name]
}
close $listing
set flop [get_cells {u_seq.oldest_q$_DFFE_PP_}]
if {[llength $gates] == 0 || [llength $flop] != 1} {
    error "order paths: [llength $gates] cells of the change and [llength $flop] oldest_q flops found"
}
set handle [open $out_dir/${mode}_$CORNER_TAG($corner).txt w]
foreach {delay check} {max setup min hold} {
    foreach {kind option objects} [list through -through $gates from -from $flop to -to $flop] {
        set paths [find_timing_paths -path_delay $delay $option $objects -scenes $corner -group_path_count 1 \
                       -sort_by_slack]
        if {![llength $paths]} {
            error "order paths: no $check path $kind the change in $mode at $corner"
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
