--- a/tb/solano_tme_tb.sv
+++ b/tb/solano_tme_tb.sv
@@ -53,13 +53,14 @@
   localparam int CHECKPOINT_SIZE = MODEL_LANES * TALLY_WORDS;
   localparam int RUN_WORDS = 16384;           // configuration, probe words and up to 21 checkpoints
   localparam int PROBE_BASE = 'h20;
-  localparam logic [31:0] ID_BASE = 32'h5354_0200;   // version 2 since release 1.1
+  localparam logic [31:0] ID_BASE = 32'h5354_0300;   // version 3 since release 1.3
 
   // FLAGS AND STATUS FIELDS
   localparam logic [31:0] FLAG_DONE = 32'h1;
   localparam logic [31:0] FLAG_SECTOR_LOST = 32'h2;
   localparam logic [31:0] FLAG_EVENT_LOST = 32'h4;
   localparam logic [31:0] FLAG_SHORT_SECTOR = 32'h8;
+  localparam logic [31:0] FLAG_CLEAR_DONE = 32'h10;
   localparam logic [1:0] BUFFER_EMPTY = 2'd0;
   localparam logic [1:0] BUFFER_FULL = 2'd2;
   localparam logic [1:0] BUFFER_SWEEPING = 2'd3;
@@ -70,8 +71,10 @@
   // CLOCKS
   // clk_ring starts at an odd phase and, at 10 ns against 1.111 ns, slides slowly
   // against clk_smp, so ring edges fall at changing points of the clk_smp cycle.
+  // At 1.000 ns a 10 ns ring holds one phase, and +ring_period_ns sets another
+  // period (see the phase_sweep run).
   real smp_period = 1.111;
-  localparam real RING_PERIOD = 10.0;
+  real ring_period = 10.0;
   localparam real RING_PHASE = 3.71;
 
   longint smp_edges = 0;
@@ -81,9 +84,17 @@
     forever #(smp_period / 2.0) clk_smp = ~clk_smp;
   end
 
+  // The halves are whole picoseconds, so that an odd period such as 10.007 ns
+  // is not rounded to an even one.
   initial begin
+    real ring_high;
+    void'($value$plusargs("ring_period_ns=%f", ring_period));
+    ring_high = $floor(ring_period * 500.0) / 1000.0;
     #(RING_PHASE);
-    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
+    forever begin
+      #(ring_period - ring_high) clk_ring = 1'b1;
+      #(ring_high) clk_ring = 1'b0;
+    end
   end
 
   always @(posedge clk_smp) begin
