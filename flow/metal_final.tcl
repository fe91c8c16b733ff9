source flow/config.tcl

set stage_dir $::env(METAL_STAGE_DIR)
set final_dir $::env(METAL_FINAL_DIR)

# SPLICED LAYOUT
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
    read_lef $lef
}
read_def $stage_dir/solano_tme.def
set block [ord::get_db_block]

# Every supply pin stays on its net, and every signal net with a load has
# wiring
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
set unrouted {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {$open_supplies > 0 || [llength $unrouted] > 0} {
    error "metal: $open_supplies supply pins open, [llength $unrouted] nets without wiring ([lrange $unrouted 0 4])"
}

file mkdir $final_dir
write_db $final_dir/solano_tme.odb
write_def $final_dir/solano_tme.def
write_verilog $final_dir/solano_tme.v
