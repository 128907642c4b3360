deliberate test bug: the engine index is ORed into bits 95:94 of every word, with no decode of the kind
expected error with the load probe: no task expects the group start [0-9a-f]+ \(address
expected error at the ports: no task expects the group start [0-9a-f]+ \(address
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -128,9 +128,7 @@
   // keep their own fields in those bits, so the kind selects.
   always_comb begin
     word_next = word[grant];
-    if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
-      word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
-    end
+    word_next[END_ENGINE_LSB +: ENGINE_W] = word[grant][END_ENGINE_LSB +: ENGINE_W] | grant;
   end
 
   always_ff @(posedge word_clock) begin
