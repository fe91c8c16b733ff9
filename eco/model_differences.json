[
 {
  "model": "solano_tme_*.lib",
  "pin": "scan_in[12]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 3.5,
  "reason": "net3512, between scan_in[12] and u_lane[2].u_path.u_surv.survivor_a[408], keeps its wire, and a wire that the incremental route moved beside it adds 0.56 fF of coupling (9.68 to 10.24 fF in the SS extraction of the hand-off sessions)"
 },
 {
  "model": "solano_tme_*.lib",
  "pin": "scan_in[8]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 0.9,
  "reason": "net3323, between scan_in[8] and u_lane[2].u_path.u_bm.metric[389], keeps its wire, and a wire that the incremental route moved beside it adds 0.12 fF of coupling in the SS extraction of the hand-off sessions"
 },
 {
  "model": "solano_tme_*.lib",
  "pin": "smp_data[55]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 0.9,
  "reason": "the port net smp_data[55] keeps its wire, and a wire that the incremental route moved beside it adds 1.62 fF of coupling (4.70 to 6.32 fF in the SS extraction of the hand-off sessions)"
 }
]
