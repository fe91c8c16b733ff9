// Enable model of the integrated clock gate for equivalence runs.

// Yosys turns a flop clocked by CLK AND a flop output into an enable flop
// whose enable is that flop's input. The flop here stands for the latch of
// the cell, so each gated flop takes ENA as it was just before the edge,
// which is what the latch holds because ENA comes from a flop on the ungated
// clk_smp. The runs are for mode func, where scan_en is 0 and SE plays no
// part.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_ff @(posedge CLK) begin
    enable_held <= ENA;
  end

  assign GCLK = CLK & enable_held;

endmodule
