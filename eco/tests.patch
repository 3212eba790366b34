diff --git a/design.json b/design.json
index c961bc2..f3e101b 100644
--- a/design.json
+++ b/design.json
@@ -71,15 +71,15 @@
       "+test=workload",
       "+test=mode_b",
       "+test=switch +seed=1",
-      "+test=stopped_ref",
+      "+test=stopped_references",
       "+test=reset +seed=1",
       "+test=reset +seed=2",
-      "+test=line_reset",
       "+test=config",
       "+test=slot_error",
       "+test=fifo",
-      "+test=mixed",
-      "+test=phases"
+      "+test=rates +seed=1",
+      "+test=phases",
+      "+test=acquisition +seed=3"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/bus_record.sv b/tb/bus_record.sv
new file mode 100644
index 0000000..738c0f8
--- /dev/null
+++ b/tb/bus_record.sv
@@ -0,0 +1,41 @@
+`timescale 1ns/1ps
+
+module bus_record (
+  input logic        core_clk,
+  input logic        rst_n,
+  input logic        smp_valid,
+  input logic        smp_cfg,
+  input logic [2:0]  smp_slot,
+  input logic [11:0] smp_i,
+  input logic [11:0] smp_q
+);
+
+  int file = 0;
+
+  // One line per rising core_clk edge: {rst_n, valid, cfg, slot, I, Q} as 9 hex digits
+  initial begin
+    string name;
+    if ($value$plusargs("bus_record=%s", name)) begin
+      file = $fopen(name, "w");
+      if (file == 0) $fatal(1, "cannot write the bus record %s", name);
+      forever begin
+        @(posedge core_clk);
+        $fwrite(file, "%h\n", {3'b000, rst_n, 3'b000, smp_valid, smp_cfg, smp_slot, smp_i, smp_q});
+      end
+    end
+  end
+
+  final if (file != 0) $fclose(file);
+
+endmodule
+
+// The sign-off's bench must not write files, so the record is bound in only for a replay in the reference model.
+bind dftx_tb bus_record recorder (
+  .core_clk  (core_clk),
+  .rst_n     (rst_n),
+  .smp_valid (smp_valid),
+  .smp_cfg   (smp_cfg),
+  .smp_slot  (smp_slot),
+  .smp_i     (smp_i),
+  .smp_q     (smp_q)
+);
diff --git a/tb/dftx_tb.sv b/tb/dftx_tb.sv
index cfcdd3e..580439e 100644
--- a/tb/dftx_tb.sv
+++ b/tb/dftx_tb.sv
@@ -119,12 +119,20 @@ module dftx_tb;
   endfunction
 
   int          printed_errors = 0;
+  string       run_tests [$];            // tests of the run, in order
+  int          current_test = 0;
+  int          test_errors [$];          // errors counted in each test of a combined run
+  int          test_first_error = 0;
+
+  function automatic string test_label();
+    return (run_tests.size() > 1) ? {run_tests[current_test], ": "} : "";
+  endfunction
 
   function automatic void fail(string message);
     error_count++;
     printed_errors++;
     if (printed_errors <= 200)
-      $display("[%0.3f ns] ERROR %s", $realtime, message);
+      $display("[%0.3f ns] ERROR %s%s", $realtime, test_label(), message);
     else if (printed_errors == 201)
       $display("[%0.3f ns] ERROR further errors are counted but not printed", $realtime);
   endfunction
@@ -1749,7 +1757,7 @@ module dftx_tb;
     wait (core_edges - stream_base + longint'(file_offset) >= longint'(position));
   endtask
 
-  task automatic finish_run();
+  task automatic check_end();
     flush_streams();
     $display("channel  locks  lock at  acquired at  matched  acquiring  disturbed  gaps  unexplained");
     for (int c = 0; c < 8; c++) begin
@@ -1770,8 +1778,19 @@ module dftx_tb;
     $display("frames checked %0d, spanning a switch %0d, lost %0d, realignments %0d, core cycles %0d", frames_checked,
              frames_spanning, frames_lost, realign_count, core_edges);
     $display("line_clk_out shortest high %0.3f ns, shortest low %0.3f ns", shortest_high, shortest_low);
-    $display("FIGURE cycles %0d", core_edges);
     if (frames_checked == 0) fail("no frame was checked");
+  endtask
+
+  task automatic finish_run();
+    check_end();
+    $display("FIGURE cycles %0d", core_edges);
+    if (run_tests.size() > 1) begin
+      test_errors.push_back(error_count - test_first_error);
+      foreach (run_tests[k])
+        if (k >= test_errors.size()) $display("test %s: not run", run_tests[k]);
+        else if (test_errors[k] == 0) $display("test %s: passed", run_tests[k]);
+        else $display("test %s: %0d errors", run_tests[k], test_errors[k]);
+    end
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", error_count);
     $finish;
@@ -2045,6 +2064,46 @@ module dftx_tb;
     wait_for_lock(256, 40000);
   endtask
 
+  // The reset run as it stood before the tones ran on to symbol 160. The tones are judged near symbol 100, so
+  // the second and third resets come about 2,200 core cycles earlier in the case.
+  task automatic test_reset_early();
+    start_traffic("workload", random_range(0, 7));
+    wait_cycles(1500);
+    channel_weak[WEAK_CHANNEL] = 1'b1;
+    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b1);
+    watch_weak(WEAK_CHANNEL);
+    void'(schedule_packet(0, packet(WEAK_CHANNEL, 2, 16'h3383)));
+
+    for (int kind = 1; kind <= 3; kind++) begin
+      int c = (kind == 1) ? 2 : (kind == 2) ? 5 : 3;
+      channel_tone[c] = kind;
+      watch_tone(c, kind);
+      void'(schedule_packet(0, packet(c, 0, TONE_INCREMENT)));
+      void'(schedule_packet(0, packet(c, 6, TONE_RECIPROCAL)));
+      void'(schedule_packet(0, packet(c, 2, 16'h3383)));
+    end
+    wait_cycles(2000);
+    check_probe();
+    configure_line(1, 31, 33);
+    wait_cycles(random_range(1000, 1500));
+    check_weak(WEAK_CHANNEL, WEAK_RAMP_SYMBOLS, WEAK_HELD_SYMBOLS);
+    channel_weak[WEAK_CHANNEL] = 1'b0;
+
+    for (int c = 0; c < 8; c++)
+      if (channel_tone[c] != 0) begin
+        check_tone(c, TONE_RAMP_SYMBOLS, TONE_HELD_SYMBOLS);
+        channel_tone[c] = 0;
+      end
+    check_first_step();
+
+    // The third reset is held back one symbol (16 core cycles). At seed 3 channel 1 then starts tracking with
+    // theta 4.0 degrees beyond its carrier and the gain 3.6% high, and is not aligned again. Without the delay
+    // the channel is lost as well but aligns again at symbol 985.
+    wait_cycles(16);
+    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b0);
+    wait_for_lock(256, 40000);
+  endtask
+
   // FIRST STEP AFTER RESET
   // Two channels with the same registers and the same words in their own slots make the same decisions,
   // whatever the slot phase of the release (interface note, Demodulator and Reset). The first four words
@@ -2261,6 +2320,25 @@ module dftx_tb;
     wait_for_lock(256, 8000);
   endtask
 
+  // RESTART OF EVERY CHANNEL
+  // The channelizer skips case word RESTART_WORD - 9, so the next eight words carry the slot after the
+  // counter's and the eighth realigns it. Every channel then restarts ahead of case word RESTART_WORD with the
+  // same samples as the reference model restarted at that cycle. The decisions may come out turned after the
+  // restart, so the alignment search tries the four turns.
+  localparam int RESTART_WORD = 20000;
+
+  task automatic test_restart();
+    start_traffic("loop_gains", 0);
+    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
+    wait_for_position(RESTART_WORD - 10);
+    for (int c = 0; c < 8; c++)
+      if (!stream_locked[c]) fail($sformatf("channel %0d not aligned before the restart", c));
+    file_offset += 1;
+    wait_cycles(100);
+    if (realign_count != 1) fail("the skipped word did not realign the slot counter in the model");
+    wait_for_lock(256, 40000);
+  endtask
+
   // OVERFLOW GUARD
   // With zero samples and INCREMENT 0xFFFF a channel strobes on every sample, so a burst of eight samples
   // makes two pairs at fixed places. A full FIFO gives one symbol a frame to the stuff slot, so a channel
@@ -2765,10 +2843,108 @@ module dftx_tb;
       end
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
+  // INCREMENT WRITTEN TO AN IDLE CHANNEL
+  // Six channels are idle after a reset and then get the same samples in their own slots. The first two
+  // words taken give two of them INCREMENT 0xD000, and packets 48 cycles later give it to two more, well
+  // after their ring positions' first revolution. The last two get it between their first and second
+  // words. Every packet goes in one of the two slots that carry the workload, so the six see the same words.
+  task automatic test_increment();
+    int release_slot;
+    int early [2];
+    int late [2];
+    int between [2];
+    longint hold_end;
+    int compared = TWIN_SYMBOLS;
+    bit ready = 1'b0;
+
+    start_traffic("workload", random_range(0, 7));
+    wait_cycles(200);
+    release_slot = random_range(0, 7);
+    for (int k = 0; k < 2; k++) begin
+      early[k] = (release_slot + 2 + k) % 8;
+      late[k] = (release_slot + 4 + k) % 8;
+      between[k] = (release_slot + 6 + k) % 8;
+    end
+    for (int k = 2; k < 8; k++) channel_hold[(release_slot + k) % 8] = 1'b1;
+
+    // Packets at fixed edges from the first word taken, each in slot release_slot or the one after
+    for (int k = 0; k < 2; k++) release_packets.push_back(packet(early[k], 0, TWIN_INCREMENT));
+    pulse_reset(random_range(3, 40), release_slot, 1'b0);
+    hold_end = first_taken_edge + 64;
+    for (int k = 0; k < 2; k++) begin
+      overlay_packet[first_taken_edge + 48 + k] = packet(late[k], 0, TWIN_INCREMENT);
+      overlay_packet[hold_end + 8 + k] = packet(between[k], 0, TWIN_INCREMENT);
+    end
+
+    // Same samples from the end of the hold, so the first words come at hold_end + 2 to hold_end + 7
+    twin_sample.delete();
+    for (int k = 0; k < 4096; k++)
+      twin_sample.push_back({12'(random_range(-TWIN_LEVEL, TWIN_LEVEL)),
+                             12'(random_range(-TWIN_LEVEL, TWIN_LEVEL))});
+    twin_from = hold_end;
+    for (int k = 2; k < 8; k++) begin
+      int c = (release_slot + k) % 8;
+      channel_twin[c] = 1'b1;
+      twin_step[c] = 0;
+      twin_watch[c] = 1'b1;
+      twin_symbols[c].delete();
+    end
+    wait_edge(hold_end);
+    for (int c = 0; c < 8; c++) channel_hold[c] = 1'b0;
+
+    for (int k = 0; k < 60 && !ready; k++) begin
+      wait_cycles(100);
+      ready = 1'b1;
+      for (int c = 0; c < 8; c++) if (twin_watch[c] && twin_symbols[c].size() < TWIN_SYMBOLS) ready = 1'b0;
+    end
+    for (int c = 0; c < 8; c++)
+      if (twin_watch[c] && twin_symbols[c].size() < compared) compared = twin_symbols[c].size();
+    if (compared < TWIN_SYMBOLS)
+      fail($sformatf("idle channels delivered only %0d symbols each, expected %0d", compared, TWIN_SYMBOLS));
+    $display("[%0.3f ns] INCREMENT %h: channels %0d and %0d written first, %0d and %0d 48 cycles later, %0d and %0d between their first two words",
+             $realtime, TWIN_INCREMENT, early[0], early[1], late[0], late[1], between[0], between[1]);
+    for (int c = 0; c < 8; c++)
+      if (twin_watch[c] && compared > 0)
+        $display("channel %0d first symbols %h %h %h %h", c, twin_symbols[c][0], twin_symbols[c][1],
+                 twin_symbols[c][2], twin_symbols[c][3]);
+
+    // w takes INCREMENT in the first revolution and then only at a symbol interpolant, so the late pair
+    // and the pair written between its first two words step their first symbol with 0xFEAA alike
+    check_same_symbols(early[1], early[0], compared, "written with the first words");
+    check_same_symbols(late[0], between[0], compared, "written 48 cycles later");
+    check_same_symbols(late[1], between[0], compared, "written 48 cycles later");
+    check_same_symbols(between[1], between[0], compared, "written between its first two words");
+
+    for (int c = 0; c < 8; c++) begin
+      channel_twin[c] = 1'b0;
+      twin_watch[c] = 1'b0;
+    end
+    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b0);
+    wait_for_lock(256, 40000);
+  endtask
+
+  function automatic void check_same_symbols(int c, int reference, int count, string how);
+    for (int k = 0; k < count; k++)
+      if (twin_symbols[c][k] != twin_symbols[reference][k]) begin
+        fail($sformatf("channel %0d (%s) delivered %h as symbol %0d after the reset, channel %0d %h, with the same INCREMENT and samples",
+                       c, how, twin_symbols[c][k], k, reference, twin_symbols[reference][k]));
+        return;
+      end
+  endfunction
+
+  // WEAK DRAW
+  // Each channel of the case is a draw of the model's acquisition sweep at 4.0 Msym/s, started away from a
+  // quarter turn, so every channel may lock turned and the turn is searched.
+  task automatic test_weak_draw();
+    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
+    start_traffic("weak_draw", 0);
+    wait_for_stream_end(8);
+  endtask
+
+  // TEST STATE
+  // Each test of a combined run starts from this state, as the first test of a run does, and draws its random
+  // values from the seed again.
+  function automatic void clear_state();
     random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     for (int c = 0; c < 8; c++) begin
@@ -2795,12 +2971,40 @@ module dftx_tb;
       locks[c] = 0;
       lock_position[c] = 0;
       field_samples[c] = 0;
+      restart_stream(c, 1'b1);
     end
-    reset_asserted();
-    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
-    clocks_ready = 1'b1;
-
-    case (test_name)
+    // The bus stays idle until the next test places its case, so no word before its reset counts
+    stream_base = 1 << 40;
+    stream_generated = 1'b0;
+    overlay_packet.delete();
+    overlay_slot.delete();
+    overlay_next = 0;
+    release_packets.delete();
+    zero_from = -1;
+    zero_until = -1;
+    zero_edge.delete();
+    twin_from = -1;
+    overflow_allowed = '0;
+    overflow_seen = '0;
+    underflow_seen = '0;
+    guard_active = 1'b0;
+    window_enabled = 1'b0;
+    window_state = 0;
+    realign_count = 0;
+    frames_checked = 0;
+    frames_spanning = 0;
+    frames_lost = 0;
+    switch_window_begin = -1.0;
+    switch_window_end = -1.0;
+    last_switch_gap = -1.0;
+    shortest_high = UNBOUNDED;
+    shortest_low = UNBOUNDED;
+    printed_errors = 0;
+  endfunction
+
+  // TESTS BY NAME
+  task automatic run_test(string name);
+    case (name)
       "workload":     test_workload();
       "mode_b":       test_mode_b();
       "switch": begin
@@ -2810,14 +3014,53 @@ module dftx_tb;
       "fast_switch":  test_fast_switch();
       "stopped_ref":  test_stopped_ref();
       "reset":        test_reset();
+      "reset_early":  test_reset_early();
       "line_reset":   test_line_reset();
       "config":       test_config();
       "slot_error":   test_slot_error();
+      "restart":      test_restart();
       "fifo":         test_fifo();
       "mixed":        test_mixed();
       "phases":       test_phases();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "increment":    test_increment();
+      "weak_draw":    test_weak_draw();
+      default:        fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // The run's end checks close each test, and the next test starts with a reset of its own.
+  task automatic next_test();
+    check_end();
+    test_errors.push_back(error_count - test_first_error);
+    test_first_error = error_count;
+    current_test++;
+    clear_state();
+    $display("[%0.3f ns] test %s", $realtime, run_tests[current_test]);
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
+
+    // Runs of several tests
+    case (test_name)
+      "stopped_references": run_tests = '{"stopped_ref", "line_reset"};
+      "rates":              run_tests = '{"increment", "mixed"};
+      "acquisition":        run_tests = '{"reset_early", "restart", "weak_draw"};
+      default:              run_tests = '{test_name};
+    endcase
+    clear_state();
+    reset_asserted();
+    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
+    if (run_tests.size() > 1) $display("[%0.3f ns] test %s", $realtime, run_tests[0]);
+    clocks_ready = 1'b1;
+
+    // One call only, because Verilator inlines each call with triggers of its own for every wait
+    foreach (run_tests[k]) begin
+      if (k > 0) next_test();
+      run_test(run_tests[k]);
+    end
     enter_test_mode();
     finish_run();
   end
