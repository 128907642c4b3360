// BVH engine partition

module bvh_engine
  import bvh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load_valid,
  input  logic                      load_header,
  input  logic [TASK_W-1:0]         load_data,
  output logic                      done,
  output logic                      out_valid,
  output logic [LINK_W-1:0]         out_data,
  output logic                      out_last,
  input  logic                      out_credit,
  input  logic                      scan_en,
  input  logic [ENGINE_CHAINS-1:0]  scan_in,
  output logic [ENGINE_CHAINS-1:0]  scan_out
);

  localparam int INFO_W = 27;

  // pin registers
  logic                       rst_n_q;
  logic                       reset;
  logic                       load_valid_q;
  logic                       load_header_q;
  logic [TASK_W-1:0]          load_data_q;
  logic                       out_credit_q;

  // list commands
  logic                       issue_load;
  logic [2:0]                 issue_read;
  logic                       issue_bank;
  logic [ADDR_W-1:0]          issue_address;
  logic [ADDR_W-1:0]          command_address_q [3];
  logic [1:0]                 command_enable_q [3];
  logic                       command_write_q [3];
  logic [ENTRY_W-1:0]         write_data_q [3];

  // list SRAM pins, indexed by bank and axis
  logic                       list_enable [2][3];
  logic                       list_write [2][3];
  logic [ADDR_W-1:0]          list_address [2][3];
  logic [ENTRY_W-1:0]         list_read_data [2][3];
  logic [ENTRY_W-1:0]         list_read_q [2][3];

  // scratch
  logic                       scratch_enable;
  logic                       scratch_write;
  logic [ADDR_W-1:0]          scratch_address;
  logic                       scratch_enable_q;
  logic                       scratch_write_q;
  logic [ADDR_W-1:0]          scratch_address_q;
  logic [ENTRY_W-1:0]         scratch_write_data;
  logic [ENTRY_W-1:0]         scratch_read_data;
  logic [AREA_W*LANES-1:0]    scratch_read_q;

  // read register stage
  logic                       read_bank;
  logic [1:0]                 read_list;
  logic                       read_bank_next;
  logic                       read_load_next;
  logic                       read_half_next;
  logic [ENTRY_W-1:0]         read_entry;

  // lanes
  logic                       lane_enable;
  logic                       lane_first;
  logic                       hold_capture;
  logic [7:0]                 boundary;
  logic [7:0]                 right_count;
  logic                       right_from_hold;
  logic [7:0]                 distance;
  logic [INFO_W-1:0]          info;
  logic [LANES-1:0]           candidate_valid;
  logic                       candidate_first;
  logic [LANES-1:0][1:0]      candidate_axis;
  logic [LANES-1:0][BOX_W-1:0]   lane_box;
  logic [LANES-1:0][BOX_W-1:0]   lane_union;
  logic [LANES-1:0][AREA_W-1:0]  lane_area;
  logic [LANES-1:0][COST_W-1:0]  best_cost;
  logic [LANES-1:0][7:0]         best_distance;
  logic [LANES-1:0][1:0]         best_axis;
  logic [LANES-1:0][INFO_W-1:0]  best_info;

  // tags and writers
  logic                       fill;
  logic                       fill_value;
  logic                       tag_write;
  logic                       tag_value;
  logic [MAX_ENTRIES-1:0]     tags;
  logic                       partition_valid;
  logic                       partition_start;
  logic [ADDR_W-1:0]          left_start;
  logic [ADDR_W-1:0]          right_start;
  logic                       write_bank;
  logic                       writer_valid [3];
  logic [ADDR_W-1:0]          writer_address [3];
  logic                       writer_right [3];
  logic                       capture;
  logic                       capture_side;
  logic                       capture_valid;

  // record output
  logic                       leaf_item;
  logic [COUNT_W-1:0]         item_count;
  logic [COUNT_W-1:0]         item_offset;
  logic                       inner_valid;
  logic [BOX_W-1:0]           inner_box;
  logic [1:0]                 inner_axis;
  logic [COUNT_W-1:0]         inner_child;
  logic [COUNT_W-1:0]         inner_offset;
  logic                       end_valid;
  logic [COUNT_W-1:0]         end_nodes;
  logic [COUNT_W-1:0]         end_entries;
  logic [ERROR_W-1:0]         end_flags;
  logic [31:0]                node_base;
  logic [31:0]                reference_base;
  logic [2:0]                 reserve_words;
  logic [2:0]                 cancel_words;
  logic [3:0]                 space;

  // register reset, load bus and credits at the pins
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    load_header_q <= load_header;
    load_data_q <= load_data;
  end

  // sequencer
  engine_control #(
    .INFO_W (INFO_W)
  ) u_control (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load_valid       (load_valid_q),
    .load_header      (load_header_q),
    .load_fields      (load_data_q[105:0]),
    .issue_load       (issue_load),
    .issue_read       (issue_read),
    .issue_bank       (issue_bank),
    .issue_address    (issue_address),
    .scratch_enable   (scratch_enable),
    .scratch_write    (scratch_write),
    .scratch_address  (scratch_address),
    .read_bank        (read_bank),
    .read_list        (read_list),
    .read_bank_next   (read_bank_next),
    .read_load_next   (read_load_next),
    .read_half_next   (read_half_next),
    .lane_enable      (lane_enable),
    .lane_first       (lane_first),
    .hold_capture     (hold_capture),
    .boundary         (boundary),
    .right_count      (right_count),
    .right_from_hold  (right_from_hold),
    .distance         (distance),
    .info             (info),
    .candidate_valid  (candidate_valid),
    .candidate_first  (candidate_first),
    .candidate_axis   (candidate_axis),
    .lane_union       (lane_union[0]),
    .best_cost        (best_cost),
    .best_distance    (best_distance),
    .best_axis        (best_axis),
    .best_info        (best_info),
    .fill             (fill),
    .fill_value       (fill_value),
    .tag_write        (tag_write),
    .tag_value        (tag_value),
    .partition_valid  (partition_valid),
    .partition_start  (partition_start),
    .left_start       (left_start),
    .right_start      (right_start),
    .write_bank       (write_bank),
    .capture          (capture),
    .capture_side     (capture_side),
    .leaf_item        (leaf_item),
    .item_count       (item_count),
    .item_offset      (item_offset),
    .inner_valid      (inner_valid),
    .inner_box        (inner_box),
    .inner_axis       (inner_axis),
    .inner_child      (inner_child),
    .inner_offset     (inner_offset),
    .end_valid        (end_valid),
    .end_nodes        (end_nodes),
    .end_entries      (end_entries),
    .end_flags        (end_flags),
    .node_base        (node_base),
    .reference_base   (reference_base),
    .reserve_words    (reserve_words),
    .cancel_words     (cancel_words),
    .space            (space)
  );

  // list command and write data registers beside the list SRAMs
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (reset) begin
        command_enable_q[axis] <= '0;
        command_write_q[axis] <= 1'b0;
        command_address_q[axis] <= '0;
      end else begin
        command_enable_q[axis][0] <= (issue_read[axis] && !issue_bank) || issue_load;
        command_enable_q[axis][1] <= issue_read[axis] && issue_bank;
        command_write_q[axis] <= issue_load;
        command_address_q[axis] <= issue_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (issue_load) begin
        write_data_q[axis] <= load_data_q[ENTRY_W*axis +: ENTRY_W];
      end else begin
        write_data_q[axis] <= list_read_q[read_bank][axis];
      end
    end
  end

  // Drive the partition bank's address pins from the writer's loop, and the
  // other pins from the command registers.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic write_here;
        write_here = writer_valid[axis] && (write_bank == 1'(bank));
        list_enable[bank][axis] = command_enable_q[axis][bank] || write_here;
        list_write[bank][axis] = command_write_q[axis] || write_here;
        list_address[bank][axis] = write_here ? writer_address[axis] : command_address_q[axis];
      end
    end
  end

  // list SRAMs, bank 0
  sram_256x128 u_list_x0 (
    .clk        (clk),
    .enable     (list_enable[0][0]),
    .write      (list_write[0][0]),
    .address    (list_address[0][0]),
    .write_data (write_data_q[0]),
    .read_data  (list_read_data[0][0])
  );

  sram_256x128 u_list_y0 (
    .clk        (clk),
    .enable     (list_enable[0][1]),
    .write      (list_write[0][1]),
    .address    (list_address[0][1]),
    .write_data (write_data_q[1]),
    .read_data  (list_read_data[0][1])
  );

  sram_256x128 u_list_z0 (
    .clk        (clk),
    .enable     (list_enable[0][2]),
    .write      (list_write[0][2]),
    .address    (list_address[0][2]),
    .write_data (write_data_q[2]),
    .read_data  (list_read_data[0][2])
  );

  // list SRAMs, bank 1
  sram_256x128 u_list_x1 (
    .clk        (clk),
    .enable     (list_enable[1][0]),
    .write      (list_write[1][0]),
    .address    (list_address[1][0]),
    .write_data (write_data_q[0]),
    .read_data  (list_read_data[1][0])
  );

  sram_256x128 u_list_y1 (
    .clk        (clk),
    .enable     (list_enable[1][1]),
    .write      (list_write[1][1]),
    .address    (list_address[1][1]),
    .write_data (write_data_q[1]),
    .read_data  (list_read_data[1][1])
  );

  sram_256x128 u_list_z1 (
    .clk        (clk),
    .enable     (list_enable[1][2]),
    .write      (list_write[1][2]),
    .address    (list_address[1][2]),
    .write_data (write_data_q[2]),
    .read_data  (list_read_data[1][2])
  );

  // register read data before any logic
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int axis = 0; axis < 3; axis++) begin
        list_read_q[bank][axis] <= list_read_data[bank][axis];
      end
    end
  end

  // scratch command registers and SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      scratch_enable_q <= 1'b0;
      scratch_write_q <= 1'b0;
      scratch_address_q <= '0;
    end else begin
      scratch_enable_q <= scratch_enable;
      scratch_write_q <= scratch_write;
      scratch_address_q <= scratch_address;
    end
  end

  always_comb begin
    scratch_write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      scratch_write_data[AREA_W*lane +: AREA_W] = lane_area[lane];
    end
  end

  sram_256x128 u_scratch (
    .clk        (clk),
    .enable     (scratch_enable_q),
    .write      (scratch_write_q),
    .address    (scratch_address_q),
    .write_data (scratch_write_data),
    .read_data  (scratch_read_data)
  );

  always_ff @(posedge clk) begin
    scratch_read_q <= scratch_read_data[AREA_W*LANES-1:0];
  end

  // Feed each lane from its list or from the load beat, through a one-hot
  // select registered beside the lane, because one shared select would fan
  // out to every lane input bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (LANES == 2 && lane == 0) begin : g_shared
      logic [4:0] source_q;

      // lane 0 takes the z list in the second half
      always_ff @(posedge clk) begin
        source_q[0] <= !read_load_next && !read_bank_next && !read_half_next;
        source_q[1] <= !read_load_next && read_bank_next && !read_half_next;
        source_q[2] <= !read_load_next && !read_bank_next && read_half_next;
        source_q[3] <= !read_load_next && read_bank_next && read_half_next;
        source_q[4] <= read_load_next;
      end

      always_comb begin
        for (int bit_index = 0; bit_index < BOX_W; bit_index++) begin
          lane_box[lane][bit_index] = (source_q[0] & list_read_q[0][0][bit_index]) | (source_q[1] & list_read_q[1][0][bit_index]) | (source_q[2] & list_read_q[0][2][bit_index]) | (source_q[3] & list_read_q[1][2][bit_index]) | (source_q[4] & write_data_q[0][bit_index]);
        end
      end
    end else begin : g_own
      logic [2:0] source_q;

      always_ff @(posedge clk) begin
        source_q[0] <= !read_load_next && !read_bank_next;
        source_q[1] <= !read_load_next && read_bank_next;
        source_q[2] <= read_load_next;
      end

      always_comb begin
        for (int bit_index = 0; bit_index < BOX_W; bit_index++) begin
          lane_box[lane][bit_index] = (source_q[0] & list_read_q[0][lane][bit_index]) | (source_q[1] & list_read_q[1][lane][bit_index]) | (source_q[2] & write_data_q[lane][bit_index]);
        end
      end
    end

    sweep_lane #(
      .INFO_W (INFO_W)
    ) u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .enable            (lane_enable),
      .entry_box         (lane_box[lane]),
      .entry_first       (lane_first),
      .hold_capture      (hold_capture),
      .boundary          (boundary),
      .right_count       (right_count),
      .right_from_hold   (right_from_hold),
      .right_area_stored (scratch_read_q[AREA_W*lane +: AREA_W]),
      .distance          (distance),
      .info              (info),
      .candidate_valid   (candidate_valid[lane]),
      .candidate_first   (candidate_first),
      .candidate_axis    (candidate_axis[lane]),
      .union_box         (lane_union[lane]),
      .area              (lane_area[lane]),
      .best_cost         (best_cost[lane]),
      .best_distance     (best_distance[lane]),
      .best_axis         (best_axis[lane]),
      .best_info         (best_info[lane])
    );
  end

  // entry of a tag or leaf read
  assign read_entry = list_read_q[read_bank][read_list];

  // side tags
  tag_bitmap u_bitmap (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill        (fill),
    .fill_value  (fill_value),
    .write       (tag_write),
    .write_local (read_entry[ENTRY_W-PRIM_W-1 -: LOCAL_W]),
    .write_value (tag_value),
    .tags        (tags)
  );

  // partition writers, one loop for each list
  partition_writer u_writer_x (
    .clk           (clk),
    .reset         (reset),
    .entry_valid   (partition_valid),
    .entry_local   (list_read_q[read_bank][0][ENTRY_W-PRIM_W-1 -: LOCAL_W]),
    .start         (partition_start),
    .left_start    (left_start),
    .right_start   (right_start),
    .tags          (tags),
    .write_valid   (writer_valid[0]),
    .write_address (writer_address[0]),
    .write_right   (writer_right[0])
  );

  partition_writer u_writer_y (
    .clk           (clk),
    .reset         (reset),
    .entry_valid   (partition_valid),
    .entry_local   (list_read_q[read_bank][1][ENTRY_W-PRIM_W-1 -: LOCAL_W]),
    .start         (partition_start),
    .left_start    (left_start),
    .right_start   (right_start),
    .tags          (tags),
    .write_valid   (writer_valid[1]),
    .write_address (writer_address[1]),
    .write_right   (writer_right[1])
  );

  partition_writer u_writer_z (
    .clk           (clk),
    .reset         (reset),
    .entry_valid   (partition_valid),
    .entry_local   (list_read_q[read_bank][2][ENTRY_W-PRIM_W-1 -: LOCAL_W]),
    .start         (partition_start),
    .left_start    (left_start),
    .right_start   (right_start),
    .tags          (tags),
    .write_valid   (writer_valid[2]),
    .write_address (writer_address[2]),
    .write_right   (writer_right[2])
  );

  // take the smaller child's entries from the x list when it is a leaf
  assign capture_valid = writer_valid[0] && capture && (writer_right[0] == capture_side);

  // records onto the link
  record_out u_record_out (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .node_base      (node_base),
    .reference_base (reference_base),
    .item_valid     (leaf_item || capture_valid),
    .item_count     (item_count),
    .item_offset    (item_offset),
    .item_entry     (leaf_item ? read_entry : write_data_q[0]),
    .inner_valid    (inner_valid),
    .inner_box      (inner_box),
    .inner_axis     (inner_axis),
    .inner_child    (inner_child),
    .inner_offset   (inner_offset),
    .end_valid      (end_valid),
    .end_nodes      (end_nodes),
    .end_entries    (end_entries),
    .end_flags      (end_flags),
    .reserve_words  (reserve_words),
    .cancel_words   (cancel_words),
    .space          (space),
    .credit         (out_credit_q),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .done           (done)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
