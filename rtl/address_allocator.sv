// Node and reference address allocator

module address_allocator
  import bvh_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 allocate,
  input  logic [COUNT_W-1:0]   count,
  input  logic                 error,
  input  logic [ADDRESS_W-1:0] node_base,
  input  logic [ADDRESS_W-1:0] reference_base,
  output logic [ADDRESS_W-1:0] node_pointer,
  output logic [ADDRESS_W-1:0] reference_pointer
);

  // block sizes and low sums
  logic                 sized;
  logic                 summed;
  logic [COUNT_W-1:0]   node_size;
  logic [COUNT_W-1:0]   reference_size;
  logic [COUNT_W:0]     node_low;
  logic [COUNT_W:0]     reference_low;

  // Size the blocks, 2n-1 node words and n reference words
  always_ff @(posedge clk) begin
    if (allocate) begin
      if (error) begin
        node_size <= '0;
        reference_size <= '0;
      end else begin
        node_size <= COUNT_W'({count, 1'b0} - 1'b1);
        reference_size <= count;
      end
    end
  end

  // Add in two steps, the low bits with their carry and then the high bits.
  // The next task is dispatched no earlier than five cycles after this one,
  // so the pointers are settled long before they are read again.
  always_ff @(posedge clk) begin
    if (reset) begin
      sized <= 1'b0;
      summed <= 1'b0;
    end else begin
      sized <= allocate;
      summed <= sized;
    end
  end

  always_ff @(posedge clk) begin
    if (sized) begin
      node_low <= {1'b0, node_base[COUNT_W-1:0]} + {1'b0, node_size};
      reference_low <= {1'b0, reference_base[COUNT_W-1:0]} + {1'b0, reference_size};
    end
  end

  // Move the pointers past the task's blocks. The base is already the
  // pending base when the task took one, and addresses wrap at 2^32.
  always_ff @(posedge clk) begin
    if (reset) begin
      node_pointer <= '0;
      reference_pointer <= '0;
    end else if (summed) begin
      node_pointer <= {node_base[ADDRESS_W-1:COUNT_W] + node_low[COUNT_W], node_low[COUNT_W-1:0]};
      reference_pointer <= {reference_base[ADDRESS_W-1:COUNT_W] + reference_low[COUNT_W], reference_low[COUNT_W-1:0]};
    end
  end

endmodule
