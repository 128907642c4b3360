// Task dispatcher

module dispatcher
  import bvh_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ports_enabled,
  input  logic                 task_valid,
  output logic                 task_ready,
  input  logic [TASK_W-1:0]    task_data,
  input  logic                 task_config,
  input  logic                 task_last,
  input  logic [ENGINES-1:0]   engine_done,
  input  logic [ADDRESS_W-1:0] node_pointer,
  input  logic [ADDRESS_W-1:0] reference_pointer,
  output logic                 staging_write,
  output logic [ADDR_W-1:0]    staging_write_address,
  output logic [TASK_W-1:0]    staging_write_data,
  input  logic                 staging_free,
  output logic                 dispatch,
  output logic [ENGINES-1:0]   dispatch_engine,
  output logic [HEADER_W-1:0]  dispatch_header
);

  localparam int AXES = 3;
  localparam int LOCAL_LSB = 96;

  // pin registers
  logic              beat_valid;
  logic              beat_ready;
  logic [TASK_W-1:0] beat_data;
  logic              beat_config;
  logic              beat_last;

  // beat decode
  logic                   beat_taken;
  logic                   entry;
  logic                   packet;
  logic                   first;
  logic                   kept;
  logic                   ends;
  logic                   closing;
  logic [COUNT_W-1:0]     index;
  logic [AXES-1:0][LOCAL_W-1:0] local_id;
  logic [LOCAL_W-1:0]     largest_xy;
  logic [LOCAL_W-1:0]     largest_beat;
  logic [LOCAL_W-1:0]     largest_next;

  // configuration
  logic [7:0]           leaf_size;
  logic [7:0]           traversal_cost;
  logic [7:0]           intersection_cost;
  logic                 pending_valid;
  logic [ADDRESS_W-1:0] pending_node_base;
  logic [ADDRESS_W-1:0] pending_reference_base;

  // task in arrival
  logic                   in_task;
  logic [COUNT_W-1:0]     count;
  logic                   too_long;
  logic                   checked_end;
  logic                   task_end;

  // local ID checks
  logic                         check_valid;
  logic                         check_first;
  logic [AXES-1:0][LOCAL_W-1:0] check_id;
  logic [AXES-1:0]              repeated;
  logic                         duplicate;
  logic [LOCAL_W-1:0]           largest_id;
  logic [MAX_ENTRIES-1:0]       seen [AXES];

  // task in staging
  logic                   holding;
  logic                   staged;
  logic [ERROR_W-1:0]     staged_error;
  logic                   bad_id;
  logic [7:0]             task_leaf_size;
  logic [7:0]             task_traversal_cost;
  logic [7:0]             task_intersection_cost;
  logic                   task_base_valid;
  logic [ADDRESS_W-1:0]   task_node_base;
  logic [ADDRESS_W-1:0]   task_reference_base;
  logic [ADDRESS_W-1:0]   block_node_base;
  logic [ADDRESS_W-1:0]   block_reference_base;

  // engines
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] done_seen;
  logic [ENGINES-1:0] free;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    beat_valid <= task_valid;
    beat_ready <= task_ready;
    beat_data <= task_data;
    beat_config <= task_config;
    beat_last <= task_last;
  end

  // Decode the beat
  assign beat_taken = beat_valid & beat_ready;
  assign entry = beat_taken & ~beat_config;
  assign packet = beat_taken & beat_config;
  assign first = entry & ~in_task;
  assign ends = entry & beat_last;

  // Count entries and keep the first 256
  always_comb begin
    if (in_task) begin
      index = count;
    end else begin
      index = '0;
    end
  end

  assign kept = entry & ~index[COUNT_W-1];

  // Write kept entries into staging at their beat number
  assign staging_write = kept;
  assign staging_write_address = index[ADDR_W-1:0];
  assign staging_write_data = beat_data;

  // Drop task_ready right after a last beat is taken. This gate is the only
  // logic between a task pin and a register, because the next beat would
  // otherwise be taken while staging holds a task.
  assign closing = task_valid & task_ready & task_last & ~task_config;

  always_ff @(posedge clk) begin
    task_ready <= ports_enabled & (reset | ~(closing | ends | holding));
  end

  // Take configuration packets
  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_size <= RESET_LEAF_SIZE;
      traversal_cost <= RESET_TRAVERSAL_COST;
      intersection_cost <= RESET_INTERSECTION_COST;
      pending_valid <= 1'b0;
    end else if (packet) begin
      leaf_size <= (beat_data[7:0] == 8'd0) ? 8'd1 : beat_data[7:0];
      traversal_cost <= beat_data[15:8];
      intersection_cost <= beat_data[23:16];
      pending_valid <= 1'b1;
    end else if (first) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet) begin
      pending_node_base <= beat_data[63:32];
      pending_reference_base <= beat_data[95:64];
    end
  end

  // Copy the configuration into the task at its first entry
  always_ff @(posedge clk) begin
    if (first) begin
      task_leaf_size <= leaf_size;
      task_traversal_cost <= traversal_cost;
      task_intersection_cost <= intersection_cost;
      task_base_valid <= pending_valid;
      task_node_base <= pending_node_base;
      task_reference_base <= pending_reference_base;
    end
  end

  // Track the task in arrival
  always_ff @(posedge clk) begin
    if (reset) begin
      in_task <= 1'b0;
      checked_end <= 1'b0;
      task_end <= 1'b0;
    end else begin
      checked_end <= ends;
      task_end <= checked_end;
      if (ends) begin
        in_task <= 1'b0;
      end else if (entry) begin
        in_task <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry) begin
      if (index[COUNT_W-1]) begin
        count <= index;
      end else begin
        count <= index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      too_long <= 1'b0;
    end else if (entry & index[COUNT_W-1]) begin
      too_long <= 1'b1;
    end
  end

  // Register the local IDs for the checks. The checks run one stage behind
  // the pin registers, which also feed the staging write registers.
  for (genvar axis = 0; axis < AXES; axis++) begin : g_local
    assign local_id[axis] = beat_data[axis*ENTRY_W + LOCAL_LSB +: LOCAL_W];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= kept;
    end
  end

  always_ff @(posedge clk) begin
    check_first <= first;
    check_id <= local_id;
  end

  // Look up each list's local ID in its seen map
  for (genvar axis = 0; axis < AXES; axis++) begin : g_check
    assign repeated[axis] = seen[axis][check_id[axis]] & ~check_first;

    // Mark the ID, clearing the map at a task's first entry
    always_ff @(posedge clk) begin
      if (check_valid) begin
        if (check_first) begin
          seen[axis] <= MAX_ENTRIES'(1) << check_id[axis];
        end else begin
          seen[axis] <= seen[axis] | (MAX_ENTRIES'(1) << check_id[axis]);
        end
      end
    end
  end

  // Keep the largest local ID for the range check at the end
  assign largest_xy = (check_id[0] > check_id[1]) ? check_id[0] : check_id[1];
  assign largest_beat = (check_id[2] > largest_xy) ? check_id[2] : largest_xy;
  assign largest_next = (largest_id > largest_beat) ? largest_id : largest_beat;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      if (check_first) begin
        duplicate <= 1'b0;
        largest_id <= largest_beat;
      end else begin
        duplicate <= duplicate | (|repeated);
        largest_id <= largest_next;
      end
    end
  end

  // Check the task two cycles after its last entry
  assign bad_id = duplicate | ({1'b0, largest_id} >= count);

  always_ff @(posedge clk) begin
    if (task_end) begin
      staged_error[ERROR_TOO_LONG] <= too_long;
      staged_error[ERROR_BAD_ID] <= bad_id;
    end
  end

  // Hold staging from the last entry until the load has read it out
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      staged <= 1'b0;
    end else begin
      if (ends) begin
        holding <= 1'b1;
      end else if (staging_free | (dispatch & (|staged_error))) begin
        holding <= 1'b0;
      end

      if (task_end) begin
        staged <= 1'b1;
      end else if (dispatch) begin
        staged <= 1'b0;
      end
    end
  end

  // Register the engines' done pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
    end else begin
      done_seen <= engine_done;
    end
  end

  // Pick the free engine with the lowest number
  assign free = ~busy;

  always_comb begin
    dispatch_engine = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (free[engine]) begin
        dispatch_engine = '0;
        dispatch_engine[engine] = 1'b1;
      end
    end
  end

  assign dispatch = staged & (|free);

  // Set busy at reset and dispatch, clear it on done
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '1;
    end else if (dispatch) begin
      busy <= (busy & ~done_seen) | dispatch_engine;
    end else begin
      busy <= busy & ~done_seen;
    end
  end

  // Take the pending bases, or continue from the allocator
  always_comb begin
    if (task_base_valid) begin
      block_node_base = task_node_base;
      block_reference_base = task_reference_base;
    end else begin
      block_node_base = node_pointer;
      block_reference_base = reference_pointer;
    end
  end

  // Build the load header
  assign dispatch_header = {
    staged_error,
    block_reference_base,
    block_node_base,
    task_intersection_cost,
    task_traversal_cost,
    task_leaf_size,
    7'd0,
    count
  };

endmodule
