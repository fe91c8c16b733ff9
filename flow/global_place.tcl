source flow/load.tcl
source flow/clock_domains.tcl
source flow/stitch.tcl

set stage_dir $FLOW_DIR/5_gpl
file mkdir $stage_dir

# SCAN TIES OFF
# The tie nets would pull every flop of a clock towards one cell, so they go
# before placement, and the chains take their place after it.
foreach clock {clk_smp clk_ring} {
    set tie_net [$block findNet scan_tie_$clock]
    if {$tie_net eq "NULL"} {
        error "gpl: no scan tie net for $clock"
    }
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy [$block findInst scan_tie_$clock]
    odb::dbNet_destroy $tie_net
}

# GLOBAL PLACEMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# SCAN CHAINS
# Placement may have resized flops, so they are collected again by their open SI
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend scan_flops [list $inst [flop_clock $inst]]
    }
}
puts "gpl: [llength $scan_flops] scan flops to stitch"
stitch_chains $scan_flops $SCAN_CHAINS $SCAN_RING_CHAIN $stage_dir/scan_chains.txt

# SPARE CELLS
# Only a grade that asks for spares places them, after the chains, so that no
# chain takes their flops
if {[info exists SPARE_GROUP]} {
    source flow/spares.tcl
}

write_stage 5_gpl
