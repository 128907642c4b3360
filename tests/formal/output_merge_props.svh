// Output merge checks

  // Mark a word taken from the stale slot. The word register loads on a take, in reset and in
  // scan shift, so the mark follows the same enable.
  logic word_stale_q = 1'b1;

  always_ff @(posedge clk) begin
    if (take | reset | scan_en) begin
      word_stale_q <= (grant == '0) && (g_buffer[0].u_buffer.read_word == '0) && g_buffer[0].u_buffer.slot_zero_stale_q;
    end
  end

  // Check that such a word is never offered
  always_comb begin
    assert (!(word_valid && word_stale_q));
  end

`ifdef COVER
  // Reach a stale word in the register after a reset
  always_comb begin
    cover (word_stale_q && !reset && !scan_en && g_buffer[0].u_buffer.slot_zero_stale_q && g_buffer[0].u_buffer.reset_over_data_q);
  end
`endif
