// Stable partition writer

module partition_writer
  import bvh_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // entry from the list read register
  input  logic                    entry_valid,
  input  logic [LOCAL_W-1:0]      entry_local,

  // pointer start values
  input  logic                    start,
  input  logic [ADDR_W-1:0]       left_start,
  input  logic [ADDR_W-1:0]       right_start,

  input  logic [MAX_ENTRIES-1:0]  tags,

  output logic                    write_valid,
  output logic [ADDR_W-1:0]       write_address,
  output logic                    write_right
);

  logic               entry_valid_q;
  logic [15:0]        local_high_q;
  logic [15:0]        local_low_q;
  logic [15:0]        tag_row;
  logic               side;
  logic [ADDR_W-1:0]  left_pointer_q;
  logic [ADDR_W-1:0]  right_pointer_q;

  // register the entry beside the bitmap with its local ID predecoded
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      local_high_q[index] <= (entry_local[7:4] == 4'(index));
      local_low_q[index] <= (entry_local[3:0] == 4'(index));
    end
  end

  // The loop: tag lookup, pointer select, address pins and increment. Keep
  // anything else off this path, because it closes in one cycle at the other
  // bank's address pins.
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      tag_row[row] = |(tags[16*row +: 16] & local_low_q);
    end
  end

  assign side = |(tag_row & local_high_q);
  assign write_address = side ? right_pointer_q : left_pointer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_pointer_q <= '0;
      right_pointer_q <= '0;
    end else if (start) begin
      left_pointer_q <= left_start;
      right_pointer_q <= right_start;
    end else if (entry_valid_q && side) begin
      right_pointer_q <= right_pointer_q + 1'b1;
    end else if (entry_valid_q) begin
      left_pointer_q <= left_pointer_q + 1'b1;
    end
  end

  assign write_valid = entry_valid_q;
  assign write_right = side;

endmodule
