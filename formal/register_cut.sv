// Register file cut out of difference traces, so its outputs change freely.
(* blackbox *)
module reg_file
  import solano_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  input  logic                  access_cancel,
  output logic                  access_done,
  output logic [31:0]           access_rdata,
  output logic                  capture_en,
  output logic                  hold,
  output logic [23:0]           target_a,
  output logic [23:0]           target_b,
  output logic [7:0]            cross_tap,
  output logic [14:0]           seed_a,
  output logic [14:0]           seed_b,
  output logic [LANES*16-1:0]   lane_offset,
  input  logic [3:0]            flags,
  input  logic [6:0]            status,
  input  logic [15:0]           sweeps,
  output logic [3:0]            flag_clear,
  output logic                  clear_request,
  output logic [LANES-1:0]      tally_read_request,
  output logic [7:0]            tally_read_address,
  input  logic [LANES-1:0]      tally_read_done,
  input  logic [LANES*32-1:0]   tally_read_data,
  output logic                  active
);
endmodule
