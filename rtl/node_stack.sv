// Node stack

module node_stack
  import bvh_pkg::*;
#(
  parameter int ENTRY_BITS = 27
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [ENTRY_BITS-1:0]  push_entry,
  input  logic                   pop,
  output logic [ENTRY_BITS-1:0]  top_entry,
  output logic                   empty
);

  localparam int LEVEL_W = 4;

  logic                   stack_clk;
  logic [ENTRY_BITS-1:0]  entry_q [STACK_DEPTH];
  logic [LEVEL_W-1:0]     level_q;

  // gate the entries except on a push
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (stack_clk)
  );

  // write the pushed entry above the top
  always_ff @(posedge stack_clk) begin
    for (int index = 0; index < STACK_DEPTH; index++) begin
      if (push && (level_q == LEVEL_W'(index))) begin
        entry_q[index] <= push_entry;
      end
    end
  end

  // count the level
  always_ff @(posedge clk) begin
    if (reset) begin
      level_q <= '0;
    end else if (push) begin
      level_q <= level_q + 1'b1;
    end else if (pop) begin
      level_q <= level_q - 1'b1;
    end
  end

  assign top_entry = entry_q[level_q - 1'b1];
  assign empty = (level_q == '0);

endmodule
