{
  "registers": {
    "spare_ring_flop_0": "u_regs.flag_clear_q[4]$_DFF_P_",
    "spare_seq_flop_0": "u_seq.clear_running_q$_DFF_P_",
    "spare_seq_flop_1": "u_seq.flags_q[4]$_DFF_P_"
  },
  "cells": {
    "spare_ring_ao22_0": {"A1": "u_regs._0139_", "A2": "u_regs._0203_", "B1": "u_regs._0139_", "B2": "u_regs._0203_",
                          "Y": "eco_flag_clear_d"},
    "spare_ring_flop_0": {"D": "eco_flag_clear_d", "QN": "eco_flag_clear_n"},
    "spare_ring_nand2_0": {"A": "u_regs._0099_", "B": "u_regs._0201_", "Y": "eco_flags_read_n"},
    "spare_ring_oai21_0": {"A1": "eco_flags_read_n", "A2": "eco_clear_done_far", "B": "u_regs._0387_", "Y": "eco_rdata4_d"},
    "spare_ring_nand2_1": {"A": "u_regs._0099_", "B": "u_regs._0213_", "Y": "eco_id_read_n"},
    "spare_ring_nand2_2": {"A": "u_regs._0410_", "B": "eco_id_read_n", "Y": "eco_rdata8_d"},
    "spare_seq_inverter_0": {"A": "net3873", "Y": "eco_clear_running"},
    "spare_seq_flop_0": {"D": "eco_clear_running", "QN": "eco_clear_running_n"},
    "spare_seq_nor2_0": {"A": "eco_clear_running_n", "B": "eco_clear_running", "Y": "eco_clear_ended"},
    "spare_seq_nor2_1": {"A": "eco_flag_clear_n", "B": "_0513_", "Y": "eco_clear_taken"},
    "spare_seq_nor2_2": {"A": "eco_clear_done_n", "B": "eco_clear_taken", "Y": "eco_clear_done_kept"},
    "spare_seq_ao22_0": {"A1": "eco_clear_ended", "A2": "net2427", "B1": "eco_clear_done_kept", "B2": "net2427",
                         "Y": "eco_clear_done_d"},
    "spare_seq_flop_1": {"D": "eco_clear_done_d", "QN": "eco_clear_done_n"},
    "spare_seq_buffer_0": {"A": "eco_clear_done_n", "Y": "eco_clear_done_far"},
    "spare_seq_inverter_1": {"A": "eco_clear_running_n", "Y": "eco_chain3_n"},
    "spare_seq_inverter_2": {"A": "eco_chain3_n", "Y": "eco_chain3"},
    "spare_lane1_buffer_0": {"A": "net8737", "Y": "eco_chain11_in"}
  },
  "ends": {
    "u_regs.rdata_q[4]$_DFFE_PP_": {"D": "eco_rdata4_d"},
    "u_regs.rdata_q[8]$_DFFE_PP_": {"D": "eco_rdata8_d"}
  },
  "scan": [
    {"flop": "spare_seq_flop_0", "chain": 3, "after": "hold8567", "enable": "net408", "out": "eco_chain3"},
    {"flop": "spare_seq_flop_1", "chain": 11, "after": "hold9314", "enable": "net408", "in": "eco_chain11_in",
     "out": "eco_clear_done_far"},
    {"flop": "spare_ring_flop_0", "chain": 10, "after": "hold9111", "enable": "net349"}
  ],
  "proofs": [
    {"net": "u_regs._0099_", "synthesized": "u_regs._0197_", "inverted": true,
     "meaning": "a read that loads the read value (no write, no tally answer)"},
    {"net": "u_regs._0201_", "address": 2, "meaning": "FLAGS decode"},
    {"net": "u_regs._0213_", "address": 0, "meaning": "ID decode"},
    {"net": "net3873", "synthesized": "u_seq._059_", "inverted": true, "meaning": "no clear running"},
    {"net": "net2427", "synthesized": "_0483_", "meaning": "clk_smp reset released"}
  ]
}
