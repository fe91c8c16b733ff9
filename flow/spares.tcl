# SPARE CELLS
proc spare_clock {source} {
    set bterm [$::block findBTerm $source]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$source." $name] == 0 && [string match ICG* [[$inst getMaster] getName]]} {
            return [[$inst findITerm GCLK] getNet]
        }
    }
    error "spares: no clock gate in $source"
}

# Row pieces inside a region box, nearest to a point first
proc spare_rows {box x y} {
    lassign $box x1 y1 x2 y2
    set rows {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set left [expr {max([$row_box xMin], $x1)}]
        set right [expr {min([$row_box xMax], $x2)}]
        if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2 || $right - $left < [microns 2.0]} {
            continue
        }
        set reach [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        lappend rows [list [expr {abs([$row_box yCenter] - $y) + $reach}] $row $left $right]
    }
    lsort -integer -index 0 $rows
}

set tie_master [[ord::get_db] findMaster $TIELO_CELL]
set group_cells {}
foreach {kind master_name count} $SPARE_GROUP {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend group_cells [list $kind $master]
    }
}

set report [open $stage_dir/spares.txt w]
puts $report [format "%-13s %-6s %-14s %5s %5s %9s" group region clock cells ties area_um2]
set total_cells 0
set total_ties 0
set total_area 0.0
set untouchable {}
set row_span [microns 5.0]
foreach {region source} $SPARE_CLOCKS {
    set prefix spare_[string tolower $region]
    set group [$block findGroup $region]
    set fence [$block findRegion $region]
    if {$group eq "NULL" || $fence eq "NULL"} {
        error "spares: no region $region"
    }
    set clock_net [spare_clock $source]

    # The group starts at the centre of the region's largest box and fills
    # rows outwards from there, a few microns of each
    set largest ""
    foreach box [$fence getBoundaries] {
        if {$largest eq "" || [$box getDX] * [$box getDY] > [$largest getDX] * [$largest getDY]} {
            set largest $box
        }
    }
    set box [list [$largest xMin] [$largest yMin] [$largest xMax] [$largest yMax]]
    set centre_x [$largest xCenter]
    set rows [spare_rows $box $centre_x [$largest yCenter]]
    set row_index -1
    set x 0
    set row_end 0

    set counts {}
    set area 0.0
    set cells 0
    foreach entry $group_cells {
        lassign $entry kind master
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set name ${prefix}_${kind}_$index
        set inst [odb::dbInst_create $block $master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm $TIELO_PORT] connect $tie_net
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }

        foreach placed [list $inst $tie] {
            set width [[$placed getMaster] getWidth]
            while {$x + $width > $row_end} {
                incr row_index
                if {$row_index >= [llength $rows]} {
                    error "spares: no room in $region"
                }
                lassign [lindex $rows $row_index] -> row left right
                set x [expr {max($left, min($centre_x - $row_span / 2, $right - $row_span))}]
                set x [expr {$left + (($x - $left) / [microns 0.054]) * [microns 0.054]}]
                set row_end [expr {min($x + $row_span, $right)}]
            }
            $placed setOrient [$row getOrient]
            $placed setLocation $x [[$row getBBox] yMin]
            $placed setPlacementStatus PLACED
            $group addInst $placed
            set x [expr {$x + $width}]
            set area [expr {$area + $width * [[$placed getMaster] getHeight] / double($dbu * $dbu)}]
        }
        incr cells

        # Flops stay free, since the tree builder must move their clock pins
        lappend untouchable $tie $tie_net
        if {[$inst findITerm CLK] eq "NULL"} {
            lappend untouchable $inst
        }
    }
    puts $report [format "%-13s %-6s %-14s %5d %5d %9.3f" $prefix $region [$clock_net getName] $cells $cells $area]
    incr total_cells $cells
    incr total_ties $cells
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-13s %-6s %-14s %5d %5d %9.3f" total "" "" $total_cells $total_ties $total_area]
close $report
puts "spares: $total_cells spare cells and $total_ties ties in [expr {[llength $SPARE_CLOCKS] / 2}] groups,\
      [format %.1f $total_area] um2"

# No repair may resize, remove or buffer the spare gates and their ties. The
# supplies are joined first, since a cell that may not be touched cannot take
# a new connection.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
