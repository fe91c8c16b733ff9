source flow/config.tcl

set TOP solano_tme
set FLOW_DIR $::env(FLOW_DIR)
set NETLIST $::env(NETLIST)
set FUNC_SDC $::env(FUNC_SDC)
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# LIBRARIES
# A session may take its corners from the environment, such as the final
# timing report, which loads one corner a session
if {[info exists ::env(FLOW_CORNERS)]} {
    set CORNERS $::env(FLOW_CORNERS)
}
proc corner_libraries {corner} {
    global CORNER_TAG VT_LIST PLATFORM_DIR MACRO_LIB_FILES
    set tag $CORNER_TAG($corner)
    set files {}
    foreach vt $VT_LIST {
        foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                           AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend files $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group
        }
    }
    concat $files $MACRO_LIB_FILES
}

define_corners {*}$CORNERS
foreach corner $CORNERS {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
# A stage starts from the database of the stage before it, or from the netlist.
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
        read_lef $lef
    }
    read_verilog $NETLIST
    link_design $TOP
}

# A stage that renames or replaces registers reads the constraints after it
if {![info exists read_constraints] || $read_constraints} {
    read_sdc $FUNC_SDC
}
source $SET_RC_TCL
# The platform gives the power-only layers no resistance, which stops the
# grid analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $DONT_USE_CELLS

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    expr {round($value * $::dbu)}
}

# Every stage leaves each supply pin on its net, or stops
proc write_stage {stage} {
    global_connect
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$stage: $open supply pins are not connected"
    }
    file mkdir $::FLOW_DIR/$stage
    write_db $::FLOW_DIR/$stage/$::TOP.odb
    write_def $::FLOW_DIR/$stage/$::TOP.def
}

# MODES
# From the clock tree on, a stage times mode shift beside mode func. The
# func scenes keep the corner names, and the shift scenes are defined before
# the shift constraints are read, so that their port references come from the
# shift clock's own arrivals.
proc read_modes {} {
    global FUNC_SDC CORNERS
    set SHIFT_SDC $::env(SHIFT_SDC)
    read_sdc -mode func $FUNC_SDC
    set_propagated_clock [all_clocks]
    set_mode shift
    foreach corner $CORNERS {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    }
    read_sdc -mode shift $SHIFT_SDC
    set_propagated_clock [all_clocks]
    set_mode func
}

proc mode_scenes {mode} {
    global CORNERS
    if {$mode eq "func"} {
        return $CORNERS
    }
    lmap corner $CORNERS { string cat shift_ $corner }
}
