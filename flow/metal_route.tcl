source flow/config.tcl

set stage_dir $::env(METAL_STAGE_DIR)
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# RELEASED LAYOUT
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
    read_lef $lef
}
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CONNECTIONS
source $::env(METAL_EDITS)
foreach name $metal_dead {
    set wire [[metal_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $stage_dir/connected.def

# SPECIAL COPIES
# A net's wires and vias become special shapes of exactly their size on a
# special net, here the net itself or a stand-in, except for the shapes that
# touch a box left open
proc copy_shapes {wire target skip} {
    set swire [odb::dbSWire_create $target ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set left_out 0
    while {[$iterator next $shape]} {
        if {$skip ne ""} {
            lassign $skip sx1 sy1 sx2 sy2
            if {[$shape xMax] >= $sx1 && [$shape xMin] <= $sx2 && [$shape yMax] >= $sy1 && [$shape yMin] <= $sy2} {
                incr left_out
                continue
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    return $left_out
}

# ROUTING SCOPE
# A new net is routed whole. A released net that gains pins keeps its wiring
# in the final layout, and is routed here from its kept pin nearest the new
# pins to them, so its other pins leave the net for this session only. Its
# released wiring stays in place as a special stand-in net, so that no other
# routed net crosses it, but without the shapes on the kept pin, which the
# new branch must reach; a branch that lands on the released via stack
# repeats it, and the splice leaves the repeats out.
set routed {}
set window ""
set stand_ins 0
foreach entry $metal_routed {
    lassign $entry name kept
    set net [metal_net $name]
    lappend routed $net
    set wire [$net getWire]
    if {$kept ne {}} {
        set keep {}
        foreach pin $kept {
            lappend keep [join $pin /]
        }
        set anchor [lindex $keep 0]
        set skip ""
        foreach iterm [$net getITerms] {
            set key [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {$key eq $anchor} {
                set box [$iterm getBBox]
                set skip [list [expr {[$box xMin] - 40}] [expr {[$box yMin] - 40}] \
                              [expr {[$box xMax] + 40}] [expr {[$box yMax] + 40}]]
            }
        }
        if {$skip eq ""} {
            error "metal: $name has no pin $anchor"
        }
        if {$wire ne "NULL"} {
            set stand_in [odb::dbNet_create $block metal_kept_[incr stand_ins]]
            $stand_in setSpecial
            copy_shapes $wire $stand_in $skip
        }
        foreach iterm [$net getITerms] {
            set key [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {$key ni $keep} {
                $iterm disconnect
            }
        }
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$window eq ""} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x1 y1 x2 y2
            set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
    }
}
set margin [expr {round(20.0 * $dbu)}]
lassign $window x1 y1 x2 y2
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set listing [open $stage_dir/routed_nets.txt w]
foreach net $routed {
    puts $listing [$net getName]
}
close $listing
puts "metal: [llength $routed] nets to route in a window of [expr {($x2 - $x1 + 2 * $margin) / $dbu}] x\
      [expr {($y2 - $y1 + 2 * $margin) / $dbu}] um, $stand_ins released wirings kept as stand-ins"

# HELD WIRING
# Every other net becomes a special net, so that the router can neither move
# nor reroute it. Inside the window its wiring becomes special shapes, and
# outside it is left out, since no routed net comes near it.
set held 0
lassign $window wx1 wy1 wx2 wy2
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
            copy_shapes $wire $net ""
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "metal: $held nets held as special wiring inside the window"

# ROUTING
# The change is confined to M1 to M4 and their vias
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
write_def $stage_dir/routed.def
