// ICG cell, always open

// Pass every edge. The engine checks use it for the node stack's gate, whose enable is the push.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
