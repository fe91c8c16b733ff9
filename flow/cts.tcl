source flow/load.tcl
source flow/clock_settings.tcl

set stage_dir $FLOW_DIR/7_cts
file mkdir $stage_dir
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [string map {: -} $TRUNK_LAYERS]
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

proc output_net {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    [$inst findITerm $pin] getNet
}

proc driver_of {iterm} {
    [[$iterm getNet] getFirstOutput] getInst
}

# A clock cell takes the nearest free spot in the rows and is fixed there,
# since the legalizer keeps cells that belong to no region out of every fence.
# The spot must stay clear of fixed cells and of partial blockages, and lie
# wholly inside a fence or wholly outside it.
proc fixed_boxes {} {
    if {![info exists ::fixed_boxes]} {
        set ::fixed_boxes {}
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach blockage [$::block getBlockages] {
            set box [$blockage getBBox]
            lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $::fixed_boxes
}

proc spot_is_free {x1 y1 x2 y2} {
    foreach box [fixed_boxes] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
            return 0
        }
    }
    foreach fence [$::block getRegions] {
        foreach box [$fence getBoundaries] {
            set overlaps [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
            set inside [expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}]
            if {$overlaps && !$inside} {
                return 0
            }
        }
    }
    return 1
}

proc place_clock_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site [microns 0.054]
    set reach [microns 12.0]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {abs([$box yCenter] - [microns $y]) > $reach || [$box dx] < $width} {
            continue
        }
        set start [expr {min(max([microns $x], [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < 2 * $reach} {incr step} {
            set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set distance [expr {abs($left - [microns $x]) + abs([$box yCenter] - [microns $y])}]
            if {$best ne "" && $distance >= [lindex $best 0]} {
                continue
            }
            if {$left >= [$box xMin] && $left + $width <= [$box xMax]
                && [spot_is_free $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
                set best [list $distance $row $left]
                break
            }
        }
    }
    if {$best eq ""} {
        error "cts: no free spot for [$inst getName] near $x $y"
    }
    lassign $best distance row left
    set box [$row getBBox]
    place_inst -name [$inst getName] -location [list [expr {$left / double($::dbu)}] \
        [expr {[$box yMin] / double($::dbu)}]] -orientation [$row getOrient] -status FIRM
    lappend ::fixed_boxes [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
}

# Clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend found {*}[sinks_below [output_net $inst]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc mean_arrival {pins {clock clk_smp} {scene slow}} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "cts: no $clock arrival at $pin"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}

# REGIONAL GATES
set REGION_GATES {
    cap   u_cg_cap            cap_enable_q
    lane0 u_lane[0].u_cg_lane u_lane[0].lane_enable_q
    lane1 u_lane[1].u_cg_lane u_lane[1].lane_enable_q
    lane2 u_lane[2].u_cg_lane u_lane[2].lane_enable_q
    tally u_cg_tally          tally_enable_q
    ring  u_cg_ring           ring_enable_q
}

set clock_net [[$block findBTerm clk_smp] getNet]
set regions {}
foreach {region gate enable} $REGION_GATES {
    set gate_inst ""
    set enable_inst ""
    foreach iterm [loads $clock_net] {
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match ICG* [[$inst getMaster] getName]] && [string first "$gate." $name] == 0} {
            set gate_inst $inst
        }
        if {[string first $enable $name] == 0 && [string index $name [string length $enable]] in {"" _ $}} {
            set enable_inst $inst
        }
    }
    # A build with two lanes has no third lane gate
    if {$gate_inst eq "" && [string match lane* $region]} {
        continue
    }
    if {$gate_inst eq "" || $enable_inst eq ""} {
        error "cts: $gate or $enable is not on clk_smp"
    }
    dict set regions $region [dict create gate $gate_inst enable $enable_inst free {}]
}
puts "cts: [dict size $regions] regional gates"

# UNGATED SINKS
# Each ungated sink joins the free branch of the nearest regional gate, and
# each enable flop that of its own gate.
set gate_cells [lmap {region entry} $regions { dict get $entry gate }]
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {$inst in $gate_cells} {
        continue
    }
    set nearest ""
    set best 1e9
    lassign [centre $inst] x y
    dict for {region entry} $regions {
        if {$inst eq [dict get $entry enable]} {
            set nearest $region
            break
        }
        lassign [centre [dict get $entry gate]] gate_x gate_y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $region
        }
    }
    dict set regions $nearest free [concat [dict get $regions $nearest free] [list $iterm]]
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops, so their clock pins come off before it runs and hang on
# their region's tree after.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend srams [list $inst [[[$iterm getNet] getFirstOutput] getInst]]
        $iterm disconnect
    }
}

