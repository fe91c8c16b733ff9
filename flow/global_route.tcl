set clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl

set stage_dir $FLOW_DIR/8_grt
file mkdir $stage_dir
file delete $stage_dir/congestion_first.rpt $stage_dir/congestion.rpt
read_modes

# LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. The clock
# layers come with the clock tree's database. M2 holds the rails and most
# pin access, so it gives up the largest share of its tracks, which keeps
# detailed routing from crowding there. At 0.45 one M2 edge beside the TALLY
# gate overflowed once the tree stage also repaired hold in mode shift, and
# 0.40 routes it. M6 keeps all of its tracks, because over the capture
# macros it is the only horizontal layer left to signals, the grid's M6
# straps already take most of it, and the sample and replay nets cross there.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# PORT BUFFERS
# Sign-off wants a buffer or an inverter at every port that switches. A few
# inputs still meet logic or the reset synchronisers' flops directly, so
# each such port gets a buffer of its own.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "grt: $port_buffers ports buffered"
detailed_placement

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $stage_dir/congestion_first.rpt

# REPAIR ON GLOBAL ROUTES
# Both modes and both corners are repaired together. Hold aims past the
# block's own margin by what the step from these estimates to sign-off's
# extracted wires took in earlier runs.
estimate_parasitics -global_routing

# The timer gives a net under case analysis no slew, so the design repair
# would pass over the scan enable tree, where sign-off finds the slowest
# edges. The case is lifted for that repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $GRT_HOLD_MARGIN
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

# FINAL GLOBAL ROUTE
# An incremental route after the repairs gives up on overflow after three
# passes, and a fresh route of the whole block takes only seconds.
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt

# The router only writes the report where some gcell edge overflows, and
# it still returns normally.
if {[file exists $stage_dir/congestion.rpt]} {
    error "grt: global routes overflow, see $stage_dir/congestion.rpt"
}

write_stage 8_grt

# TIMING
estimate_parasitics -global_routing
report_stage_timing $stage_dir
