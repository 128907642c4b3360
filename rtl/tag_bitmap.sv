// Side tag bitmap

module tag_bitmap
  import bvh_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // fill with the larger side's tag
  input  logic                    fill,
  input  logic                    fill_value,

  // tag pass writes
  input  logic                    write,
  input  logic [LOCAL_W-1:0]      write_local,
  input  logic                    write_value,

  output logic [MAX_ENTRIES-1:0]  tags
);

  logic                    bitmap_clk;
  logic [MAX_ENTRIES-1:0]  tag_q;

  // gate the tags except on a fill or a write
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fill | write),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (bitmap_clk)
  );

  // fill or set one tag
  always_ff @(posedge bitmap_clk) begin
    if (reset) begin
      tag_q <= '0;
    end else begin
      for (int index = 0; index < MAX_ENTRIES; index++) begin
        if (fill) begin
          tag_q[index] <= fill_value;
        end else if (write && (write_local == LOCAL_W'(index))) begin
          tag_q[index] <= write_value;
        end
      end
    end
  end

  assign tags = tag_q;

endmodule
