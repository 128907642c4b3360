// Record groups onto the engine link

module record_out
  import bvh_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // task bases
  input  logic [31:0]           node_base,
  input  logic [31:0]           reference_base,

  // leaf entries in leaf order
  input  logic                  item_valid,
  input  logic [COUNT_W-1:0]    item_count,
  input  logic [COUNT_W-1:0]    item_offset,
  input  logic [ENTRY_W-1:0]    item_entry,

  // inner node
  input  logic                  inner_valid,
  input  logic [BOX_W-1:0]      inner_box,
  input  logic [1:0]            inner_axis,
  input  logic [COUNT_W-1:0]    inner_child,
  input  logic [COUNT_W-1:0]    inner_offset,

  // end of task
  input  logic                  end_valid,
  input  logic [COUNT_W-1:0]    end_nodes,
  input  logic [COUNT_W-1:0]    end_entries,
  input  logic [ERROR_W-1:0]    end_flags,

  // word space
  input  logic [2:0]            reserve_words,
  input  logic [2:0]            cancel_words,
  output logic [3:0]            space,

  // link
  input  logic                  credit,
  output logic                  out_valid,
  output logic [LINK_W-1:0]     out_data,
  output logic                  out_last,
  output logic                  done
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = 3;

  // entry input register
  logic                  item_valid_q;
  logic [COUNT_W-1:0]    item_count_q;
  logic [COUNT_W-1:0]    item_offset_q;
  logic [PRIM_W-1:0]     item_prim_q;
  logic [BOX_W-1:0]      item_box_q;

  // open leaf
  logic                  leaf_open_q;
  logic [COUNT_W-1:0]    leaf_count_q;
  logic [COUNT_W-1:0]    leaf_offset_q;
  logic [COUNT_W-1:0]    leaf_position_q;
  logic [COUNT_W-1:0]    leaf_reference_q;
  logic [2:0]            slot_q;
  logic [1:0]            group_word_q;
  logic [BOX_W-1:0]      union_q;
  logic [PRIM_W-1:0]     assembly_q [4];
  logic [COUNT_W-1:0]    reference_count_q;

  // word and header queues
  logic [NODE_W-1:0]     word_slot [DEPTH];
  logic [POINTER_W-1:0]  word_head_q;
  logic [POINTER_W-1:0]  word_tail_q;
  logic [31:0]           header_address_q [DEPTH];
  logic [1:0]            header_words_q [DEPTH];
  logic                  header_end_q [DEPTH];
  logic [POINTER_W-1:0]  header_head_q;
  logic [POINTER_W-1:0]  header_tail_q;
  logic [3:0]            complete_q;
  logic [3:0]            occupancy_q;

  // serializer
  logic                  sending_q;
  logic                  address_phase_q;
  logic [1:0]            beat_q;
  logic [1:0]            words_left_q;
  logic [31:0]           group_address_q;
  logic                  group_end_q;
  logic [4:0]            credit_q;

  // pins
  logic                  out_valid_q;
  logic [LINK_W-1:0]     out_data_q;
  logic                  out_last_q;
  logic                  done_q;
  logic                  reset_pending_q;
  logic                  end_sent_q;

  // entry decode
  logic [BOX_W-1:0]      entry_box;
  logic [PRIM_W-1:0]     entry_prim;
  logic                  leaf_start;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    offset;
  logic [COUNT_W-1:0]    position;
  logic [2:0]            slot;
  logic [1:0]            group_word;
  logic [COUNT_W-1:0]    first_reference;
  logic [BOX_W-1:0]      box;
  logic [COUNT_W-1:0]    remaining;
  logic                  leaf_end;
  logic                  word_end;
  logic                  group_begin;
  logic                  group_end;
  logic [1:0]            group_words;

  // words to queue
  logic [NODE_W-1:0]     reference_word;
  logic [NODE_W-1:0]     leaf_word;
  logic [NODE_W-1:0]     inner_word;
  logic [NODE_W-1:0]     end_word;
  logic [31:0]           reference_address;
  logic [31:0]           leaf_address;
  logic [31:0]           inner_address;
  logic [NODE_W-1:0]     word_first;
  logic [NODE_W-1:0]     word_second;
  logic [1:0]            word_count;
  logic [31:0]           header_first_address;
  logic [1:0]            header_first_words;
  logic                  header_first_end;
  logic [1:0]            header_count;
  logic [1:0]            complete_add;

  // serializer decode
  logic [31:0]           head_address;
  logic [1:0]            head_words;
  logic                  head_end;
  logic [4:0]            group_beats;
  logic                  finishing;
  logic                  start;
  logic                  word_pop;
  logic [LINK_W-1:0]     beat_data;
  logic [NODE_W-1:0]     head_word;
  logic                  slot_clk [DEPTH];

  // register the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid_q <= 1'b0;
    end else begin
      item_valid_q <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    item_count_q <= item_count;
    item_offset_q <= item_offset;
    item_prim_q <= item_entry[ENTRY_W-1 -: PRIM_W];
    item_box_q <= item_entry[BOX_W-1:0];
  end

  // place the entry in its leaf
  assign entry_box = item_box_q;
  assign entry_prim = item_prim_q;
  assign leaf_start = !leaf_open_q;
  assign count = leaf_start ? item_count_q : leaf_count_q;
  assign offset = leaf_start ? item_offset_q : leaf_offset_q;
  assign position = leaf_start ? '0 : leaf_position_q;
  assign slot = leaf_start ? '0 : slot_q;
  assign group_word = leaf_start ? '0 : group_word_q;
  assign first_reference = leaf_start ? reference_count_q : leaf_reference_q;
  assign remaining = count - position;
  assign leaf_end = (remaining == COUNT_W'(1));
  assign word_end = (slot == 3'd4) || leaf_end;
  assign group_begin = (slot == 3'd0) && (group_word == 2'd0);
  assign group_end = word_end && ((group_word == 2'd2) || leaf_end);

  always_comb begin
    if (remaining > COUNT_W'(10)) begin
      group_words = 2'd3;
    end else if (remaining > COUNT_W'(5)) begin
      group_words = 2'd2;
    end else begin
      group_words = 2'd1;
    end
  end

  // grow the leaf box
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [COORD_W-1:0] entry_low;
      logic [COORD_W-1:0] entry_high;
      logic [COORD_W-1:0] union_low;
      logic [COORD_W-1:0] union_high;
      entry_low = entry_box[COORD_W*axis +: COORD_W];
      entry_high = entry_box[COORD_W*(axis+3) +: COORD_W];
      union_low = union_q[COORD_W*axis +: COORD_W];
      union_high = union_q[COORD_W*(axis+3) +: COORD_W];
      if (leaf_start) begin
        box[COORD_W*axis +: COORD_W] = entry_low;
        box[COORD_W*(axis+3) +: COORD_W] = entry_high;
      end else begin
        box[COORD_W*axis +: COORD_W] = (entry_low < union_low) ? entry_low : union_low;
        box[COORD_W*(axis+3) +: COORD_W] = (entry_high > union_high) ? entry_high : union_high;
      end
    end
  end

  // keep the leaf state
  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_open_q <= 1'b0;
      reference_count_q <= '0;
    end else if (item_valid_q) begin
      leaf_open_q <= !leaf_end;
      reference_count_q <= reference_count_q + COUNT_W'(word_end);
    end else if (end_valid) begin
      reference_count_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid_q) begin
      leaf_count_q <= count;
      leaf_offset_q <= offset;
      leaf_reference_q <= first_reference;
      leaf_position_q <= position + 1'b1;
      slot_q <= word_end ? 3'd0 : slot + 1'b1;
      union_q <= box;
      if (group_end) begin
        group_word_q <= 2'd0;
      end else if (word_end) begin
        group_word_q <= group_word + 1'b1;
      end else begin
        group_word_q <= group_word;
      end
      for (int index = 0; index < 4; index++) begin
        if (slot == 3'(index)) begin
          assembly_q[index] <= entry_prim;
        end
      end
    end
  end

  // Build the words. Every slot is selected by a constant index, because
  // the simulator mis-evaluates a netlist that writes a slot at a variable
  // offset.
  always_comb begin
    reference_word = '0;
    reference_word[NODE_W-1 -: 2] = KIND_REFERENCE;
    reference_word[122:120] = slot + 1'b1;
    for (int index = 0; index < 4; index++) begin
      if (3'(index) < slot) begin
        reference_word[PRIM_W*index +: PRIM_W] = assembly_q[index];
      end else if (3'(index) == slot) begin
        reference_word[PRIM_W*index +: PRIM_W] = entry_prim;
      end
    end
    if (slot == 3'd4) begin
      reference_word[PRIM_W*4 +: PRIM_W] = entry_prim;
    end
  end

  always_comb begin
    leaf_word = '0;
    leaf_word[NODE_W-1 -: 2] = KIND_NODE;
    leaf_word[122] = 1'b1;
    leaf_word[121:113] = count;
    leaf_word[112:105] = first_reference[7:0];
    leaf_word[BOX_W-1:0] = box;
  end

  always_comb begin
    inner_word = '0;
    inner_word[NODE_W-1 -: 2] = KIND_NODE;
    inner_word[124:123] = inner_axis;
    inner_word[104:96] = inner_child;
    inner_word[BOX_W-1:0] = inner_box;
  end

  always_comb begin
    end_word = '0;
    end_word[NODE_W-1 -: 2] = KIND_END;
    end_word[93:92] = end_flags;
    end_word[91:83] = end_entries;
    end_word[82:74] = reference_count_q;
    end_word[73:64] = {1'b0, end_nodes};
    end_word[63:32] = reference_base;
    end_word[31:0] = node_base;
  end

  assign reference_address = reference_base + 32'(reference_count_q);
  assign leaf_address = node_base + 32'(offset);
  assign inner_address = node_base + 32'(inner_offset);

  // choose what this cycle queues
  always_comb begin
    word_first = reference_word;
    word_second = leaf_word;
    word_count = '0;
    header_first_address = reference_address;
    header_first_words = group_words;
    header_first_end = 1'b0;
    header_count = '0;
    complete_add = '0;
    if (item_valid_q) begin
      word_count = 2'(word_end) + 2'(leaf_end);
      header_count = 2'(group_begin) + 2'(leaf_end);
      complete_add = 2'(group_end) + 2'(leaf_end);
      if (!group_begin) begin
        header_first_address = leaf_address;
        header_first_words = 2'd1;
      end
    end else if (inner_valid) begin
      word_first = inner_word;
      word_count = 2'd1;
      header_first_address = inner_address;
      header_first_words = 2'd1;
      header_count = 2'd1;
      complete_add = 2'd1;
    end else if (end_valid) begin
      word_first = end_word;
      word_count = 2'd1;
      header_first_address = '0;
      header_first_words = 2'd1;
      header_first_end = 1'b1;
      header_count = 2'd1;
      complete_add = 2'd1;
    end
  end

  // queue the words, each slot behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic write_first;
    logic write_second;

    assign write_first = (word_count != 2'd0) && (word_tail_q == POINTER_W'(index));
    assign write_second = (word_count == 2'd2) && (word_tail_q + 1'b1 == POINTER_W'(index));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .reset       (reset),
      .test_enable (scan_en),
      .clk_gated   (slot_clk[index])
    );

    logic [NODE_W-1:0] word_q;

    always_ff @(posedge slot_clk[index]) begin
      word_q <= write_first ? word_first : word_second;
    end

    assign word_slot[index] = word_q;
  end

  // queue the headers
  always_ff @(posedge clk) begin
    if (header_count != 2'd0) begin
      header_address_q[header_tail_q] <= header_first_address;
      header_words_q[header_tail_q] <= header_first_words;
      header_end_q[header_tail_q] <= header_first_end;
    end
    if (header_count == 2'd2) begin
      header_address_q[header_tail_q + 1'b1] <= leaf_address;
      header_words_q[header_tail_q + 1'b1] <= 2'd1;
      header_end_q[header_tail_q + 1'b1] <= 1'b0;
    end
  end

  // start a complete group when it holds a credit for every beat
  assign head_address = header_address_q[header_head_q];
  assign head_words = header_words_q[header_head_q];
  assign head_end = header_end_q[header_head_q];
  assign group_beats = {3'(head_words) + 3'(!head_end), 2'b00};
  assign finishing = sending_q && !address_phase_q && (beat_q == 2'd3) && (words_left_q == 2'd1);
  assign start = (!sending_q || finishing) && (complete_q != 4'd0) && (credit_q >= group_beats);
  assign word_pop = sending_q && !address_phase_q && (beat_q == 2'd3);
  assign head_word = word_slot[word_head_q];

  always_comb begin
    case ({address_phase_q, beat_q})
      3'b100: beat_data = group_address_q;
      3'b000: beat_data = head_word[31:0];
      3'b001: beat_data = head_word[63:32];
      3'b010: beat_data = head_word[95:64];
      3'b011: beat_data = head_word[127:96];
      default: beat_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sending_q <= 1'b0;
      address_phase_q <= 1'b0;
      beat_q <= '0;
      words_left_q <= '0;
      group_end_q <= 1'b0;
    end else if (start) begin
      sending_q <= 1'b1;
      address_phase_q <= !head_end;
      beat_q <= '0;
      words_left_q <= head_words;
      group_end_q <= head_end;
    end else if (finishing) begin
      sending_q <= 1'b0;
    end else if (sending_q) begin
      beat_q <= beat_q + 1'b1;
      if (beat_q == 2'd3 && address_phase_q) begin
        address_phase_q <= 1'b0;
      end else if (beat_q == 2'd3) begin
        words_left_q <= words_left_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_address_q <= head_address;
    end
  end

  // move the queue pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      word_head_q <= '0;
      word_tail_q <= '0;
      header_head_q <= '0;
      header_tail_q <= '0;
      complete_q <= '0;
      occupancy_q <= '0;
      credit_q <= 5'(MERGE_BEATS);
    end else begin
      word_head_q <= word_head_q + POINTER_W'(word_pop);
      word_tail_q <= word_tail_q + POINTER_W'(word_count);
      header_head_q <= header_head_q + POINTER_W'(start);
      header_tail_q <= header_tail_q + POINTER_W'(header_count);
      complete_q <= complete_q + 4'(complete_add) - 4'(start);
      occupancy_q <= occupancy_q + 4'(reserve_words) - 4'(cancel_words) - 4'(word_pop);
      credit_q <= credit_q + 5'(credit) - (start ? group_beats : 5'd0);
    end
  end

  assign space = 4'(DEPTH) - occupancy_q;

  // drive the link and done from pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      end_sent_q <= 1'b0;
      done_q <= 1'b0;
      reset_pending_q <= 1'b1;
    end else begin
      out_valid_q <= sending_q;
      out_last_q <= finishing;
      end_sent_q <= finishing && group_end_q;
      done_q <= reset_pending_q || end_sent_q;
      reset_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= beat_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;
  assign done = done_q;

endmodule
