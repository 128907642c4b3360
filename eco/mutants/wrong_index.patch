deliberate test bug: an end-of-task word names the engine after the one that sent it
expected error with the load probe: names engine [0-3], its header went to engine
expected error at the ports: is the first task of engine 1, before engine 0 took any
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -129,7 +129,7 @@
   always_comb begin
     word_next = word[grant];
     if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
-      word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
+      word_next[END_ENGINE_LSB +: ENGINE_W] = grant + 1'b1;
     end
   end
 