@@ -408,7 +419,7 @@
     end
     reg_write(ADDR_CTRL, 32'h3);
     expect_reg(ADDR_SWEEPS, 32'd4, "SWEEPS");
-    expect_flags(32'h0, "after four sweeps");
+    expect_flags(FLAG_CLEAR_DONE, "after four sweeps");
     check_tallies(0, EVERY_WORD, "workload");
   endtask
 
@@ -420,7 +431,7 @@
     drive_sector("clean", WORDS, 0, 0);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "clean sweep");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "clean sweep");
     expect_reg(ADDR_SWEEPS, 32'd1, "SWEEPS");
     check_tallies(0, EVERY_WORD, "prbs_clean");
   endtask
@@ -437,8 +448,8 @@
     for (int lane = 0; lane < lanes; lane++) begin
       expect_reg(ADDR_LANE_OFFSET + 16'(lane), 32'h0, {context_text, ": LANE_OFFSET"});
     end
-    expect_flags(32'h0, context_text);
     wait_clear_over();
+    expect_flags(FLAG_CLEAR_DONE, context_text);
     expect_status(BUFFER_EMPTY, BUFFER_EMPTY, 1'b0, context_text);
   endtask
 
@@ -454,12 +465,12 @@
     rst_smp_n = 1'b0;
     ring_frame(8'h51, OP_WRITE, 16'h0001, 32'h1234_5678, 8, 1'b1, status, reply);
     @(negedge clk_ring);
-    #(RING_PERIOD - 0.5);
+    #(ring_period - 0.5);
     rst_smp_n = 1'b1;
     released = $realtime;
     for (int tries = 0; tries < MAX_TRIES; tries++) begin
       ring_frame(NODE_ID, OP_READ, ADDR_ID, 32'h0, 8, 1'b1, status, reply);
-      taken = stream_start + 1.5 * RING_PERIOD;
+      taken = stream_start + 1.5 * ring_period;
       if (tries == 0 && status != NOT_READY) begin
         fail($sformatf("read in the first ring cycle after a clk_smp reset answered %s", status_name(status)));
       end
@@ -499,7 +510,7 @@
       for (int tries = 0; tries < MAX_TRIES; tries++) begin
         ring_frame(NODE_ID, OP_READ, ADDR_ID, 32'h0, 8, 1'b1, status, reply);
         if (status == ACCEPTED) begin
-          taken = stream_start + 1.5 * RING_PERIOD;
+          taken = stream_start + 1.5 * ring_period;
           shortest = taken - released < shortest ? taken - released : shortest;
           break;
         end
@@ -507,7 +518,7 @@
       poll_result(status, reply);
     end
     $display("earliest access accepted %0.2f ns after a clk_smp reset ended", shortest);
-    if (shortest < (RESET_RELEASE + READY_DELAY) * smp_period + RING_PERIOD) begin
+    if (shortest < (RESET_RELEASE + READY_DELAY) * smp_period + ring_period) begin
       fail($sformatf("access accepted %0.2f ns after a clk_smp reset ended, before ready can be high",
                      shortest));
     end
@@ -813,14 +824,14 @@
       end
     join
     idle_smp(20);
-    expect_flags(32'h0, "sector under way when capture was enabled");
+    expect_flags(FLAG_CLEAR_DONE, "sector under way when capture was enabled");
     expect_status(BUFFER_EMPTY, BUFFER_EMPTY, 1'b0, "sector under way when capture was enabled");
 
     idle_smp(40);
     drive_sector("first", WORDS, 37, 8);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "sector after idle cycles");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "sector after idle cycles");
     check_tallies(0, EVERY_WORD, "sector after idle cycles");
   endtask
 
@@ -834,12 +845,12 @@
     // short sector
     drive_sector("noisy1", 300, 0, 0);
     idle_smp(20);
-    expect_flags(FLAG_SHORT_SECTOR, "short sector");
+    expect_flags(FLAG_SHORT_SECTOR | FLAG_CLEAR_DONE, "short sector");
     expect_status(BUFFER_EMPTY, BUFFER_EMPTY, 1'b0, "short sector");
     reg_write(ADDR_FLAGS, 32'h0);
-    expect_flags(FLAG_SHORT_SECTOR, "FLAGS written with 0");
+    expect_flags(FLAG_SHORT_SECTOR | FLAG_CLEAR_DONE, "FLAGS written with 0");
     clear_flags(FLAG_SHORT_SECTOR);
-    expect_flags(32'h0, "FLAGS.short_sector cleared");
+    expect_flags(FLAG_CLEAR_DONE, "FLAGS.short_sector cleared");
     expect_reg(ADDR_SWEEPS, 32'd0, "SWEEPS after a short sector");
 
     // A full sector into the freed buffer, with a clear requested late in it
@@ -854,7 +865,7 @@
     wait_done(3 * SWEEP_LIMIT, done_at);
     $display("sweep behind a clear done %0d cycles after the last word", done_at - last_word_edge);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "sector after a short one");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "sector after a short one");
     check_tallies(0, COUNTED_WORDS, "sector after a short one");
     clear_flags(FLAG_DONE);
 
@@ -865,7 +876,7 @@
     drive_sector("heavy", WORDS, 0, 0);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE | FLAG_EVENT_LOST, "heavy sector");
+    expect_flags(FLAG_DONE | FLAG_EVENT_LOST | FLAG_CLEAR_DONE, "heavy sector");
     check_tallies(1, AT_MOST, "heavy sector");
     for (int lane = 0; lane < lanes; lane++) begin
       int total;
@@ -881,7 +892,7 @@
       end
     end
     clear_flags(FLAG_EVENT_LOST | FLAG_DONE);
-    expect_flags(32'h0, "FLAGS.event_lost cleared");
+    expect_flags(FLAG_CLEAR_DONE, "FLAGS.event_lost cleared");
     expect_reg(ADDR_SWEEPS, 32'd2, "SWEEPS after the heavy sector");
   endtask
 
@@ -970,13 +981,13 @@
     drive_sector("noisy2", WORDS, 0, 0);
     idle_smp(20);
     expect_status(BUFFER_FULL, BUFFER_FULL, 1'b0, "hold with both buffers full");
-    expect_flags(32'h0, "both buffers full");
+    expect_flags(FLAG_CLEAR_DONE, "both buffers full");
     drive_sector("noisy3", WORDS, 0, 0);
     idle_smp(20);
-    expect_flags(FLAG_SECTOR_LOST, "third sector while held");
+    expect_flags(FLAG_SECTOR_LOST | FLAG_CLEAR_DONE, "third sector while held");
     expect_status(BUFFER_FULL, BUFFER_FULL, 1'b0, "third sector while held");
     scan_flag_collision();
-    expect_flags(FLAG_SECTOR_LOST, "after the W1C scan");
+    expect_flags(FLAG_SECTOR_LOST | FLAG_CLEAR_DONE, "after the W1C scan");
 
     // the host reads and clears while the sweep waits
     reg_read(ADDR_TALLY + 16'd5, data);
@@ -1017,9 +1028,9 @@
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
     check_tallies(2, COUNTED_WORDS, "sector after the deferred clear");
-    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST, "after the last sweep");
+    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST | FLAG_CLEAR_DONE, "after the last sweep");
     clear_flags(FLAG_SECTOR_LOST | FLAG_DONE);
-    expect_flags(32'h0, "flags cleared");
+    expect_flags(FLAG_CLEAR_DONE, "flags cleared");
 
     // of two full buffers, B filled first goes first
     reg_write(ADDR_CTRL, 32'h1);
@@ -1066,7 +1077,7 @@
       fail($sformatf("first sweep ended at %0d, outside the lost sector (%0d to %0d)",
                      done_edge, gate_rise_edge, gate_fall_edge));
     end
-    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST, "lost sector");
+    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST | FLAG_CLEAR_DONE, "lost sector");
     expect_status(BUFFER_EMPTY, BUFFER_SWEEPING, 1'b1, "after the lost sector");
     clear_flags(FLAG_DONE);
     wait_done(3 * SWEEP_LIMIT, done_at);
@@ -1076,7 +1087,7 @@
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
     expect_reg(ADDR_SWEEPS, 32'd3, "SWEEPS");
-    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST, "three sweeps");
+    expect_flags(FLAG_DONE | FLAG_SECTOR_LOST | FLAG_CLEAR_DONE, "three sweeps");
     check_tallies(0, COUNTED_WORDS, "three sweeps around a lost sector");
   endtask
 
@@ -1112,7 +1123,7 @@
 
     // register map and masks
     expect_reg(ADDR_ID, ID_BASE | lanes, "ID");
-    expect_reg(ADDR_FLAGS, 32'h0, "FLAGS");
+    expect_reg(ADDR_FLAGS, FLAG_CLEAR_DONE, "FLAGS");
     expect_reg(ADDR_STATUS, 32'h0, "STATUS");
     expect_reg(ADDR_COMMAND, 32'h0, "COMMAND");
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
@@ -1253,14 +1264,14 @@
     drive_sector("rmw", WORDS, 0, 0);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "first sweep");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "first sweep");
     check_tallies(0, EVERY_WORD, "first sweep");
     clear_flags(FLAG_DONE);
     reg_write(ADDR_CTRL, 32'h1);
     drive_sector("rmw", WORDS, 0, 0);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "second sweep");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "second sweep");
     expect_reg(ADDR_SWEEPS, 32'd2, "SWEEPS");
     check_tallies(1, COUNTED_WORDS, "two sweeps");
   endtask
@@ -1275,7 +1286,7 @@
     drive_sector("bursts", WORDS, 0, 0);
     wait_done(3 * SWEEP_LIMIT, done_at);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_flags(FLAG_DONE, "bursts");
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "bursts");
     check_tallies(0, EVERY_WORD, "bursts");
   endtask
 
@@ -1414,7 +1425,7 @@
     end
     check_tallies(10, EVERY_WORD, "a sweep after the last clear");
     expect_reg(ADDR_SWEEPS, 32'd10, "SWEEPS");
-    expect_flags(32'h0, "after the lane clears");
+    expect_flags(FLAG_CLEAR_DONE, "after the lane clears");
   endtask
 
   // RUN: LANE_CLEAR_COLLIDE
@@ -1444,7 +1455,7 @@
       wait_done(3 * SWEEP_LIMIT, done_at);
     end
     done_time = $realtime;
-    #(FIRST_ACCESS_DELAY + (step % 18 / 9) * RING_PERIOD);
+    #(FIRST_ACCESS_DELAY + (step % 18 / 9) * ring_period);
     read_now(ADDR_TALLY + 16'(lane * 'h100 + word), "read at the end of a lane clear", data);
     if (data !== expected) begin
       fail($sformatf("step %0d: tally lane %0d word %0d read %0d at the end of a clear of lane 0, expected %0d",
@@ -1523,7 +1534,7 @@
     sweep_sector("noisy4");
     sweep_with_requests("noisy1", '{lane_bit(0)}, "lane 0", done_time);
     write_then_read(ADDR_COMMAND, lane_bit(1), ADDR_STATUS, WRITE_READ_GAP, status, reply);
-    taken = stream_start + (8 + WRITE_READ_GAP + 1.5) * RING_PERIOD - done_time;
+    taken = stream_start + (8 + WRITE_READ_GAP + 1.5) * ring_period - done_time;
     if (status != ACCEPTED) begin
       fail($sformatf("STATUS read %0d bytes behind a write answered %s", WRITE_READ_GAP, status_name(status)));
     end
@@ -1569,7 +1580,7 @@
       wait_clear_over();
     end
     check_tallies(7, EVERY_WORD, "after the reads at the end of lane clears");
-    expect_flags(32'h0, "after the collisions");
+    expect_flags(FLAG_CLEAR_DONE, "after the collisions");
   endtask
 
   // RUN: LANE_CLEAR_RESET
@@ -1632,6 +1643,558 @@
     expect_reg(ADDR_SWEEPS, 32'd4, "SWEEPS after the ring resets");
   endtask
 
+  // CLEAR_DONE (release 1.3)
+  // FLAGS bit 4 is set at the edge that ends the first cycle in which STATUS bit 5
+  // reads 0 again after a clear ran. A clear that waits for a sweep starts at the
+  // edge after the one at which stat_done rises and keeps bit 5 high for 257
+  // cycles, so its end sets the flag 259 cycles after stat_done rises. A clear
+  // waiting behind it starts at that edge and sets the flag 258 cycles later.
+  localparam int CLEAR_DONE_AFTER_SWEEP = 259;
+  localparam int SECOND_CLEAR_DONE = CLEAR_DONE_AFTER_SWEEP + 258;
+  localparam int SCAN_FIRST_GAP = 7;          // idle bytes between the write and the read frame
+  localparam int SCAN_GAPS = 2;
+  localparam int FIRST_FRAME_AFTER_RING_RESET = 12;
+  localparam real SERVED_AFTER_SMP_RESET = 150.0;
+
+  // Whole clk_smp cycles per ring period, so that shifting a sector by 0 to this
+  // many cycles moves the end of the sweep across every cycle of a ring period.
+  function automatic int ring_shifts();
+    return int'($ceil(ring_period / smp_period));
+  endfunction
+
+  function automatic bit ring_in_whole_cycles();
+    real ratio;
+    ratio = ring_period / smp_period;
+    return ratio - $floor(ratio + 0.5) < 0.0001 && ratio - $floor(ratio + 0.5) > -0.0001;
+  endfunction
+
+  // One sweep of noisy2 with a clear of lane 0 waiting behind it. When stat_done
+  // rises, a write of COMMAND (a second request, or 0 for none) and, gap idle
+  // bytes behind it, a read go out in one stream. Returns the read and its frame's
+  // start in clk_smp cycles after the edge at which stat_done rose.
+  task automatic read_at_clear_end(input int shift, input int gap, input logic [31:0] second,
+                                   input logic [15:0] address, output int key, output logic [31:0] data);
+    longint done_at;
+    realtime done_edge;
+    logic [3:0] status;
+    idle_smp(shift);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    done_edge = $realtime - smp_period / 2.0;
+    write_then_read(ADDR_COMMAND, second, address, gap, status, data);
+    key = int'((stream_start + (8 + gap) * ring_period - done_edge) / smp_period);
+    if (status != ACCEPTED) begin
+      fail($sformatf("read of %04h behind a COMMAND write answered %s", address, status_name(status)));
+      data = 'x;
+    end else begin
+      poll_result(status, data);
+      if (status != DONE) begin
+        fail($sformatf("read of %04h at the end of a clear ended %s", address, status_name(status)));
+      end
+    end
+    wait_clear_over();
+    clear_flags(FLAG_DONE | FLAG_CLEAR_DONE);
+  endtask
+
+  // Reads of STATUS and of FLAGS, each from its own sweep, step one clk_smp cycle
+  // at a time across the end of a clear of lane 0. Reads of both registers are
+  // taken at the same point of their access, so the first read that sees
+  // clear_done must come exactly one cycle after the first that sees STATUS bit 5
+  // low. With a second clear waiting, bit 5 is low for exactly one cycle, bit 6
+  // is still high in it, and clear_done stays set while the second clear runs.
+  // The first scan reads at every shift and gap and keeps which of them gives
+  // each distance from stat_done. Later scans read only the distances from two
+  // before the end of the first clear to three after it, since a clear that
+  // waits does not move the end of the one that runs.
+  int scan_shift_at [int];
+  int scan_gap_at [int];
+  int scan_end_key = 0;
+
+  task automatic scan_clear_end(input logic [31:0] second, input string context_text);
+    logic [31:0] status_at [int];
+    logic [31:0] flags_at [int];
+    logic [31:0] data;
+    logic [31:0] expected;
+    int key;
+    int first_key;
+    int last_key;
+    int gap_key;
+    bit waits;
+    bit narrow;
+    waits = second != 0;
+    narrow = scan_shift_at.num() != 0;
+    if (!ring_in_whole_cycles()) begin
+      fail($sformatf("%s: reads are ordered by their distance from stat_done, which needs whole clk_smp periods in a ring period (%0.3f ns against %0.3f ns)",
+                     context_text, ring_period, smp_period));
+      return;
+    end
+    reg_write(ADDR_CTRL, 32'h1);
+    if (!narrow) begin
+      for (int gap = SCAN_FIRST_GAP; gap < SCAN_FIRST_GAP + SCAN_GAPS; gap++) begin
+        for (int shift = 0; shift < ring_shifts(); shift++) begin
+          read_at_clear_end(shift, gap, second, ADDR_STATUS, key, data);
+          status_at[key] = data;
+          scan_shift_at[key] = shift;
+          scan_gap_at[key] = gap;
+          read_at_clear_end(shift, gap, second, ADDR_FLAGS, key, data);
+          flags_at[key] = data;
+        end
+      end
+    end else begin
+      for (int distance = scan_end_key - 2; distance <= scan_end_key + 3; distance++) begin
+        if (scan_shift_at.exists(distance)) begin
+          read_at_clear_end(scan_shift_at[distance], scan_gap_at[distance], second, ADDR_STATUS, key, data);
+          status_at[key] = data;
+          read_at_clear_end(scan_shift_at[distance], scan_gap_at[distance], second, ADDR_FLAGS, key, data);
+          flags_at[key] = data;
+        end
+      end
+    end
+    reg_write(ADDR_CTRL, 32'h3);
+
+    // the first STATUS read with bit 5 low
+    void'(status_at.first(first_key));
+    void'(status_at.last(last_key));
+    gap_key = first_key;
+    foreach (status_at[k]) begin
+      if (status_at[k][STATUS_CLEAR_RUNNING] === 1'b0) begin
+        gap_key = k;
+        break;
+      end
+    end
+    if (gap_key <= first_key || gap_key >= last_key || !flags_at.exists(gap_key) || !flags_at.exists(gap_key + 1)) begin
+      fail($sformatf("%s: the reads (%0d to %0d cycles after stat_done) do not straddle the end of the clear",
+                     context_text, first_key, last_key));
+      return;
+    end
+    if (narrow && gap_key != scan_end_key) begin
+      fail($sformatf("%s: STATUS bit 5 first low at %0d cycles after stat_done, at %0d with no clear waiting",
+                     context_text, gap_key, scan_end_key));
+    end
+    scan_end_key = gap_key;
+    foreach (status_at[k]) begin
+      expected = {25'b0, waits && k <= gap_key, waits ? k != gap_key : k < gap_key, 5'b0};
+      if ((status_at[k] & 32'h7F) !== expected) begin
+        fail($sformatf("%s: STATUS %08h in a read %0d cycles after stat_done, expected %08h",
+                       context_text, status_at[k], k, expected));
+      end
+    end
+    foreach (flags_at[k]) begin
+      expected = FLAG_DONE | (k > gap_key ? FLAG_CLEAR_DONE : 32'h0);
+      if (flags_at[k] !== expected) begin
+        fail($sformatf("%s: FLAGS %08h in a read %0d cycles after stat_done, STATUS bit 5 first low at %0d",
+                       context_text, flags_at[k], k, gap_key));
+      end
+    end
+    $display("%s: reads %0d to %0d cycles after stat_done, STATUS bit 5 first low at %0d",
+             context_text, first_key, last_key, gap_key);
+  endtask
+
+  // A W1C write of bits 0 and 4 a set time after stat_done. Bit 0 falls on
+  // stat_done at the edge at which the write clears, and bit 4 falls at the same
+  // edge, so the edge count from stat_done rising to falling says where the W1C
+  // met the end of the clear. Returns that count and bit 4 once the clear is over.
+  task automatic w1c_at_clear_end(input int shift, input real delay, output int landed, output bit kept);
+    longint done_at;
+    longint fell_at;
+    logic [31:0] data;
+    idle_smp(shift);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    fell_at = 0;
+    fork
+      begin
+        #(delay);
+        access_now(OP_WRITE, ADDR_FLAGS, FLAG_DONE | FLAG_CLEAR_DONE, "W1C at the end of a clear", data);
+      end
+      begin
+        for (int cycles = 0; cycles < 2000 && stat_done !== 1'b0; cycles++) begin
+          @(negedge clk_smp);
+        end
+        fell_at = smp_edges;
+      end
+    join
+    landed = int'(fell_at - done_at);
+    wait_clear_over();
+    reg_read(ADDR_FLAGS, data);
+    if ((data & ~FLAG_CLEAR_DONE) !== 32'h0) begin
+      fail($sformatf("FLAGS %08h after a W1C of bits 0 and 4 landed %0d cycles after stat_done", data, landed));
+    end
+    kept = data[4];
+    clear_flags(FLAG_CLEAR_DONE);
+  endtask
+
+  // The W1C lands over about 20 cycles around the edge at which the clear sets
+  // the flag. It leaves the flag set when it lands at that edge or before, and
+  // cleared when it lands later.
+  task automatic scan_w1c_at_clear_end();
+    int landed;
+    int latency;
+    int offset;
+    int earliest;
+    int latest;
+    bit kept;
+    bit at_edge;
+    bit after_edge;
+    reg_write(ADDR_CTRL, 32'h1);
+    w1c_at_clear_end(0, 0.0, landed, kept);
+    latency = landed;
+    if (!kept) begin
+      fail($sformatf("W1C %0d cycles after stat_done, long before the clear ended, left clear_done clear", landed));
+    end
+    at_edge = 1'b0;
+    after_edge = 1'b0;
+    earliest = SWEEP_LIMIT;
+    latest = 0;
+    for (int step = 0; step < 2 * ring_shifts(); step++) begin
+      offset = CLEAR_DONE_AFTER_SWEEP - latency - 5 + step / ring_shifts() * 10;
+      w1c_at_clear_end(step % ring_shifts(), offset * smp_period, landed, kept);
+      earliest = landed < earliest ? landed : earliest;
+      latest = landed > latest ? landed : latest;
+      at_edge |= landed == CLEAR_DONE_AFTER_SWEEP;
+      after_edge |= landed == CLEAR_DONE_AFTER_SWEEP + 1;
+      if (kept !== (landed <= CLEAR_DONE_AFTER_SWEEP)) begin
+        fail($sformatf("W1C of clear_done %0d cycles after stat_done left it %s, the clear sets it at %0d",
+                       landed, kept ? "set" : "clear", CLEAR_DONE_AFTER_SWEEP));
+      end
+    end
+    reg_write(ADDR_CTRL, 32'h3);
+    $display("W1C of clear_done landed %0d to %0d cycles after stat_done, the clear sets it at %0d",
+             earliest, latest, CLEAR_DONE_AFTER_SWEEP);
+    if (!at_edge || !after_edge) begin
+      fail("no W1C landed at the edge at which the clear sets clear_done, or at the next edge");
+    end
+  endtask
+
+  // A second clear written as the first starts, and a W1C of bits 0 and 4 sent
+  // 200 cycles after stat_done, so that it lands between the two ends. The
+  // second end sets the flag again.
+  task automatic w1c_between_clears(input logic [31:0] second, input string context_text);
+    longint done_at;
+    longint fell_at;
+    realtime done_edge;
+    logic [3:0] status;
+    logic [31:0] reply;
+    int landed;
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    done_edge = $realtime - smp_period / 2.0;
+    ring_frame(NODE_ID, OP_WRITE, ADDR_COMMAND, second, 8, 1'b1, status, reply);
+    if (status != ACCEPTED) begin
+      fail($sformatf("%s: COMMAND write as the first clear starts answered %s", context_text, status_name(status)));
+    end
+    while ($realtime < done_edge + 200.0 * smp_period) begin
+      @(negedge clk_ring);
+    end
+    fell_at = 0;
+    fork
+      begin
+        start_access(OP_WRITE, ADDR_FLAGS, FLAG_DONE | FLAG_CLEAR_DONE);
+        poll_result(status, reply);
+        if (status != DONE) begin
+          fail($sformatf("%s: W1C between the clears ended %s", context_text, status_name(status)));
+        end
+      end
+      begin
+        for (int cycles = 0; cycles < 2000 && stat_done !== 1'b0; cycles++) begin
+          @(negedge clk_smp);
+        end
+        fell_at = smp_edges;
+      end
+    join
+    landed = int'(fell_at - done_at);
+    if (landed <= CLEAR_DONE_AFTER_SWEEP || landed >= SECOND_CLEAR_DONE) begin
+      fail($sformatf("%s: W1C landed %0d cycles after stat_done, not between the ends of the two clears",
+                     context_text, landed));
+    end
+    wait_clear_over();
+    reg_write(ADDR_CTRL, 32'h3);
+    expect_flags(FLAG_CLEAR_DONE, {context_text, ": after the second clear"});
+    clear_flags(FLAG_CLEAR_DONE);
+  endtask
+
+  // RUN: CLEAR_DONE
+  // clear_done after every kind of clear, its W1C, and the end of a clear met by
+  // a read, by a W1C and by a second clear that waits.
+  task automatic run_clear_done();
+    logic [31:0] commands [5];
+    logic [31:0] cleared_count;
+    logic [31:0] data;
+    commands = '{CLEAR_ALL, 32'h2, 32'h4, 32'h8, 32'hE};
+    start_up("lane_clear");
+    wait_clear_over();
+    expect_reg(ADDR_ID, 32'h5354_0303, "ID of release 1.3 with three lanes");
+    expect_flags(FLAG_CLEAR_DONE, "after the clear that follows the reset");
+
+    // W1C: only a 1 in bit 4 clears it
+    reg_write(ADDR_FLAGS, 32'hF);
+    expect_flags(FLAG_CLEAR_DONE, "FLAGS written with bits 0 to 3");
+    reg_write(ADDR_FLAGS, 32'h0);
+    expect_flags(FLAG_CLEAR_DONE, "FLAGS written with 0");
+    clear_flags(FLAG_CLEAR_DONE);
+    expect_flags(32'h0, "clear_done cleared");
+
+    // every clear sets it, a COMMAND write without a lane runs none
+    foreach (commands[i]) begin
+      reg_write(ADDR_COMMAND, commands[i]);
+      wait_clear_over();
+      expect_flags(FLAG_CLEAR_DONE, $sformatf("after a clear by COMMAND %0h", commands[i]));
+      clear_flags(FLAG_CLEAR_DONE);
+    end
+    reg_write(ADDR_COMMAND, 32'h0);
+    reg_write(ADDR_COMMAND, 32'hFFFF_FFF0);
+    idle_smp(400);
+    expect_flags(32'h0, "after COMMAND writes without a lane");
+
+    // a W1C of bit 4 leaves done
+    sweep_sector("noisy1");
+    reg_write(ADDR_COMMAND, lane_bit(1));
+    wait_clear_over();
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy3", WORDS, 0, 0);
+    begin
+      longint done_at;
+      wait_done(3 * SWEEP_LIMIT, done_at);
+    end
+    reg_write(ADDR_CTRL, 32'h3);
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "sweep after a lane clear");
+    reg_write(ADDR_FLAGS, FLAG_CLEAR_DONE);
+    expect_flags(FLAG_DONE, "W1C of bit 4 alone");
+    clear_flags(FLAG_DONE);
+
+    // the end of a clear, alone and with a second clear waiting
+    scan_clear_end(32'h0, "clear of lane 0 behind a sweep");
+    scan_clear_end(lane_bit(1), "clear of lane 1 behind a clear of lane 0");
+    scan_clear_end(CLEAR_ALL, "COMMAND.clear behind a clear of lane 0");
+    scan_w1c_at_clear_end();
+    w1c_between_clears(lane_bit(1), "clear of lane 1 behind a clear of lane 0");
+    reg_read(ADDR_TALLY + 16'('h200 + busiest_word(2)), cleared_count);
+    w1c_between_clears(CLEAR_ALL, "COMMAND.clear behind a clear of lane 0");
+    reg_read(ADDR_TALLY + 16'('h200 + busiest_word(2)), data);
+    if (cleared_count == 32'h0 || data !== 32'h0) begin
+      fail($sformatf("tally lane 2 word %0d read %0d before and %0d after COMMAND.clear behind a lane clear",
+                     busiest_word(2), cleared_count, data));
+    end
+    expect_flags(32'h0, "after the collisions");
+  endtask
+
+  // RUN: CLEAR_DONE_RESET
+  // Each domain's reset alone in a clear, and a FLAGS read in the first frame
+  // that the interface lets through after each reset ends.
+
+  // Retries from the first ring cycle after rst_smp_n rises until the read is
+  // taken, which must happen within 150 ns. The clear that follows the reset has
+  // not ended then, so FLAGS reads 0.
+  task automatic first_flags_after_smp_reset(input realtime released, input string context_text);
+    logic [3:0] status;
+    logic [31:0] reply;
+    realtime taken;
+    for (int tries = 0; tries < MAX_TRIES; tries++) begin
+      ring_frame(NODE_ID, OP_READ, ADDR_FLAGS, 32'h0, 8, 1'b1, status, reply);
+      if (status != NOT_READY) begin
+        break;
+      end
+    end
+    taken = stream_start + 1.5 * ring_period - released;
+    if (status != ACCEPTED) begin
+      fail($sformatf("%s: first FLAGS read after the reset answered %s", context_text, status_name(status)));
+      return;
+    end
+    $display("%s: first FLAGS read taken %0.1f ns after rst_smp_n rose", context_text, taken);
+    if (taken > SERVED_AFTER_SMP_RESET) begin
+      fail($sformatf("%s: first FLAGS read taken %0.1f ns after the reset", context_text, taken));
+    end
+    poll_result(status, reply);
+    if (status != DONE || reply !== 32'h0) begin
+      fail($sformatf("%s: first FLAGS read, taken %0.1f ns after the reset, ended %s with %08h",
+                     context_text, taken, status_name(status), reply));
+    end
+  endtask
+
+  // The read's first byte arrives 12 ring cycles after rst_ring_n rises, the
+  // earliest that is handled normally. Returns the time at which the ring side
+  // has taken its last byte.
+  task automatic flags_after_ring_reset(input int cycles, input logic [31:0] expected, input string context_text,
+                                        output realtime last_byte);
+    logic [3:0] status;
+    logic [31:0] reply;
+    pulse_ring_reset(cycles);
+    repeat (FIRST_FRAME_AFTER_RING_RESET - 1) @(negedge clk_ring);
+    ring_frame(NODE_ID, OP_READ, ADDR_FLAGS, 32'h0, 8, 1'b1, status, reply);
+    last_byte = stream_start + 7.5 * ring_period;
+    if (status != ACCEPTED) begin
+      fail($sformatf("%s: FLAGS read 12 ring cycles after the reset answered %s", context_text, status_name(status)));
+      return;
+    end
+    poll_result(status, reply);
+    if (status != DONE || reply !== expected) begin
+      fail($sformatf("%s: FLAGS read 12 ring cycles after the reset ended %s with %08h, expected %08h",
+                     context_text, status_name(status), reply, expected));
+    end
+  endtask
+
+  task automatic run_clear_done_reset();
+    longint done_at;
+    realtime done_edge;
+    realtime released;
+    realtime last_byte;
+    start_up("lane_clear");
+    wait_clear_over();
+    reg_write(ADDR_CTRL, 32'h1);
+
+    // clk_smp reset in a clear of every lane, with done and clear_done set
+    drive_sector("noisy1", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, CLEAR_ALL);
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    #(100.0 * smp_period);
+    rst_smp_n = 1'b0;
+    #(20.0);
+    rst_smp_n = 1'b1;
+    released = $realtime;
+    first_flags_after_smp_reset(released, "clk_smp reset in a clear");
+    wait_clear_over();
+    expect_flags(FLAG_CLEAR_DONE, "clk_smp reset in a clear: the clear after the reset");
+
+    // clk_smp reset while a lane clear waits behind a sweep
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(1));
+    expect_clear_status(1'b1, 1'b0, 1'b1, -1, "lane clear before a clk_smp reset");
+    rst_smp_n = 1'b0;
+    #(20.0);
+    rst_smp_n = 1'b1;
+    released = $realtime;
+    first_flags_after_smp_reset(released, "clk_smp reset while a lane clear waits");
+    wait_clear_over();
+    expect_flags(FLAG_CLEAR_DONE, "clk_smp reset while a lane clear waits: the clear after the reset");
+
+    // clk_ring reset in a clear of lane 2: the clear ends and sets the flag
+    clear_flags(FLAG_CLEAR_DONE);
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy3", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(2));
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    done_edge = $realtime - smp_period / 2.0;
+    #(30.0);
+    flags_after_ring_reset(4, FLAG_DONE | FLAG_CLEAR_DONE, "clk_ring reset in a lane clear", last_byte);
+    if (last_byte < done_edge + CLEAR_DONE_AFTER_SWEEP * smp_period) begin
+      fail($sformatf("read after the ring reset ended %0.1f ns after stat_done, before the clear could end",
+                     last_byte - done_edge));
+    end
+    clear_flags(FLAG_DONE | FLAG_CLEAR_DONE);
+
+    // clk_ring reset while a clear of lane 0 waits: the flag stays clear until it ends
+    drive_sector("noisy4", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    flags_after_ring_reset(3, 32'h0, "clk_ring reset while a lane clear waits", last_byte);
+    if (stat_done !== 1'b0) begin
+      fail("the sweep ended before the read after the ring reset, so the clear may have run");
+    end
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    wait_clear_over();
+    reg_write(ADDR_CTRL, 32'h3);
+    expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, "lane clear that waited through a ring reset");
+  endtask
+
+  // RUN: PHASE_SWEEP
+  // Made with +ring_period_ns=10.007 at clk_smp 1.000 ns. At the 1 ps resolution
+  // 10,007 ps and 1,000 ps have no common factor, so each ring edge falls 7 ps
+  // later in the clk_smp cycle than the one before, and 1,000 ring cycles visit
+  // every phase. Sweeps, lane clears, tally reads in them and clear_done run over
+  // at least PHASE_SWEEP_CYCLES ring cycles, and the run fails unless every
+  // phase was seen.
+  localparam int PHASE_SWEEP_CYCLES = 2000;
+  localparam int PHASE_ROUNDS = 3;
+
+  // The tally word of a lane with the highest count after one sweep of noisy1.
+  function automatic int busiest_word(input int lane);
+    int best;
+    best = 0;
+    for (int word = 1; word < TALLY_WORDS; word++) begin
+      if (expected_count(0, lane, word) > expected_count(0, lane, best)) begin
+        best = word;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic run_phase_sweep();
+    longint first_edge;
+    longint done_at;
+    logic [31:0] data;
+    int lane;
+    int other;
+    int period_ps;
+    realtime smp_rise;
+    bit phase_watch;
+    bit phase_seen [int];
+    start_up("lane_clear");
+    wait_clear_over();
+
+    // the phase of every ring edge in the clk_smp cycle, in ps from its rising edge
+    @(posedge clk_smp);
+    smp_rise = $realtime;
+    @(posedge clk_smp);
+    period_ps = int'(($realtime - smp_rise) * 1000.0);
+    smp_rise = $realtime;
+    phase_watch = 1'b1;
+    fork
+      while (phase_watch) begin
+        @(posedge clk_ring);
+        phase_seen[int'(($realtime - smp_rise) * 1000.0) % period_ps] = 1'b1;
+      end
+    join_none
+    first_edge = ring_edges;
+    for (int round = 0; round < PHASE_ROUNDS || ring_edges - first_edge < PHASE_SWEEP_CYCLES; round++) begin
+      lane = round % lanes;
+      other = (round + 1) % lanes;
+      clear_flags(FLAG_CLEAR_DONE);
+
+      // a clear of one lane waits behind a sweep of noisy1 on cleared tallies
+      reg_write(ADDR_CTRL, 32'h1);
+      drive_sector("noisy1", WORDS, 0, 0);
+      reg_write(ADDR_COMMAND, lane_bit(lane));
+      reg_read(ADDR_FLAGS, data);
+      if (stat_done !== 1'b0 || data !== 32'h0) begin
+        fail($sformatf("round %0d: FLAGS %08h while a lane clear waits, stat_done %b", round, data, stat_done));
+      end
+      expect_clear_status(1'b1, 1'b0, 1'b1, -1, $sformatf("round %0d: lane clear behind a sweep", round));
+      wait_done(3 * SWEEP_LIMIT, done_at);
+
+      // tally reads as the clear starts
+      read_now(ADDR_TALLY + 16'(lane * 'h100 + busiest_word(lane)), "read of the lane in its clear", data);
+      if (data !== 32'h0) begin
+        fail($sformatf("round %0d: tally lane %0d read %0d in its clear", round, lane, data));
+      end
+      read_now(ADDR_TALLY + 16'(other * 'h100 + busiest_word(other)), "read of another lane", data);
+      if (data !== expected_count(0, other, busiest_word(other))) begin
+        fail($sformatf("round %0d: tally lane %0d read %0d in a clear of lane %0d, expected %0d", round,
+                       other, data, lane, expected_count(0, other, busiest_word(other))));
+      end
+      wait_clear_over();
+      reg_write(ADDR_CTRL, 32'h3);
+      expect_flags(FLAG_DONE | FLAG_CLEAR_DONE, $sformatf("round %0d: after the lane clear", round));
+      clear_flags(FLAG_DONE | FLAG_CLEAR_DONE);
+      expect_flags(32'h0, $sformatf("round %0d: flags cleared", round));
+
+      // a clear of every lane under hold
+      reg_write(ADDR_COMMAND, CLEAR_ALL);
+      wait_clear_over();
+      expect_flags(FLAG_CLEAR_DONE, $sformatf("round %0d: after COMMAND.clear", round));
+      expect_reg(ADDR_TALLY + 16'(other * 'h100 + busiest_word(other)), 32'h0, "tally after COMMAND.clear");
+    end
+    phase_watch = 1'b0;
+    $display("phase sweep: %0d ring cycles, %0d of %0d clk_smp phases (1 ps) seen by ring edges",
+             ring_edges - first_edge, phase_seen.num(), period_ps);
+    if (phase_seen.num() != period_ps) begin
+      fail($sformatf("ring edges met %0d of the %0d phases of clk_smp", phase_seen.num(), period_ps));
+    end
+  endtask
+
   // MAIN
   initial begin : watchdog
     real limit_us;
@@ -1650,7 +2213,7 @@
       fail("no +test=NAME given");
       finish_bench();
     end
-    $display("run %s, clk_smp %0.3f ns, clk_ring %0.1f ns", test_name, smp_period, RING_PERIOD);
+    $display("run %s, clk_smp %0.3f ns, clk_ring %0.3f ns", test_name, smp_period, ring_period);
     // +test=A,B runs A and then B in one process, each from its own start-up,
     // and passes only if both pass.
     begin
@@ -1683,6 +2246,9 @@
           "lane_clear": run_lane_clear();
           "lane_clear_collide": run_lane_clear_collide();
           "lane_clear_reset": run_lane_clear_reset();
+          "clear_done": run_clear_done();
+          "clear_done_reset": run_clear_done_reset();
+          "phase_sweep": run_phase_sweep();
           default: fail($sformatf("unknown run %s", names[i]));
         endcase
       end
--- a/tb/four_state.sv
+++ b/tb/four_state.sv
@@ -108,9 +108,8 @@
     expect_idle("after reset");
     reg_read(ADDR_ID, id);
     lanes = $isunknown(id[7:0]) ? 2 : int'(id[7:0]);
-    expect_known(ADDR_ID, 32'h5354_0200 | 32'(lanes), "ID");
+    expect_known(ADDR_ID, 32'h5354_0300 | 32'(lanes), "ID");
     expect_known(ADDR_CTRL, 32'h0, "CTRL");
-    expect_known(ADDR_FLAGS, 32'h0, "FLAGS");
     for (int polls = 0; polls < 100; polls++) begin
       reg_read(ADDR_STATUS, status);
       if (status[6:5] === 2'b00) begin
@@ -118,6 +117,8 @@
       end
     end
     expect_known(ADDR_STATUS, 32'h0, "STATUS");
+    // the clear after the reset has set clear_done
+    expect_known(ADDR_FLAGS, 32'h10, "FLAGS");
     expect_known(ADDR_COMMAND, 32'h0, "COMMAND");
     expect_known(ADDR_SWEEPS, 32'h0, "SWEEPS");
     expect_known(ADDR_TARGET_A, 32'h000A_1E28, "TARGET_A");
