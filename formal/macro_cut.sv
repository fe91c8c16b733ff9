// Proof model of the SRAM macros, cut at their pins for equivalence runs.

// CUT POINTS
// Inputs of a cut are compared between the two designs and outputs are
// shared, so both read the same word when they access alike.
(* blackbox *)
module macro_cut_64 (
  input  logic        access_toggle,
  input  logic [72:0] access_word,
  output logic [63:0] read_word,
  output logic [63:0] unknown_word
);
endmodule

(* blackbox *)
module macro_cut_32 (
  input  logic        access_toggle,
  input  logic [40:0] access_word,
  output logic [31:0] read_word,
  output logic [31:0] unknown_word
);
endmodule

// BUFFER MACRO
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic        access_toggle;     // flips at every clocked access
  logic [72:0] access_word;       // last access, write data only on a write
  logic [63:0] read_word;
  logic [63:0] unknown_word;

  always_ff @(posedge clk) begin
    access_toggle <= access_toggle ^ ce_in;
    if (ce_in) begin
      access_word <= {we_in, addr_in, wd_in & {64{we_in}}};
    end
  end

  // The old word on an access, anything on a clock edge without one.
  always_ff @(posedge clk) begin
    rd_out <= ce_in ? read_word : unknown_word;
  end

  macro_cut_64 u_cut (
    .access_toggle (access_toggle),
    .access_word   (access_word),
    .read_word     (read_word),
    .unknown_word  (unknown_word)
  );

endmodule

// TALLY MACRO
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic        access_toggle;
  logic [40:0] access_word;
  logic [31:0] read_word;
  logic [31:0] unknown_word;

  always_ff @(posedge clk) begin
    access_toggle <= access_toggle ^ ce_in;
    if (ce_in) begin
      access_word <= {we_in, addr_in, wd_in & {32{we_in}}};
    end
  end

  always_ff @(posedge clk) begin
    rd_out <= ce_in ? read_word : unknown_word;
  end

  macro_cut_32 u_cut (
    .access_toggle (access_toggle),
    .access_word   (access_word),
    .read_word     (read_word),
    .unknown_word  (unknown_word)
  );

endmodule
