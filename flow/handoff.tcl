source flow/config.tcl

set TOP solano_tme
set_thread_count $::env(THREADS)

# LIBRARIES
# A session loads one corner. With several, the timing model takes the slow
# clock-to-output at every corner.
set corner $::env(HANDOFF_CORNER)
set CORNER_TAG(typical) TT
set tag $CORNER_TAG($corner)
define_corners $corner
foreach vt $VT_LIST {
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach lib $MACRO_LIB_FILES {
    read_liberty $lib
}

read_db $::env(HANDOFF_DB)

# PARASITICS
source $SET_RC_TCL
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# PORT SLACKS
# The worst setup and hold slack through each port, in flat timing of the
# netlist with its SPEF, for the check of the models at their boundary.
if {[info exists ::env(HANDOFF_PORTS)]} {
    set out [open $::env(HANDOFF_PORTS) w]
    foreach port [concat [all_inputs] [all_outputs]] {
        puts $out "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $out
}

# VIEWS
if {[info exists ::env(HANDOFF_LIB)]} {
    write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_MODE_SDC)]} {
    write_sdc $::env(HANDOFF_MODE_SDC)
}

# The writer blocks the whole bounding box, notch included, and the notch is
# cut out of the obstructions afterwards.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