# TRUNK HUB
# The root and the leg drivers stand at the free spot nearest the clock port
lassign [centre [lindex [[$block findBTerm clk_smp] getBPins] 0]] port_x port_y
set hub ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($port_x, [$box xMin] / double($dbu) + 2.0), [$box xMax] / double($dbu) - 2.0)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$hub eq "" || $distance < [lindex $hub 0]} {
        set hub [list $distance $x $y]
    }
}
lassign $hub -> hub_x hub_y
puts [format "cts: trunk hub at %.2f %.2f" $hub_x $hub_y]

insert_buffer -net [$clock_net getName] -buffer_cell $TRUNK_ROOT_BUFFER -location [list $hub_x $hub_y] \
    -buffer_name clk_trunk_root -net_name clk_trunk_root
set root [[lindex [loads $clock_net] 0] getInst]
place_clock_cell $root $hub_x $hub_y
set trunk_nets [list $clock_net [output_net $root]]

# TRUNK LEGS
# One leg a region, from the hub to a tap beside its gate. The leg net only
# reaches the tap's input, which keeps it in the clock layers when routed. The
# tap drives the gate and the free branch beside it, which clocks the enable
# flop and the ungated sinks nearby.
set step 0
dict for {region entry} $regions {
    set gate [dict get $entry gate]
    set gate_clock [$gate findITerm CLK]
    set free_pins [lmap iterm [dict get $entry free] { pin_of $iterm }]
    set leg_pins [concat [list [pin_of $gate_clock]] $free_pins]
    lassign [centre $gate] gate_x gate_y

    insert_buffer -load_pins $leg_pins -buffer_cell $TRUNK_LEG_BUFFER -location [list $hub_x $hub_y] \
        -buffer_name clk_trunk_leg_$region -net_name clk_trunk_leg_$region
    set leg [driver_of $gate_clock]
    place_clock_cell $leg $hub_x [expr {$hub_y - 0.27 * [incr step]}]

    insert_buffer -load_pins $leg_pins -buffer_cell $TRUNK_TAP_BUFFER -location [list $gate_x $gate_y] \
        -buffer_name clk_trunk_tap_$region -net_name clk_trunk_tap_$region
    set tap [driver_of $gate_clock]
    place_clock_cell $tap $gate_x [expr {$gate_y - 0.27}]

    insert_buffer -load_pins $free_pins -buffer_cell $FREE_BRANCH_BUFFER -location [list $gate_x $gate_y] \
        -buffer_name clk_free_$region -net_name clk_free_$region
    set free [driver_of [lindex [dict get $entry free] 0]]
    place_clock_cell $free $gate_x [expr {$gate_y - 0.54}]

    dict set regions $region free_root $free
    dict set regions $region free_head $free
    lappend trunk_nets [output_net $leg]
}

# FENCES LIFTED
# The legalizer keeps cells of no group out of every fence, which would push
# the tree buffers away from the flops they clock. The fences are lifted while
# the trees are built and set again with the new buffers as members.
set fences {}
foreach fence [$block getRegions] {
    set boxes [lmap box [$fence getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members {}
    foreach group [$fence getGroups] {
        lappend members {*}[$group getInsts]
        odb::dbGroup_destroy $group
    }
    lappend fences [list [$fence getName] [$fence getRegionType] $boxes $members]
    odb::dbRegion_destroy $fence
}

# LOCAL TREES
# The local gates' trees come first, so that the region trees above them are
# balanced with the delay behind each local gate.
set regional_nets {}
set free_nets {}
dict for {region entry} $regions {
    lappend regional_nets [[output_net [dict get $entry gate]] getName]
    lappend free_nets [[output_net [dict get $entry free_root]] getName]
}
set local_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [output_net $inst]
        if {$net ne "NULL" && [$net getName] ni $regional_nets} {
            lappend local_nets [$net getName]
        }
    }
}
puts "cts: [llength $local_nets] local gate nets"
clock_tree_synthesis -clk_nets $local_nets -buf_list $TREE_BUFFERS -max_skew $TREE_MAX_SKEW -max_slew $TREE_MAX_SLEW

