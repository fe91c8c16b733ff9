[
 {
  "model": "solano_tme_*.lib",
  "pin": "scan_in[12]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 2.5,
  "reason": "net3512, between scan_in[12] and u_lane[2].u_path.u_surv.survivor_a[408], keeps its wire, and wires that the incremental route moved beside it add 0.35 fF of coupling (9.68 to 10.03 fF in the SS extraction of the hand-off sessions)"
 },
 {
  "model": "solano_tme_*.lib",
  "pin": "scan_in[8]",
  "related_pin": "clk_*",
  "timing_type": "*_rising",
  "max_change_ps": 1.0,
  "reason": "net3323, net3518 and net3519, between scan_in[8] and u_lane[2].u_path.u_bm.metric[389], keep their wires, and wires that the incremental route moved beside them add 0.20 fF of coupling in all (0.12 fF of it on net3323, in the SS extraction of the hand-off sessions)"
 }
]
