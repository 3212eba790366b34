diff --git a/design.json b/design.json
index c961bc2..89f0c12 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=slot_error",
       "+test=fifo",
       "+test=mixed",
-      "+test=phases"
+      "+test=phases",
+      "+test=increment +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/dftx_tb.sv b/tb/dftx_tb.sv
index cfcdd3e..bf50033 100644
--- a/tb/dftx_tb.sv
+++ b/tb/dftx_tb.sv
@@ -2765,6 +2765,95 @@ module dftx_tb;
       end
   endtask
 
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
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2816,6 +2905,7 @@ module dftx_tb;
       "fifo":         test_fifo();
       "mixed":        test_mixed();
       "phases":       test_phases();
+      "increment":    test_increment();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     enter_test_mode();
