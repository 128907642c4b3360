// BVH builder top level

module bvh_builder
  import bvh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   task_valid,
  output logic                   task_ready,
  input  logic [TASK_W-1:0]      task_data,
  input  logic                   task_config,
  input  logic                   task_last,
  output logic                   node_valid,
  input  logic                   node_ready,
  output logic [NODE_W-1:0]      node_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset pipeline
  logic rst_n_port;
  logic rst_n_engine;
  logic rst_n_top;
  logic reset;
  logic ports_enabled;

  // dispatcher to staging and sequencer
  logic                       staging_write;
  logic [ADDR_W-1:0]          staging_write_address;
  logic [TASK_W-1:0]          staging_write_data;
  logic                       staging_free;
  logic                       dispatch;
  logic [ENGINES-1:0]         dispatch_engine;
  logic [HEADER_W-1:0]        dispatch_header;

  // staging to sequencer
  logic                       read_request;
  logic [ADDR_W-1:0]          read_address;
  logic                       read_valid;
  logic [TASK_W-1:0]          launch_data;

  // load bus
  logic [ENGINES-1:0]         load_valid;
  logic                       load_header;
  logic [TASK_W-1:0]          load_data;

  // allocation
  logic                       allocate;
  logic [COUNT_W-1:0]         allocate_count;
  logic                       allocate_error;
  logic [ADDRESS_W-1:0]       allocate_node_base;
  logic [ADDRESS_W-1:0]       allocate_reference_base;
  logic [ADDRESS_W-1:0]       node_pointer;
  logic [ADDRESS_W-1:0]       reference_pointer;

  // engine links
  logic [ENGINES-1:0]         engine_done;
  logic [ENGINES-1:0]         out_valid;
  logic [ENGINES-1:0][LINK_W-1:0] out_data;
  logic [ENGINES-1:0]         out_last;
  logic [ENGINES-1:0]         out_credit;

  // merge to node FIFO
  logic                       word_valid;
  logic [NODE_W-1:0]          word_data;
  logic                       word_accept;

  // Register the reset at the port and pipeline it
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    rst_n_engine <= rst_n_port;
    rst_n_top <= rst_n_engine;
  end

  // Close the ports one cycle after the reset is sampled, before the logic
  // behind them is reset. task_ready opens again in the reset's last cycle.
  assign reset = ~rst_n_top;
  assign ports_enabled = rst_n_port & rst_n_engine;

  // Accept and check tasks
  dispatcher u_dispatcher (
    .clk                   (clk),
    .reset                 (reset),
    .ports_enabled         (ports_enabled),
    .task_valid            (task_valid),
    .task_ready            (task_ready),
    .task_data             (task_data),
    .task_config           (task_config),
    .task_last             (task_last),
    .engine_done           (engine_done),
    .node_pointer          (node_pointer),
    .reference_pointer     (reference_pointer),
    .staging_write         (staging_write),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .staging_free          (staging_free),
    .dispatch              (dispatch),
    .dispatch_engine       (dispatch_engine),
    .dispatch_header       (dispatch_header)
  );

  // Hold one task
  staging_buffer u_staging (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_request (staging_write),
    .write_address (staging_write_address),
    .write_data    (staging_write_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .launch_data   (launch_data)
  );

  // Load the engines
  load_sequencer u_load_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dispatch        (dispatch),
    .dispatch_engine (dispatch_engine),
    .dispatch_header (dispatch_header),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .launch_data     (launch_data),
    .staging_free    (staging_free),
    .allocate                (allocate),
    .allocate_count          (allocate_count),
    .allocate_error          (allocate_error),
    .allocate_node_base      (allocate_node_base),
    .allocate_reference_base (allocate_reference_base),
    .load_valid      (load_valid),
    .load_header     (load_header),
    .load_data       (load_data)
  );

  // Place the engines NW, NE, SW and SE
  bvh_engine u_engine0 (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .load_valid  (load_valid[0]),
    .load_header (load_header),
    .load_data   (load_data),
    .done        (engine_done[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .out_last    (out_last[0]),
    .out_credit  (out_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out    (scan_out[0*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  bvh_engine u_engine1 (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .load_valid  (load_valid[1]),
    .load_header (load_header),
    .load_data   (load_data),
    .done        (engine_done[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .out_last    (out_last[1]),
    .out_credit  (out_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out    (scan_out[1*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  bvh_engine u_engine2 (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .load_valid  (load_valid[2]),
    .load_header (load_header),
    .load_data   (load_data),
    .done        (engine_done[2]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[2]),
    .out_last    (out_last[2]),
    .out_credit  (out_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out    (scan_out[2*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  bvh_engine u_engine3 (
    .clk         (clk),
    .rst_n       (rst_n_engine),
    .load_valid  (load_valid[3]),
    .load_header (load_header),
    .load_data   (load_data),
    .done        (engine_done[3]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[3]),
    .out_last    (out_last[3]),
    .out_credit  (out_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out    (scan_out[3*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  // Merge the engine links
  output_merge u_output_merge (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_credit        (out_credit),
    .allocate                (allocate),
    .allocate_count          (allocate_count),
    .allocate_error          (allocate_error),
    .allocate_node_base      (allocate_node_base),
    .allocate_reference_base (allocate_reference_base),
    .node_pointer      (node_pointer),
    .reference_pointer (reference_pointer),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_accept       (word_accept)
  );

  // Drive the node stream
  node_fifo u_node_fifo (
    .clk           (clk),
    .reset         (reset),
    .ports_enabled (ports_enabled),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_accept   (word_accept),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_data     (node_data)
  );

  // Tie the top's own chains low until stitching
  assign scan_out[ENGINES*ENGINE_CHAINS +: TOP_CHAINS] = '0;

endmodule
