set clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl

set stage_dir $FLOW_DIR/10_finish
file mkdir $stage_dir
read_modes

# ANTENNAS
# The platform has neither antenna rules nor a diode cell, so there is
# nothing to repair with. The check still runs, and a violation stops here.
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "finish: $antenna_count antenna violations"
if {$antenna_count > 0} {
    error "finish: $antenna_count antenna violations, see $stage_dir/antenna.rpt"
}

# FILL
# Plain fillers only, since a decap cell placed beside routed wires can break
# their spacing. Each gap takes the threshold flavour of its neighbours, so
# every flavour in use is offered.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

write_stage 10_finish
write_verilog $stage_dir/$TOP.v

# TIMING
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_stage_timing $stage_dir
