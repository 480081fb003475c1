# ----------------------------------------------------------------------------
# trailer_id.patch: L1 ID bits in trailer 1 of the metal revision
# ----------------------------------------------------------------------------

diff --git a/model/roir_model.py b/model/roir_model.py
index bda5956..80e0eb7 100755
--- a/model/roir_model.py
+++ b/model/roir_model.py
@@ -494,7 +494,7 @@ def event_words(accept):
             fragment = accept.claimed[channel]
             words.append(0xB << 28 | channel << 22 | fragment.length << 12 | fragment.bcid)
             words += fragment.payload()
-    words.append(0xC << 28 | len(words) + 2)
+    words.append(0xC << 28 | (accept.l1id & 0xFFF) << 16 | len(words) + 2)
     words.append(0xD << 28 | timeout_mask)
     return words
 
diff --git a/rtl/gather_engine.sv b/rtl/gather_engine.sv
index d7e3c8c..06c3ab2 100644
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -285,7 +285,7 @@ module gather_engine #(
       TRAIL1: begin
         if (local_ok) begin
           local_issue = 1'b1;
-          local_word  = {4'hC, 12'h000, word_count};
+          local_word  = {4'hC, current_id[11:0], word_count};
           state_next  = TRAIL2;
         end
       end
diff --git a/tb/roir_scoreboard.sv b/tb/roir_scoreboard.sv
index 5c8ad8f..e36e5ba 100644
--- a/tb/roir_scoreboard.sv
+++ b/tb/roir_scoreboard.sv
@@ -79,6 +79,7 @@ module roir_scoreboard
   bit          print_trace     = 1'b0;
   int          timeout_seen    = 0;
   int          found_seen      = 0;
+  int          trailer_checks  = 0;
 
   // --------------------------------------------------------------------------
   // Index entries, one for each stored header
@@ -179,6 +180,7 @@ module roir_scoreboard
   int          lane_match    [LANES];
   int          lane_release  [LANES];
   int          lane_last_acc [LANES];
+  bit          lane_trailer  [LANES];
   bit          lane_held     [LANES];
   logic [31:0] lane_held_data[LANES];
   logic        lane_held_last[LANES];
@@ -499,9 +501,10 @@ module roir_scoreboard
       ready_seen[channel]        = 1'b0;
     end
     for (int lane = 0; lane < lane_count; lane++) begin
-      lane_acc[lane]   = -1;
-      lane_phase[lane] = PHASE_EVENT;
-      lane_held[lane]  = 1'b0;
+      lane_acc[lane]     = -1;
+      lane_phase[lane]   = PHASE_EVENT;
+      lane_held[lane]    = 1'b0;
+      lane_trailer[lane] = 1'b0;
     end
     for (int register = 0; register < RW_REGISTERS; register++)
       push_epoch(register, cycle, cycle, reset_value(register), 1'b1);
@@ -1081,6 +1084,8 @@ module roir_scoreboard
       end
     outstanding--;
     event_total++;
+    if (lane_trailer[lane])
+      trailer_checks++;
     occupancy_change(-1);
     add_count(COUNT_EVENT, cycle, cycle, -1, 1'b1);
     lane_acc[lane]   = -1;
@@ -1115,6 +1120,7 @@ module roir_scoreboard
     lane_event_words[lane]    = 1;
     lane_next[lane]     = 0;
     lane_closed[lane]   = '0;
+    lane_trailer[lane]  = 1'b0;
     lane_phase[lane]    = PHASE_CHANNEL;
   endfunction
 
@@ -1289,10 +1295,16 @@ module roir_scoreboard
           fragment_header(lane, word);
         end else if (word[31:28] == TYPE_WORD_COUNT) begin
           skip_channels(lane, channel_count);
-          if (word[27:16] != 0 || int'(word[15:0]) != lane_event_words[lane] + 1)
+          if (int'(word[15:0]) != lane_event_words[lane] + 1)
             fail($sformatf("lane %0d: L1 ID %04x word count %08x, expected %0d", lane, acc_l1id[accept],
                            word, lane_event_words[lane] + 1));
-          lane_phase[lane] = PHASE_MASK;
+
+          // event identity
+          if (word[27:16] != 12'(acc_l1id[accept]))
+            fail($sformatf("lane %0d: L1 ID %04x trailer 1 identity %03x, expected %03x", lane,
+                           acc_l1id[accept], word[27:16], 12'(acc_l1id[accept])));
+          lane_trailer[lane] = 1'b1;
+          lane_phase[lane]   = PHASE_MASK;
         end else begin
           fail($sformatf("lane %0d: L1 ID %04x has %08x where a fragment header or word count was due",
                          lane, acc_l1id[accept], word));
@@ -1806,6 +1818,13 @@ module roir_scoreboard
     for (int lane = 0; lane < lane_count; lane++)
       if (lane_phase[lane] != PHASE_EVENT)
         fail($sformatf("lane %0d ends inside an event", lane));
+
+    // trailer 1 of every event
+    if (trailer_checks == 0)
+      fail("no trailer 1 checked in the run");
+    else if (trailer_checks != event_total)
+      fail($sformatf("trailer 1 checked on %0d of %0d events", trailer_checks, event_total));
+
     if (print_events)
       print_ready_events();
   endfunction
diff --git a/tb/roir_tb.sv b/tb/roir_tb.sv
index b699c58..647c6c7 100644
--- a/tb/roir_tb.sv
+++ b/tb/roir_tb.sv
@@ -174,7 +174,10 @@ module roir_tb;
   } accept_offer_t;
 
   accept_offer_t accept_queue [$];
-  int            next_l1id = 1;
+
+  // IDs start 32 below the wrap, so that every run sees each ID bit at both values, in the event
+  // header and in trailer 1
+  int            next_l1id = 16'hFFE0;
 
   always @(posedge core_clk) begin
     bit transfer;
diff --git a/tests/cases/model_age.expected b/tests/cases/model_age.expected
index 20d1ccb..da2dc59 100644
--- a/tests/cases/model_age.expected
+++ b/tests/cases/model_age.expected
@@ -1,6 +1,6 @@
-EVENT 0040 a0040111 b0002111 00000000 00000001 c0000006 d0000000
-EVENT 0041 a0041111 b8000111 c0000004 d0000001
-EVENT 0042 a0042500 b9400500 c0000004 d0000020
-EVENT 0043 a0043501 b1400501 c0000004 d0000000
-EVENT 0044 a0044900 ba400900 c0000004 d0000200
-EVENT 0045 a0045901 b240a901 09010000 09010001 09010002 09010003 09010004 09010005 09010006 09010007 09010008 09010009 c000000e d0000000
+EVENT 0040 a0040111 b0002111 00000000 00000001 c0400006 d0000000
+EVENT 0041 a0041111 b8000111 c0410004 d0000001
+EVENT 0042 a0042500 b9400500 c0420004 d0000020
+EVENT 0043 a0043501 b1400501 c0430004 d0000000
+EVENT 0044 a0044900 ba400900 c0440004 d0000200
+EVENT 0045 a0045901 b240a901 09010000 09010001 09010002 09010003 09010004 09010005 09010006 09010007 09010008 09010009 c045000e d0000000
diff --git a/tests/cases/model_basic.bad b/tests/cases/model_basic.bad
index 6f27bd6..9aa6872 100644
--- a/tests/cases/model_basic.bad
+++ b/tests/cases/model_basic.bad
@@ -1,3 +1,3 @@
-EVENT 0001 a0001123 b0004123 00000000 00000001 00000002 00000003 b0403123 01010000 01010000 01010002 b1400123 c000000d d0000000
-EVENT 0002 a0002123 b0002123 00010000 00010001 c0000006 d0000000
-EVENT 0003 a00037ff c0000003 d0000000
+EVENT 0001 a0001123 b0004123 00000000 00000001 00000002 00000003 b0403123 01010000 01010000 01010002 b1400123 c001000d d0000000
+EVENT 0002 a0002123 b0002123 00010000 00010001 c0020006 d0000000
+EVENT 0003 a00037ff c0030003 d0000000
diff --git a/tests/cases/model_basic.expected b/tests/cases/model_basic.expected
index 3e937c3..292fdb4 100644
--- a/tests/cases/model_basic.expected
+++ b/tests/cases/model_basic.expected
@@ -1,3 +1,3 @@
-EVENT 0001 a0001123 b0004123 00000000 00000001 00000002 00000003 b0403123 01010000 01010001 01010002 b1400123 c000000d d0000000
-EVENT 0002 a0002123 b0002123 00010000 00010001 c0000006 d0000000
-EVENT 0003 a00037ff c0000003 d0000000
+EVENT 0001 a0001123 b0004123 00000000 00000001 00000002 00000003 b0403123 01010000 01010001 01010002 b1400123 c001000d d0000000
+EVENT 0002 a0002123 b0002123 00010000 00010001 c0020006 d0000000
+EVENT 0003 a00037ff c0030003 d0000000
diff --git a/tests/cases/model_disable.expected b/tests/cases/model_disable.expected
index 3f3aa60..20fe2eb 100644
--- a/tests/cases/model_disable.expected
+++ b/tests/cases/model_disable.expected
@@ -1,4 +1,4 @@
-EVENT 0030 a00300b0 b08020b0 02000000 02000001 c0000006 d0000000
-EVENT 0031 a00310b0 b04020b0 01010000 01010001 b08020b0 02000000 02000001 c0000009 d0000000
-EVENT 0032 a00320d0 b8c000d0 c0000004 d0000008
-EVENT 0033 a00330e0 b10140e0 04000000 04000001 04000002 04000003 04000004 04000005 04000006 04000007 04000008 04000009 0400000a 0400000b 0400000c 0400000d 0400000e 0400000f 04000010 04000011 04000012 04000013 c0000018 d0000000
+EVENT 0030 a00300b0 b08020b0 02000000 02000001 c0300006 d0000000
+EVENT 0031 a00310b0 b04020b0 01010000 01010001 b08020b0 02000000 02000001 c0310009 d0000000
+EVENT 0032 a00320d0 b8c000d0 c0320004 d0000008
+EVENT 0033 a00330e0 b10140e0 04000000 04000001 04000002 04000003 04000004 04000005 04000006 04000007 04000008 04000009 0400000a 0400000b 0400000c 0400000d 0400000e 0400000f 04000010 04000011 04000012 04000013 c0330018 d0000000
diff --git a/tests/cases/model_late.expected b/tests/cases/model_late.expected
index caeeb14..ffb1853 100644
--- a/tests/cases/model_late.expected
+++ b/tests/cases/model_late.expected
@@ -1,3 +1,3 @@
-EVENT 0010 a00100a5 b08020a5 02000000 02000001 b0c030a5 03000000 03000001 03000002 b90000a5 b98000a5 c000000c d0000050
-EVENT 0011 a00110a5 b10010a5 04000000 c0000005 d0000000
-EVENT 0012 a00120a5 b0c020a5 03010000 03010001 c0000006 d0000000
+EVENT 0010 a00100a5 b08020a5 02000000 02000001 b0c030a5 03000000 03000001 03000002 b90000a5 b98000a5 c010000c d0000050
+EVENT 0011 a00110a5 b10010a5 04000000 c0110005 d0000000
+EVENT 0012 a00120a5 b0c020a5 03010000 03010001 c0120006 d0000000
diff --git a/tests/cases/model_shared.expected b/tests/cases/model_shared.expected
index fe5539e..93bdba2 100644
--- a/tests/cases/model_shared.expected
+++ b/tests/cases/model_shared.expected
@@ -1,4 +1,4 @@
-EVENT 0020 a00203c0 b00033c0 00000000 00000001 00000002 b1c023c0 07000000 07000001 c000000a d0000000
-EVENT 0021 a00213c0 b00033c0 00000000 00000001 00000002 b1c023c0 07000000 07000001 c000000a d0000000
-EVENT 0022 a00223c0 b1c023c0 07000000 07000001 c0000006 d0000000
-EVENT 0023 a00233c0 b00013c0 00010000 c0000005 d0000000
+EVENT 0020 a00203c0 b00033c0 00000000 00000001 00000002 b1c023c0 07000000 07000001 c020000a d0000000
+EVENT 0021 a00213c0 b00033c0 00000000 00000001 00000002 b1c023c0 07000000 07000001 c021000a d0000000
+EVENT 0022 a00223c0 b1c023c0 07000000 07000001 c0220006 d0000000
+EVENT 0023 a00233c0 b00013c0 00010000 c0230005 d0000000
