// Engine load probe of the builder testbench

module engine_load_probe;

  // Record each header on an engine's own load pins, at the edge where the engine samples it
  always @(posedge bvh_builder_tb.clk) begin
    if (bvh_builder_tb.rst_n) begin
      if (dut.u_engine0.load_valid === 1'b1 && dut.u_engine0.load_header === 1'b1) begin
        bvh_builder_tb.record_load(0, dut.u_engine0.load_data);
      end
      if (dut.u_engine1.load_valid === 1'b1 && dut.u_engine1.load_header === 1'b1) begin
        bvh_builder_tb.record_load(1, dut.u_engine1.load_data);
      end
      if (dut.u_engine2.load_valid === 1'b1 && dut.u_engine2.load_header === 1'b1) begin
        bvh_builder_tb.record_load(2, dut.u_engine2.load_data);
      end
      if (dut.u_engine3.load_valid === 1'b1 && dut.u_engine3.load_header === 1'b1) begin
        bvh_builder_tb.record_load(3, dut.u_engine3.load_data);
      end
    end
  end

endmodule

bind bvh_builder_tb engine_load_probe u_load_probe ();
