// Output merge check harness

module props_merge (
  input          reset_in,
  input          scan_en_in,
  input  [3:0]   out_valid_in,
  input  [127:0] out_data_in,
  input  [3:0]   out_last_in,
  input          allocate_in,
  input  [8:0]   allocate_count_in,
  input          allocate_error_in,
  input  [31:0]  allocate_node_base_in,
  input  [31:0]  allocate_reference_base_in,
  input          word_accept_in
);
  (* gclk *) wire global_clock;

  reg clk = 1'b0;
  reg started = 1'b0;

  reg         reset;
  reg         scan_en;
  reg [3:0]   out_valid;
  reg [127:0] out_data;
  reg [3:0]   out_last;
  reg         allocate;
  reg [8:0]   allocate_count;
  reg         allocate_error;
  reg [31:0]  allocate_node_base;
  reg [31:0]  allocate_reference_base;
  reg         word_accept;

  wire [3:0]   out_credit;
  wire [31:0]  node_pointer;
  wire [31:0]  reference_pointer;
  wire         word_valid;
  wire [127:0] word_data;

  // Toggle the clock on the solver's global clock, so that the ICG latch sees both phases
  always @(posedge global_clock)
    clk <= !clk;

`ifdef FUNC_MODE
  // Hold scan_en low
  always @*
    assume (!scan_en_in);
`endif

  // Start in reset and change the inputs after the rising edge
  always @(posedge clk) begin
    started <= 1'b1;
    reset <= reset_in | !started;
    scan_en <= scan_en_in;
    out_valid <= out_valid_in;
    out_data <= out_data_in;
    out_last <= out_last_in;
    allocate <= allocate_in;
    allocate_count <= allocate_count_in;
    allocate_error <= allocate_error_in;
    allocate_node_base <= allocate_node_base_in;
    allocate_reference_base <= allocate_reference_base_in;
    word_accept <= word_accept_in;
  end

  output_merge u_merge (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .out_valid               (out_valid),
    .out_data                (out_data),
    .out_last                (out_last),
    .out_credit              (out_credit),
    .allocate                (allocate),
    .allocate_count          (allocate_count),
    .allocate_error          (allocate_error),
    .allocate_node_base      (allocate_node_base),
    .allocate_reference_base (allocate_reference_base),
    .node_pointer            (node_pointer),
    .reference_pointer       (reference_pointer),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .word_accept             (word_accept)
  );
endmodule
