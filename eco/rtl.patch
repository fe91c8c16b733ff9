--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,6 +29,7 @@
   input  logic [15:0]           sweeps,
   output logic [3:0]            flag_clear,
   output logic                  clear_request,
+  output logic [LANES-1:0]      clear_lane_request,
 
   output logic [LANES-1:0]      tally_read_request,
   output logic [7:0]            tally_read_address,
@@ -161,8 +162,21 @@
     end
   end
 
+  // Bits 1 to 3 of COMMAND clear lanes 0 to 2, and a lane that is not built
+  // takes no bit.
+  logic [LANES-1:0] clear_lane_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_lane_q <= '0;
+    end else begin
+      clear_lane_q <= {LANES{write_access & (access_address == ADDR_COMMAND)}} & access_wdata[LANES:1];
+    end
+  end
+
   assign flag_clear = flag_clear_q;
   assign clear_request = clear_request_q;
+  assign clear_lane_request = clear_lane_q;
 
   // REGISTER READ
 
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -8,6 +8,7 @@
   input  logic             capture_en,
   input  logic             hold,
   input  logic             clear_request,
+  input  logic [LANES-1:0] clear_lane_request,
   input  logic [3:0]       flag_clear,
   input  logic             request_seen,
   input  logic             ring_active,
@@ -29,6 +30,7 @@
   input  logic [LANES-1:0] lane_done,
 
   output logic             clear_start,
+  output logic [LANES-1:0] clear_lanes,
   input  logic [LANES-1:0] tally_busy,
   input  logic [LANES-1:0] tally_clearing,
   input  logic [LANES-1:0] tally_item_lost,
@@ -54,6 +56,7 @@
   logic                   sweep_running_q;
   logic [LANES-1:0]       lane_finished_q;
   logic                   clear_waiting_q;
+  logic [LANES-1:0]       clear_lanes_q;    // lanes of the waiting clear, then of the starting one
   logic [3:0]             flags_q;
   logic [15:0]            sweeps_q;
   logic [READY_BITS-1:0]  ready_count_q;
@@ -65,6 +68,7 @@
   logic                   short_taken;
   logic [LANES-1:0]       done_taken;
   logic                   item_lost_taken;
+  logic [LANES-1:0]       lanes_taken;
   logic                   clear_taken;
   logic [3:0]             flag_clear_taken;
 
@@ -87,7 +91,8 @@
   assign short_taken = sector_short & cap_enable;
   assign done_taken = lane_done & lane_enable;
   assign item_lost_taken = |(tally_item_lost & {LANES{tally_enable}});
-  assign clear_taken = clear_request & ring_enable;
+  assign lanes_taken = ({LANES{clear_request}} | clear_lane_request) & {LANES{ring_enable}};
+  assign clear_taken = |lanes_taken;
   assign flag_clear_taken = flag_clear & {4{ring_enable}};
 
   // BUFFER STATES
@@ -171,8 +176,9 @@
   assign sweeps = sweeps_q;
 
   // TALLY CLEAR
-  // A clear is owed after every reset and waits for a running sweep to end.
-  // A request while one waits adds nothing, one while a clear runs queues.
+  // A clear of every lane is owed after every reset, and a clear waits for a
+  // running sweep to end. A request while one waits adds its lanes, up to the
+  // edge that starts it; one while a clear runs queues.
   assign clear_launch = clear_waiting_q & ~sweep_running_q & ~clear_running;
 
   always_ff @(posedge clk) begin
@@ -185,6 +191,20 @@
     end
   end
 
+  // The lanes are kept as a mask beside the waiting flag, so that the sweep
+  // launch and the status bits see the same one-bit flag as before lane clears.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_lanes_q <= '1;
+    end else if (clear_start) begin
+      clear_lanes_q <= lanes_taken;
+    end else begin
+      clear_lanes_q <= clear_lanes_q | lanes_taken;
+    end
+  end
+
+  assign clear_lanes = clear_lanes_q;
+
   // FLAGS AND STATUS PORTS
   // A flag set in the cycle of its W1C write stays set.
   assign flags_set = {short_taken, item_lost_taken, lost_taken, finish};
