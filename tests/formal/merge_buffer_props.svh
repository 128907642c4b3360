// Merge buffer checks

  // Mark slot 0 of word 0 from a reset until its next write. Only the design's gate opens for
  // a reset, so the slot can differ from the mutant's while it is marked.
  logic slot_zero_write;
  logic slot_zero_stale_q = 1'b1;

  assign slot_zero_write = arrival_valid & (write_word == '0) & (write_beat == '0);

  always_ff @(posedge clk) begin
    if (slot_zero_write | scan_en) begin
      slot_zero_stale_q <= 1'b0;
    end else if (reset) begin
      slot_zero_stale_q <= 1'b1;
    end
  end

  // Check that no pop reads the marked slot
  always_comb begin
    assert (!(pop && read_word == '0 && slot_zero_stale_q));
    assert (read_word < WORD_INDEX_W'(WORDS));
  end

`ifdef COVER
  // Track a reset over a written slot
  logic slot_zero_written_q = 1'b0;
  logic reset_over_data_q = 1'b0;

  always_ff @(posedge clk) begin
    if (slot_zero_write & !reset) begin
      slot_zero_written_q <= 1'b1;
    end
    if (reset & slot_zero_written_q & !scan_en & !slot_zero_write) begin
      reset_over_data_q <= 1'b1;
    end
  end

  // Reach a pop of word 0 after such a reset
  always_comb begin
    cover (pop && read_word == '0 && reset_over_data_q && !reset && !scan_en);
  end
`endif
