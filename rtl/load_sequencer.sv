// Engine load sequencer

module load_sequencer
  import bvh_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                dispatch,
  input  logic [ENGINES-1:0]  dispatch_engine,
  input  logic [HEADER_W-1:0] dispatch_header,
  output logic                read_request,
  output logic [ADDR_W-1:0]   read_address,
  input  logic                read_valid,
  input  logic [TASK_W-1:0]   launch_data,
  output logic                staging_free,
  output logic                 allocate,
  output logic [COUNT_W-1:0]   allocate_count,
  output logic                 allocate_error,
  output logic [ADDRESS_W-1:0] allocate_node_base,
  output logic [ADDRESS_W-1:0] allocate_reference_base,
  output logic [ENGINES-1:0]  load_valid,
  output logic                load_header,
  output logic [TASK_W-1:0]   load_data
);

  localparam int NODE_BASE_LSB = 40;
  localparam int REFERENCE_BASE_LSB = 72;
  localparam int ERROR_LSB = 104;

  // header fields
  logic [COUNT_W-1:0] dispatch_count;
  logic               dispatch_error;

  // schedule
  logic                header_clock;
  logic [HEADER_W-1:0] header;
  logic                header_due;
  logic [ENGINES-1:0]  engine;

  // Decode the header
  assign dispatch_count = dispatch_header[COUNT_W-1:0];
  assign dispatch_error = |dispatch_header[ERROR_LSB +: ERROR_W];

  // Hold the header for the whole load
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (dispatch),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= dispatch_header;
    engine <= dispatch_engine;
  end

  // Read staging from entry n-1 down to 0 on consecutive cycles. An error
  // task has no entries, so only its header is sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      header_due <= 1'b0;
      read_request <= 1'b0;
    end else begin
      header_due <= dispatch;
      if (dispatch) begin
        read_request <= ~dispatch_error;
      end else if (read_address == '0) begin
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      read_address <= ADDR_W'(dispatch_count - 1'b1);
    end else if (read_request) begin
      read_address <= read_address - 1'b1;
    end
  end

  assign staging_free = read_request & (read_address == '0);

  // Allocate the task's blocks from the registered header
  assign allocate = header_due;
  assign allocate_count = header[COUNT_W-1:0];
  assign allocate_error = |header[ERROR_LSB +: ERROR_W];
  assign allocate_node_base = header[NODE_BASE_LSB +: ADDRESS_W];
  assign allocate_reference_base = header[REFERENCE_BASE_LSB +: ADDRESS_W];

  // Drive the header beat, then one entry beat for each read
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= '0;
      load_header <= 1'b0;
    end else begin
      load_valid <= engine & {ENGINES{header_due | read_valid}};
      load_header <= header_due;
    end
  end

  // Select the header or the launch register onto the bus
  always_comb begin
    if (load_header) begin
      load_data = TASK_W'(header);
    end else begin
      load_data = launch_data;
    end
  end

endmodule
