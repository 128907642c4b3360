// Engine control check harness

`ifndef RESET_MIN
`define RESET_MIN 4
`endif

module props_control
  import bvh_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          load_valid,
  input  logic                          load_header,
  input  logic [105:0]                  load_fields,
  input  logic [BOX_W-1:0]              lane_union,
  input  logic [3:0]                    space,
  input  logic [LANES-1:0][COST_W-1:0]  new_cost,
  input  logic [LANES-1:0][7:0]         new_distance,
  input  logic [LANES-1:0][1:0]         new_axis,
  input  logic [LANES-1:0][26:0]        new_info,
  input  logic [LANES-1:0]              new_better
);

  // Model the lanes by results that change only after a candidate, as in sweep_lane. With
  // LANE_AXIS a lane takes the candidate's axis on the first boundary or a free choice.
  logic [LANES-1:0][COST_W-1:0]  best_cost;
  logic [LANES-1:0][7:0]         best_distance;
  logic [LANES-1:0][1:0]         best_axis;
  logic [LANES-1:0][26:0]        best_info;
  logic [LANES-1:0]              candidate_valid_a;
  logic                          candidate_first_a;
  logic [LANES-1:0][1:0]         candidate_axis_a;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (candidate_valid_a[lane]) begin
        best_cost[lane] <= new_cost[lane];
        best_distance[lane] <= new_distance[lane];
`ifdef LANE_AXIS
        if (candidate_first_a || new_better[lane]) begin
          best_axis[lane] <= candidate_axis_a[lane];
        end
`else
        best_axis[lane] <= new_axis[lane];
`endif
        best_info[lane] <= new_info[lane];
      end
    end
  end

  // Start in reset and hold every reset for at least RESET_MIN cycles
  logic       started = 1'b0;
  logic [2:0] reset_run = 3'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset) begin
      reset_run <= 3'd0;
    end else if (reset_run != 3'd7) begin
      reset_run <= reset_run + 1'b1;
    end
  end

  always_comb begin
    if (!started || (reset_run != 3'd0 && reset_run < 3'(`RESET_MIN))) begin
      assume (reset);
    end
  end

  engine_control u_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_header     (load_header),
    .load_fields     (load_fields),
    .lane_union      (lane_union),
    .best_cost       (best_cost),
    .best_distance   (best_distance),
    .best_axis       (best_axis),
    .best_info       (best_info),
    .candidate_valid (candidate_valid_a),
    .candidate_first (candidate_first_a),
    .candidate_axis  (candidate_axis_a),
    .space           (space)
  );

endmodule
