--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -24,10 +24,10 @@
   output logic [14:0]           seed_b,
   output logic [LANES*16-1:0]   lane_offset,
 
-  input  logic [3:0]            flags,
+  input  logic [4:0]            flags,
   input  logic [6:0]            status,
   input  logic [15:0]           sweeps,
-  output logic [3:0]            flag_clear,
+  output logic [4:0]            flag_clear,
   output logic                  clear_request,
   output logic [LANES-1:0]      clear_lane_request,
 
@@ -141,14 +141,14 @@
 
   // COMMAND PULSES
 
-  logic [3:0] flag_clear_q;
+  logic [4:0] flag_clear_q;
   logic clear_request_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       flag_clear_q <= '0;
     end else if (write_access & (access_address == ADDR_FLAGS)) begin
-      flag_clear_q <= access_wdata[3:0];
+      flag_clear_q <= access_wdata[4:0];
     end else begin
       flag_clear_q <= '0;
     end
@@ -186,7 +186,7 @@
     case (access_address)
       ADDR_ID:        read_value = ID_VALUE;
       ADDR_CTRL:      read_value = {30'd0, control_q};
-      ADDR_FLAGS:     read_value = {28'd0, flags};
+      ADDR_FLAGS:     read_value = {27'd0, flags};
       ADDR_STATUS:    read_value = {25'd0, status};
       ADDR_SWEEPS:    read_value = {16'd0, sweeps};
       ADDR_TARGET_A:  read_value = {8'd0, target_a_q};
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -9,10 +9,10 @@
   input  logic             hold,
   input  logic             clear_request,
   input  logic [LANES-1:0] clear_lane_request,
-  input  logic [3:0]       flag_clear,
+  input  logic [4:0]       flag_clear,
   input  logic             request_seen,
   input  logic             ring_active,
-  output logic [3:0]       flags,
+  output logic [4:0]       flags,
   output logic [6:0]       status,
   output logic [15:0]      sweeps,
   output logic             ready,
@@ -57,7 +57,8 @@
   logic [LANES-1:0]       lane_finished_q;
   logic                   clear_waiting_q;
   logic [LANES-1:0]       clear_lanes_q;    // lanes of the waiting clear, then of the starting one
-  logic [3:0]             flags_q;
+  logic                   clear_running_q;  // clear_running one cycle late
+  logic [4:0]             flags_q;
   logic [15:0]            sweeps_q;
   logic [READY_BITS-1:0]  ready_count_q;
   logic                   ready_q;
@@ -70,7 +71,7 @@
   logic                   item_lost_taken;
   logic [LANES-1:0]       lanes_taken;
   logic                   clear_taken;
-  logic [3:0]             flag_clear_taken;
+  logic [4:0]             flag_clear_taken;
 
   logic [1:0]             full;
   logic                   filling;
@@ -79,8 +80,9 @@
   logic                   launch_buffer;
   logic                   finish;
   logic                   clear_launch;
-  logic [3:0]             flags_set;
-  logic [3:0]             flags_next;
+  logic                   clear_ended;
+  logic [4:0]             flags_set;
+  logic [4:0]             flags_next;
 
   // EVENTS FROM GATED REGIONS
   // A pulse from a gated region is counted in the cycle whose closing edge
@@ -93,7 +95,7 @@
   assign item_lost_taken = |(tally_item_lost & {LANES{tally_enable}});
   assign lanes_taken = ({LANES{clear_request}} | clear_lane_request) & {LANES{ring_enable}};
   assign clear_taken = |lanes_taken;
-  assign flag_clear_taken = flag_clear & {4{ring_enable}};
+  assign flag_clear_taken = flag_clear & {5{ring_enable}};
 
   // BUFFER STATES
   for (genvar b = 0; b < 2; b++) begin : g_buffer
@@ -205,9 +207,18 @@
 
   assign clear_lanes = clear_lanes_q;
 
+  // A clear has ended in the first cycle in which STATUS bit 5 reads 0 again,
+  // which also marks the clear that follows each reset. The register needs no
+  // reset, since clear_start and every tally's clearing flag are reset.
+  always_ff @(posedge clk) begin
+    clear_running_q <= clear_running;
+  end
+
+  assign clear_ended = clear_running_q & ~clear_running;
+
   // FLAGS AND STATUS PORTS
   // A flag set in the cycle of its W1C write stays set.
-  assign flags_set = {short_taken, item_lost_taken, lost_taken, finish};
+  assign flags_set = {clear_ended, short_taken, item_lost_taken, lost_taken, finish};
   assign flags_next = flags_set | (flags_q & ~flag_clear_taken);
 
   always_ff @(posedge clk) begin
--- a/rtl/solano_pkg.sv
+++ b/rtl/solano_pkg.sv
@@ -30,7 +30,7 @@
   parameter logic [15:0] ADDR_TALLY = 16'h1000;         // plus 256 * lane + word
 
   // RESET VALUES
-  parameter logic [31:0] ID_VALUE = 32'h5354_0200 | LANES;
+  parameter logic [31:0] ID_VALUE = 32'h5354_0300 | LANES;
   parameter logic [23:0] TARGET_RESET = 24'h0A_1E_28;   // h2, h1, h0 = 10, 30, 40
   parameter logic [7:0] CROSS_TAP_RESET = 8'd8;
   parameter logic [14:0] SEED_A_RESET = 15'h0001;
--- a/rtl/solano_tme.sv
+++ b/rtl/solano_tme.sv
@@ -65,10 +65,10 @@
   logic             hold;
   logic             clear_request;
   logic [LANES-1:0] clear_lane_request;
-  logic [3:0]       flag_clear;
+  logic [4:0]       flag_clear;
   logic             request_seen;
   logic             ring_active;
-  logic [3:0]       flags;
+  logic [4:0]       flags;
   logic [6:0]       status;
   logic [15:0]      sweeps;
   logic             ready;
