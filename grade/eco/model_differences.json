[
 {
  "model": "solano_tme_*.lib",
  "pin": "rst_smp_n",
  "related_pin": "clk_*",
  "timing_type": "setup_rising",
  "max_change_ps": 2.5,
  "reason": "the new scan net eco_chain3 and the rewired net7990 run beside clk_free_cap5750, the free-running clk_smp net of u_rst_smp.stage_q[0] and cap_enable_q, and add 0.93 fF of coupling (4.78 to 5.51 fF in all in the SS extraction of the hand-off sessions), so the synchronizer's clock arrives 1.4 ps later with a slew of 28.4 instead of 26.0 ps, which moves the recovery arc of rst_smp_n"
 },
 {
  "model": "solano_tme_*.lib",
  "pin": "scan_in[10]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 2.0,
  "reason": "net4150, between load_slew4150 after scan_in[10] and hold9102 before u_lane[2].u_path.u_bm.expected_b[19], keeps its wire, and the new net eco_clear_done_far beside it adds 0.51 fF of coupling (20.29 to 20.69 fF in all in the SS extraction of the hand-off sessions)"
 },
 {
  "model": "solano_tme_*.lib",
  "pin": "smp_valid",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 2.0,
  "reason": "port_net8066, between port_buffer8643 after smp_valid and u_capture._179_, keeps its wire, and the new scan net eco_chain11_in beside it adds 0.87 fF of coupling (11.73 to 12.12 fF in all in the SS extraction of the hand-off sessions)"
 }
]