--- a/rtl/solano_pkg.sv
+++ b/rtl/solano_pkg.sv
@@ -30,7 +30,7 @@
   parameter logic [15:0] ADDR_TALLY = 16'h1000;         // plus 256 * lane + word
 
   // RESET VALUES
-  parameter logic [31:0] ID_VALUE = 32'h5354_0100 | LANES;
+  parameter logic [31:0] ID_VALUE = 32'h5354_0200 | LANES;
   parameter logic [23:0] TARGET_RESET = 24'h0A_1E_28;   // h2, h1, h0 = 10, 30, 40
   parameter logic [7:0] CROSS_TAP_RESET = 8'd8;
   parameter logic [14:0] SEED_A_RESET = 15'h0001;
--- a/rtl/solano_tme.sv
+++ b/rtl/solano_tme.sv
@@ -64,6 +64,7 @@
   logic             capture_en;
   logic             hold;
   logic             clear_request;
+  logic [LANES-1:0] clear_lane_request;
   logic [3:0]       flag_clear;
   logic             request_seen;
   logic             ring_active;
@@ -85,6 +86,7 @@
   logic [LANES-1:0] lane_done;
 
   logic             clear_start;
+  logic [LANES-1:0] clear_lanes;
   logic [LANES-1:0] tally_busy;
   logic [LANES-1:0] tally_clearing;
   logic [LANES-1:0] tally_item_lost;
@@ -105,6 +107,7 @@
     .capture_en         (capture_en),
     .hold               (hold),
     .clear_request      (clear_request),
+    .clear_lane_request (clear_lane_request),
     .flag_clear         (flag_clear),
     .request_seen       (request_seen),
     .ring_active        (ring_active),
@@ -123,6 +126,7 @@
     .lane_busy          (lane_busy),
     .lane_done          (lane_done),
     .clear_start        (clear_start),
+    .clear_lanes        (clear_lanes),
     .tally_busy         (tally_busy),
     .tally_clearing     (tally_clearing),
     .tally_item_lost    (tally_item_lost),
@@ -278,6 +282,7 @@
     .sweeps             (sweeps),
     .flag_clear         (flag_clear),
     .clear_request      (clear_request),
+    .clear_lane_request (clear_lane_request),
     .tally_read_request (tally_read_request),
     .tally_read_address (tally_read_address),
     .tally_read_done    (tally_read_done),
@@ -394,6 +399,7 @@
       .event_b_valid (event_b_valid[i]),
       .event_b_bin   (event_b_bin[i]),
       .clear_start   (clear_start),
+      .clear_select  (clear_lanes[i]),
       .clearing      (tally_clearing[i]),
       .busy          (tally_busy[i]),
       .item_lost     (tally_item_lost[i]),
--- a/rtl/tally.sv
+++ b/rtl/tally.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]  event_b_bin,
 
   input  logic        clear_start,
+  input  logic        clear_select,       // this lane is among those that the clear starting now clears
   output logic        clearing,
   output logic        busy,
   output logic        item_lost,
@@ -185,12 +186,14 @@
   assign busy = margin_valid | event_a_valid | event_b_valid | filled_q[0] | update_valid_q | write_valid_q;
 
   // CLEAR
+  // Every lane pauses its ring read for the start cycle of any clear, and
+  // only the selected lanes then clear.
   always_ff @(posedge clk) begin
     if (rst) begin
       clearing <= 1'b0;
       clear_address_q <= '0;
     end else if (clear_start) begin
-      clearing <= 1'b1;
+      clearing <= clear_select;
       clear_address_q <= '0;
     end else if (clear_now) begin
       clear_address_q <= clear_address_q + 8'd1;
