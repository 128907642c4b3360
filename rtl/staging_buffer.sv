// Task staging buffer

module staging_buffer
  import bvh_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_request,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [TASK_W-1:0] write_data,
  input  logic              read_request,
  input  logic [ADDR_W-1:0] read_address,
  output logic              read_valid,
  output logic [TASK_W-1:0] launch_data
);

  // write registers
  logic              write_clock;
  logic              write_pending;
  logic [ADDR_W-1:0] write_address_held;
  logic [TASK_W-1:0] write_data_held;

  // macro pins
  logic              sram_enable;
  logic [ADDR_W-1:0] sram_address;
  logic [TASK_W-1:0] sram_read_data;

  // launch register
  logic launch_clock;

  // Hold the entry beside the macros
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_held <= write_address;
    write_data_held <= write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request;
    end
  end

  // Share the single port between the task and the load
  assign sram_enable = write_pending | read_request;

  always_comb begin
    if (write_pending) begin
      sram_address = write_address_held;
    end else begin
      sram_address = read_address;
    end
  end

  // Store one axis list in each macro
  sram_256x128 u_sram_x (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_pending),
    .address    (sram_address),
    .write_data (write_data_held[0*ENTRY_W +: ENTRY_W]),
    .read_data  (sram_read_data[0*ENTRY_W +: ENTRY_W])
  );

  sram_256x128 u_sram_y (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_pending),
    .address    (sram_address),
    .write_data (write_data_held[1*ENTRY_W +: ENTRY_W]),
    .read_data  (sram_read_data[1*ENTRY_W +: ENTRY_W])
  );

  sram_256x128 u_sram_z (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_pending),
    .address    (sram_address),
    .write_data (write_data_held[2*ENTRY_W +: ENTRY_W]),
    .read_data  (sram_read_data[2*ENTRY_W +: ENTRY_W])
  );

  // Mark the cycles that carry read data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request & ~write_pending;
    end
  end

  // Launch the read data onto the load bus. The register takes the macro's
  // output directly and is clocked only in cycles after a read.
  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (read_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    launch_data <= sram_read_data;
  end

endmodule
