{
  "added_registers": [
    "u_regs.clear_lane_q[0]$_DFF_P_",
    "u_regs.clear_lane_q[1]$_DFF_P_",
    "u_regs.clear_lane_q[2]$_DFF_P_",
    "u_seq.clear_lanes_q[0]$_DFF_P_",
    "u_seq.clear_lanes_q[1]$_DFF_P_",
    "u_seq.clear_lanes_q[2]$_DFF_P_"
  ],
  "changed_ends": [
    {"instance": "u_regs.rdata_q[8]$_DFFE_PP_", "pin": "D", "reason": "ID version 1 becomes 2, bit 8 of the read value"},
    {"instance": "u_regs.rdata_q[9]$_DFFE_PP_", "pin": "D", "reason": "ID version 1 becomes 2, bit 9 of the read value"}
  ]
}
