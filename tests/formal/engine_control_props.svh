// Engine control checks

`ifdef CHECK_LEAF_IN_FLIGHT
  // Check the read register while the end word waits
  always_comb begin
    assert (!(state_q == STATE_FINISH && !stream_r_valid_q && stream_r_q.pass == PASS_LEAF));
  end

`ifndef NO_LEMMAS
  // A dropped leaf read stays in the pipeline only in the leaf pass that follows the drop, or
  // in reset. The other lemmas bound the counts and the speculative flags for the induction.
  always_comb begin
    assert (!(stream_c_q.pass == PASS_LEAF && !stream_c_valid_q) || reset);
    assert (!(stream_m_q.pass == PASS_LEAF && !stream_m_valid_q) || reset || (state_q == STATE_LEAF && leaf_remaining_q == node_count_q && node_count_q >= COUNT_W'(2) && !leaf_second_q));
    assert (!(stream_r_q.pass == PASS_LEAF && !stream_r_valid_q) || reset || state_q == STATE_LEAF);
    assert (state_q == STATE_IDLE || leaf_limit_q != 8'd0);
    assert (!(state_q == STATE_LOAD) || node_count_q == task_count_q);
    assert (!(state_q inside {STATE_SUFFIX, STATE_PREFIX, STATE_DRAIN, STATE_SPLIT, STATE_TAG, STATE_PARTITION, STATE_SETTLE, STATE_LEAF_HOLD}) || node_count_q >= COUNT_W'(2));
    assert (!(pick_valid_q || scaled_cost_valid_q || decision_valid_q) || node_count_q >= COUNT_W'(2));
    assert (speculative_q == (pick_valid_q || scaled_cost_valid_q || decision_valid_q));
  end
`endif

`endif

`ifdef CHECK_NEXT_START
  // Mark next_start_q from a leaf decision until the next split decision
  logic start_dirty_q = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_dirty_q <= 1'b1;
    end else if (decision_valid_q && decision_leaf_q) begin
      start_dirty_q <= 1'b1;
    end else if (decision_valid_q && !pick_both_q) begin
      start_dirty_q <= 1'b0;
    end
  end

  // Check that no settle ends while it is marked
  always_comb begin
    assert (!(state_q == STATE_SETTLE && wait_q == '0 && start_dirty_q));
  end

`endif

`ifdef CHECK_PICK_BOUNDARY
  // Delay the winning boundary by one cycle
  logic [7:0] win_boundary_prev_q = '0;

  always_ff @(posedge clk) begin
    win_boundary_prev_q <= win_boundary;
  end

  // Check the register at the decision
  always_comb begin
    assert (!decision_valid_q || pick_boundary_q == win_boundary_prev_q);
  end

  // Lemma: no candidate in the pick cycle or the next one
  always_comb begin
    assert (!(state_q == STATE_SPLIT || pick_valid_q) || candidate_valid == '0);
  end
`endif

`ifdef COVER
  // Track dropped leaf reads and leaf decisions
  logic killed_q = 1'b0;
  logic leaf_decided_q = 1'b0;
  logic [7:0] win_boundary_prev_q_cover = '0;

  always_ff @(posedge clk) begin
    win_boundary_prev_q_cover <= win_boundary;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      killed_q <= 1'b0;
      leaf_decided_q <= 1'b0;
    end else begin
      if (kill && stream_m_valid_q && stream_m_q.pass == PASS_LEAF) begin
        killed_q <= 1'b1;
      end
      if (decision_valid_q && decision_leaf_q) begin
        leaf_decided_q <= 1'b1;
      end
    end
  end

  // Reach the cases that the checks rest on
  always_comb begin
    cover (state_q == STATE_FINISH && killed_q && !reset);
    cover (state_q == STATE_SETTLE && wait_q == '0 && leaf_decided_q && !reset);
    cover (decision_valid_q && !decision_leaf_q && !pick_both_q && !reset);
    cover (pick_load && win_boundary != win_boundary_prev_q_cover && !reset);
  end

`endif

`ifdef CHECK_READ_LIST
  // Skip the first cycle, whose registers hold any value
  logic read_settled_q = 1'b0;

  always_ff @(posedge clk) begin
    read_settled_q <= 1'b1;
  end

  // Mark a read of a node's first prefix boundary on its way to the lanes, which writes the
  // axis of every lane
  logic first_in_flight;
  logic lanes_named;
  logic after_first;

  assign first_in_flight = (stream_c_valid_q && stream_c_q.pass == PASS_PREFIX && stream_c_q.boundary == 8'd1 && !stream_c_q.half)
    || (stream_m_valid_q && stream_m_q.pass == PASS_PREFIX && stream_m_q.boundary == 8'd1 && !stream_m_q.half)
    || (stream_r_valid_q && stream_r_q.pass == PASS_PREFIX && stream_r_q.boundary == 8'd1 && !stream_r_q.half)
    || (sweep_1_valid_q && sweep_1_q.prefix && sweep_1_q.boundary == 8'd1 && !sweep_1_q.half)
    || (sweep_2_valid_q && sweep_2_q.prefix && sweep_2_q.boundary == 8'd1 && !sweep_2_q.half)
    || (sweep_3_valid_q && sweep_3_prefix_q && sweep_3_first_q);

  always_comb begin
    lanes_named = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_named = lanes_named && (best_axis[lane] != 2'd3);
    end
  end

  assign after_first = (state_q inside {STATE_SUFFIX, STATE_PREFIX} && half_q) || (state_q inside {STATE_DRAIN, STATE_SPLIT}) || (state_q == STATE_PREFIX && boundary_q != 8'd1);

  // Check the list of every read that the bitmap or the record output takes, with lemmas on
  // the registers that the list passes through
  always_comb begin
    if (read_settled_q) begin
      assert (!((tag_write || leaf_item) && read_list == 2'd3));
      assert (!after_first || lanes_named || first_in_flight);
      assert (!(pick_valid_q || scaled_cost_valid_q || decision_valid_q) || state_q inside {STATE_TAG, STATE_PARTITION, STATE_SETTLE, STATE_LEAF, STATE_LEAF_HOLD});
      assert (state_q != STATE_SPLIT || win_axis != 2'd3);
      assert (state_q != STATE_TAG || pick_axis_q != 2'd3);
      assert (state_q != STATE_LEAF || leaf_list_q != 2'd3);
      assert (!(stream_c_valid_q && stream_c_q.pass inside {PASS_TAG, PASS_LEAF}) || stream_c_q.list != 2'd3);
      assert (!(stream_m_valid_q && stream_m_q.pass inside {PASS_TAG, PASS_LEAF}) || stream_m_q.list != 2'd3);
      assert (!(stream_r_valid_q && stream_r_q.pass inside {PASS_TAG, PASS_LEAF}) || stream_r_q.list != 2'd3);
    end
  end
`endif

`ifdef CHECK_STACK_DEPTH
  // Take a boundary of the node from the lanes, and at most 256 entries in a task without errors
  always_comb begin
    if (state_q == STATE_SPLIT) begin
      assume (win_boundary != 8'd0);
      assume (COUNT_W'(win_boundary) < node_count_q);
      assume (win_smaller == ((win_boundary <= 8'(node_count_q - COUNT_W'(win_boundary))) ? win_boundary : 8'(node_count_q - COUNT_W'(win_boundary))));
      assume (win_left_smaller == (win_boundary <= 8'(node_count_q - COUNT_W'(win_boundary))));
    end
    if (state_q == STATE_IDLE && header_take && load_fields[105:104] == 2'b00) begin
      assume (load_fields[8:0] <= COUNT_W'(MAX_ENTRIES));
    end
  end

  // Skip the first cycle, whose registers hold any value
  logic depth_settled_q = 1'b0;

  always_ff @(posedge clk) begin
    depth_settled_q <= 1'b1;
  end

  // Bound the node sizes by the level. A pushed child waits beside a parent that still stands
  // in node_count_q until the next launch, so the parent gets the bound of the level below.
  logic               decision_pending;
  logic [COUNT_W-1:0] level_limit;
  logic [COUNT_W:0]   parent_limit;

  assign decision_pending = pick_valid_q || scaled_cost_valid_q || decision_valid_q;
  assign level_limit = COUNT_W'(MAX_ENTRIES) >> u_stack.level_q;
  assign parent_limit = (COUNT_W+1)'(2 * MAX_ENTRIES) >> u_stack.level_q;

  // Check the depth, with the size bounds as lemmas
  always_comb begin
    if (depth_settled_q) begin
      assert (u_stack.level_q <= 4'd8);
      assert (!(state_q inside {STATE_IDLE, STATE_LOAD, STATE_FINISH}) || u_stack.level_q == '0);
      assert (!decision_pending || state_q inside {STATE_TAG, STATE_PARTITION, STATE_SETTLE, STATE_LEAF, STATE_LEAF_HOLD});
      assert (state_q inside {STATE_IDLE, STATE_FINISH} || node_count_q <= ((state_q inside {STATE_TAG, STATE_PARTITION, STATE_SETTLE} && !decision_pending) ? parent_limit : level_limit));
      assert (!(state_q inside {STATE_TAG, STATE_PARTITION, STATE_SETTLE}) || decision_pending || next_count_q <= level_limit);
      for (int index = 0; index < STACK_DEPTH; index++) begin
        assert (!(4'(index) < u_stack.level_q) || u_stack.entry_q[index][2*COUNT_W-1:COUNT_W] <= (COUNT_W'(MAX_ENTRIES) >> index));
      end
    end
  end
`endif
