set clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
source flow/route_markers.tcl

set stage_dir $FLOW_DIR/11_eco
file mkdir $stage_dir
read_modes
set setup_scenes {slow shift_slow}
set side_scenes {slow {slow shift_slow} fast {fast shift_fast}}
set all_scenes [concat {*}[dict values $side_scenes]]

# PARASITICS
# The finished layout is judged by sign-off's own extraction, one file for
# every corner
read_spef $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef

proc worst_slack {delay scenes} {
    set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 10]
    if {![llength $paths]} {
        error "eco: no $delay path in $scenes"
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc endpoint_slack {endpoint delay scenes} {
    set paths [find_timing_paths -to $endpoint -path_delay $delay -scenes $scenes]
    if {![llength $paths]} {
        error "eco: no $delay path to [get_full_name $endpoint] in $scenes"
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set setup_before [worst_slack max $setup_scenes]
set hold_before [worst_slack min $all_scenes]
puts [format "eco: before, setup SS %.1f ps, hold in both modes %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -scenes $setup_scenes -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $stage_dir/setup_before.rpt
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $stage_dir/hold_before.rpt

# SIGN-OFF HOLD MISSES
# Sign-off times each corner in a session of its own, where every port's
# reference register is the one nearest that corner's mean. This session
# holds both corners, so its port paths can read several ps better than
# sign-off's. Each end that sign-off found short of the margin is therefore
# mended by sign-off's own figure, through delay put in before it and
# measured here. TT and FF keep the block's hold margin for the SoC, SS
# keeps positive slack. An end short in both modes takes the larger
# shortfall once.
if {![info exists ECO_HOLD_SIBLING_BAND]} {
    set ECO_HOLD_SIBLING_BAND 0
}
set misses {}
set near {}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set table $::env(ECO_SIGNOFF_DIR)/timing/$mode/$corner/sta.tsv
        if {![file exists $table]} {
            error "eco: sign-off left no timing table $table"
        }
        set handle [open $table]
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            if {[lrange $fields 0 1] ne {slack min} || [lindex $fields 2] ni {hold {output hold}}} {
                continue
            }
            set slack [expr {[lindex $fields 4] * 1000.0}]
            set wanted [expr {$corner eq "SS" ? 0 : $SOC_HOLD_MARGIN}]
            # TT needs no more than its own shortfall at FF, where a cell is fastest
            set side [expr {$corner eq "SS" ? "slow" : "fast"}]
            set endpoint [lindex $fields 5]
            if {$side eq "fast" && $slack < $wanted + $ECO_HOLD_SIBLING_BAND} {
                if {![dict exists $near $endpoint] || [dict get $near $endpoint] > $slack} {
                    dict set near $endpoint $slack
                }
            }
            if {$slack >= $wanted} {
                continue
            }
            set shortfall [expr {$wanted - $slack}]
            if {![dict exists $misses $endpoint $side] || [dict get $misses $endpoint $side] < $shortfall} {
                dict set misses $endpoint $side $shortfall
            }
        }
        close $handle
    }
}
puts "eco: sign-off found [dict size $misses] ends short of the hold margin"

# A delay buffer before one load of a net lightens that net and speeds its
# other loads, so a grade may set ECO_HOLD_SIBLING_BAND to mend as well the
# other loads of each mended net that lie within that band above the
# margin.
set siblings {}
dict for {endpoint sides} $misses {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $near $name] && ![dict exists $misses $name]} {
            dict set siblings $name fast [expr {$SOC_HOLD_MARGIN + $ECO_HOLD_SIBLING_BAND - [dict get $near $name]}]
        }
    }
}
set misses [dict merge $misses $siblings]
puts "eco: [dict size $siblings] other loads of those nets within $ECO_HOLD_SIBLING_BAND ps of the margin"

set own_before {}
dict for {endpoint sides} $misses {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
        set object [get_ports -quiet $endpoint]
    }
    if {$object eq ""} {
        error "eco: $endpoint from sign-off is not in the design"
    }
    dict set misses $endpoint object $object
    dict for {side scenes} $side_scenes {
        dict set own_before $endpoint $side [endpoint_slack $object min $scenes]
    }
}

# SLEW AND LOAD
# With the scan enable's case lifted, as for the design repair on global
# routes, this session reads the same slews as sign-off.
set case_value 0
unset_case_analysis [get_ports scan_en]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis $case_value [get_ports scan_en]
puts "eco: $limit_misses slew and load misses"

# The finished layout passes through unchanged when nothing misses
if {$setup_before < 0 || $hold_before < 0 || [dict size $misses] > 0 || $limit_misses > 0} {

    # CELLS BEFORE
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # REPAIR
    global_route -start_incremental
    if {$limit_misses > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 10 -cap_margin 10
        set_case_analysis $case_value [get_ports scan_en]
    }
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 5 -skip_pin_swap
    }
    if {$hold_before < 0} {
        repair_timing -hold -hold_margin $SOC_HOLD_MARGIN
    }

    # DELAY BEFORE EACH MISSED END
    # Buffers go in one at a time until this session sees the end gain what
    # sign-off found missing plus a little, and never past its setup slack in
    # either mode.
    set delay_cell BUFx2_ASAP7_75t_R
    set added 0
    dict for {endpoint sides} $misses {
        set object [dict get $sides object]
        set wanted {}
        foreach side {slow fast} {
            set shortfall [expr {[dict exists $sides $side] ? [dict get $sides $side] : 0}]
            dict set wanted $side [expr {[dict get $own_before $endpoint $side] + $shortfall + $ECO_HOLD_EXTRA}]
        }
        for {set count 0} {$count < 16} {incr count} {
            set short 0
            dict for {side scenes} $side_scenes {
                if {[endpoint_slack $object min $scenes] < [dict get $wanted $side]} {
                    set short 1
                }
            }
            if {!$short} {
                break
            }
            if {[endpoint_slack $object max $setup_scenes] < 20} {
                puts "eco: setup slack stops the delay before $endpoint"
                break
            }
            set name eco_hold_$added
            if {[get_ports -quiet $endpoint] ne ""} {
                insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $object] \
                    -buffer_name $name -net_name ${name}_net
            } else {
                insert_buffer -buffer_cell $delay_cell -load_pins $object -buffer_name $name -net_name ${name}_net
            }
            incr added
        }
        if {$count == 16} {
            error "eco: sixteen buffers do not mend hold at $endpoint"
        }
    }
    puts "eco: $added delay buffers before the ends that sign-off failed"

    # LEGALIZATION
    # Cells that the repair left alone are locked, so that only new and resized
    # cells move and the routed wires of the rest stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # TOUCHED NETS
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: [dict size $touched] nets touched, $removed cells removed"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -verbose

    # DETAILED ROUTE
    set drc_report $stage_dir/drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report
    set violations [route_markers $drc_report]
    if {$violations > 0} {
        write_db $stage_dir/failed.odb
        error "eco: $violations routing violations remain, see $drc_report"
    }

    # FILL
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
}

write_stage final
write_verilog $FLOW_DIR/final/$TOP.v

# TIMING
# These figures come from the layout tool's own extraction, and sign-off
# extracts the final layout again.
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_stage_timing $stage_dir
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $stage_dir/hold_after.rpt
puts [format "eco: after, setup SS %.1f ps, hold in both modes %.1f ps" [worst_slack max $setup_scenes] \
          [worst_slack min $all_scenes]]
