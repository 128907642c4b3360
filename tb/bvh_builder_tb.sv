// BVH builder testbench
`timescale 1ns / 1ps

module bvh_builder_tb;

  localparam int MAX_LINES = 8192;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_TASKS = 1024;
  localparam int MAX_SEGMENTS = 240;
  localparam int GROUP_WORDS = 4;
  localparam int STALL_LIMIT = 30000;
  localparam int MAX_ERRORS = 8;
  localparam int SCAN_CHAINS = bvh_pkg::SCAN_CHAINS;
  localparam int ENGINES = bvh_pkg::ENGINES;

  // Loads whose end-of-task word has not been seen yet. The node FIFO alone can hold 256
  // end-of-task words of error tasks, so this is twice that.
  localparam int LOAD_SLOTS = 512;

  // The reset_phases run counts its reset offsets from the take of this beat of a segment, two
  // beats before the last beat of its first task
  localparam int PHASE_ANCHOR_BEAT = 13;
  localparam int PHASE_WORDS = 64;

  // stimulus commands
  localparam logic [3:0] COMMAND_BEAT = 4'h0;
  localparam logic [3:0] COMMAND_IDLE = 4'h1;
  localparam logic [3:0] COMMAND_RESET = 4'h2;
  localparam logic [3:0] COMMAND_WAIT = 4'h3;
  localparam logic [3:0] COMMAND_END = 4'hf;

  // word kinds
  localparam logic [1:0] KIND_ADDRESS = 2'd0;
  localparam logic [1:0] KIND_NODE = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  logic clk;
  logic rst_n;
  logic task_valid;
  logic task_ready;
  logic [383:0] task_data;
  logic task_config;
  logic task_last;
  logic node_valid;
  logic node_ready;
  logic [127:0] node_data;
  logic scan_en;
  logic [SCAN_CHAINS - 1:0] scan_in;
  logic [SCAN_CHAINS - 1:0] scan_out;

  bvh_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_data(task_data),
    .task_config(task_config),
    .task_last(task_last),
    .node_valid(node_valid),
    .node_ready(node_ready),
    .node_data(node_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive the task inputs through a mask, so that the probe can invert them within a cycle
  logic [383:0] drive_data;
  logic drive_config;
  logic drive_last;
  logic [385:0] probe_mask;

  assign task_data = drive_data ^ probe_mask[383:0];
  assign task_config = drive_config ^ probe_mask[384];
  assign task_last = drive_last ^ probe_mask[385];

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int verbose;
  int max_cycles;

  // case files
  logic [391:0] stimulus [MAX_LINES];
  logic [151:0] expected [MAX_WORDS];

  // expected words of each task
  int task_count;
  int task_begin [MAX_TASKS];
  int task_end [MAX_TASKS];
  int task_next [MAX_TASKS];
  int task_segment [MAX_TASKS];
  longint task_done_cycle [MAX_TASKS];
  int task_engine [MAX_TASKS];
  bit task_ambiguous [MAX_TASKS];
  longint task_first_word [MAX_TASKS];
  int segment_count;
  int segment_first [MAX_SEGMENTS];
  int segment_tasks [MAX_SEGMENTS];
  int segment_done [MAX_SEGMENTS];

  // reset tracking
  int low_edges;
  int high_edges;
  int last_low_run;
  int resets_seen;
  int check_segment;
  int first_cycle_beats;

  // reset offsets of the reset_phases run
  int segment_beats;
  longint anchor_cycle;
  int phase_delay;
  int phase_countdown;
  int phase_words;
  longint phase_offsets [PHASE_WORDS];

  // node stream checker
  bit group_open;
  int group_words;
  logic [127:0] group_start;
  longint group_start_word;
  int candidates [$];
  bit held;
  logic [127:0] held_data;
  longint words_checked;
  longint segment_words;
  longint words_in_reset;
  logic [1:0] last_kind;
  bit last_group_partial;
  bit stop_in_group;
  bit stopped_in_group;

  // task stream driver
  int line;
  int idle_left;
  int tasks_sent;
  int beats_in_task;
  longint beats_taken;
  bit driver_at_end;
  int gap_percent;
  int config_wait;
  int config_wait_max;
  int ready_low_run;
  int reset_left;
  int staging_left;
  bit ready_due;

  // node_ready pattern
  int ready_percent;
  int ready_burst;
  int burst_left;
  bit burst_state;

  // progress
  longint first_word_cycle;
  longint cycle;
  longint last_progress;
  int done_total;
  int done_order [$];
  int errors;

  // engine index
  longint engine_last_end [ENGINES];
  int end_words [ENGINES];
  bit load_probe;
  int loads_recorded;
  bit load_open [LOAD_SLOTS];
  logic [74:0] load_key [LOAD_SLOTS];
  int load_engine [LOAD_SLOTS];

  // throughput window
  longint window_start_cycle;
  longint window_end_cycle;
  real window_start_ns;
  real window_end_ns;
  longint window_prims;

  // reporting

  function automatic string describe(logic [127:0] word);
    case (word[127:126])
      KIND_ADDRESS: return $sformatf("address %08h", word[31:0]);
      KIND_NODE: begin
        if (word[122]) begin
          return $sformatf("leaf node box %024h reference %0d count %0d", word[95:0], word[112:105],
                           word[121:113]);
        end
        return $sformatf("inner node box %024h axis %0d child %0d", word[95:0], word[124:123], word[104:96]);
      end
      KIND_REFERENCE: return $sformatf("reference word of %0d IDs", word[122:120]);
      default: begin
        return $sformatf("end of task node base %08h reference base %08h nodes %0d references %0d entries %0d flags %0d engine %0d",
                         word[31:0], word[63:32], word[73:64], word[82:74], word[91:83], word[93:92], word[95:94]);
      end
    endcase
  endfunction

  function automatic string task_name(int index);
    return $sformatf("task %0d (segment %0d task %0d)", index, task_segment[index],
                     index - segment_first[task_segment[index]]);
  endfunction

  task automatic finish_bench();
    $display("bench: %s seed %0d, %0d cycles, %0d words checked, %0d beats taken, %0d tasks done",
             test_name, seed, cycle, words_checked, beats_taken, done_total);
    if (resets_seen > 1) begin
      $display("bench: %0d resets, %0d words taken during them and not checked", resets_seen, words_in_reset);
    end
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR run %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Show the next expected word of every open task of the segment
  function automatic void show_pending();
    int shown;
    shown = 0;
    for (int index = segment_first[check_segment];
         index < segment_first[check_segment] + segment_tasks[check_segment]; index++) begin
      if (task_next[index] < task_end[index] && shown < 8) begin
        $display("  %s word %0d of %0d expects %032h (%s)", task_name(index), task_next[index] - task_begin[index],
                 task_end[index] - task_begin[index], expected[task_next[index]][127:0],
                 describe(expected[task_next[index]][127:0]));
        shown++;
      end
    end
  endfunction

  // case files

  task automatic load_cases();
    string stimulus_file;
    string expected_file;
    int segment;
    int index;

    stimulus_file = {"tests/cases/", test_name, "_stimulus.hex"};
    expected_file = {"tests/cases/", test_name, "_expected.hex"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Split the expected words into tasks
    task_count = 0;
    segment_count = 0;
    for (segment = 0; segment < MAX_SEGMENTS; segment++) begin
      segment_first[segment] = 0;
      segment_tasks[segment] = 0;
      segment_done[segment] = 0;
    end
    index = 0;
    while (index < MAX_WORDS && expected[index][151:144] != 8'hff) begin
      if (index == 0 || expected[index][143:128] != expected[index - 1][143:128]) begin
        segment = int'(expected[index][151:144]);
        if (task_count >= MAX_TASKS || segment >= MAX_SEGMENTS || int'(expected[index][143:128]) != task_count) begin
          $display("ERROR %s: malformed at line %0d", expected_file, index);
          errors++;
          finish_bench();
        end
        if (segment_tasks[segment] == 0) begin
          segment_first[segment] = task_count;
        end
        segment_tasks[segment]++;
        segment_count = segment + 1;
        task_begin[task_count] = index;
        task_next[task_count] = index;
        task_segment[task_count] = segment;
        task_done_cycle[task_count] = -1;
        task_engine[task_count] = -1;
        task_ambiguous[task_count] = 0;
        task_first_word[task_count] = -1;
        task_count++;
      end
      task_end[task_count - 1] = index + 1;
      index++;
    end
    if (index >= MAX_WORDS) begin
      $display("ERROR %s: no end marker", expected_file);
      errors++;
      finish_bench();
    end
    $display("bench: run %s seed %0d, %0d tasks in %0d segments, %0d expected words, period %0.3f ns",
             test_name, seed, task_count, segment_count, index, period_ns);
  endtask

  // engine index

  // The model leaves the engine index of an end-of-task word zero
  function automatic logic [127:0] model_word(logic [127:0] word);
    if (word[127:126] == KIND_END) begin
      word[95:94] = 2'd0;
    end
    return word;
  endfunction

  // Check the engine index of a task's end-of-task word by what the ports show. An engine's words
  // leave in its own order, so a task must start after the last end-of-task word of its engine.
  function automatic void check_engine_order(int owner, int engine);
    task_engine[owner] = engine;
    end_words[engine]++;
    if (task_first_word[owner] <= engine_last_end[engine]) begin
      fail($sformatf("%s names engine %0d, but its first word came before the end of that engine's task before",
                     task_name(owner), engine));
    end
    engine_last_end[engine] = words_checked;
  endfunction

  // The dispatcher takes the free engine with the lowest number, and every engine is free after
  // reset, so the engines take their first tasks of a segment in order. A task whose engine is
  // unknown, or shared with an identical task, ends the check.
  function automatic void check_first_tasks(int segment);
    int first [ENGINES];
    int barrier;

    barrier = MAX_TASKS;
    for (int engine = 0; engine < ENGINES; engine++) begin
      first[engine] = MAX_TASKS;
    end
    for (int index = segment_first[segment]; index < segment_first[segment] + segment_tasks[segment]; index++) begin
      if (task_engine[index] < 0 || task_ambiguous[index]) begin
        barrier = index < barrier ? index : barrier;
      end else if (first[task_engine[index]] == MAX_TASKS) begin
        first[task_engine[index]] = index;
      end
    end
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (first[engine] < barrier && first[engine - 1] > first[engine]) begin
        fail($sformatf("segment %0d: %s is the first task of engine %0d, before engine %0d took any", segment,
                       task_name(first[engine]), engine, engine - 1));
      end
    end
  endfunction

  // Find a task by the header fields that its end-of-task word repeats: error flags, entry count,
  // reference base and node base
  function automatic logic [74:0] header_key(logic [383:0] data);
    return {data[105:104], data[8:0], data[103:72], data[71:40]};
  endfunction

  function automatic logic [74:0] end_key(logic [127:0] word);
    return {word[93:83], word[63:32], word[31:0]};
  endfunction

  // Record a header that an engine takes, called by the load probe
  function automatic void record_load(int engine, logic [383:0] data);
    loads_recorded++;
    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      if (!load_open[slot]) begin
        load_open[slot] = 1;
        load_key[slot] = header_key(data);
        load_engine[slot] = engine;
        if (verbose > 0) begin
          $display("bench: engine %0d takes the header of node base %08h at cycle %0d", engine, data[71:40], cycle);
        end
        return;
      end
    end
    fail($sformatf("more than %0d loads without an end-of-task word", LOAD_SLOTS));
  endfunction

  // Check the engine index against the engine that took the task's header. Identical tasks on two
  // engines can't be told apart, so any open load of the same fields counts, once.
  function automatic void check_load(logic [127:0] word);
    int first;
    string engines;

    first = -1;
    engines = "";
    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      if (load_open[slot] && load_key[slot] == end_key(word)) begin
        if (load_engine[slot] == int'(word[95:94])) begin
          load_open[slot] = 0;
          return;
        end
        if (first < 0) begin
          first = slot;
        end
        engines = {engines, $sformatf(" %0d", load_engine[slot])};
      end
    end
    if (first < 0) begin
      fail($sformatf("no engine took the header of end-of-task word %032h (%s)", word, describe(word)));
      return;
    end
    fail($sformatf("end-of-task word of node base %08h names engine %0d, its header went to engine%s", word[31:0],
                   word[95:94], engines));
    load_open[first] = 0;
  endfunction

  function automatic void check_loads_closed();
    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      if (load_open[slot]) begin
        fail($sformatf("engine %0d took the header of node base %08h and sent no end-of-task word", load_engine[slot],
                       load_key[slot][31:0]));
      end
    end
  endfunction

  function automatic void clear_engines();
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_last_end[engine] = -1;
    end
    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      load_open[slot] = 0;
    end
  endfunction

  // checker

  function automatic bit starts_group(logic [127:0] word);
    return word[127:126] == KIND_ADDRESS || word[127:126] == KIND_END;
  endfunction

  // Close the open group and give it to the lowest task that matched all of its words
  function automatic void close_group();
    int owner;
    logic [127:0] word;

    group_open = 0;
    if (candidates.size() == 0) begin
      return;
    end
    owner = candidates[0];
    if (task_next[owner] == task_begin[owner]) begin
      task_first_word[owner] = group_start_word;
    end
    task_next[owner] += group_words;
    if (task_next[owner] < task_end[owner] && !starts_group(expected[task_next[owner]][127:0])) begin
      fail($sformatf("%s: group ended after %0d words, next expected %032h (%s)", task_name(owner), group_words,
                     expected[task_next[owner]][127:0], describe(expected[task_next[owner]][127:0])));
    end
    word = expected[task_next[owner] - 1][127:0];
    if (word[127:126] == KIND_END) begin
      if (candidates.size() > 1) begin
        foreach (candidates[position]) begin
          task_ambiguous[candidates[position]] = 1;
        end
      end
      check_engine_order(owner, int'(group_start[95:94]));
      task_done_cycle[owner] = cycle;
      segment_done[task_segment[owner]]++;
      done_total++;
      done_order.push_back(owner);
      if (verbose > 0 || done_total % 10 == 0) begin
        $display("bench: %s done at cycle %0d (%0d done)", task_name(owner), cycle, done_total);
      end
      count_window(word);
    end
    candidates.delete();
  endfunction

  // Count the tasks after the first four for the throughput figures
  function automatic void count_window(logic [127:0] word);
    if (done_total == 4) begin
      window_start_cycle = cycle;
      window_start_ns = $realtime;
    end
    if (done_total > 4) begin
      window_end_cycle = cycle;
      window_end_ns = $realtime;
      window_prims += longint'(word[91:83]);
    end
  endfunction

  function automatic void check_word(logic [127:0] word);
    int keep [$];
    int offset;

    words_checked++;
    segment_words++;
    last_kind = word[127:126];
    if (starts_group(word)) begin
      if (group_open) begin
        close_group();
      end

      if (word[127:126] == KIND_END && load_probe) begin
        check_load(word);
      end

      // Find every task that expects this group
      for (int index = segment_first[check_segment];
           index < segment_first[check_segment] + segment_tasks[check_segment]; index++) begin
        if (task_next[index] < task_end[index] && expected[task_next[index]][127:0] == model_word(word)) begin
          candidates.push_back(index);
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("segment %0d: no task expects the group start %032h (%s)", check_segment, word,
                       describe(word)));
        show_pending();
        return;
      end
      group_open = 1;
      group_words = 1;
      group_start = word;
      group_start_word = words_checked;
      if (word[127:126] == KIND_END) begin
        close_group();
      end
      return;
    end

    if (!group_open) begin
      fail($sformatf("record %032h (%s) outside a group", word, describe(word)));
      return;
    end
    group_words++;
    if (group_words > GROUP_WORDS) begin
      fail($sformatf("group of %0d words, more than three after its address", group_words));
    end

    // Keep the tasks whose next words still match
    offset = group_words - 1;
    foreach (candidates[position]) begin
      if (task_next[candidates[position]] + offset < task_end[candidates[position]]
          && expected[task_next[candidates[position]] + offset][127:0] == word) begin
        keep.push_back(candidates[position]);
      end
    end
    if (keep.size() == 0) begin
      fail($sformatf("%s word %0d: got %032h (%s)", task_name(candidates[0]),
                     task_next[candidates[0]] + offset - task_begin[candidates[0]], word, describe(word)));
      if (task_next[candidates[0]] + offset < task_end[candidates[0]]) begin
        $display("  expected %032h (%s)", expected[task_next[candidates[0]] + offset][127:0],
                 describe(expected[task_next[candidates[0]] + offset][127:0]));
      end
      group_open = 0;
      candidates.delete();
      return;
    end
    candidates = keep;
  endfunction

  // Compare the word's edge, counted from its segment's anchor beat, with the first segment's
  function automatic void check_offset();
    longint offset;

    if (anchor_cycle < 0) begin
      fail($sformatf("segment %0d: word %0d before the anchor beat", check_segment, segment_words));
      return;
    end
    offset = cycle - anchor_cycle;
    if (check_segment == 0) begin
      if (phase_words >= PHASE_WORDS) begin
        fail($sformatf("more than %0d words in the first segment", PHASE_WORDS));
        return;
      end
      phase_offsets[phase_words] = offset;
      phase_words++;
    end else if (segment_words >= phase_words || phase_offsets[segment_words] != offset) begin
      fail($sformatf("segment %0d: word %0d taken %0d edges after the anchor beat, the first segment's %0d",
                     check_segment, segment_words, offset,
                     segment_words < phase_words ? phase_offsets[segment_words] : -1));
    end
  endfunction

  // Check that every task of the segment has sent all its words
  function automatic void check_leftover(int segment);
    for (int index = segment_first[segment]; index < segment_first[segment] + segment_tasks[segment]; index++) begin
      if (task_next[index] != task_end[index]) begin
        fail($sformatf("%s: %0d of %0d words missing, next %032h (%s)", task_name(index),
                       task_end[index] - task_next[index], task_end[index] - task_begin[index],
                       expected[task_next[index]][127:0], describe(expected[task_next[index]][127:0])));
      end
    end
  endfunction

  // driver

  function automatic logic [3:0] command_at(int position);
    return stimulus[position][391:388];
  endfunction

  // Skip the rest of the segment after a reset
  function automatic void skip_segment();
    while (command_at(line) != COMMAND_RESET && command_at(line) != COMMAND_END) begin
      line++;
    end
    if (command_at(line) == COMMAND_RESET) begin
      line++;
    end
    idle_left = -1;
    tasks_sent = 0;
    beats_in_task = 0;
  endfunction

  // Advance over commands up to the next beat, or stay on one that waits
  function automatic bit next_beat();
    forever begin
      case (command_at(line))
        COMMAND_BEAT: return 1;
        COMMAND_IDLE: begin
          if (idle_left < 0) begin
            idle_left = int'(stimulus[line][31:0]);
          end
          if (idle_left > 0) begin
            idle_left--;
            return 0;
          end
          idle_left = -1;
          line++;
        end
        COMMAND_WAIT: begin
          if (segment_done[check_segment] < tasks_sent || group_open) begin
            return 0;
          end
          line++;
        end
        COMMAND_END: begin
          driver_at_end = 1;
          return 0;
        end
        default: return 0;
      endcase
    end
  endfunction

  // Count the edges after a task's last beat at which staging is still being read
  function automatic int staging_reads(int index);
    logic [127:0] word;
    if (index >= segment_first[check_segment] + segment_tasks[check_segment]) begin
      return 1;
    end
    word = expected[task_end[index] - 1][127:0];
    return word[93:92] != 2'd0 ? 1 : int'(word[91:83]);
  endfunction

  function automatic logic [383:0] random_data();
    logic [383:0] data;
    for (int part = 0; part < 12; part++) begin
      data[32 * part +: 32] = $urandom;
    end
    return data;
  endfunction

  // one clock edge
  always @(posedge clk) begin
    bit took;
    bit offer;
    bit probe;
    bit first_sample;
    bit second_sample;

    cycle++;

    // Track the reset as sampled at this edge
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1) begin
        if (resets_seen > 0) begin
          check_first_tasks(check_segment);
        end
        clear_engines();
        check_segment = resets_seen;
        resets_seen++;
        segment_words = 0;
        segment_beats = 0;
        anchor_cycle = -1;
        group_open = 0;
        candidates.delete();
        held = 0;
      end

      // Move the stream to the next segment only now, so that a beat is still offered at the
      // first two low edges, where the builder may take it
      if (low_edges == 2 && resets_seen > 1) begin
        skip_segment();
      end
    end else begin
      if (low_edges > 0) begin
        last_low_run = low_edges;
      end
      low_edges = 0;
      high_edges++;
    end

    // Require both outputs low from the third low edge until the top leaves reset
    if ((!rst_n && low_edges >= 3) || (rst_n && high_edges <= 3 && last_low_run >= 4)) begin
      if (task_ready !== 1'b0) begin
        fail($sformatf("task_ready is %b during reset", task_ready));
      end
      if (node_valid !== 1'b0) begin
        fail($sformatf("node_valid is %b during reset", node_valid));
      end
    end

    // Require the beat offered in the first cycle after reset to be taken at the first edge
    // at which the top's logic runs
    if (rst_n && high_edges == 4 && last_low_run >= 4 && resets_seen > 0) begin
      if (task_ready !== 1'b1) begin
        fail($sformatf("task_ready is %b at the fourth edge after reset, the beat offered in the first cycle is not taken",
                       task_ready));
      end else if (task_valid) begin
        first_cycle_beats++;
      end
    end

    // node stream
    if (rst_n && resets_seen > 0) begin
      if (held) begin
        if (node_valid !== 1'b1 || node_data !== held_data) begin
          fail($sformatf("node word %032h withdrawn or changed to %b %032h before it was taken", held_data,
                         node_valid, node_data));
        end
      end
      held = node_valid === 1'b1 && node_ready === 1'b0;
      held_data = node_data;
      if (node_valid === 1'b1 && node_ready === 1'b1) begin
        if (test_name == "reset_phases") begin
          check_offset();
        end
        check_word(node_data);
        if (words_checked == 1) begin
          first_word_cycle = cycle;
        end
        last_progress = cycle;
      end else if (node_valid !== 1'b0 && node_valid !== 1'b1) begin
        fail($sformatf("node_valid is %b", node_valid));
      end
    end else if (!rst_n && node_valid === 1'b1 && node_ready === 1'b1) begin
      words_in_reset++;
    end
    last_group_partial = group_open && candidates.size() > 0
                         && task_next[candidates[0]] + group_words < task_end[candidates[0]]
                         && !starts_group(expected[task_next[candidates[0]] + group_words][127:0]);

    // task stream
    took = rst_n && low_edges == 0 && task_valid && task_ready === 1'b1;
    if (rst_n && task_ready !== 1'b0 && task_ready !== 1'b1) begin
      fail($sformatf("task_ready is %b", task_ready));
    end
    if (rst_n && ready_due && task_ready !== 1'b1) begin
      fail("task_ready fell inside a task, after a beat without task_last or a configuration packet");
    end
    ready_due = 0;
    if (took && staging_left > 0) begin
      fail($sformatf("beat taken %0d edges too early, while staging still holds the previous task", staging_left));
    end
    staging_left = (rst_n && staging_left > 0) ? staging_left - 1 : 0;
    if (took) begin
      beats_taken++;
      last_progress = cycle;
      if (!stimulus[line][385]) begin
        beats_in_task++;
        if (stimulus[line][384]) begin
          staging_left = staging_reads(segment_first[check_segment] + tasks_sent);
          tasks_sent++;
          beats_in_task = 0;
        end
      end
      ready_due = beats_in_task > 0;
      line++;
    end

    // Move the stream on for a beat taken at the first low edge, which the reset discards
    if (!rst_n && low_edges == 1 && task_valid && task_ready === 1'b1) begin
      line++;
    end

    // Count the beats of the segment, and start a reset at the offset that the test program set
    if (took) begin
      segment_beats++;
      if (segment_beats == PHASE_ANCHOR_BEAT) begin
        anchor_cycle = cycle;
        if (phase_delay > 0) begin
          phase_countdown = phase_delay - 1;
          phase_delay = 0;
        end
      end
    end
    if (phase_countdown == 0) begin
      reset_left = 4;
    end
    if (phase_countdown >= 0) begin
      phase_countdown--;
    end
    if (rst_n && task_ready === 1'b0 && command_at(line) == COMMAND_BEAT && stimulus[line][385]) begin
      config_wait++;
      config_wait_max = config_wait > config_wait_max ? config_wait : config_wait_max;
    end else begin
      config_wait = 0;
    end
    ready_low_run = (rst_n && task_ready === 1'b0) ? ready_low_run + 1 : 0;

    // Offer the next beat, or random data with valid low
    offer = next_beat();
    if (offer) begin
      task_valid <= !rst_n || high_edges < 4 || $urandom_range(99) >= gap_percent;
      drive_data <= stimulus[line][383:0];
      drive_config <= stimulus[line][385];
      drive_last <= stimulus[line][384];
    end else begin
      task_valid <= 1'b0;
      drive_data <= random_data();
      drive_config <= 1'(($urandom));
      drive_last <= 1'(($urandom));
    end

    // Hold node_ready low right after an address word when asked
    if (stop_in_group && last_group_partial && last_kind == KIND_ADDRESS) begin
      ready_percent = 0;
      burst_left = 0;
      stop_in_group = 0;
      stopped_in_group = 1;
    end

    // Make the next node_ready value from the pattern
    if (burst_left <= 0) begin
      burst_state = $urandom_range(99) < ready_percent;
      burst_left = ready_burst <= 1 ? 1 : $urandom_range(ready_burst, 1);
    end
    burst_left--;
    node_ready <= burst_state;

    // Drive the reset that the test program asks for
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else begin
      rst_n <= 1'b1;
    end

    // watchdog
    if (cycle > longint'(max_cycles)) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      show_pending();
      finish_bench();
    end
    if (cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no beat or word for %0d cycles, %0d beats taken", STALL_LIMIT, beats_taken));
      show_pending();
      finish_bench();
    end
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end

    // Invert the task inputs in mid-cycle at random and check that task_ready stays
    probe = rst_n && $urandom_range(7) == 0;
    if (probe) begin
      #(period_ns * 0.3);
      first_sample = task_ready;
      probe_mask = {2'b11, random_data()};
      #(period_ns * 0.1);
      second_sample = task_ready;
      probe_mask = '0;
      if (first_sample !== second_sample) begin
        fail("task_ready changed with task_data, task_config or task_last within a cycle");
      end
    end
  end

  // test program

  task automatic apply_reset(int cycles);
    reset_left = cycles;
    while (reset_left > 0 || !rst_n) begin
      @(posedge clk);
    end
  endtask

  task automatic set_ready(int percent, int burst);
    ready_percent = percent;
    ready_burst = burst;
    burst_left = 0;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until the driver is at the end and every task of the segment is done
  task automatic wait_done();
    while (!(driver_at_end && segment_done[check_segment] == segment_tasks[check_segment] && !group_open)) begin
      @(posedge clk);
    end
  endtask

  task automatic run_backpressure();
    set_ready(0, 1);
    wait_cycles(6000);
    $display("bench: node_ready released after 6000 cycles, %0d beats taken, %0d words", beats_taken,
             words_checked);
    while (!driver_at_end || segment_done[0] < segment_tasks[0]) begin
      case ($urandom_range(3))
        0: set_ready(50, 1);
        1: set_ready(20, 40);
        2: set_ready(5, 1);
        default: set_ready(90, 8);
      endcase
      wait_cycles(int'($urandom_range(3000, 300)));
      if ($urandom_range(3) == 0) begin
        set_ready(0, 1);
        wait_cycles(int'($urandom_range(2500, 500)));
      end
    end
    set_ready(100, 1);
  endtask

  task automatic run_reset();
    // Stall everything, then reset at the minimum length
    set_ready(50, 4);
    gap_percent = 10;
    wait (words_checked >= 200);
    set_ready(0, 1);
    wait (ready_low_run >= 4000);
    $display("bench: reset with everything stalled at cycle %0d", cycle);
    apply_reset(4);
    set_ready(100, 1);

    // Cut a group in half
    set_ready(70, 3);
    wait (segment_words >= 400);
    stop_in_group = 1;
    wait (stopped_in_group);
    $display("bench: reset inside a group at cycle %0d", cycle);
    apply_reset(4);
    set_ready(70, 3);

    // Cut a task's beats
    while (!(tasks_sent >= 3 && beats_in_task >= 30)) begin
      @(posedge clk);
    end
    $display("bench: reset inside a task's beats at cycle %0d", cycle);
    apply_reset(5);

    // Cut a load
    while (tasks_sent < 1) begin
      @(posedge clk);
    end
    wait_cycles(100);
    $display("bench: reset during a load at cycle %0d", cycle);
    apply_reset(4);
    gap_percent = 20;
  endtask

  task automatic run_reset_phases();
    // Let the first segment finish, it gives each word's edge after the anchor beat
    while (segment_done[0] < segment_tasks[0] || group_open) begin
      @(posedge clk);
    end
    $display("bench: first segment done, %0d words, the last at %0d edges after the anchor beat", phase_words,
             phase_words > 0 ? phase_offsets[phase_words - 1] : -1);
    apply_reset(4);

    // Start the reset of segment s at s edges after its anchor beat
    for (int segment = 1; segment < segment_count - 1; segment++) begin
      phase_delay = segment;
      while (resets_seen < segment + 2 || reset_left > 0 || !rst_n) begin
        @(posedge clk);
      end
      if (segment % 50 == 0) begin
        $display("bench: %0d resets at cycle %0d, %0d words checked", resets_seen, cycle, words_checked);
      end
    end
  endtask

  // Check run-specific outcomes after the last task
  task automatic check_run();
    if (test_name == "workload") begin
      if (done_total <= 4 || window_end_cycle <= window_start_cycle) begin
        fail("no throughput window");
      end else begin
        $display("FIGURE mprims_per_s %0.1f", real'(window_prims) * 1000.0 / (window_end_ns - window_start_ns));
        $display("FIGURE cycles_per_task %0.0f",
                 real'(window_end_cycle - window_start_cycle) * 4.0 / real'(done_total - 4));
        $display("FIGURE window_start_ns %0.0f", window_start_ns);
        $display("FIGURE window_end_ns %0.0f", window_end_ns);
      end
    end
    if (test_name == "fifo") begin
      $display("bench: %0.3f node words a cycle from the first word to the last", real'(words_checked)
               / real'(last_progress - first_word_cycle + 1));
    end
    if (test_name == "order") begin
      if (task_done_cycle[1] < 0 || task_done_cycle[0] < 0 || task_done_cycle[1] >= task_done_cycle[0]) begin
        fail("task 1 did not finish before task 0");
      end
      if (task_done_cycle[15] < 0 || task_done_cycle[14] < 0 || task_done_cycle[15] >= task_done_cycle[14]) begin
        fail("task 15 did not finish before task 14");
      end
      $display("bench: completion order %p", done_order);
    end
    if (test_name == "config") begin
      $display("bench: a configuration packet waited %0d cycles behind staging", config_wait_max);
      if (config_wait_max < 100) begin
        fail("no configuration packet waited behind a task in staging");
      end
    end
    if (test_name == "reset" && resets_seen != 5) begin
      fail($sformatf("%0d resets instead of 5", resets_seen));
    end
    if (test_name == "reset_phases") begin
      $display("bench: resets at every edge from %0d to %0d after the anchor beat, the last word at %0d",
               1, segment_count - 2, phase_words > 0 ? phase_offsets[phase_words - 1] : -1);
      if (resets_seen != segment_count) begin
        fail($sformatf("%0d resets instead of %0d", resets_seen, segment_count));
      end
      if (phase_words == 0 || phase_offsets[phase_words - 1] >= longint'(segment_count - 2)) begin
        fail("the last reset comes before the last word of the first segment");
      end
    end

    $display("bench: end-of-task words from engines 0 to 3: %0d %0d %0d %0d", end_words[0], end_words[1], end_words[2],
             end_words[3]);
    if (load_probe) begin
      $display("bench: engine index checked against %0d load headers", loads_recorded);
      if (loads_recorded == 0) begin
        fail("no load header recorded, the load probe is missing");
      end
    end

    // Every reset must be followed by a beat taken in its first cycle
    $display("bench: %0d of %0d resets followed by a beat taken in the first cycle after reset", first_cycle_beats,
             resets_seen);
    if (first_cycle_beats != resets_seen) begin
      fail("a reset without a beat taken in its first cycle");
    end
  endtask

  initial begin
    // Set every bench variable, because a netlist run starts from random values
    rst_n = 1'b0;
    task_valid = 1'b0;
    drive_data = '0;
    drive_config = 1'b0;
    drive_last = 1'b0;
    probe_mask = '0;
    node_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    low_edges = 0;
    high_edges = 0;
    last_low_run = 0;
    resets_seen = 0;
    check_segment = 0;
    first_cycle_beats = 0;
    segment_beats = 0;
    anchor_cycle = -1;
    phase_delay = 0;
    phase_countdown = -1;
    phase_words = 0;
    group_open = 0;
    group_words = 0;
    held = 0;
    held_data = '0;
    words_checked = 0;
    segment_words = 0;
    words_in_reset = 0;
    last_kind = KIND_ADDRESS;
    last_group_partial = 0;
    stop_in_group = 0;
    stopped_in_group = 0;
    line = 0;
    idle_left = -1;
    tasks_sent = 0;
    beats_in_task = 0;
    beats_taken = 0;
    driver_at_end = 0;
    gap_percent = 25;
    config_wait = 0;
    config_wait_max = 0;
    ready_low_run = 0;
    staging_left = 0;
    ready_due = 0;

    // Hold the first reset for three more edges, the first edge already samples rst_n low
    reset_left = 3;
    ready_percent = 80;
    ready_burst = 1;
    burst_left = 0;
    burst_state = 0;
    cycle = 0;
    first_word_cycle = 0;
    last_progress = 0;
    done_total = 0;
    errors = 0;
    group_start = '0;
    group_start_word = 0;
    loads_recorded = 0;
    clear_engines();
    for (int engine = 0; engine < ENGINES; engine++) begin
      end_words[engine] = 0;
    end
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_prims = 0;
    period_ns = 0.0;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    load_probe = $test$plusargs("load_probe");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));
    load_cases();

    // Start the clock
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Set the run's traffic
    case (test_name)
      "workload", "order", "fifo", "reset_phases": begin
        gap_percent = 0;
        set_ready(100, 1);
      end
      "small": begin
        gap_percent = 0;
        set_ready(90, 1);
      end
      "sizes", "bigleaf": set_ready(60, 6);
      "config", "errors": set_ready(75, 2);
      "mixed": set_ready(70, 20);
      default: set_ready(100, 1);
    endcase

    // Leave the first reset, which lasts the minimum of four edges
    while (reset_left > 0 || !rst_n) begin
      @(posedge clk);
    end

    // Run the test
    case (test_name)
      "backpressure": run_backpressure();
      "reset": run_reset();
      "reset_phases": run_reset_phases();
      "small": begin
        wait (done_total >= 120);
        gap_percent = 30;
      end
      "mixed": begin
        while (!driver_at_end || segment_done[0] < segment_tasks[0]) begin
          set_ready(int'($urandom_range(100, 10)), int'($urandom_range(30, 1)));
          gap_percent = int'($urandom_range(60));
          wait_cycles(int'($urandom_range(4000, 200)));
        end
      end
      default: ;
    endcase
    wait_done();

    // Drain with node_ready high, no word may follow
    set_ready(100, 1);
    wait_cycles(300);
    check_leftover(check_segment);
    check_first_tasks(check_segment);
    if (load_probe) begin
      check_loads_closed();
    end
    check_run();
    finish_bench();
  end

endmodule
