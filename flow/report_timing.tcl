# Writes the stage's paths, and its figures as "name value" lines in ps
proc report_stage_timing {folder} {
    set figures {}

    # SETUP AT SS
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set groups {clk_smp slow func clk_ring slow func}
    if {"shift_slow" in $scenes} {
        lappend groups scan_clk shift_slow shift
    }
    foreach {group scene mode} $groups {
        # Path groups belong to the mode of commands
        if {$mode eq "shift"} {
            set_mode shift
        }
        set tns 0.0
        set paths [find_timing_paths -path_delay max -scenes $scene -path_group $group \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay max -scenes $scene -path_group $group -group_path_count 1]
        if {[llength $worst] != 1} {
            error "timing: no setup path for $group"
        }
        dict set figures setup_wns_${group} [get_property [lindex $worst 0] slack]
        dict set figures setup_tns_${group} $tns
        dict set figures setup_failing_${group} [llength $paths]
        if {$mode eq "shift"} {
            set_mode func
        }
    }

    # HOLD AT SS AND FF
    foreach scene [lsearch -all -inline -regexp $scenes {^(shift_)?(slow|fast)$}] {
        set worst [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]
        dict set figures hold_wns_$scene [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0]
        dict set figures hold_failing_$scene [llength $failing]
    }

    # ENDPOINTS
    # An endpoint without a constraint stops the flow, as it would stop sign-off
    with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
    set handle [open $folder/check_setup.txt w]
    puts $handle $unconstrained
    close $handle

    set handle [open $folder/timing.txt w]
    dict for {name value} $figures {
        puts $handle [format "%s %.1f" $name $value]
    }
    close $handle
    dict for {name value} $figures {
        puts [format "timing: %-24s %10.1f" $name $value]
    }

    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $folder/setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded > $folder/hold_fast.rpt
    report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded > $folder/hold_slow.rpt
    if {"shift_slow" in $scenes} {
        report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded > $folder/hold_shift.rpt
    }

    if {[string trim $unconstrained] ne ""} {
        puts $unconstrained
        error "timing: check_setup reports unconstrained endpoints or other gaps"
    }
}
