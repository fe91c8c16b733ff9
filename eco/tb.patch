--- a/tb/solano_tme_tb.sv
+++ b/tb/solano_tme_tb.sv
@@ -51,6 +51,9 @@
   localparam int RESET_RELEASE = 6;           // clk_smp cycles from the port to the logic
   localparam int CHECKPOINT_BASE = 'h100;
   localparam int CHECKPOINT_SIZE = MODEL_LANES * TALLY_WORDS;
+  localparam int RUN_WORDS = 16384;           // configuration, probe words and up to 21 checkpoints
+  localparam int PROBE_BASE = 'h20;
+  localparam logic [31:0] ID_BASE = 32'h5354_0200;   // version 2 since release 1.1
 
   // FLAGS AND STATUS FIELDS
   localparam logic [31:0] FLAG_DONE = 32'h1;
@@ -90,12 +93,12 @@
   // VECTORS
   string cases = "tests/cases";
   string test_name = "";
-  logic [31:0] run_words [0:4095];
+  logic [31:0] run_words [0:RUN_WORDS-1];
   logic [63:0] sector_words [0:WORDS-1];
   int lanes = 0;
 
   task automatic load_run(input string name);
-    for (int i = 0; i < 4096; i++) begin
+    for (int i = 0; i < RUN_WORDS; i++) begin
       run_words[i] = '0;
     end
     $readmemh({cases, "/", name, ".hex"}, run_words);