# REGION TREES
# The trunk nets stay off the list, or the tree builder buffers them again
clock_tree_synthesis -clk_nets [concat $regional_nets $free_nets clk_ring] -buf_list $TREE_BUFFERS \
    -max_skew $TREE_MAX_SKEW -max_slew $TREE_MAX_SLEW

# FENCES SET AGAIN
proc tree_buffers {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            if {[string match BUF* $master] && [$inst getPlacementStatus] eq "PLACED"} {
                lappend found $inst
            }
            lappend found {*}[tree_buffers [output_net $inst]]
        }
    }
    return $found
}
set tree_buffers [concat [tree_buffers $clock_net] [tree_buffers [[$block findBTerm clk_ring] getNet]]]
puts "cts: [llength $tree_buffers] tree buffers"
foreach entry $fences {
    lassign $entry name type boxes members
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $fence {*}$box
    }
    set group [odb::dbGroup_create $fence $name]
    foreach inst $members {
        $group addInst $inst
    }
    set joined 0
    foreach inst $tree_buffers {
        lassign [centre $inst] x y
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[microns $x] >= $x1 && [microns $x] <= $x2 && [microns $y] >= $y1 && [microns $y] <= $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "cts: fence $name takes $joined clock buffers"
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE TREE
# Each SRAM takes a buffer of its own beside the nearest leaf buffer of its
# region's tree, fed from the same net, so it is clocked like the flops there.
# The leaf is sought above the local gates only, since a leaf below one of
# them carries a clock that the SRAM must not take.
proc ungated_leaves {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set below [ungated_leaves [output_net $inst]]
        foreach load [loads [output_net $inst]] {
            if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
                lappend below $inst
                break
            }
        }
        lappend found {*}$below
    }
    return $found
}

proc gate_above {iterm} {
    set inst [driver_of $iterm]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [driver_of [$inst findITerm A]]
    }
    return $inst
}

foreach entry $srams {
    lassign $entry sram gate
    set clock_pin [$sram findITerm clk]
    lassign [centre $clock_pin] pin_x pin_y
    set nearest ""
    foreach inst [ungated_leaves [output_net $gate]] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer below [$gate getName] for [$sram getName]"
    }
    set leaf [lindex $nearest 1]
    $clock_pin connect [[$leaf findITerm A] getNet]
    insert_buffer -load_pins [list [pin_of $clock_pin]] -buffer_cell $SRAM_BUFFER \
        -location [list $pin_x $pin_y] -buffer_name clk_sram -net_name clk_sram
    place_clock_cell [driver_of $clock_pin] $pin_x $pin_y
    if {[gate_above $clock_pin] ne $gate} {
        error "cts: [$sram getName] no longer hangs below [$gate getName]"
    }
    puts "cts: [$sram getName] hangs beside [$leaf getName]"
}

# BALANCE
# Every region is padded on its leg, and every free branch ahead of its root,
# towards the latest region at the start. The pads drive one or two inputs
# each, so every pad adds about PAD_STEP, and a branch stops within half a step.
# The first pad ahead of a free root becomes the head that a later leg pad drives.
# Pads of one chain stand PAD_SPACING apart along the row, because five of them
# packed within a micron beside the TALLY gate overflowed a global route edge.
proc pad {iterms x y count} {
    global PAD_BUFFER PAD_SPACING
    set pins [lmap iterm $iterms { pin_of $iterm }]
    set first ""
    for {set k 0} {$k < $count} {incr k} {
        set pad_x [expr {$x + $PAD_SPACING * ($k + 1)}]
        insert_buffer -load_pins $pins -buffer_cell $PAD_BUFFER -location [list $pad_x $y] \
            -buffer_name clk_pad -net_name clk_pad
        set inst [driver_of [lindex $iterms 0]]
        place_clock_cell $inst $pad_x $y
        if {$first eq ""} {
            set first $inst
        }
    }
    return $first
}

