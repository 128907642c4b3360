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
