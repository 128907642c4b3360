// Sweep cost lane

module sweep_lane
  import bvh_pkg::*;
#(
  parameter int INFO_W = 27
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                enable,

  // union stage
  input  logic [BOX_W-1:0]    entry_box,
  input  logic                entry_first,

  // area stage
  input  logic                hold_capture,

  // cost stage
  input  logic [7:0]          boundary,
  input  logic [7:0]          right_count,
  input  logic                right_from_hold,
  input  logic [AREA_W-1:0]   right_area_stored,
  input  logic [7:0]          distance,
  input  logic [INFO_W-1:0]   info,

  // minimum stage
  input  logic                candidate_valid,
  input  logic                candidate_first,
  input  logic [1:0]          candidate_axis,

  output logic [BOX_W-1:0]    union_box,
  output logic [AREA_W-1:0]   area,
  output logic [COST_W-1:0]   best_cost,
  output logic [7:0]          best_distance,
  output logic [1:0]          best_axis,
  output logic [INFO_W-1:0]   best_info
);

  logic                lane_clk;
  logic [BOX_W-1:0]    union_next;
  logic [COORD_W-1:0]  extent_next [3];
  logic [BOX_W-1:0]    union_q;
  logic [COORD_W-1:0]  extent_x_q;
  logic [COORD_W-1:0]  extent_y_q;
  logic [COORD_W-1:0]  extent_z_q;
  logic [COORD_W:0]    extent_sum_q;
  logic [31:0]         product_low_q;
  logic [32:0]         product_high_q;
  logic [AREA_W-1:0]   area_sum;
  logic [AREA_W-1:0]   hold_q;
  logic [AREA_W-1:0]   right_area;
  logic [COST_W-1:0]   cost_next;
  logic [COST_W-1:0]   cost_q;
  logic [7:0]          distance_q;
  logic [INFO_W-1:0]   info_q;
  logic [COST_W-1:0]   best_cost_q;
  logic [7:0]          best_distance_q;
  logic [1:0]          best_axis_q;
  logic [INFO_W-1:0]   best_info_q;
  logic                better;

  // gate the whole lane while no sweep is in flight
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (lane_clk)
  );

  // union and extents
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [COORD_W-1:0] entry_low;
      logic [COORD_W-1:0] entry_high;
      logic [COORD_W-1:0] union_low;
      logic [COORD_W-1:0] union_high;
      logic [COORD_W-1:0] low;
      logic [COORD_W-1:0] high;
      entry_low = entry_box[COORD_W*axis +: COORD_W];
      entry_high = entry_box[COORD_W*(axis+3) +: COORD_W];
      union_low = union_q[COORD_W*axis +: COORD_W];
      union_high = union_q[COORD_W*(axis+3) +: COORD_W];
      if (entry_first) begin
        low = entry_low;
        high = entry_high;
      end else begin
        low = (entry_low < union_low) ? entry_low : union_low;
        high = (entry_high > union_high) ? entry_high : union_high;
      end
      union_next[COORD_W*axis +: COORD_W] = low;
      union_next[COORD_W*(axis+3) +: COORD_W] = high;
    end
  end

  always_ff @(posedge lane_clk) begin
    union_q <= union_next;
  end

  // Take the extents from the registered union, a stage after it. The union
  // compare, the extent and the extent sum are three carry chains, which
  // miss the 1.1 GHz period in one cycle.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [COORD_W-1:0] low;
      logic [COORD_W-1:0] high;
      low = union_q[COORD_W*axis +: COORD_W];
      high = union_q[COORD_W*(axis+3) +: COORD_W];
      extent_next[axis] = (high >= low) ? high - low : '0;
    end
  end

  // Keep the extents in scalar registers. The simulator evaluates a product
  // of two 16-bit array elements in a signed 32-bit type, which overflows.
  always_ff @(posedge lane_clk) begin
    extent_x_q <= extent_next[0];
    extent_y_q <= extent_next[1];
    extent_z_q <= extent_next[2];
    extent_sum_q <= extent_next[0] + extent_next[1];
  end

  // Register the half-area as its two products ex*ey and ez*(ex+ey). Their
  // sum goes to the scratch and the hold register, and the cost stage
  // multiplies them apart, because the summed tree misses the cycle.
  always_ff @(posedge lane_clk) begin
    product_low_q <= extent_x_q * extent_y_q;
    product_high_q <= extent_z_q * extent_sum_q;
  end

  assign area_sum = AREA_W'(product_low_q) + AREA_W'(product_high_q);

  // keep the suffix area of the second entry, which the scratch cannot deliver in time
  always_ff @(posedge lane_clk) begin
    if (hold_capture) begin
      hold_q <= area_sum;
    end
  end

  // boundary cost
  assign right_area = right_from_hold ? hold_q : right_area_stored;
  assign cost_next = COST_W'(product_low_q * boundary) + COST_W'(product_high_q * boundary) + COST_W'(right_area * right_count);

  always_ff @(posedge lane_clk) begin
    cost_q <= cost_next;
    distance_q <= distance;
    info_q <= info;
  end

  // running minimum, earlier candidate kept on a tie
  assign better = (cost_q < best_cost_q) || ((cost_q == best_cost_q) && (distance_q < best_distance_q));

  always_ff @(posedge lane_clk) begin
    if (candidate_valid && (candidate_first || better)) begin
      best_cost_q <= cost_q;
      best_distance_q <= distance_q;
      best_axis_q <= candidate_axis;
      best_info_q <= info_q;
    end
  end

  assign union_box = union_q;
  assign area = area_sum;
  assign best_cost = best_cost_q;
  assign best_distance = best_distance_q;
  assign best_axis = best_axis_q;
  assign best_info = best_info_q;

endmodule
