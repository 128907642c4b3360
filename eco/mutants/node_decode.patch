deliberate test bug: the kind decode reads bit 126 alone, so node words take the engine index too
expected error with the load probe: got [0-9a-f]+ \((leaf|inner) node
expected error at the ports: got [0-9a-f]+ \((leaf|inner) node
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -128,7 +128,7 @@
   // keep their own fields in those bits, so the kind selects.
   always_comb begin
     word_next = word[grant];
-    if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
+    if (word[grant][NODE_W-2]) begin
       word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
     end
   end