proc pad_count {gap} {
    global PAD_STEP
    if {$gap < $PAD_STEP / 2} {
        return 0
    }
    expr {max(1, int($gap / $PAD_STEP))}
}

proc branch_means {regions} {
    set means {}
    dict for {region entry} $regions {
        dict set means $region gated [mean_arrival [sinks_below [output_net [dict get $entry gate]]]]
        dict set means $region free [mean_arrival [sinks_below [output_net [dict get $entry free_root]]]]
    }
    return $means
}

set means [branch_means $regions]
set target [tcl::mathfunc::max {*}[lmap {region entry} $means { dict get $entry gated }]]
set pads 0
for {set round 1} {$round <= 8} {incr round} {
    set added 0
    dict for {region entry} $regions {
        set gate [dict get $entry gate]
        set free_root [dict get $entry free_root]
        set free_head [dict get $entry free_head]
        lassign [centre $gate] x y
        set count [pad_count [expr {$target - [dict get $means $region gated]}]]
        if {$count > 0} {
            pad [list [$gate findITerm CLK] [$free_head findITerm A]] $x [expr {$y - 0.81}] $count
            incr added $count
            continue
        }
        set count [pad_count [expr {$target - [dict get $means $region free]}]]
        if {$count > 0} {
            set inst [pad [list [$free_root findITerm A]] $x [expr {$y - 1.08}] $count]
            if {$free_head eq $free_root} {
                dict set regions $region free_head $inst
            }
            incr added $count
        }
    }
    puts [format "cts: balance round %d towards %.1f ps: %s" $round $target \
              [join [lmap {region entry} $means { format "%s %.1f and %.1f" $region [dict get $entry gated] [dict get $entry free] }] ", "]]
    if {$added == 0} {
        break
    }
    incr pads $added
    set means [branch_means $regions]
}
puts "cts: $pads pad buffers"

# RING CLOCK DELAY
# In mode shift one tester clock drives both clock ports. The clk_ring tree
# alone would clock the RING registers about 200 ps ahead of the clk_smp
# registers that they feed, which misses hold across the ring crossing. A
# delay line at the clk_ring root brings its mean arrival to that of clk_smp.
# Its pads are the cells of the region pads, whose delay scales from SS to FF
# like the trunk and trees, so one count serves both corners.
set ring_net [[$block findBTerm clk_ring] getNet]
set smp_sinks [sinks_below $clock_net]
set ring_sinks [sinks_below $ring_net]
lassign [centre [lindex [[$block findBTerm clk_ring] getBPins] 0]] ring_x ring_y
set ring_pads 0
for {set round 1} {$round <= 4} {incr round} {
    set gaps {}
    foreach corner {slow fast} {
        dict set gaps $corner [expr {[mean_arrival $smp_sinks clk_smp $corner] - [mean_arrival $ring_sinks clk_ring $corner]}]
    }
    puts [format "cts: ring delay round %d, clk_smp ahead of clk_ring by %.1f ps at SS and %.1f ps at FF" \
              $round [dict get $gaps slow] [dict get $gaps fast]]
    set count [pad_count [dict get $gaps slow]]
    if {$count == 0} {
        break
    }
    pad [loads $ring_net] [expr {$ring_x - $PAD_SPACING * $count / 2}] [expr {$ring_y + 1.0}] $count
    incr ring_pads $count
}
puts "cts: $ring_pads ring delay pads"

# TRUNK WIRES
create_ndr -name $TRUNK_RULE -width [list $TRUNK_LAYERS *2] -spacing [list $TRUNK_LAYERS *2]
foreach net $trunk_nets {
    assign_ndr -ndr $TRUNK_RULE -net [$net getName]
}

# Repairs after the tree leave the hand-placed clock cells as they are
set hand_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^clk_(trunk|free|pad|sram)} [$inst getName]]} {
        lappend hand_placed [$inst getName]
    }
}
set_dont_touch [get_cells $hand_placed]
puts "cts: [llength $hand_placed] hand-placed clock cells"
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints take
# from the tree once it is built.
# Hold is repaired in both modes from here on.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

write_stage 7_cts
write_verilog $stage_dir/$TOP.v

# REPORTS
estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing $stage_dir
report_cts -out_file $stage_dir/cts.rpt
