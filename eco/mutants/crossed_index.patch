deliberate test bug: the two bits of the engine index are crossed, so engines 1 and 2 trade names
expected error with the load probe: names engine [12], its header went to engine [12]
expected error at the ports: is the first task of engine 2, before engine 1 took any
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -129,7 +129,7 @@
   always_comb begin
     word_next = word[grant];
     if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
-      word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
+      word_next[END_ENGINE_LSB +: ENGINE_W] = {grant[0], grant[1]};
     end
   end
 
