// Output merge of the engine links

module output_merge
  import bvh_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [ENGINES-1:0]              out_valid,
  input  logic [ENGINES-1:0][LINK_W-1:0]  out_data,
  input  logic [ENGINES-1:0]              out_last,
  output logic [ENGINES-1:0]              out_credit,
  input  logic                            allocate,
  input  logic [COUNT_W-1:0]              allocate_count,
  input  logic                            allocate_error,
  input  logic [ADDRESS_W-1:0]            allocate_node_base,
  input  logic [ADDRESS_W-1:0]            allocate_reference_base,
  output logic [ADDRESS_W-1:0]            node_pointer,
  output logic [ADDRESS_W-1:0]            reference_pointer,
  output logic                            word_valid,
  output logic [NODE_W-1:0]               word_data,
  input  logic                            word_accept
);

  localparam int ENGINE_W = 2;

  // buffers
  logic [ENGINES-1:0]             pop;
  logic [ENGINES-1:0]             group_ready;
  logic [ENGINES-1:0][NODE_W-1:0] word;
  logic [ENGINES-1:0]             word_last;

  // arbitration
  logic                locked;
  logic [ENGINE_W-1:0] current;
  logic [ENGINE_W-1:0] last_served;
  logic [ENGINE_W-1:0] winner;
  logic [ENGINE_W-1:0] chosen;
  logic                grant_valid;
  logic [ENGINE_W-1:0] grant;
  logic                take;
  logic                grant_last;
  logic                word_clock;
  logic [NODE_W-1:0]   word_next;

  // Buffer each engine's link
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_buffer
    merge_buffer u_buffer (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .link_valid  (out_valid[engine]),
      .link_data   (out_data[engine]),
      .link_last   (out_last[engine]),
      .link_credit (out_credit[engine]),
      .pop         (pop[engine]),
      .group_ready (group_ready[engine]),
      .word        (word[engine]),
      .word_last   (word_last[engine])
    );
  end

  // Find the next engine with a complete group, round robin. The scan runs
  // from the far end, so the nearest engine after the last one served wins.
  always_comb begin
    winner = last_served;
    for (int step = ENGINES; step >= 1; step--) begin
      if (group_ready[ENGINE_W'(last_served + ENGINE_W'(step))]) begin
        winner = ENGINE_W'(last_served + ENGINE_W'(step));
      end
    end
  end

  // Stay with the engine until its group has ended
  always_comb begin
    if (locked) begin
      chosen = current;
    end else begin
      chosen = winner;
    end
  end

  // Register the grant a cycle ahead of the transfer. A grant is dropped in
  // the cycle of a transfer, because the buffer state it rests on changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= ~take & (locked | (|group_ready));
    end
  end

  always_ff @(posedge clk) begin
    grant <= chosen;
  end

  // Move one word when the word register is empty
  assign take = ~word_valid & grant_valid;
  assign grant_last = word_last[grant];

  always_comb begin
    pop = '0;
    pop[grant] = take;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      current <= '0;
      last_served <= '0;
    end else if (take) begin
      locked <= ~grant_last;
      current <= grant;
      last_served <= grant;
    end
  end

  // Hold one word for the node FIFO
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (word_clock)
  );

  // Put the engine index into an end-of-task word. Node and reference words
  // keep their own fields in those bits, so the kind selects.
  always_comb begin
    word_next = word[grant];
    if (word[grant][NODE_W-1 -: 2] == KIND_END) begin
      word_next[END_ENGINE_LSB +: ENGINE_W] = grant;
    end
  end

  always_ff @(posedge word_clock) begin
    word_data <= word_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
    end else if (word_accept) begin
      word_valid <= 1'b0;
    end
  end

  // Allocate node and reference blocks
  address_allocator u_allocator (
    .clk               (clk),
    .reset             (reset),
    .allocate          (allocate),
    .count             (allocate_count),
    .error             (allocate_error),
    .node_base         (allocate_node_base),
    .reference_base    (allocate_reference_base),
    .node_pointer      (node_pointer),
    .reference_pointer (reference_pointer)
  );

endmodule
