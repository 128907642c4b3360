--- a/designs/bvh_builder.json
+++ b/designs/bvh_builder.json
@@ -1,24 +1,24 @@
 {
   "top": "bvh_builder",
   "files": [
-    "rtl/bvh_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_256x128.sv",
-    "rtl/sweep_lane.sv",
-    "rtl/tag_bitmap.sv",
-    "rtl/partition_writer.sv",
-    "rtl/node_stack.sv",
-    "rtl/record_out.sv",
-    "rtl/engine_control.sv",
-    "rtl/bvh_engine.sv",
-    "rtl/address_allocator.sv",
-    "rtl/dispatcher.sv",
-    "rtl/staging_buffer.sv",
-    "rtl/load_sequencer.sv",
-    "rtl/merge_buffer.sv",
-    "rtl/output_merge.sv",
-    "rtl/node_fifo.sv",
-    "rtl/bvh_builder.sv"
+    "build/eco/src/rtl/bvh_pkg.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/sram_256x128.sv",
+    "build/eco/src/rtl/sweep_lane.sv",
+    "build/eco/src/rtl/tag_bitmap.sv",
+    "build/eco/src/rtl/partition_writer.sv",
+    "build/eco/src/rtl/node_stack.sv",
+    "build/eco/src/rtl/record_out.sv",
+    "build/eco/src/rtl/engine_control.sv",
+    "build/eco/src/rtl/bvh_engine.sv",
+    "build/eco/src/rtl/address_allocator.sv",
+    "build/eco/src/rtl/dispatcher.sv",
+    "build/eco/src/rtl/staging_buffer.sv",
+    "build/eco/src/rtl/load_sequencer.sv",
+    "build/eco/src/rtl/merge_buffer.sv",
+    "build/eco/src/rtl/output_merge.sv",
+    "build/eco/src/rtl/node_fifo.sv",
+    "build/eco/src/rtl/bvh_builder.sv"
   ],
   "inc": [],
   "clocks": [
@@ -36,7 +36,7 @@
   "bench": {
     "top": "bvh_builder_tb",
     "files": [
-      "tb/bvh_builder_tb.sv"
+      "build/eco/src/tb/bvh_builder_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -58,7 +58,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/bvh_model.py",
+  "model": "build/eco/src/model/bvh_model.py",
   "macros": [
     "fakeram_256x128",
     "bvh_engine"
--- a/model/bvh_model.py
+++ b/model/bvh_model.py
@@ -81,6 +81,8 @@
 
 
 def end_word(node_base, reference_base, nodes, references, entries, flags):
+    # Bits 95:94 carry the engine index, which the model leaves zero. Which engine takes a task
+    # depends on credits, the round robin and node_ready, so the testbench checks it apart.
     word = (KIND_END << 126) | (flags << 92) | (entries << 83) | (references << 74) | (nodes << 64)
     return word | ((reference_base & MASK32) << 32) | (node_base & MASK32)
 
--- a/rtl/bvh_pkg.sv
+++ b/rtl/bvh_pkg.sv
@@ -57,4 +57,7 @@
   localparam int ERROR_TOO_LONG = 0;
   localparam int ERROR_BAD_ID = 1;
 
+  // end-of-task engine index
+  localparam int END_ENGINE_LSB = 94;
+
 endpackage
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -41,6 +41,7 @@
   logic                take;
   logic                grant_last;
   logic                word_clock;
+  logic [NODE_W-1:0]   word_next;
 
   // Buffer each engine's link
   for (genvar engine = 0; engine < ENGINES; engine++) begin : g_buffer
@@ -123,8 +124,17 @@
     .clk_gated   (word_clock)
   );
 
+  // Put the engine index into an end-of-task word. Node and reference words
+  // keep their own fields in those bits, so the kind selects.
+  always_comb begin
+    word_next = word[grant];
+    if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
+      word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
+    end
+  end
+
   always_ff @(posedge word_clock) begin
-    word_data <= word[grant];
+    word_data <= word_next;
   end
 
   always_ff @(posedge clk) begin
--- a/tb/bvh_builder_tb.sv
+++ b/tb/bvh_builder_tb.sv
@@ -11,6 +11,11 @@
   localparam int STALL_LIMIT = 30000;
   localparam int MAX_ERRORS = 8;
   localparam int SCAN_CHAINS = bvh_pkg::SCAN_CHAINS;
+  localparam int ENGINES = bvh_pkg::ENGINES;
+
+  // Loads whose end-of-task word has not been seen yet. The node FIFO alone can hold 256
+  // end-of-task words of error tasks, so this is twice that.
+  localparam int LOAD_SLOTS = 512;
 
   // The reset_phases run counts its reset offsets from the take of this beat of a segment, two
   // beats before the last beat of its first task
@@ -88,6 +93,9 @@
   int task_next [MAX_TASKS];
   int task_segment [MAX_TASKS];
   longint task_done_cycle [MAX_TASKS];
+  int task_engine [MAX_TASKS];
+  bit task_ambiguous [MAX_TASKS];
+  longint task_first_word [MAX_TASKS];
   int segment_count;
   int segment_first [MAX_SEGMENTS];
   int segment_tasks [MAX_SEGMENTS];
@@ -112,6 +120,8 @@
   // node stream checker
   bit group_open;
   int group_words;
+  logic [127:0] group_start;
+  longint group_start_word;
   int candidates [$];
   bit held;
   logic [127:0] held_data;
@@ -152,6 +162,15 @@
   int done_order [$];
   int errors;
 
+  // engine index
+  longint engine_last_end [ENGINES];
+  int end_words [ENGINES];
+  bit load_probe;
+  int loads_recorded;
+  bit load_open [LOAD_SLOTS];
+  logic [74:0] load_key [LOAD_SLOTS];
+  int load_engine [LOAD_SLOTS];
+
   // throughput window
   longint window_start_cycle;
   longint window_end_cycle;
@@ -173,8 +192,8 @@
       end
       KIND_REFERENCE: return $sformatf("reference word of %0d IDs", word[122:120]);
       default: begin
-        return $sformatf("end of task node base %08h reference base %08h nodes %0d references %0d entries %0d flags %0d",
-                         word[31:0], word[63:32], word[73:64], word[82:74], word[91:83], word[93:92]);
+        return $sformatf("end of task node base %08h reference base %08h nodes %0d references %0d entries %0d flags %0d engine %0d",
+                         word[31:0], word[63:32], word[73:64], word[82:74], word[91:83], word[93:92], word[95:94]);
       end
     endcase
   endfunction
@@ -257,6 +276,9 @@
         task_next[task_count] = index;
         task_segment[task_count] = segment;
         task_done_cycle[task_count] = -1;
+        task_engine[task_count] = -1;
+        task_ambiguous[task_count] = 0;
+        task_first_word[task_count] = -1;
         task_count++;
       end
       task_end[task_count - 1] = index + 1;
@@ -271,6 +293,128 @@
              test_name, seed, task_count, segment_count, index, period_ns);
   endtask
 
+  // engine index
+
+  // The model leaves the engine index of an end-of-task word zero
+  function automatic logic [127:0] model_word(logic [127:0] word);
+    if (word[127:126] == KIND_END) begin
+      word[95:94] = 2'd0;
+    end
+    return word;
+  endfunction
+
+  // Check the engine index of a task's end-of-task word by what the ports show. An engine's words
+  // leave in its own order, so a task must start after the last end-of-task word of its engine.
+  function automatic void check_engine_order(int owner, int engine);
+    task_engine[owner] = engine;
+    end_words[engine]++;
+    if (task_first_word[owner] <= engine_last_end[engine]) begin
+      fail($sformatf("%s names engine %0d, but its first word came before the end of that engine's task before",
+                     task_name(owner), engine));
+    end
+    engine_last_end[engine] = words_checked;
+  endfunction
+
+  // The dispatcher takes the free engine with the lowest number, and every engine is free after
+  // reset, so the engines take their first tasks of a segment in order. A task whose engine is
+  // unknown, or shared with an identical task, ends the check.
+  function automatic void check_first_tasks(int segment);
+    int first [ENGINES];
+    int barrier;
+
+    barrier = MAX_TASKS;
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      first[engine] = MAX_TASKS;
+    end
+    for (int index = segment_first[segment]; index < segment_first[segment] + segment_tasks[segment]; index++) begin
+      if (task_engine[index] < 0 || task_ambiguous[index]) begin
+        barrier = index < barrier ? index : barrier;
+      end else if (first[task_engine[index]] == MAX_TASKS) begin
+        first[task_engine[index]] = index;
+      end
+    end
+    for (int engine = 1; engine < ENGINES; engine++) begin
+      if (first[engine] < barrier && first[engine - 1] > first[engine]) begin
+        fail($sformatf("segment %0d: %s is the first task of engine %0d, before engine %0d took any", segment,
+                       task_name(first[engine]), engine, engine - 1));
+      end
+    end
+  endfunction
+
+  // Find a task by the header fields that its end-of-task word repeats: error flags, entry count,
+  // reference base and node base
+  function automatic logic [74:0] header_key(logic [383:0] data);
+    return {data[105:104], data[8:0], data[103:72], data[71:40]};
+  endfunction
+
+  function automatic logic [74:0] end_key(logic [127:0] word);
+    return {word[93:83], word[63:32], word[31:0]};
+  endfunction
+
+  // Record a header that an engine takes, called by the load probe
+  function automatic void record_load(int engine, logic [383:0] data);
+    loads_recorded++;
+    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
+      if (!load_open[slot]) begin
+        load_open[slot] = 1;
+        load_key[slot] = header_key(data);
+        load_engine[slot] = engine;
+        if (verbose > 0) begin
+          $display("bench: engine %0d takes the header of node base %08h at cycle %0d", engine, data[71:40], cycle);
+        end
+        return;
+      end
+    end
+    fail($sformatf("more than %0d loads without an end-of-task word", LOAD_SLOTS));
+  endfunction
+
+  // Check the engine index against the engine that took the task's header. Identical tasks on two
+  // engines can't be told apart, so any open load of the same fields counts, once.
+  function automatic void check_load(logic [127:0] word);
+    int first;
+    string engines;
+
+    first = -1;
+    engines = "";
+    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
+      if (load_open[slot] && load_key[slot] == end_key(word)) begin
+        if (load_engine[slot] == int'(word[95:94])) begin
+          load_open[slot] = 0;
+          return;
+        end
+        if (first < 0) begin
+          first = slot;
+        end
+        engines = {engines, $sformatf(" %0d", load_engine[slot])};
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("no engine took the header of end-of-task word %032h (%s)", word, describe(word)));
+      return;
+    end
+    fail($sformatf("end-of-task word of node base %08h names engine %0d, its header went to engine%s", word[31:0],
+                   word[95:94], engines));
+    load_open[first] = 0;
+  endfunction
+
+  function automatic void check_loads_closed();
+    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
+      if (load_open[slot]) begin
+        fail($sformatf("engine %0d took the header of node base %08h and sent no end-of-task word", load_engine[slot],
+                       load_key[slot][31:0]));
+      end
+    end
+  endfunction
+
+  function automatic void clear_engines();
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      engine_last_end[engine] = -1;
+    end
+    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
+      load_open[slot] = 0;
+    end
+  endfunction
+
   // checker
 
   function automatic bit starts_group(logic [127:0] word);
@@ -287,6 +431,9 @@
       return;
     end
     owner = candidates[0];
+    if (task_next[owner] == task_begin[owner]) begin
+      task_first_word[owner] = group_start_word;
+    end
     task_next[owner] += group_words;
     if (task_next[owner] < task_end[owner] && !starts_group(expected[task_next[owner]][127:0])) begin
       fail($sformatf("%s: group ended after %0d words, next expected %032h (%s)", task_name(owner), group_words,
@@ -294,6 +441,12 @@
     end
     word = expected[task_next[owner] - 1][127:0];
     if (word[127:126] == KIND_END) begin
+      if (candidates.size() > 1) begin
+        foreach (candidates[position]) begin
+          task_ambiguous[candidates[position]] = 1;
+        end
+      end
+      check_engine_order(owner, int'(group_start[95:94]));
       task_done_cycle[owner] = cycle;
       segment_done[task_segment[owner]]++;
       done_total++;
@@ -331,10 +484,14 @@
         close_group();
       end
 
+      if (word[127:126] == KIND_END && load_probe) begin
+        check_load(word);
+      end
+
       // Find every task that expects this group
       for (int index = segment_first[check_segment];
            index < segment_first[check_segment] + segment_tasks[check_segment]; index++) begin
-        if (task_next[index] < task_end[index] && expected[task_next[index]][127:0] == word) begin
+        if (task_next[index] < task_end[index] && expected[task_next[index]][127:0] == model_word(word)) begin
           candidates.push_back(index);
         end
       end
@@ -346,6 +503,8 @@
       end
       group_open = 1;
       group_words = 1;
+      group_start = word;
+      group_start_word = words_checked;
       if (word[127:126] == KIND_END) begin
         close_group();
       end
@@ -500,6 +659,10 @@
       low_edges++;
       high_edges = 0;
       if (low_edges == 1) begin
+        if (resets_seen > 0) begin
+          check_first_tasks(check_segment);
+        end
+        clear_engines();
         check_segment = resets_seen;
         resets_seen++;
         segment_words = 0;
@@ -850,6 +1013,15 @@
       end
     end
 
+    $display("bench: end-of-task words from engines 0 to 3: %0d %0d %0d %0d", end_words[0], end_words[1], end_words[2],
+             end_words[3]);
+    if (load_probe) begin
+      $display("bench: engine index checked against %0d load headers", loads_recorded);
+      if (loads_recorded == 0) begin
+        fail("no load header recorded, the load probe is missing");
+      end
+    end
+
     // Every reset must be followed by a beat taken in its first cycle
     $display("bench: %0d of %0d resets followed by a beat taken in the first cycle after reset", first_cycle_beats,
              resets_seen);
@@ -915,6 +1087,13 @@
     last_progress = 0;
     done_total = 0;
     errors = 0;
+    group_start = '0;
+    group_start_word = 0;
+    loads_recorded = 0;
+    clear_engines();
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      end_words[engine] = 0;
+    end
     window_start_cycle = 0;
     window_end_cycle = 0;
     window_start_ns = 0.0;
@@ -932,6 +1111,7 @@
     if (!$value$plusargs("verbose=%d", verbose)) begin
       verbose = 0;
     end
+    load_probe = $test$plusargs("load_probe");
     if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
       max_cycles = 400000;
     end
@@ -995,6 +1175,10 @@
     set_ready(100, 1);
     wait_cycles(300);
     check_leftover(check_segment);
+    check_first_tasks(check_segment);
+    if (load_probe) begin
+      check_loads_closed();
+    end
     check_run();
     finish_bench();
   end
--- a/tb/engine_load_probe.sv
+++ b/tb/engine_load_probe.sv
@@ -0,0 +1,25 @@
+// Engine load probe of the builder testbench
+
+module engine_load_probe;
+
+  // Record each header on an engine's own load pins, at the edge where the engine samples it
+  always @(posedge bvh_builder_tb.clk) begin
+    if (bvh_builder_tb.rst_n) begin
+      if (dut.u_engine0.load_valid === 1'b1 && dut.u_engine0.load_header === 1'b1) begin
+        bvh_builder_tb.record_load(0, dut.u_engine0.load_data);
+      end
+      if (dut.u_engine1.load_valid === 1'b1 && dut.u_engine1.load_header === 1'b1) begin
+        bvh_builder_tb.record_load(1, dut.u_engine1.load_data);
+      end
+      if (dut.u_engine2.load_valid === 1'b1 && dut.u_engine2.load_header === 1'b1) begin
+        bvh_builder_tb.record_load(2, dut.u_engine2.load_data);
+      end
+      if (dut.u_engine3.load_valid === 1'b1 && dut.u_engine3.load_header === 1'b1) begin
+        bvh_builder_tb.record_load(3, dut.u_engine3.load_data);
+      end
+    end
+  end
+
+endmodule
+
+bind bvh_builder_tb engine_load_probe u_load_probe ();
