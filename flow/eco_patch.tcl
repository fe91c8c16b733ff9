set clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
source flow/route_markers.tcl

set stage_dir $FLOW_DIR/13_patch
file mkdir $stage_dir
read_modes

# RELEASED CELLS
# Fill leaves the rows first, so that the patch can use the gaps. Every other
# cell of the released layout keeps its master, place and orientation.
remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                           [$inst getPlacementStatus]]
}
puts "patch: [dict size $released] released cells without fill"

# EDITS
source $::env(PATCH_EDITS)

set emptied 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "patch: $emptied nets left without pins are removed"

# START PLACES
# A new cell joins the region of its unit, found from a released cell of the
# same unit, and starts at the mean place of the cells it connects to. Its
# name is the synthesized cell's behind the patch's prefix (eco_ for release
# 1.1, order_ for release 1.1.1).
proc unit_of {name} {
    regsub {^(eco|order)_} $name {} name
    if {![regexp {^(.*)\.[^.]*$} $name -> unit]} {
        return ""
    }
    return $unit
}
set unit_groups {}
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set unit [unit_of [$inst getName]]
        if {$unit ne "" && ![dict exists $unit_groups $unit]} {
            dict set unit_groups $unit $group
        }
    }
}
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set joined 0
foreach entry $eco_placed {
    lassign $entry name x y
    set inst [$block findInst $name]
    set unit [unit_of $name]
    while {$unit ne "" && ![dict exists $unit_groups $unit]} {
        set unit [unit_of $unit]
    }
    if {$unit ne ""} {
        [dict get $unit_groups $unit] addInst $inst
        incr joined
    }
    set x [expr {($x / $site_width) * $site_width}]
    set y [expr {($y / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "patch: [llength $eco_placed] new cells, $joined of them in their unit's region"

# LEGALIZATION
# Released cells are locked, so that only the new cells move.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [lindex [dict get $released $name] 4]
    }
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {$now ne [dict get $released $name]} {
            puts "patch: $name moved from [dict get $released $name] to $now"
            incr moved
        }
    }
}
if {$moved > 0} {
    error "patch: $moved released cells moved"
}
set displaced 0
foreach entry $eco_placed {
    lassign $entry name x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set displaced [expr {max($displaced, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "patch: new cells legalized, at most %.1f um from their start" [expr {$displaced / double($dbu)}]]

# ROUTING
# The wires of every net that gained or lost a pin are removed, and those
# nets are routed again; the router may also move neighbouring wires.
global_route -start_incremental
set rerouted 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "patch: wires of $rerouted nets removed"
global_route -end_incremental -verbose

set drc_report $stage_dir/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report
set violations [route_markers $drc_report]
if {$violations > 0} {
    write_db $stage_dir/failed.odb
    error "patch: $violations routing violations remain, see $drc_report"
}

# FILL
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

write_stage 13_patch
write_verilog $stage_dir/$TOP.v

# TIMING
# The layout tool's own extraction; sign-off extracts the patched layout again
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_stage_timing $stage_dir
