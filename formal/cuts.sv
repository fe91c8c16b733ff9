// Ring side and reset synchroniser cut out of equivalence runs.

// The ring interface runs on clk_ring. Its outputs become free inputs shared
// by both designs, so the runs need one clock only.
(* blackbox *)
module ring_if (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        ready
);
endmodule

(* blackbox *)
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);
endmodule
