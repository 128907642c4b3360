// Node stream FIFO

module node_fifo
  import bvh_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              ports_enabled,
  input  logic              scan_en,
  input  logic              word_valid,
  input  logic [NODE_W-1:0] word_data,
  output logic              word_accept,
  output logic              node_valid,
  input  logic              node_ready,
  output logic [NODE_W-1:0] node_data
);

  localparam int POINTER_W = 8;
  localparam int FILL_W = POINTER_W + 1;

  // port register
  logic node_ready_seen;

  // macro port
  logic                 read_slot;
  logic                 write_now;
  logic                 read_now;
  logic                 sram_enable;
  logic [POINTER_W-1:0] sram_address;
  logic [NODE_W-1:0]    sram_read_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0]    fill;

  // output register
  logic read_arrived;
  logic capture;
  logic output_clock;

  // Register node_ready at its pin
  always_ff @(posedge clk) begin
    node_ready_seen <= node_ready;
  end

  // Alternate write and read slots on the single port
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  assign write_now = ~read_slot & word_valid & ~fill[FILL_W-1];
  assign word_accept = write_now;

  // Read the head word ahead whenever the output may be free when it
  // arrives. A word that finds the output still full is read again later.
  assign read_now = read_slot & (fill != '0) & (~node_valid | node_ready_seen);

  assign sram_enable = write_now | read_now;

  always_comb begin
    if (write_now) begin
      sram_address = write_pointer;
    end else begin
      sram_address = read_pointer;
    end
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (word_data),
    .read_data  (sram_read_data)
  );

  // Take the read data straight into the output register when it is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      read_arrived <= 1'b0;
    end else begin
      read_arrived <= read_now;
    end
  end

  assign capture = read_arrived & ~node_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture),
    .reset       (reset),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    node_data <= sram_read_data;
  end

  // Offer the word until it is taken. node_ready reaches this register
  // through one gate, because node_valid must fall right after a transfer.
  always_ff @(posedge clk) begin
    if (reset | ~ports_enabled) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= capture | (node_valid & ~node_ready);
    end
  end

  // Move the pointers and the fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (capture) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_now & ~capture) begin
        fill <= fill + 1'b1;
      end else if (capture & ~write_now) begin
        fill <= fill - 1'b1;
      end
    end
  end

endmodule
