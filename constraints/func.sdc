source /opt/signoff/sdc.tcl

# CLOCKS
# The 1 GHz grade sets CLK_SMP_PERIOD to 1000 in the environment.
set clk_smp_period 1111
if {[info exists ::env(CLK_SMP_PERIOD)]} {
    set clk_smp_period $::env(CLK_SMP_PERIOD)
}
create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 35 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# MODE
# Functional mode holds scan_en low, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, which stands in for SS and FF with
# twice the margin of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SAMPLE AND STATUS PORTS
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -max 440 [get_ports {smp_data[*] smp_valid smp_gate}]
set_input_delay {*}$smp_outside -min 0 [get_ports {smp_data[*] smp_valid smp_gate}]
set_output_delay {*}$smp_outside -max 550 [get_ports {stat_done stat_overflow}]
set_output_delay {*}$smp_outside -min 0 [get_ports {stat_done stat_overflow}]

# RING PORTS
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN PORTS
# Scan data only moves in shift mode, but once the chains are stitched the
# chain ends are timed here too, with a fifth of their clock's period. Chain 15
# holds the clk_ring flops, the other chains only clk_smp flops.
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay {*}$smp_outside -max 220 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$smp_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$smp_outside -max 220 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$smp_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asserted asynchronously and released through reset_sync, so
# the ports are bounded to the synchroniser flops and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_smp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_ring_n}]

# RING CROSSING
# Synthesis keeps the unit hierarchy, whose levels it joins with a slash. The
# flat netlist of the layout joins them with a dot.
if {![info exists unit_separator]} {
    set unit_separator .
}
proc crossing_pins {unit register pin} {
    get_pins [join [list {*}$unit $register*] $::unit_separator]/$pin
}

# The ring side raises the request from its own register, and the clk_smp side
# reads it only through the first flop of u_request_sync.
set_max_delay 1000 -ignore_clock_latency -from [crossing_pins u_ring request_q CLK] \
    -to [crossing_pins {u_xing u_request_sync} capture_q D]
set_false_path -hold -from [crossing_pins u_ring request_q CLK] \
    -to [crossing_pins {u_xing u_request_sync} capture_q D]

# Direction, address and write data are held by the ring side from before the
# request rises until the synchronised acknowledge falls. The clk_smp side
# loads them only in the cycle that takes the synchronised request, so the
# bound only has to keep them ahead of the request.
foreach register {write_q address_q wdata_q} {
    set_max_delay 1000 -ignore_clock_latency -from [crossing_pins u_ring $register CLK] \
        -to [crossing_pins u_xing $register D]
    set_false_path -hold -from [crossing_pins u_ring $register CLK] \
        -to [crossing_pins u_xing $register D]
}

# Acknowledge and ready are levels, which the ring side reads only through the
# first flops of u_ack_sync and u_ready_sync.
set_max_delay 1000 -ignore_clock_latency -from [crossing_pins u_xing ack_q CLK] \
    -to [crossing_pins {u_ring u_ack_sync} capture_q D]
set_false_path -hold -from [crossing_pins u_xing ack_q CLK] \
    -to [crossing_pins {u_ring u_ack_sync} capture_q D]
set_max_delay 1000 -ignore_clock_latency -from [crossing_pins u_xing ready_q CLK] \
    -to [crossing_pins {u_ring u_ready_sync} capture_q D]
set_false_path -hold -from [crossing_pins u_xing ready_q CLK] \
    -to [crossing_pins {u_ring u_ready_sync} capture_q D]

# The read word is held from before the acknowledge rises until the request
# falls, and the ring side loads it when the synchronised acknowledge rises.
set_max_delay 1000 -ignore_clock_latency -from [crossing_pins u_xing rdata_q CLK] \
    -to [crossing_pins u_ring result_data_q D]
set_false_path -hold -from [crossing_pins u_xing rdata_q CLK] \
    -to [crossing_pins u_ring result_data_q D]
