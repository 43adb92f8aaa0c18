# ----------------------------------------------------------------------
# tb.patch
# Revision 2 checks of the testbench
# ----------------------------------------------------------------------

--- a/tb/dfc_tb.sv
+++ b/tb/dfc_tb.sv
@@ -145,6 +145,9 @@
   int expected_count [2];
   int event_count    [2];
 
+  bit expected_passing0 [LINES];
+  bit expected_passing1 [LINES];
+
   function automatic logic [127:0] normal_line(input int phase, input int index);
     return phase == 0 ? normal_lines0[index] : normal_lines1[index];
   endfunction
@@ -157,6 +160,10 @@
     return phase == 0 ? expected_words0[index] : expected_words1[index];
   endfunction
 
+  function automatic bit expected_passing(input int phase, input int index);
+    return phase == 0 ? expected_passing0[index] : expected_passing1[index];
+  endfunction
+
   function automatic bit is_event(input logic [63:0] word);
     return word[31:30] == 2'b00;
   endfunction
@@ -182,7 +189,7 @@
   endfunction
 
   task automatic load_phase(input int phase);
-    string folder = {"tests/cases/", test_name, "/"};
+    string folder = {"build/rev2/tests/cases/", test_name, "/"};
     string suffix = phase == 0 ? "" : "1";
     string names [4];
 
@@ -252,6 +259,87 @@
     $display("case %s phase %0d: %0d normal words (%0d events), %0d oblique words, %0d results",
              test_name, phase, normal_count[phase], event_count[phase], oblique_count[phase],
              expected_count[phase]);
+    mark_passing(phase);
+  endtask
+
+  // ====================================================================
+  // Revision 2
+  // ====================================================================
+
+  // An unpaired classification word reads class 0 whatever its score, and
+  // the identity register reads 0xDFC2 over ENGINES. Both rules are
+  // checked on every received word, and the word comparison leaves these
+  // fields to them, so a block of revision 1 fails at them alone.
+  localparam int          ENGINES       = 10;
+  localparam logic [15:0] IDENTITY_CODE = 16'hdfc2;
+
+  int unpaired_words   = 0;
+  int unpaired_passing = 0;
+  int class_misses     = 0;
+  int identity_reads   = 0;
+  int identity_misses  = 0;
+
+  function automatic bit is_identity_readback(input logic [31:0] word);
+    return word[31:30] == 2'b10 && word[23:20] == 4'd6;
+  endfunction
+
+  function automatic logic [31:0] without_revision_fields(input logic [31:0] word);
+    if (word[31:30] == 2'b00)
+      word[29] = 1'b0;
+    if (is_identity_readback(word))
+      word[15:0] = '0;
+    return word;
+  endfunction
+
+  function automatic bit same_word(input logic [31:0] expected, input logic [31:0] word);
+    return without_revision_fields(expected) == without_revision_fields(word);
+  endfunction
+
+  // Flags the expected classification words whose score is at or above
+  // the threshold in force for their event. The threshold follows the
+  // register writes of the normal stream and starts each phase at its
+  // reset value. Events and read packets give one word each, in order.
+  task automatic mark_passing(input int phase);
+    logic signed [19:0] threshold = '0;
+    int                 index     = 0;
+    for (int i = 0; i < normal_count[phase] && index < expected_count[phase]; i++) begin
+      logic [127:0] line = normal_line(phase, i);
+      logic [63:0]  word = line[63:0];
+      if (is_event(word)) begin
+        logic [31:0] expected = expected_word(phase, index);
+        if (phase == 0)
+          expected_passing0[index] = $signed(expected[19:0]) >= threshold;
+        else
+          expected_passing1[index] = $signed(expected[19:0]) >= threshold;
+        index++;
+      end else if (word[31:30] == 2'b01) begin
+        if (word[29:28] == 2'b00 && word[3:0] == 4'd4)
+          threshold = word[51:32];
+        if (word[28])
+          index++;
+      end
+    end
+  endtask
+
+  task automatic check_revision(input logic [31:0] word, input bit passing);
+    if (word[31:30] == 2'b00) begin
+      unpaired_words++;
+      if (passing)
+        unpaired_passing++;
+      if (word[29]) begin
+        class_misses++;
+        miss($sformatf("revision 2 class: result word %0d is %h, an unpaired word of class 1 (score %0d)",
+                       received, word, $signed(word[19:0])));
+      end
+    end
+    if (is_identity_readback(word)) begin
+      identity_reads++;
+      if (word[19:0] != {4'(ENGINES), IDENTITY_CODE}) begin
+        identity_misses++;
+        miss($sformatf("revision 2 identity: result word %0d reads %h, expected %h",
+                       received, word[19:0], {4'(ENGINES), IDENTITY_CODE}));
+      end
+    end
   endtask
 
   // ====================================================================
@@ -313,6 +401,7 @@
     int  guess_phase = -1;
     int  guess_index = 0;
     bit  found;
+    bit  passing     = 1'b0;
 
     received++;
     last_transfer_ns = $realtime;
@@ -326,12 +415,16 @@
             guess_phase = tail_phase;
             guess_index = tail_states[k];
           end
-          if (expected_word(tail_phase, tail_states[k]) == word)
+          if (same_word(expected_word(tail_phase, tail_states[k]), word)) begin
             next_states.push_back(tail_states[k] + 1);
+            passing |= expected_passing(tail_phase, tail_states[k]);
+          end
         end
       end
-      if (loose_alive && expected_count[tail_phase] > 0 && expected_word(tail_phase, 0) == word)
+      if (loose_alive && expected_count[tail_phase] > 0 && same_word(expected_word(tail_phase, 0), word)) begin
         next_states.push_back(1);
+        passing |= expected_passing(tail_phase, 0);
+      end
     end
 
     // loose segments
@@ -340,10 +433,11 @@
       found = 1'b0;
       for (int s = loose_segment; s <= last_loose && !found; s++) begin
         for (int i = (s == loose_segment) ? loose_index : 0; i < expected_count[segments[s]]; i++) begin
-          if (expected_word(segments[s], i) == word) begin
+          if (same_word(expected_word(segments[s], i), word)) begin
             loose_segment = s;
             loose_index   = i + 1;
             found         = 1'b1;
+            passing      |= expected_passing(segments[s], i);
             break;
           end
         end
@@ -352,6 +446,7 @@
     end
 
     tail_states = next_states.unique();
+    check_revision(word, passing);
 
     if (!loose_alive && tail_states.size() == 0 && checker_dead == 0) begin
       if (guess_phase >= 0) begin
@@ -613,6 +708,9 @@
       miss($sformatf("%0d result words received, the expected words were not all seen",
                      received), 1'b1);
     $display("%0d result words checked", received);
+    $display("revision 2: %0d unpaired words, %0d at or above the threshold, %0d of class 1; %0d identity reads, %0d wrong; %0d other misses",
+             unpaired_words, unpaired_passing, class_misses, identity_reads, identity_misses,
+             total_misses() - class_misses - identity_misses);
     if (total_misses() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -650,7 +748,7 @@
   endfunction
 
   task automatic read_action_lines(input int phase);
-    string path = {"tests/cases/", test_name, "/normal", phase == 0 ? "" : "1", ".hex"};
+    string path = {"build/rev2/tests/cases/", test_name, "/normal", phase == 0 ? "" : "1", ".hex"};
     int    handle;
     string text;
     string words [$];
