source flow/config.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# DIMMED WIRING
# Signal layers only, since the M8 and M9 mesh would cover the whole block
gui::set_display_controls Layers/* visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls Layers/$layer visible true
    gui::set_display_controls Layers/$layer color #383838
}
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls Instances/StdCells/* visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls Misc/Instances/Names visible false
gui::set_display_controls {Misc/Scale bar} visible false
gui::set_display_controls Misc/Regions visible true
gui::set_display_controls Misc/Regions color #6080ff30

# MACROS
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 2
        incr macros
    }
}

# CLOCK TRUNK
# The port net, the root net and one leg for each region, all routed
set trunk_nets {}
set legs 0
foreach net [$block getNets] {
    if {[regexp {^(clk_smp$|clk_trunk_root|clk_trunk_leg_)} [$net getName]] && [$net getWire] ne "NULL"} {
        gui::highlight_net [$net getName] 1
        lappend trunk_nets [$net getName]
        incr legs [string match clk_trunk_leg_* [$net getName]]
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
    }
}

# REGIONAL GATES
# A gate's name is written towards the middle of its region
set gates {u_cg_cap u_lane[0].u_cg_lane u_lane[1].u_cg_lane u_lane[2].u_cg_lane u_cg_tally u_cg_ring}
set found {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach gate $gates {
        if {[string first "$gate." $name] != 0} {
            continue
        }
        gui::highlight_inst [$inst getName] 4
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set middle $x
        foreach region [$block getRegions] {
            foreach region_box [$region getBoundaries] {
                if {[$region_box xMin] <= $x * $dbu && $x * $dbu <= [$region_box xMax]
                        && [$region_box yMin] <= $y * $dbu && $y * $dbu <= [$region_box yMax]} {
                    set middle [expr {([$region_box xMin] + [$region_box xMax]) / 2 / $dbu}]
                }
            }
        }
        gui::add_label $x $y "\u25ef" center #ff4040 18
        if {$x > $middle} {
            gui::add_label [expr {$x - 1.5}] [expr {$y + 1.2}] $gate "bottom right" #ff8080 9
        } else {
            gui::add_label [expr {$x + 1.5}] [expr {$y + 1.2}] $gate "bottom left" #ff8080 9
        }
        lappend found $gate
    }
}
puts "routed_picture: $macros macros, [llength $trunk_nets] routed trunk nets ($legs legs),\
    [llength $found] regional gates"
if {$macros == 0 || $legs != [llength $gates] || [llength $trunk_nets] != $legs + 2
        || [llength $found] != [llength $gates]} {
    error "routed_picture: a macro, a routed trunk net or a regional gate is missing"
}

# SPARE CELLS
# A grade's spare cells are highlighted group by group; each group gets a
# count beside it, clear of the region's name at the same centre.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        gui::highlight_inst [$inst getName] 3
        set box [$inst getBBox]
        dict lappend spare_groups $group [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
dict for {group points} $spare_groups {
    set right [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
    set ys [lmap point $points {lindex $point 1}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
    gui::add_label [expr {$right / $dbu + 1.0}] $y "\u25c6 [llength $points]" "left center" #e060e0 9
}
puts "routed_picture: [dict size $spare_groups] groups of spare cells"

# REGION LABELS
# Each name stands in the region's largest box, at the given fraction of its
# width and height, clear of the gates and the trunk legs. Smaller boxes carry
# the name alone at their top.
set region_labels {
    CAP   {"capture and replay" 0.5  0.93}
    LANE0 {"offset lane 0"      0.5  0.5}
    LANE1 {"offset lane 1"      0.5  0.5}
    LANE2 {"offset lane 2"      0.5  0.5}
    TALLY {""                   0.33 0.55}
    SEQ   {"sequencer"          0.5  0.6}
    RING  {"ring interface"     0.5  0.45}
}
foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [expr {double([$box getDX]) * [$box getDY]}] $box]
    }
    set boxes [lmap entry [lsort -real -decreasing -index 0 $boxes] { lindex $entry 1 }]
    set name [$region getName]
    set description ""
    lassign {0.5 0.5} along up
    if {[dict exists $region_labels $name]} {
        lassign [dict get $region_labels $name] description along up
    }
    set largest [lindex $boxes 0]
    set x [expr {([$largest xMin] + $along * [$largest getDX]) / $dbu}]
    set y [expr {([$largest yMin] + $up * [$largest getDY]) / $dbu}]
    gui::add_label $x [expr {$y + 1.5}] $name center white 13
    if {$description ne ""} {
        gui::add_label $x [expr {$y - 2.0}] $description center #d0d0d0 9
    }
    foreach box [lrange $boxes 1 end] {
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {[$box yMax] / $dbu - 2.0}] \
            $name center #d0d0d0 9
    }
}

# MACRO LABELS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[regexp {^u_buffers\.u_bank\[(\d)\]} $name -> bank]} {
        gui::add_label $x [expr {$y + 1.5}] "buffer [expr {$bank < 2 ? "A" : "B"}]" center #e0ffff 10
        gui::add_label $x [expr {$y - 1.5}] "bank $bank" center #e0ffff 9
    } elseif {[regexp {^u_tly\[(\d)\]} $name -> lane]} {
        gui::add_label $x $y "tally $lane" center #e0ffff 9
    }
}

# PORT LABELS
proc pin_box {block pattern} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

lassign [pin_box $block {^(smp_|clk_smp|rst_smp)}] x0 y0 x1 y1
gui::add_label [expr {$x1 / $dbu + 1.5}] [expr {($y0 + $y1) / 2 / $dbu}] "\u25c0 samples in (smp_data, clk_smp)" \
    "left center" white 10
lassign [pin_box $block {^(ring_|clk_ring|rst_ring)}] x0 y0 x1 y1
gui::add_label [expr {$x1 / $dbu + 1.5}] [expr {$y0 / $dbu - 1.0}] "ring in and out (clk_ring)" "left center" white 10

# LEGEND
# The legend stands in the notch of the L
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / $dbu / 2 + 6.0}]
set notch_y [expr {[$die yMax] / $dbu - 5.0}]
set keys {
    \u25a0 #1fb0b8 "SRAM macro"
    \u2501\u2501 #ffd600 "clk_smp trunk, M6 and M7 on a non-default rule, from the notch pin to six taps"
    \u25ef #ff4040 "regional clock gate, one for each region"
    \u25a1 #c0c0c0 "region fence"
    \u2588 #3f455d "signal wiring, M2 to M7, dimmed under the fence tint"
}
if {[dict size $spare_groups] > 0} {
    lappend keys \u25c6 #e060e0 "spare cells, highlighted, and the count of each group"
}
gui::add_label $notch_x $notch_y $::env(PICTURE_CAPTION) "left center" white 12
set outline [format "Die %.2f x %.2f um, an L without its north-east quarter" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
gui::add_label $notch_x [expr {$notch_y - 3.6}] $outline "left center" #e0e0e0 10
set y [expr {$notch_y - 9.0}]
foreach {glyph colour text} $keys {
    gui::add_label $notch_x $y [subst $glyph] "left center" $colour 12
    gui::add_label [expr {$notch_x + 4.0}] $y $text "left center" #e0e0e0 10
    set y [expr {$y - 3.6}]
}
set flow {
    "Data flow: the samples enter at the notch into CAP, which fills buffer A or B"
    "and replays a full buffer to LANE0, LANE1 and LANE2 at three offsets."
    "Each lane counts into its own tally SRAM in TALLY, which the host reads"
    "over the ring interface (RING) on the south edge."
}
set y [expr {$y - 2.5}]
foreach line $flow {
    gui::add_label $notch_x $y $line "left center" #e0e0e0 10
    set y [expr {$y - 3.4}]
}

# PICTURE
set area [list [expr {[$die xMin] / $dbu - 2}] [expr {[$die yMin] / $dbu - 8}] \
    [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)

# TRUNK ALONE
# The trunk wires are narrower than a pixel, so a second picture holds only
# the trunk, which the caller widens and lays over the first.
gui::clear_labels
gui::clear_highlights -1
foreach net $trunk_nets {
    gui::highlight_net $net 1
}
gui::set_display_controls Layers/* visible false
gui::set_display_controls Instances/* visible false
gui::set_display_controls Blockages/* visible false
gui::set_display_controls Misc/Regions visible false
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(TRUNK_PICTURE)