@@ -315,7 +318,7 @@
     expect_idle("after start-up");
     reg_read(ADDR_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'h5354_01 || !(lanes inside {2, 3})) begin
+    if (id[31:8] !== ID_BASE[31:8] || !(lanes inside {2, 3})) begin
       fail($sformatf("ID reads %08h", id));
       lanes = 2;
     end
@@ -468,7 +471,7 @@
       end
     end
     poll_result(status, reply);
-    if (status != DONE || reply !== (32'h5354_0100 | lanes)) begin
+    if (status != DONE || reply !== (ID_BASE | lanes)) begin
       fail($sformatf("first read after a clk_smp reset ended %s with %08h", status_name(status), reply));
     end
   endtask
@@ -791,7 +794,7 @@
                read ? "reads" : "writes", pulse_outcomes[read][0], pulse_outcomes[read][1],
                pulse_outcomes[read][2], pulse_outcomes[read][3]);
     end
-    expect_reg(ADDR_ID, 32'h5354_0100 | lanes, "ID after the pulses");
+    expect_reg(ADDR_ID, ID_BASE | lanes, "ID after the pulses");
   endtask
 
   // RUN: IDLE_SECTOR
@@ -1108,7 +1111,7 @@
     wait_clear_over();
 
     // register map and masks
-    expect_reg(ADDR_ID, 32'h5354_0100 | lanes, "ID");
+    expect_reg(ADDR_ID, ID_BASE | lanes, "ID");
     expect_reg(ADDR_FLAGS, 32'h0, "FLAGS");
     expect_reg(ADDR_STATUS, 32'h0, "STATUS");
     expect_reg(ADDR_COMMAND, 32'h0, "COMMAND");
@@ -1131,7 +1134,7 @@
       expect_reg(ADDR_LANE_OFFSET + 16'(lane), 32'h0000_FFFF, "LANE_OFFSET mask");
     end
     reg_write(ADDR_ID, 32'h0);
-    expect_reg(ADDR_ID, 32'h5354_0100 | lanes, "ID after a write");
+    expect_reg(ADDR_ID, ID_BASE | lanes, "ID after a write");
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_SWEEPS, 32'hFFFF_FFFF);
     expect_reg(ADDR_SWEEPS, 32'h0, "SWEEPS after a write");
@@ -1276,6 +1279,359 @@
     check_tallies(0, EVERY_WORD, "bursts");
   endtask
 
+  // LANE CLEARS (release 1.1)
+  // COMMAND bits 1 to 3 clear lane 0 to 2 alone. The runs follow the scripts of
+  // model/generate.py step by step, and their checkpoints hold the model's
+  // counts after each step that a check reads.
+  localparam logic [31:0] CLEAR_ALL = 32'h1;
+  localparam logic [31:0] STATUS_CLEAR_BITS = 32'h70;   // sweep running, clear running, clear waiting
+
+  function automatic logic [31:0] lane_bit(input int lane);
+    return 32'h2 << lane;
+  endfunction
+
+  function automatic logic [31:0] probe(input int slot);
+    return run_words[PROBE_BASE + slot];
+  endfunction
+
+  // One sector swept with capture on and hold off, then hold set again.
+  task automatic sweep_sector(input string name);
+    longint done_at;
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector(name, WORDS, 0, 0);
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    reg_write(ADDR_CTRL, 32'h3);
+    clear_flags(FLAG_DONE);
+  endtask
+
+  // STATUS bits 4 to 6 (sweep running, clear running, clear waiting), and the
+  // buffer fields unless buffers is negative.
+  task automatic expect_clear_status(input bit sweeping, input bit running, input bit waiting,
+                                     input int buffers, input string context_text);
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    read_status(status);
+    expected = {25'b0, waiting, running, sweeping, buffers < 0 ? 4'h0 : 4'(buffers)};
+    mask = buffers < 0 ? STATUS_CLEAR_BITS : 32'h7F;
+    if ((status & mask) !== expected) begin
+      fail($sformatf("%s: STATUS %08h, expected %02h in bits %02h", context_text, status, expected, mask));
+    end
+  endtask
+
+  // An access started in the ring cycle that follows the call, with no retry, so
+  // that it meets the clk_smp side at a known point. Nothing may be outstanding.
+  task automatic access_now(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
+                            input string context_text, output logic [31:0] reply);
+    logic [3:0] status;
+    ring_frame(NODE_ID, op, address, data, 8, 1'b1, status, reply);
+    if (status != ACCEPTED) begin
+      fail($sformatf("%s: access to %04h answered %s", context_text, address, status_name(status)));
+      reply = 'x;
+      return;
+    end
+    poll_result(status, reply);
+    if (status != DONE) begin
+      fail($sformatf("%s: access to %04h ended %s", context_text, address, status_name(status)));
+    end
+  endtask
+
+  // A write and, gap idle bytes behind it, a read in one stream, so that the read
+  // is taken as soon as the write has ended. Returns the read's status.
+  localparam int WRITE_READ_GAP = 6;
+
+  task automatic write_then_read(input logic [15:0] write_address, input logic [31:0] write_data,
+                                 input logic [15:0] read_address, input int gap,
+                                 output logic [3:0] read_status, output logic [31:0] reply);
+    logic [7:0] read_frame [8];
+    build_frame(NODE_ID, {6'b0, OP_READ}, read_address, 32'h0, 8);
+    for (int k = 0; k < 8; k++) begin
+      read_frame[k] = tx_data[k];
+    end
+    build_frame(NODE_ID, {6'b0, OP_WRITE}, write_address, write_data, 8);
+    for (int k = 0; k < 8; k++) begin
+      tx_frame[8 + gap + k] = 1'b1;
+      tx_data[8 + gap + k] = read_frame[k];
+    end
+    ring_stream(16 + gap);
+    if (rx_data[1][7:4] !== ACCEPTED) begin
+      fail($sformatf("write to %04h ahead of a read answered %s", write_address, status_name(rx_data[1][7:4])));
+    end
+    read_status = rx_data[9 + gap][7:4];
+    reply = '0;
+  endtask
+
+  task automatic read_now(input logic [15:0] address, input string context_text, output logic [31:0] data);
+    access_now(OP_READ, address, 32'h0, context_text, data);
+  endtask
+
+  // A sweep of the sector with lane clears written while it runs. Returns with
+  // stat_done just risen, so the waiting clear starts within three cycles.
+  task automatic sweep_with_requests(input string name, input logic [31:0] values [$], input string context_text,
+                                     output realtime done_time);
+    longint done_at;
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector(name, WORDS, 0, 0);
+    foreach (values[i]) begin
+      reg_write(ADDR_COMMAND, values[i]);
+    end
+    expect_clear_status(1'b1, 1'b0, 1'b1, BUFFER_SWEEPING, {context_text, ": lane clear behind the sweep"});
+    wait_done(3 * SWEEP_LIMIT, done_at);
+    done_time = $realtime;
+  endtask
+
+  task automatic settle_after_sweep();
+    reg_write(ADDR_CTRL, 32'h3);
+    clear_flags(FLAG_DONE);
+    wait_clear_over();
+  endtask
+
+  // RUN: LANE_CLEAR
+  // Each lane clear alone, every combination of the three bits, COMMAND.clear
+  // and COMMAND.clear with lane bits, each written with the block idle and hold
+  // set, on tallies that sweeps have filled. Every word is checked against the
+  // model: the cleared lanes read 0, the others keep their counts.
+  task automatic run_lane_clear();
+    logic [31:0] combinations [9];
+    combinations = '{32'h2, 32'h4, 32'h8, 32'h6, 32'hA, 32'hC, 32'hE, 32'h1, 32'hB};
+    start_up("lane_clear");
+    wait_clear_over();
+    sweep_sector("noisy1");
+    check_tallies(0, EVERY_WORD, "filled by a sweep");
+
+    // COMMAND written 0 or with unlisted bits alone clears nothing
+    reg_write(ADDR_COMMAND, 32'h0);
+    reg_write(ADDR_COMMAND, 32'hFFFF_FFF0);
+    expect_reg(ADDR_COMMAND, 32'h0, "COMMAND");
+
+    for (int i = 0; i < 9; i++) begin
+      idle_smp(40);   // the tally's clock gate shuts
+      reg_write(ADDR_COMMAND, combinations[i]);
+      wait_clear_over();
+      expect_clear_status(1'b0, 1'b0, 1'b0, -1, $sformatf("after COMMAND %0h", combinations[i]));
+      check_tallies(1 + i, EVERY_WORD, $sformatf("after COMMAND %0h under hold", combinations[i]));
+      sweep_sector($sformatf("noisy%0d", (i + 1) % 4 + 1));
+    end
+    check_tallies(10, EVERY_WORD, "a sweep after the last clear");
+    expect_reg(ADDR_SWEEPS, 32'd10, "SWEEPS");
+    expect_flags(32'h0, "after the lane clears");
+  endtask
+
+  // RUN: LANE_CLEAR_COLLIDE
+  // The first cycle after a lane clear ends: each step shifts the sweep, and with
+  // it the clear that waits behind it, by one clk_smp cycle against the ring, so
+  // reads started a fixed time after stat_done meet each cycle from about eight
+  // before the end of the clear to eight after. The first 18 steps read the
+  // cleared lane, the next 18 another lane.
+  localparam real FIRST_ACCESS_DELAY = 177.0;   // ns from stat_done to the read's frame
+  localparam int FIRST_ACCESS_STEPS = 36;
+
+  task automatic first_access_after_clear(input int step);
+    realtime done_time;
+    logic [31:0] data;
+    logic [31:0] expected;
+    int lane;
+    int word;
+    lane = step / 18;
+    word = int'(probe(4 + 2 * lane));
+    expected = lane == 0 ? 32'h0 : probe(7);
+    reg_write(ADDR_CTRL, 32'h1);
+    idle_smp(step % 9);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    begin
+      longint done_at;
+      wait_done(3 * SWEEP_LIMIT, done_at);
+    end
+    done_time = $realtime;
+    #(FIRST_ACCESS_DELAY + (step % 18 / 9) * RING_PERIOD);
+    read_now(ADDR_TALLY + 16'(lane * 'h100 + word), "read at the end of a lane clear", data);
+    if (data !== expected) begin
+      fail($sformatf("step %0d: tally lane %0d word %0d read %0d at the end of a clear of lane 0, expected %0d",
+                     step, lane, word, data, expected));
+    end
+    settle_after_sweep();
+  endtask
+
+  task automatic run_lane_clear_collide();
+    realtime done_time;
+    realtime taken;
+    logic [31:0] data;
+    logic [3:0] status;
+    logic [31:0] reply;
+    start_up("lane_clear_collide");
+    wait_clear_over();
+    sweep_sector("noisy1");
+
+    // A lane clear during a sweep waits (bit 6) with buffer B full behind the
+    // sweep. When the sweep ends the clear runs and no sweep starts until it is
+    // over; then buffer B's sweep starts and both clear bits return to 0.
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy2", WORDS, 0, 0);
+    idle_smp(40);
+    drive_sector("noisy3", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(0));
+    expect_clear_status(1'b1, 1'b0, 1'b1, {BUFFER_FULL, BUFFER_SWEEPING}, "lane clear during a sweep");
+    begin
+      longint done_at;
+      wait_done(3 * SWEEP_LIMIT, done_at);
+    end
+    read_now(ADDR_STATUS, "STATUS as the sweep ends", data);
+    if ((data & 32'h7F) !== {25'b0, 3'b010, BUFFER_FULL, BUFFER_EMPTY}) begin
+      fail($sformatf("lane clear after its sweep, buffer B full: STATUS %08h, expected clear running and no sweep", data));
+    end
+    clear_flags(FLAG_DONE);
+    begin
+      longint done_at;
+      wait_done(3 * SWEEP_LIMIT, done_at);
+    end
+    settle_after_sweep();
+    expect_clear_status(1'b0, 1'b0, 1'b0, {BUFFER_EMPTY, BUFFER_EMPTY}, "after the sweep behind a lane clear");
+    expect_reg(ADDR_SWEEPS, 32'd3, "SWEEPS after a lane clear between two sweeps");
+    check_tallies(0, EVERY_WORD, "lane 0 cleared between two sweeps");
+
+    // requests while a clear waits join it, a lane that waits gains nothing
+    sweep_with_requests("noisy4", '{lane_bit(0), lane_bit(0), lane_bit(1)}, "lanes 0, 0 and 1", done_time);
+    settle_after_sweep();
+    check_tallies(1, EVERY_WORD, "lanes 0 and 1 joined behind a sweep");
+
+    // COMMAND.clear meets a waiting clear of lane 2
+    sweep_with_requests("noisy1", '{lane_bit(2), CLEAR_ALL}, "lane 2 then every lane", done_time);
+    settle_after_sweep();
+    check_tallies(2, EVERY_WORD, "COMMAND.clear joined a waiting lane clear");
+
+    // a request while a clear of the same lane runs queues: a second clear of
+    // lane 0 still runs well after the first must have ended
+    sweep_sector("noisy2");
+    sweep_with_requests("noisy3", '{lane_bit(0)}, "lane 0", done_time);
+    access_now(OP_WRITE, ADDR_COMMAND, lane_bit(0), "lane 0 again in its clear", data);
+    // the first clear ends about 290 ns after stat_done, the second about 580 ns
+    while ($realtime < done_time + 330.0) begin
+      @(negedge clk_ring);
+    end
+    taken = $realtime - done_time;
+    read_now(ADDR_STATUS, "STATUS in the second clear", data);
+    if (data[STATUS_CLEAR_RUNNING] !== 1'b1 || data[STATUS_CLEAR_WAITING] !== 1'b0 || data[STATUS_SWEEP] !== 1'b0) begin
+      fail($sformatf("clear of lane 0 written while lane 0 clears: STATUS %08h in a read started %0.1f ns after stat_done, expected the second clear running",
+                     data, taken));
+    end
+    settle_after_sweep();
+    check_tallies(3, EVERY_WORD, "lane 0 cleared twice");
+
+    // a request while a clear of another lane runs queues and runs after it:
+    // STATUS shows both bits while it waits
+    sweep_sector("noisy4");
+    sweep_with_requests("noisy1", '{lane_bit(0)}, "lane 0", done_time);
+    write_then_read(ADDR_COMMAND, lane_bit(1), ADDR_STATUS, WRITE_READ_GAP, status, reply);
+    taken = stream_start + (8 + WRITE_READ_GAP + 1.5) * RING_PERIOD - done_time;
+    if (status != ACCEPTED) begin
+      fail($sformatf("STATUS read %0d bytes behind a write answered %s", WRITE_READ_GAP, status_name(status)));
+    end
+    poll_result(status, data);
+    if (status != DONE) begin
+      fail($sformatf("STATUS read behind a lane clear write ended %s", status_name(status)));
+    end else if (taken > 200.0) begin
+      fail($sformatf("STATUS read taken %0.1f ns after stat_done, too late to see the clear of lane 0", taken));
+    end else if (data[STATUS_CLEAR_RUNNING] !== 1'b1 || data[STATUS_CLEAR_WAITING] !== 1'b1) begin
+      fail($sformatf("clear of lane 1 behind a running clear of lane 0: STATUS %08h, expected bits 5 and 6", data));
+    end
+    settle_after_sweep();
+    check_tallies(4, EVERY_WORD, "clear of lane 1 queued behind lane 0");
+
+    // ring reads in a lane clear: one of the lane cleared waits and returns 0,
+    // one of another lane is served with its count
+    sweep_sector("noisy2");
+    sweep_with_requests("noisy3", '{lane_bit(0)}, "lane 0", done_time);
+    read_now(ADDR_TALLY + 16'(probe(0)), "read of the lane in its clear", data);
+    if (data !== 32'h0) begin
+      fail($sformatf("tally lane 0 word %0d read in its clear returned %0d (before the clear %0d), expected 0",
+                     probe(0), data, probe(1)));
+    end
+    settle_after_sweep();
+    sweep_with_requests("noisy4", '{lane_bit(0)}, "lane 0", done_time);
+    read_now(ADDR_TALLY + 16'('h100 + probe(2)), "read of another lane in a clear", data);
+    if (data !== probe(3)) begin
+      fail($sformatf("tally lane 1 word %0d read in a clear of lane 0 returned %0d, expected %0d",
+                     probe(2), data, probe(3)));
+    end
+    settle_after_sweep();
+    check_tallies(5, EVERY_WORD, "after reads in lane clears");
+
+    // accesses in the first cycles after a lane clear ends
+    reg_write(ADDR_COMMAND, lane_bit(0) | lane_bit(1));
+    wait_clear_over();
+    for (int step = 0; step < FIRST_ACCESS_STEPS; step++) begin
+      first_access_after_clear(step);
+      if (step == 0) begin
+        check_tallies(6, EVERY_WORD, "one sweep, then a clear of lane 0");
+      end
+      reg_write(ADDR_COMMAND, lane_bit(1));
+      wait_clear_over();
+    end
+    check_tallies(7, EVERY_WORD, "after the reads at the end of lane clears");
+    expect_flags(32'h0, "after the collisions");
+  endtask
+
+  // RUN: LANE_CLEAR_RESET
+  // A clk_smp reset drops a waiting or running lane clear, and the clear after
+  // the reset clears every lane. A clk_ring reset leaves the clear to finish.
+  task automatic run_lane_clear_reset();
+    realtime done_time;
+    start_up("lane_clear_reset");
+    wait_clear_over();
+    sweep_sector("noisy1");
+
+    // clk_smp reset while a clear of lane 1 waits behind a sweep
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(1));
+    expect_clear_status(1'b1, 1'b0, 1'b1, BUFFER_SWEEPING, "lane clear before a clk_smp reset");
+    pulse_smp_reset();
+    expect_reset_values("clk_smp reset while a lane clear waits");
+    check_tallies(0, EVERY_WORD, "after a clk_smp reset while a lane clear waits");
+    idle_smp(2 * SWEEP_LIMIT);
+    if (stat_done !== 1'b0) begin
+      fail("stat_done rose after the sweep was reset");
+    end
+
+    // clk_smp reset in a clear of lane 1
+    write_config();
+    sweep_sector("noisy3");
+    sweep_with_requests("noisy4", '{lane_bit(1)}, "lane 1", done_time);
+    #(100.0);
+    rst_smp_n = 1'b0;
+    #(20.0);
+    rst_smp_n = 1'b1;
+    expect_reset_values("clk_smp reset in a lane clear");
+    check_tallies(1, EVERY_WORD, "after a clk_smp reset in a lane clear");
+
+    // clk_ring reset while a clear of lane 2 waits
+    write_config();
+    sweep_sector("noisy1");
+    reg_write(ADDR_CTRL, 32'h1);
+    drive_sector("noisy2", WORDS, 0, 0);
+    reg_write(ADDR_COMMAND, lane_bit(2));
+    pulse_ring_reset(3);
+    expect_idle("after a ring reset while a lane clear waits");
+    expect_clear_status(1'b1, 1'b0, 1'b1, BUFFER_SWEEPING, "lane clear after a ring reset");
+    begin
+      longint done_at;
+      wait_done(3 * SWEEP_LIMIT, done_at);
+    end
+    settle_after_sweep();
+    check_tallies(2, EVERY_WORD, "lane 2 cleared through a ring reset");
+
+    // clk_ring reset in a clear of lane 0
+    sweep_sector("noisy3");
+    sweep_with_requests("noisy4", '{lane_bit(0)}, "lane 0", done_time);
+    #(30.0);
+    pulse_ring_reset(4);
+    expect_idle("after a ring reset in a lane clear");
+    settle_after_sweep();
+    check_tallies(3, EVERY_WORD, "lane 0 cleared through a ring reset");
+    expect_reg(ADDR_SWEEPS, 32'd4, "SWEEPS after the ring resets");
+  endtask
+
   // MAIN
   initial begin : watchdog
     real limit_us;
@@ -1295,21 +1651,42 @@
       finish_bench();
     end
     $display("run %s, clk_smp %0.3f ns, clk_ring %0.1f ns", test_name, smp_period, RING_PERIOD);
-    case (test_name)
-      "workload": run_workload();
-      "prbs_clean": run_prbs_clean();
-      "smp_reset": run_smp_reset();
-      "ring_reset": run_ring_reset();
-      "reset_pulse": run_reset_pulse();
-      "idle_sector": run_idle_sector();
-      "overflow": run_overflow();
-      "hold_clear": run_hold_clear();
-      "freed_midsector": run_freed_midsector();
-      "ring_protocol": run_ring_protocol();
-      "tally_rmw": run_tally_rmw();
-      "bursts": run_bursts();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    // +test=A,B runs A and then B in one process, each from its own start-up,
+    // and passes only if both pass.
+    begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == ",") begin
+          names.push_back(test_name.substr(from, k - 1));
+          from = k + 1;
+        end
+      end
+      foreach (names[i]) begin
+        if (names.size() > 1) begin
+          $display("part %s", names[i]);
+        end
+        case (names[i])
+          "workload": run_workload();
+          "prbs_clean": run_prbs_clean();
+          "smp_reset": run_smp_reset();
+          "ring_reset": run_ring_reset();
+          "reset_pulse": run_reset_pulse();
+          "idle_sector": run_idle_sector();
+          "overflow": run_overflow();
+          "hold_clear": run_hold_clear();
+          "freed_midsector": run_freed_midsector();
+          "ring_protocol": run_ring_protocol();
+          "tally_rmw": run_tally_rmw();
+          "bursts": run_bursts();
+          "lane_clear": run_lane_clear();
+          "lane_clear_collide": run_lane_clear_collide();
+          "lane_clear_reset": run_lane_clear_reset();
+          default: fail($sformatf("unknown run %s", names[i]));
+        endcase
+      end
+    end
     finish_bench();
   end
 
--- a/tb/four_state.sv
+++ b/tb/four_state.sv
@@ -108,7 +108,7 @@
     expect_idle("after reset");
     reg_read(ADDR_ID, id);
     lanes = $isunknown(id[7:0]) ? 2 : int'(id[7:0]);
-    expect_known(ADDR_ID, 32'h5354_0100 | 32'(lanes), "ID");
+    expect_known(ADDR_ID, 32'h5354_0200 | 32'(lanes), "ID");
     expect_known(ADDR_CTRL, 32'h0, "CTRL");
     expect_known(ADDR_FLAGS, 32'h0, "FLAGS");
     for (int polls = 0; polls < 100; polls++) begin
