// Engine pass sequencer

module engine_control
  import bvh_pkg::*;
#(
  parameter int INFO_W = 27
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // load bus from the pin registers
  input  logic                          load_valid,
  input  logic                          load_header,
  input  logic [105:0]                  load_fields,

  // list commands, registered beside the list SRAMs
  output logic                          issue_load,
  output logic [2:0]                    issue_read,
  output logic                          issue_bank,
  output logic [ADDR_W-1:0]             issue_address,

  // scratch command, registered beside the scratch SRAM
  output logic                          scratch_enable,
  output logic                          scratch_write,
  output logic [ADDR_W-1:0]             scratch_address,

  // entry in the read registers
  output logic                          read_bank,
  output logic [1:0]                    read_list,
  output logic                          read_bank_next,
  output logic                          read_load_next,
  output logic                          read_half_next,

  // lanes
  output logic                          lane_enable,
  output logic                          lane_first,
  output logic                          hold_capture,
  output logic [7:0]                    boundary,
  output logic [7:0]                    right_count,
  output logic                          right_from_hold,
  output logic [7:0]                    distance,
  output logic [INFO_W-1:0]             info,
  output logic [LANES-1:0]              candidate_valid,
  output logic                          candidate_first,
  output logic [LANES-1:0][1:0]         candidate_axis,
  input  logic [BOX_W-1:0]              lane_union,
  input  logic [LANES-1:0][COST_W-1:0]  best_cost,
  input  logic [LANES-1:0][7:0]         best_distance,
  input  logic [LANES-1:0][1:0]         best_axis,
  input  logic [LANES-1:0][INFO_W-1:0]  best_info,

  // tag bitmap
  output logic                          fill,
  output logic                          fill_value,
  output logic                          tag_write,
  output logic                          tag_value,

  // partition writers
  output logic                          partition_valid,
  output logic                          partition_start,
  output logic [ADDR_W-1:0]             left_start,
  output logic [ADDR_W-1:0]             right_start,
  output logic                          write_bank,
  output logic                          capture,
  output logic                          capture_side,

  // record output
  output logic                          leaf_item,
  output logic [COUNT_W-1:0]            item_count,
  output logic [COUNT_W-1:0]            item_offset,
  output logic                          inner_valid,
  output logic [BOX_W-1:0]              inner_box,
  output logic [1:0]                    inner_axis,
  output logic [COUNT_W-1:0]            inner_child,
  output logic [COUNT_W-1:0]            inner_offset,
  output logic                          end_valid,
  output logic [COUNT_W-1:0]            end_nodes,
  output logic [COUNT_W-1:0]            end_entries,
  output logic [ERROR_W-1:0]            end_flags,
  output logic [31:0]                   node_base,
  output logic [31:0]                   reference_base,
  output logic [2:0]                    reserve_words,
  output logic [2:0]                    cancel_words,
  input  logic [3:0]                    space
);

  // the last boundary leaves the minimum stage seven cycles after its read
  localparam logic [2:0] DRAIN_WAIT = 3'd6;

  // the last partition write reaches the other bank four cycles after its read
  localparam logic [2:0] SETTLE_WAIT = 3'd2;

  localparam int STACK_W = 1 + ADDR_W + 2 * COUNT_W;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SUFFIX,
    STATE_PREFIX,
    STATE_DRAIN,
    STATE_SPLIT,
    STATE_TAG,
    STATE_PARTITION,
    STATE_SETTLE,
    STATE_LEAF,
    STATE_LEAF_HOLD,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    PASS_SUFFIX,
    PASS_PREFIX,
    PASS_TAG,
    PASS_PARTITION,
    PASS_LEAF,
    PASS_LOAD
  } pass_t;

  // one read on its way to the read registers
  typedef struct packed {
    pass_t               pass;
    logic                bank;
    logic                half;
    logic [1:0]          list;
    logic                first;
    logic [ADDR_W-1:0]   address;
    logic [7:0]          boundary;
    logic                index_one;
    logic                index_zero;
    logic [COUNT_W-1:0]  count;
    logic [COUNT_W-1:0]  offset;
  } stream_t;

  // one entry in the lanes
  typedef struct packed {
    logic                prefix;
    logic                half;
    logic                first;
    logic [ADDR_W-1:0]   address;
    logic [7:0]          boundary;
    logic                index_one;
    logic                index_zero;
  } sweep_t;

  // the entry once its scratch write has gone, with its cost inputs
  typedef struct packed {
    logic                prefix;
    logic                half;
    logic [7:0]          boundary;
    logic                index_one;
    logic                from_hold;
    logic [7:0]          right_count;
    logic [7:0]          distance;
    logic [INFO_W-1:0]   info;
  } area_t;

  // pass state
  state_t               state_q;
  state_t               state_next;
  logic                 half_q;
  logic                 half_next;
  logic [ADDR_W-1:0]    pass_address_q;
  logic [ADDR_W-1:0]    pass_address_next;
  logic [COUNT_W-1:0]   pass_left_q;
  logic [COUNT_W-1:0]   pass_left_next;
  logic [7:0]           boundary_q;
  logic [7:0]           boundary_next;
  logic [2:0]           wait_q;
  logic [2:0]           wait_next;

  // task
  logic [COUNT_W-1:0]   task_count_q;
  logic [7:0]           leaf_limit_q;
  logic [7:0]           traversal_cost_q;
  logic [7:0]           intersection_cost_q;
  logic [31:0]          node_base_q;
  logic [31:0]          reference_base_q;
  logic [ERROR_W-1:0]   flags_q;
  logic [COUNT_W-1:0]   node_counter_q;
  logic [COUNT_W-1:0]   node_counter_next;
  logic                 header_take;

  // current node
  logic                 node_bank_q;
  logic                 node_bank_next;
  logic [ADDR_W-1:0]    node_start_q;
  logic [ADDR_W-1:0]    node_start_next;
  logic [COUNT_W-1:0]   node_count_q;
  logic [COUNT_W-1:0]   node_count_next;
  logic [COUNT_W-1:0]   node_offset_q;
  logic [COUNT_W-1:0]   node_offset_next;

  // node after the partition
  logic [ADDR_W-1:0]    next_start_q;
  logic [ADDR_W-1:0]    next_start_next;
  logic [COUNT_W-1:0]   next_count_q;
  logic [COUNT_W-1:0]   next_count_next;
  logic [COUNT_W-1:0]   next_offset_q;
  logic [COUNT_W-1:0]   next_offset_next;

  // sweep results
  logic [BOX_W-1:0]     last_box_q;
  logic [BOX_W-1:0]     node_box;
  logic [BOX_W-1:0]     box_q;
  logic [COORD_W-1:0]   box_extent [3];
  logic [COORD_W-1:0]   extent_x_q;
  logic [COORD_W-1:0]   extent_y_q;
  logic [COORD_W-1:0]   extent_z_q;
  logic [COORD_W:0]     extent_sum_q;
  logic [31:0]          product_low_q;
  logic [32:0]          product_high_q;
  logic [AREA_W-1:0]    area_q;
  logic signed [AREA_W:0] area_signed;
  logic signed [17:0]   leaf_factor_q;
  logic [AREA_W+8:0]    margin_low_q;
  logic signed [AREA_W+9:0] margin_high_q;
  logic signed [AREA_W+18:0] leaf_margin_q;
  logic [7:0]           next_right_count;
  logic [8:0]           next_double;
  logic [7:0]           next_distance;
  logic [INFO_W-1:0]    next_info;

  // winning boundary
  logic [LANES-1:0]     winner;
  logic [COST_W-1:0]    win_cost;
  logic [1:0]           win_axis;
  logic [INFO_W-1:0]    win_info;
  logic                 pick_load;
  logic                 pick_valid_q;
  logic [COST_W-1:0]    pick_cost_q;
  logic [1:0]           pick_axis_q;
  logic [7:0]           pick_boundary_q;
  logic [ADDR_W-1:0]    pick_right_start_q;
  logic [7:0]           pick_smaller_q;
  logic                 pick_left_smaller_q;
  logic                 pick_both_q;
  logic [7:0]           win_boundary;
  logic [ADDR_W-1:0]    win_right_start;
  logic [7:0]           win_smaller;
  logic                 win_left_smaller;
  logic                 win_both;
  logic                 win_left_short;
  logic [2:0]           split_need;

  // leaf decision
  logic                 scaled_cost_valid_q;
  logic [COST_W+7:0]    scaled_cost_q;
  logic signed [AREA_W+18:0] scaled_cost;
  logic                 decision_valid_q;
  logic                 decision_leaf_q;
  logic                 speculative_q;
  logic                 speculative_next;
  logic [2:0]           speculative_words_q;
  logic [2:0]           speculative_words_next;
  logic                 still_speculative;

  // leaf pass
  logic [1:0]           leaf_list_q;
  logic [1:0]           leaf_list_next;
  logic                 leaf_bank_q;
  logic                 leaf_bank_next;
  logic [ADDR_W-1:0]    leaf_address_q;
  logic [ADDR_W-1:0]    leaf_address_next;
  logic [COUNT_W-1:0]   leaf_remaining_q;
  logic [COUNT_W-1:0]   leaf_remaining_next;
  logic [2:0]           leaf_chunk_q;
  logic [2:0]           leaf_chunk_next;
  logic [COUNT_W-1:0]   leaf_count_q;
  logic [COUNT_W-1:0]   leaf_count_next;
  logic [COUNT_W-1:0]   leaf_offset_q;
  logic [COUNT_W-1:0]   leaf_offset_next;
  logic                 leaf_second_q;
  logic                 leaf_second_next;
  logic [COUNT_W-1:0]   leaf_second_count_q;
  logic [COUNT_W-1:0]   leaf_second_count_next;
  logic [COUNT_W-1:0]   leaf_second_offset_q;
  logic [COUNT_W-1:0]   leaf_second_offset_next;
  logic [1:0]           leaf_need;

  // tag and partition
  logic                 tag_value_q;
  logic                 tag_value_next;
  logic                 write_bank_q;
  logic                 write_bank_next;
  logic                 capture_q;
  logic                 capture_next;
  logic                 capture_side_q;
  logic                 capture_side_next;
  logic [COUNT_W-1:0]   capture_count_q;
  logic [COUNT_W-1:0]   capture_count_next;
  logic [COUNT_W-1:0]   capture_offset_q;
  logic [COUNT_W-1:0]   capture_offset_next;
  logic [2:0]           capture_words;
  logic                 capture_fits;

  // children of a split
  logic [ADDR_W-1:0]    right_child_start;
  logic [COUNT_W-1:0]   right_child_count;
  logic [ADDR_W-1:0]    smaller_start;
  logic [COUNT_W-1:0]   smaller_count;
  logic [COUNT_W-1:0]   smaller_offset;
  logic [ADDR_W-1:0]    larger_start;
  logic [COUNT_W-1:0]   larger_count;
  logic [COUNT_W-1:0]   larger_offset;

  // stack
  logic                 push;
  logic [STACK_W-1:0]   push_entry;
  logic                 pop;
  logic [STACK_W-1:0]   top_entry;
  logic                 stack_empty;

  // node start
  logic                 after_leaf;
  logic                 launch;
  logic                 launch_bank;
  logic [ADDR_W-1:0]    launch_start;
  logic [COUNT_W-1:0]   launch_count;
  logic [COUNT_W-1:0]   launch_offset;

  // read stream
  logic                 issue_valid;
  stream_t              issue;
  stream_t              load_entry;
  logic                 load_take;
  logic                 kill;
  logic                 stream_c_valid_q;
  logic                 stream_m_valid_q;
  logic                 stream_r_valid_q;
  stream_t              stream_c_q;
  stream_t              stream_m_q;
  stream_t              stream_r_q;
  logic                 sweep_entry;
  logic                 sweep_1_valid_q;
  logic                 sweep_2_valid_q;
  logic                 sweep_3_valid_q;
  logic                 sweep_4_valid_q;
  sweep_t               sweep_1_q;
  sweep_t               sweep_2_q;
  area_t                sweep_3_q;
  logic                 sweep_4_prefix_q;
  logic                 sweep_4_half_q;
  logic                 sweep_4_first_q;
  logic                 item_pending_q;
  logic                 leaf_in_flight;
  logic [2:0]           sweep_lists;
  logic                 last_half;

  // lists of a sweep half
  if (LANES == 2) begin : g_two_halves
    assign sweep_lists = half_q ? 3'b100 : 3'b011;
    assign last_half = half_q;
  end else begin : g_one_half
    assign sweep_lists = 3'b111;
    assign last_half = 1'b1;
  end

  // pick the winning lane by cost, distance from the middle and axis
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          logic less;
          if (best_cost[lane] != best_cost[other]) begin
            less = best_cost[lane] < best_cost[other];
          end else if (best_distance[lane] != best_distance[other]) begin
            less = best_distance[lane] < best_distance[other];
          end else begin
            less = best_axis[lane] < best_axis[other];
          end
          winner[lane] = winner[lane] & less;
        end
      end
    end
  end

  always_comb begin
    win_cost = '0;
    win_axis = '0;
    win_info = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      win_cost = win_cost | (winner[lane] ? best_cost[lane] : '0);
      win_axis = win_axis | (winner[lane] ? best_axis[lane] : '0);
      win_info = win_info | (winner[lane] ? best_info[lane] : '0);
    end
  end

  assign win_boundary = win_info[7:0];
  assign win_right_start = win_info[15:8];
  assign win_smaller = win_info[23:16];
  assign win_left_smaller = win_info[24];
  assign win_both = win_info[25];
  assign win_left_short = win_info[26];
  assign split_need = win_both ? (win_left_short ? 3'd3 : 3'd2) : 3'd1;

  // children of the picked split
  assign right_child_start = pick_right_start_q;
  assign right_child_count = node_count_q - COUNT_W'(pick_boundary_q);
  assign smaller_start = pick_left_smaller_q ? node_start_q : right_child_start;
  assign smaller_count = pick_left_smaller_q ? COUNT_W'(pick_boundary_q) : right_child_count;
  assign smaller_offset = pick_left_smaller_q ? node_counter_q : node_counter_q + 1'b1;
  assign larger_start = pick_left_smaller_q ? right_child_start : node_start_q;
  assign larger_count = pick_left_smaller_q ? right_child_count : COUNT_W'(pick_boundary_q);
  assign larger_offset = pick_left_smaller_q ? node_counter_q + 1'b1 : node_counter_q;

  // capture a leaf child of up to three reference words during the partition
  always_comb begin
    if (pick_smaller_q <= 8'd5) begin
      capture_words = 3'd2;
    end else if (pick_smaller_q <= 8'd10) begin
      capture_words = 3'd3;
    end else begin
      capture_words = 3'd4;
    end
  end

  assign capture_fits = (pick_smaller_q <= leaf_limit_q) && (pick_smaller_q <= 8'd15) && (space >= 4'(capture_words));

  // leaf reads in the read pipeline or the output register
  assign leaf_in_flight = (stream_c_valid_q && stream_c_q.pass == PASS_LEAF) || (stream_m_valid_q && stream_m_q.pass == PASS_LEAF) || (stream_r_valid_q && stream_r_q.pass == PASS_LEAF) || item_pending_q;

  assign still_speculative = speculative_q && !decision_valid_q;
  assign header_take = load_valid && load_header;

  // reserve the words of each five entries before reading them
  assign leaf_need = (leaf_chunk_q == 3'd0) ? ((leaf_remaining_q <= COUNT_W'(5)) ? 2'd2 : 2'd1) : 2'd0;

  // pass sequencing
  always_comb begin
    state_next = state_q;
    half_next = half_q;
    pass_address_next = pass_address_q;
    pass_left_next = pass_left_q;
    boundary_next = boundary_q;
    wait_next = wait_q;
    node_counter_next = node_counter_q;
    node_bank_next = node_bank_q;
    node_start_next = node_start_q;
    node_count_next = node_count_q;
    node_offset_next = node_offset_q;
    next_start_next = next_start_q;
    next_count_next = next_count_q;
    next_offset_next = next_offset_q;
    speculative_next = speculative_q;
    speculative_words_next = speculative_words_q;
    leaf_list_next = leaf_list_q;
    leaf_bank_next = leaf_bank_q;
    leaf_address_next = leaf_address_q;
    leaf_remaining_next = leaf_remaining_q;
    leaf_chunk_next = leaf_chunk_q;
    leaf_count_next = leaf_count_q;
    leaf_offset_next = leaf_offset_q;
    leaf_second_next = leaf_second_q;
    leaf_second_count_next = leaf_second_count_q;
    leaf_second_offset_next = leaf_second_offset_q;
    tag_value_next = tag_value_q;
    write_bank_next = write_bank_q;
    capture_next = capture_q;
    capture_side_next = capture_side_q;
    capture_count_next = capture_count_q;
    capture_offset_next = capture_offset_q;
    issue_valid = 1'b0;
    issue = '0;
    issue_read = '0;
    issue_load = 1'b0;
    load_take = 1'b0;
    load_entry = '0;
    kill = 1'b0;
    pick_load = 1'b0;
    fill = 1'b0;
    fill_value = 1'b0;
    partition_start = 1'b0;
    push = 1'b0;
    push_entry = '0;
    pop = 1'b0;
    after_leaf = 1'b0;
    launch = 1'b0;
    launch_bank = 1'b0;
    launch_start = '0;
    launch_count = '0;
    launch_offset = '0;
    inner_valid = 1'b0;
    end_valid = 1'b0;
    reserve_words = '0;
    cancel_words = '0;

    case (state_q)
      STATE_IDLE: begin
        if (header_take) begin
          node_bank_next = 1'b0;
          node_start_next = '0;
          node_count_next = load_fields[8:0];
          node_offset_next = '0;
          pass_address_next = ADDR_W'(load_fields[8:0] - 1'b1);
          pass_left_next = load_fields[8:0];
          if (load_fields[105:104] != 2'b00) begin
            node_counter_next = '0;
            state_next = STATE_FINISH;
          end else begin
            node_counter_next = COUNT_W'(1);
            state_next = STATE_LOAD;
          end
        end
      end

      STATE_LOAD: begin
        if (load_valid && !load_header) begin
          issue_load = 1'b1;
          issue.address = pass_address_q;
          load_take = 1'b1;
          load_entry.pass = PASS_LOAD;
          load_entry.first = (pass_left_q == task_count_q);
          load_entry.address = pass_address_q;
          load_entry.index_one = (pass_address_q == ADDR_W'(1));
          load_entry.index_zero = (pass_address_q == '0);
          pass_address_next = pass_address_q - 1'b1;
          pass_left_next = pass_left_q - 1'b1;
          if (pass_left_q == COUNT_W'(1)) begin
            if (task_count_q <= COUNT_W'(leaf_limit_q)) begin
              leaf_list_next = 2'd0;
              leaf_bank_next = 1'b0;
              leaf_address_next = '0;
              leaf_remaining_next = task_count_q;
              leaf_chunk_next = '0;
              leaf_count_next = task_count_q;
              leaf_offset_next = '0;
              leaf_second_next = 1'b0;
              state_next = STATE_LEAF;
            end else begin
              half_next = 1'b0;
              pass_address_next = '0;
              pass_left_next = task_count_q - 1'b1;
              boundary_next = 8'd1;
              state_next = STATE_PREFIX;
            end
          end
        end
      end

      STATE_SUFFIX: begin
        issue_valid = 1'b1;
        issue.pass = PASS_SUFFIX;
        issue.bank = node_bank_q;
        issue.half = half_q;
        issue.first = (pass_left_q == node_count_q - 1'b1);
        issue.address = pass_address_q;
        issue.index_one = (pass_left_q == COUNT_W'(1));
        issue_read = sweep_lists;
        pass_address_next = pass_address_q - 1'b1;
        pass_left_next = pass_left_q - 1'b1;
        if (pass_left_q == COUNT_W'(1)) begin
          pass_address_next = node_start_q;
          pass_left_next = node_count_q - 1'b1;
          boundary_next = 8'd1;
          state_next = STATE_PREFIX;
        end
      end

      STATE_PREFIX: begin
        issue_valid = 1'b1;
        issue.pass = PASS_PREFIX;
        issue.bank = node_bank_q;
        issue.half = half_q;
        issue.first = (boundary_q == 8'd1);
        issue.address = pass_address_q;
        issue.boundary = boundary_q;
        issue_read = sweep_lists;
        pass_address_next = pass_address_q + 1'b1;
        pass_left_next = pass_left_q - 1'b1;
        boundary_next = boundary_q + 1'b1;
        if (pass_left_q == COUNT_W'(1)) begin
          if (last_half) begin
            wait_next = DRAIN_WAIT;
            state_next = STATE_DRAIN;
          end else begin
            half_next = 1'b1;
            pass_address_next = node_start_q + ADDR_W'(node_count_q - 1'b1);
            pass_left_next = node_count_q - 1'b1;
            state_next = STATE_SUFFIX;
          end
        end
      end

      STATE_DRAIN: begin
        wait_next = wait_q - 1'b1;
        if (wait_q == '0) begin
          state_next = STATE_SPLIT;
        end
      end

      // Start the next pass before the leaf decision is known, and undo it
      // when the node turns out to be a leaf.
      STATE_SPLIT: begin
        if (space >= 4'(split_need)) begin
          pick_load = 1'b1;
          half_next = 1'b0;
          reserve_words = split_need;
          speculative_next = 1'b1;
          speculative_words_next = split_need;
          issue_valid = 1'b1;
          issue.bank = node_bank_q;
          issue.list = win_axis;
          issue_read = 3'(1) << win_axis;
          if (win_both) begin
            issue.pass = PASS_LEAF;
            issue.address = node_start_q;
            issue.count = COUNT_W'(win_boundary);
            issue.offset = node_counter_q;
            leaf_list_next = win_axis;
            leaf_bank_next = node_bank_q;
            leaf_address_next = node_start_q + 1'b1;
            if (win_boundary == 8'd1) begin
              leaf_remaining_next = node_count_q - 1'b1;
              leaf_chunk_next = '0;
              leaf_count_next = node_count_q - 1'b1;
              leaf_offset_next = node_counter_q + 1'b1;
              leaf_second_next = 1'b0;
            end else begin
              leaf_remaining_next = COUNT_W'(win_boundary - 1'b1);
              leaf_chunk_next = 3'd1;
              leaf_count_next = COUNT_W'(win_boundary);
              leaf_offset_next = node_counter_q;
              leaf_second_next = 1'b1;
              leaf_second_count_next = node_count_q - COUNT_W'(win_boundary);
              leaf_second_offset_next = node_counter_q + 1'b1;
            end
            state_next = STATE_LEAF;
          end else begin
            fill = 1'b1;
            fill_value = win_left_smaller;
            tag_value_next = !win_left_smaller;
            issue.pass = PASS_TAG;
            issue.address = win_left_smaller ? node_start_q : win_right_start;
            if (win_smaller == 8'd1) begin
              pass_address_next = node_start_q;
              pass_left_next = node_count_q;
              state_next = STATE_PARTITION;
            end else begin
              pass_address_next = issue.address + 1'b1;
              pass_left_next = COUNT_W'(win_smaller - 1'b1);
              state_next = STATE_TAG;
            end
          end
        end
      end

      STATE_TAG: begin
        issue_valid = 1'b1;
        issue.pass = PASS_TAG;
        issue.bank = node_bank_q;
        issue.list = pick_axis_q;
        issue.address = pass_address_q;
        issue_read = 3'(1) << pick_axis_q;
        pass_address_next = pass_address_q + 1'b1;
        pass_left_next = pass_left_q - 1'b1;
        if (pass_left_q == COUNT_W'(1)) begin
          pass_address_next = node_start_q;
          pass_left_next = node_count_q;
          state_next = STATE_PARTITION;
        end
      end

      STATE_PARTITION: begin
        issue_valid = 1'b1;
        issue.pass = PASS_PARTITION;
        issue.bank = node_bank_q;
        issue.address = pass_address_q;
        issue_read = 3'b111;
        if (pass_left_q == node_count_q) begin
          partition_start = 1'b1;
          write_bank_next = !node_bank_q;
        end
        pass_address_next = pass_address_q + 1'b1;
        pass_left_next = pass_left_q - 1'b1;
        if (pass_left_q == COUNT_W'(1)) begin
          wait_next = SETTLE_WAIT;
          state_next = STATE_SETTLE;
        end
      end

      STATE_SETTLE: begin
        wait_next = wait_q - 1'b1;
        if (wait_q == '0) begin
          launch = 1'b1;
          launch_bank = !node_bank_q;
          launch_start = next_start_q;
          launch_count = next_count_q;
          launch_offset = next_offset_q;
        end
      end

      STATE_LEAF: begin
        if (space >= 4'(leaf_need)) begin
          issue_valid = 1'b1;
          issue.pass = PASS_LEAF;
          issue.bank = leaf_bank_q;
          issue.list = leaf_list_q;
          issue.address = leaf_address_q;
          issue.count = leaf_count_q;
          issue.offset = leaf_offset_q;
          issue_read = 3'(1) << leaf_list_q;
          reserve_words = 3'(leaf_need);
          if (still_speculative) begin
            speculative_words_next = speculative_words_q + 3'(leaf_need);
          end
          leaf_address_next = leaf_address_q + 1'b1;
          leaf_remaining_next = leaf_remaining_q - 1'b1;
          leaf_chunk_next = (leaf_chunk_q == 3'd4) ? 3'd0 : leaf_chunk_q + 1'b1;
          if (leaf_remaining_q == COUNT_W'(1) && leaf_second_q) begin
            leaf_remaining_next = leaf_second_count_q;
            leaf_chunk_next = '0;
            leaf_count_next = leaf_second_count_q;
            leaf_offset_next = leaf_second_offset_q;
            leaf_second_next = 1'b0;
          end else if (leaf_remaining_q == COUNT_W'(1) && still_speculative) begin
            state_next = STATE_LEAF_HOLD;
          end else if (leaf_remaining_q == COUNT_W'(1)) begin
            after_leaf = 1'b1;
          end
        end
      end

      // wait for the decision on a speculative leaf read that has ended
      STATE_LEAF_HOLD: begin
      end

      STATE_FINISH: begin
        if (!leaf_in_flight && space != 4'd0) begin
          end_valid = 1'b1;
          reserve_words = 3'd1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // act on the leaf decision
    if (decision_valid_q) begin
      speculative_next = 1'b0;
      speculative_words_next = '0;
      capture_next = 1'b0;
      if (decision_leaf_q) begin
        kill = 1'b1;
        issue_valid = 1'b0;
        issue = '0;
        issue_read = '0;
        reserve_words = '0;
        cancel_words = speculative_words_q;
        partition_start = 1'b0;
        after_leaf = 1'b0;
        leaf_list_next = 2'd0;
        leaf_bank_next = node_bank_q;
        leaf_address_next = node_start_q;
        leaf_remaining_next = node_count_q;
        leaf_chunk_next = '0;
        leaf_count_next = node_count_q;
        leaf_offset_next = node_offset_q;
        leaf_second_next = 1'b0;
        state_next = STATE_LEAF;
      end else begin
        node_counter_next = node_counter_q + COUNT_W'(2);
        inner_valid = 1'b1;
        if (state_q == STATE_LEAF_HOLD) begin
          after_leaf = 1'b1;
        end
        if (!pick_both_q && capture_fits) begin
          capture_next = 1'b1;
          capture_side_next = !pick_left_smaller_q;
          capture_count_next = smaller_count;
          capture_offset_next = smaller_offset;
          reserve_words = capture_words;
          next_start_next = larger_start;
          next_count_next = larger_count;
          next_offset_next = larger_offset;
        end else if (!pick_both_q) begin
          push = 1'b1;
          push_entry = {!node_bank_q, larger_start, larger_count, larger_offset};
          next_start_next = smaller_start;
          next_count_next = smaller_count;
          next_offset_next = smaller_offset;
        end
      end
    end

    // take the next node from the stack after a leaf
    if (after_leaf && stack_empty) begin
      state_next = STATE_FINISH;
    end else if (after_leaf) begin
      pop = 1'b1;
      launch = 1'b1;
      {launch_bank, launch_start, launch_count, launch_offset} = top_entry;
    end

    // start a node with a leaf read or a suffix pass
    if (launch) begin
      node_bank_next = launch_bank;
      node_start_next = launch_start;
      node_count_next = launch_count;
      node_offset_next = launch_offset;
      if (launch_count <= COUNT_W'(leaf_limit_q)) begin
        leaf_list_next = 2'd0;
        leaf_bank_next = launch_bank;
        leaf_address_next = launch_start;
        leaf_remaining_next = launch_count;
        leaf_chunk_next = '0;
        leaf_count_next = launch_count;
        leaf_offset_next = launch_offset;
        leaf_second_next = 1'b0;
        state_next = STATE_LEAF;
      end else begin
        half_next = 1'b0;
        pass_address_next = launch_start + ADDR_W'(launch_count - 1'b1);
        pass_left_next = launch_count - 1'b1;
        state_next = STATE_SUFFIX;
      end
    end
  end

  assign issue_bank = issue.bank;
  assign issue_address = issue.address;

  // sequencer registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      half_q <= 1'b0;
      speculative_q <= 1'b0;
      speculative_words_q <= '0;
      capture_q <= 1'b0;
      write_bank_q <= 1'b0;
      node_counter_q <= '0;
      pick_valid_q <= 1'b0;
      scaled_cost_valid_q <= 1'b0;
      decision_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      half_q <= half_next;
      speculative_q <= speculative_next;
      speculative_words_q <= speculative_words_next;
      capture_q <= capture_next;
      write_bank_q <= write_bank_next;
      node_counter_q <= node_counter_next;
      pick_valid_q <= pick_load;
      scaled_cost_valid_q <= pick_valid_q;
      decision_valid_q <= scaled_cost_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pass_address_q <= pass_address_next;
    pass_left_q <= pass_left_next;
    boundary_q <= boundary_next;
    wait_q <= wait_next;
    node_bank_q <= node_bank_next;
    node_start_q <= node_start_next;
    node_count_q <= node_count_next;
    node_offset_q <= node_offset_next;
    next_start_q <= next_start_next;
    next_count_q <= next_count_next;
    next_offset_q <= next_offset_next;
    leaf_list_q <= leaf_list_next;
    leaf_bank_q <= leaf_bank_next;
    leaf_address_q <= leaf_address_next;
    leaf_remaining_q <= leaf_remaining_next;
    leaf_chunk_q <= leaf_chunk_next;
    leaf_count_q <= leaf_count_next;
    leaf_offset_q <= leaf_offset_next;
    leaf_second_q <= leaf_second_next;
    leaf_second_count_q <= leaf_second_count_next;
    leaf_second_offset_q <= leaf_second_offset_next;
    tag_value_q <= tag_value_next;
    capture_side_q <= capture_side_next;
    capture_count_q <= capture_count_next;
    capture_offset_q <= capture_offset_next;
  end

  // take the task header
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && header_take) begin
      task_count_q <= load_fields[8:0];
      leaf_limit_q <= (load_fields[23:16] == 8'd0) ? 8'd1 : load_fields[23:16];
      traversal_cost_q <= load_fields[31:24];
      intersection_cost_q <= load_fields[39:32];
      node_base_q <= load_fields[71:40];
      reference_base_q <= load_fields[103:72];
      flags_q <= load_fields[105:104];
    end
  end

  // read stream, with speculative reads dropped on a leaf decision
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_c_valid_q <= 1'b0;
      stream_m_valid_q <= 1'b0;
      stream_r_valid_q <= 1'b0;
      item_pending_q <= 1'b0;
    end else begin
      stream_c_valid_q <= issue_valid;
      stream_m_valid_q <= stream_c_valid_q && !kill;
      stream_r_valid_q <= load_take || (stream_m_valid_q && !kill);
      item_pending_q <= leaf_item;
    end
  end

  always_ff @(posedge clk) begin
    stream_c_q <= issue;
    stream_m_q <= stream_c_q;
    if (load_take) begin
      stream_r_q <= load_entry;
    end else begin
      stream_r_q <= stream_m_q;
    end
  end

  // sweep stages beside the lanes
  assign sweep_entry = stream_r_valid_q && (stream_r_q.pass == PASS_SUFFIX || stream_r_q.pass == PASS_PREFIX || stream_r_q.pass == PASS_LOAD);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_1_valid_q <= 1'b0;
      sweep_2_valid_q <= 1'b0;
      sweep_3_valid_q <= 1'b0;
      sweep_4_valid_q <= 1'b0;
    end else begin
      sweep_1_valid_q <= sweep_entry;
      sweep_2_valid_q <= sweep_1_valid_q;
      sweep_3_valid_q <= sweep_2_valid_q;
      sweep_4_valid_q <= sweep_3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sweep_1_q.prefix <= (stream_r_q.pass == PASS_PREFIX);
    sweep_1_q.half <= stream_r_q.half;
    sweep_1_q.first <= stream_r_q.first;
    sweep_1_q.address <= stream_r_q.address;
    sweep_1_q.boundary <= stream_r_q.boundary;
    sweep_1_q.index_one <= stream_r_q.index_one;
    sweep_1_q.index_zero <= stream_r_q.index_zero;
    sweep_2_q <= sweep_1_q;
    sweep_3_q.prefix <= sweep_2_q.prefix;
    sweep_3_q.half <= sweep_2_q.half;
    sweep_3_q.boundary <= sweep_2_q.boundary;
    sweep_3_q.index_one <= sweep_2_q.index_one;
    sweep_3_q.from_hold <= (sweep_2_q.boundary == 8'd1);
    sweep_3_q.right_count <= next_right_count;
    sweep_3_q.distance <= next_distance;
    sweep_3_q.info <= next_info;
    sweep_4_prefix_q <= sweep_3_q.prefix;
    sweep_4_half_q <= sweep_3_q.half;
    sweep_4_first_q <= (sweep_3_q.boundary == 8'd1) && !sweep_3_q.half;
  end

  // entry in the read registers
  assign read_bank = stream_r_q.bank;
  assign read_list = stream_r_q.list;
  assign read_bank_next = load_take ? 1'b0 : stream_m_q.bank;
  assign read_load_next = load_take;
  assign read_half_next = load_take ? 1'b0 : stream_m_q.half;
  assign lane_first = stream_r_q.first;
  assign lane_enable = sweep_entry || sweep_1_valid_q || sweep_2_valid_q || sweep_3_valid_q || sweep_4_valid_q;

  // Read the scratch for the right side in the cycle the entry reaches the
  // read registers, and write a suffix area in the cycle its sum is
  // registered. The areas of the first two entries are never stored: the
  // lanes hold the second one and the first one is not needed. A write and
  // a read never meet in one cycle, because a write of entry k and a read
  // for boundary k' would need k + k' = 2.
  always_comb begin
    scratch_enable = 1'b0;
    scratch_write = 1'b0;
    scratch_address = stream_r_q.address + 1'b1;
    if (sweep_2_valid_q && !sweep_2_q.prefix && !sweep_2_q.index_one && !sweep_2_q.index_zero) begin
      scratch_enable = 1'b1;
      scratch_write = 1'b1;
      scratch_address = sweep_2_q.address;
    end else if (stream_r_valid_q && stream_r_q.pass == PASS_PREFIX && stream_r_q.boundary != 8'd1) begin
      scratch_enable = 1'b1;
    end
  end

  // Build the node box from the last entry, the first one the suffix reads,
  // and the union of the others, which the prefix ends with.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [COORD_W-1:0] last_low;
      logic [COORD_W-1:0] last_high;
      logic [COORD_W-1:0] rest_low;
      logic [COORD_W-1:0] rest_high;
      last_low = last_box_q[COORD_W*axis +: COORD_W];
      last_high = last_box_q[COORD_W*(axis+3) +: COORD_W];
      rest_low = lane_union[COORD_W*axis +: COORD_W];
      rest_high = lane_union[COORD_W*(axis+3) +: COORD_W];
      node_box[COORD_W*axis +: COORD_W] = (last_low < rest_low) ? last_low : rest_low;
      node_box[COORD_W*(axis+3) +: COORD_W] = (last_high > rest_high) ? last_high : rest_high;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_1_valid_q && !sweep_1_q.prefix && !sweep_1_q.half && sweep_1_q.first) begin
      last_box_q <= lane_union;
    end
    if (sweep_1_valid_q && sweep_1_q.prefix && !sweep_1_q.half && COUNT_W'(sweep_1_q.boundary) == node_count_q - 1'b1) begin
      box_q <= node_box;
    end
  end

  // node extents, a stage after the box
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [COORD_W-1:0] low;
      logic [COORD_W-1:0] high;
      low = box_q[COORD_W*axis +: COORD_W];
      high = box_q[COORD_W*(axis+3) +: COORD_W];
      box_extent[axis] = (high >= low) ? high - low : '0;
    end
  end

  always_ff @(posedge clk) begin
    extent_x_q <= box_extent[0];
    extent_y_q <= box_extent[1];
    extent_z_q <= box_extent[2];
    extent_sum_q <= box_extent[0] + box_extent[1];
  end

  // The leaf rule C_i*A*n < C_t*A + C_i*S is tested as A*(C_i*n - C_t) < C_i*S,
  // so that each stage holds a single product. The left side is ready long
  // before the winning cost, so the area times the factor is split into two
  // stages at no cost in cycles: products by the factor's low 9 bits and by
  // its signed high 9 bits, then their sum. With three lanes the left side
  // is ready in exactly the cycle that the decision takes it.
  always_ff @(posedge clk) begin
    product_low_q <= extent_x_q * extent_y_q;
    product_high_q <= extent_z_q * extent_sum_q;
    area_q <= AREA_W'(product_low_q) + AREA_W'(product_high_q);
    leaf_factor_q <= 18'(intersection_cost_q * node_count_q) - 18'(traversal_cost_q);
    margin_low_q <= area_q * leaf_factor_q[8:0];
    margin_high_q <= area_signed * $signed(leaf_factor_q[17:9]);
    leaf_margin_q <= {margin_high_q, 9'b0} + {10'b0, margin_low_q};
  end

  assign area_signed = {1'b0, area_q};

  // cost stage inputs, worked out a stage ahead
  assign next_right_count = 8'(node_count_q - COUNT_W'(sweep_2_q.boundary));
  assign next_double = {sweep_2_q.boundary, 1'b0};
  assign next_distance = (next_double >= node_count_q) ? 8'(next_double - node_count_q) : 8'(node_count_q - next_double);

  always_comb begin
    next_info = '0;
    next_info[7:0] = sweep_2_q.boundary;
    next_info[15:8] = node_start_q + sweep_2_q.boundary;
    next_info[23:16] = (sweep_2_q.boundary <= next_right_count) ? sweep_2_q.boundary : next_right_count;
    next_info[24] = (sweep_2_q.boundary <= next_right_count);
    next_info[25] = (sweep_2_q.boundary <= leaf_limit_q) && (next_right_count <= leaf_limit_q);
    next_info[26] = (sweep_2_q.boundary <= 8'd5);
  end

  assign hold_capture = sweep_3_valid_q && !sweep_3_q.prefix && sweep_3_q.index_one;
  assign boundary = sweep_3_q.boundary;
  assign right_count = sweep_3_q.right_count;
  assign right_from_hold = sweep_3_q.from_hold;
  assign distance = sweep_3_q.distance;
  assign info = sweep_3_q.info;

  // minimum stage inputs
  assign candidate_first = sweep_4_first_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_valid[lane] = sweep_4_valid_q && sweep_4_prefix_q && (lane == 0 || !sweep_4_half_q);
      candidate_axis[lane] = (sweep_4_half_q && lane == 0) ? 2'd2 : 2'(lane);
    end
  end

  // pick and decide
  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_cost_q <= win_cost;
      pick_axis_q <= win_axis;
      pick_boundary_q <= win_boundary;
      pick_right_start_q <= win_right_start;
      pick_smaller_q <= win_smaller;
      pick_left_smaller_q <= win_left_smaller;
      pick_both_q <= win_both;
    end
  end

  assign scaled_cost = {3'b000, scaled_cost_q};

  always_ff @(posedge clk) begin
    scaled_cost_q <= intersection_cost_q * pick_cost_q;
    decision_leaf_q <= leaf_margin_q < scaled_cost;
  end

  // node stack
  node_stack #(
    .ENTRY_BITS (STACK_W)
  ) u_stack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry (push_entry),
    .pop        (pop),
    .top_entry  (top_entry),
    .empty      (stack_empty)
  );

  // tag bitmap
  assign tag_write = stream_r_valid_q && (stream_r_q.pass == PASS_TAG);
  assign tag_value = tag_value_q;

  // partition writers
  assign partition_valid = stream_r_valid_q && (stream_r_q.pass == PASS_PARTITION);
  assign left_start = node_start_q;
  assign right_start = pick_right_start_q;
  assign write_bank = write_bank_q;
  assign capture = capture_q;
  assign capture_side = capture_side_q;

  // record output
  assign leaf_item = stream_r_valid_q && (stream_r_q.pass == PASS_LEAF) && !kill;
  assign item_count = leaf_item ? stream_r_q.count : capture_count_q;
  assign item_offset = leaf_item ? stream_r_q.offset : capture_offset_q;
  assign inner_box = box_q;
  assign inner_axis = pick_axis_q;
  assign inner_child = node_counter_q;
  assign inner_offset = node_offset_q;
  assign end_nodes = node_counter_q;
  assign end_entries = task_count_q;
  assign end_flags = flags_q;
  assign node_base = node_base_q;
  assign reference_base = reference_base_q;

endmodule
