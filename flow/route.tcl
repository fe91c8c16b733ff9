set clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
source flow/route_markers.tcl

set stage_dir $FLOW_DIR/9_route
file mkdir $stage_dir
read_modes

# ENTRY CHECK
# The global routes and layers come with the database. Detailed routing
# starts only from a route that nearly meets timing, with setup at SS within
# 2% of the clk_smp period and hold in both modes at both corners within 10 ps.
estimate_parasitics -global_routing
set setup_slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes {slow shift_slow}] {
    get_property $path slack
}]]
set hold_slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes [lmap scene [sta::scenes] { $scene name }]] {
    get_property $path slack
}]]
puts [format "route: global route slack, setup SS %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -22 || $hold_slack < -10} {
    error "route: timing on global routes is too far from met for detailed routing"
}

# DETAILED ROUTE
set drc_report $stage_dir/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report
set violations [route_markers $drc_report]

# The router's patches live only in the database, and extraction drops them,
# so the stage is written first.
write_stage 9_route
if {$violations > 0} {
    error "route: $violations routing violations remain, see $drc_report"
}

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_stage_timing $stage_dir
