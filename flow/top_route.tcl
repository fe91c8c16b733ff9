set top_dir $::env(TOP_DIR)
source $top_dir/setup.tcl

# SCRATCH TOP
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog $top_dir/soc_top.v
link_design soc_top
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(TRACKS)

set block [ord::get_db_block]
set block_inst [$block findInst u_block]
$block_inst setOrigin [ord::microns_to_dbu [lindex $block_origin 0]] [ord::microns_to_dbu [lindex $block_origin 1]]
$block_inst setOrient R0
$block_inst setPlacementStatus FIRM
source $top_dir/ports.tcl

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc in_box {inst box} {
    lassign $box x1 y1 x2 y2
    set bbox [$inst getBBox]
    return [expr {[ord::dbu_to_microns [$bbox xMin]] >= $x1 - 0.001 && [ord::dbu_to_microns [$bbox yMin]] >= $y1 - 0.001
        && [ord::dbu_to_microns [$bbox xMax]] <= $x2 + 0.001 && [ord::dbu_to_microns [$bbox yMax]] <= $y2 + 0.001}]
}

# FRONT END IN THE NOTCH
# The flops start beside the sample pins, and the SoC's legalizer gives each
# a row and site. Whether it may use the notch depends on the block's
# footprint: without an overlap layer the legalizer sees the bounding box.
if {$front_end_flops > 0} {
    source $top_dir/front_end.tcl
    set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_front_end_*]
    set failed [catch {detailed_placement} message]
    if {$failed} {
        puts "top_route: legalizer failed: $message"
    }
    set legal [expr {!$failed && ![catch {check_placement -verbose} message]}]
    set in_notch 0
    set in_block 0
    foreach name $flops {
        set inst [$block findInst $name]
        incr in_notch [in_box $inst $notch]
        foreach rectangle $outline {
            lassign $rectangle x1 y1 x2 y2
            set bbox [$inst getBBox]
            if {[microns [$bbox xMin]] < $x2 && [microns [$bbox xMax]] > $x1
                && [microns [$bbox yMin]] < $y2 && [microns [$bbox yMax]] > $y1} {
                incr in_block
                break
            }
        }
    }
    puts "top_route: front end [llength $flops] flops, $in_notch inside the notch, $in_block over the L,\
        placement [expr {$legal ? "legal" : "not legal"}]"
    write_def $top_dir/soc_top.def
    if {[info exists ::env(FRONT_END_PICTURE)]} {
        lassign $notch x1 y1
        gui::set_display_controls Layers/* visible false
        gui::set_display_controls Layers/M5 visible true
        save_image -area [list [expr {$x1 - 6}] [expr {$y1 - 3}] [expr {$x1 + 18}] [expr {$y1 + 12}]] -width 1200 \
            $::env(FRONT_END_PICTURE)
    }
    exit
}

# SUPPLY PINS
# VDD and VSS are reachable when each of their M9 shapes is free of the
# block's obstructions on M9 and on every layer above it, so that the SoC can
# drop its vias anywhere on them.
set master [$block_inst getMaster]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes 0
    set covered 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M9"} {
                continue
            }
            incr shapes
            foreach obstruction [$master getObstructions] {
                if {[[$obstruction getTechLayer] getRoutingLevel] < 9 && [[$obstruction getTechLayer] getName] ne "V9"} {
                    continue
                }
                if {[$obstruction xMin] < [$shape xMax] && [$obstruction xMax] > [$shape xMin]
                    && [$obstruction yMin] < [$shape yMax] && [$obstruction yMax] > [$shape yMin]} {
                    incr covered
                    break
                }
            }
        }
    }
    puts "top_route: supply [$mterm getName] [$mterm getSigType] $shapes shapes on M9, $covered under an obstruction"
}

# ROUTE
set_routing_layers -signal M2-M7
global_route -verbose -allow_congestion -congestion_report_file $top_dir/congestion.rpt
write_guides $top_dir/route.guide
if {[info exists ::env(GLOBAL_ONLY)]} {
    write_def $top_dir/soc_top.def
    puts "top_route: done"
    exit
}

# Congestion at the notch's inner corner, drawn by OpenROAD's viewer
if {[info exists ::env(CONGESTION_PICTURE)]} {
    lassign $notch x1 y1
    gui::set_display_controls Layers/* visible false
    foreach layer {M4 M5 M6} {
        gui::set_display_controls Layers/$layer visible true
    }
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area [list [expr {$x1 - 4}] [expr {$y1 - 3}] [expr {$x1 + 10}] [expr {$y1 + 5}]] -width 1200 \
        $::env(CONGESTION_PICTURE)
    exit
}
detailed_route -output_drc $top_dir/route_drc.rpt -verbose 1
write_def $top_dir/soc_top.def
puts "top_route: done"
