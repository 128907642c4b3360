// Engine link buffer of the output merge

module merge_buffer
  import bvh_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              link_valid,
  input  logic [LINK_W-1:0] link_data,
  input  logic              link_last,
  output logic              link_credit,
  input  logic              pop,
  output logic              group_ready,
  output logic [NODE_W-1:0] word,
  output logic              word_last
);

  localparam int WORDS = MERGE_BEATS / BEATS_PER_WORD;
  localparam int WORD_INDEX_W = 3;
  localparam int BEAT_INDEX_W = 2;
  localparam int GROUP_COUNT_W = 3;
  localparam int OWED_W = 5;

  // link station
  logic              arrival_valid;
  logic [LINK_W-1:0] arrival_data;
  logic              arrival_last;

  // buffer slots
  logic [WORD_INDEX_W-1:0] write_word;
  logic [BEAT_INDEX_W-1:0] write_beat;
  logic [WORD_INDEX_W-1:0] read_word;
  logic [WORDS-1:0][NODE_W-1:0] slot;
  logic [WORDS-1:0]             slot_last;

  // groups and credits
  logic [GROUP_COUNT_W-1:0] group_count;
  logic                     group_in;
  logic                     group_out;
  logic [OWED_W-1:0]        owed;

  // Register the link beside the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= link_data;
    arrival_last <= link_last;
  end

  // Advance the write position one beat at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      write_word <= '0;
      write_beat <= '0;
    end else if (arrival_valid) begin
      write_beat <= write_beat + 1'b1;
      if (write_beat == BEAT_INDEX_W'(BEATS_PER_WORD - 1)) begin
        if (write_word == WORD_INDEX_W'(WORDS - 1)) begin
          write_word <= '0;
        end else begin
          write_word <= write_word + 1'b1;
        end
      end
    end
  end

  // Clock each beat slot only when it is written
  for (genvar word_index = 0; word_index < WORDS; word_index++) begin : g_word
    for (genvar beat = 0; beat < BEATS_PER_WORD; beat++) begin : g_beat
      logic slot_write;
      logic slot_clock;

      assign slot_write = arrival_valid
                        & (write_word == WORD_INDEX_W'(word_index))
                        & (write_beat == BEAT_INDEX_W'(beat));

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .reset       (reset),
        .test_enable (scan_en),
        .clk_gated   (slot_clock)
      );

      logic [LINK_W-1:0] beat_data;

      always_ff @(posedge slot_clock) begin
        beat_data <= arrival_data;
      end

      assign slot[word_index][beat*LINK_W +: LINK_W] = beat_data;

      // Keep the group's end with the word's last beat
      if (beat == BEATS_PER_WORD - 1) begin : g_last
        logic last;

        always_ff @(posedge slot_clock) begin
          last <= arrival_last;
        end

        assign slot_last[word_index] = last;
      end
    end
  end

  // Read whole words in order
  always_comb begin
    word = slot[0];
    word_last = slot_last[0];
    for (int index = 1; index < WORDS; index++) begin
      if (read_word == WORD_INDEX_W'(index)) begin
        word = slot[index];
        word_last = slot_last[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_word <= '0;
    end else if (pop) begin
      if (read_word == WORD_INDEX_W'(WORDS - 1)) begin
        read_word <= '0;
      end else begin
        read_word <= read_word + 1'b1;
      end
    end
  end

  // Count the complete groups in the buffer
  assign group_in = arrival_valid & arrival_last;
  assign group_out = pop & word_last;
  assign group_ready = (group_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= '0;
    end else if (group_in & ~group_out) begin
      group_count <= group_count + 1'b1;
    end else if (group_out & ~group_in) begin
      group_count <= group_count - 1'b1;
    end
  end

  // Return one credit a cycle for each freed beat
  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      link_credit <= 1'b0;
    end else begin
      link_credit <= (owed != '0);
      if (pop) begin
        owed <= owed + OWED_W'(BEATS_PER_WORD) - OWED_W'(owed != '0);
      end else if (owed != '0) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
