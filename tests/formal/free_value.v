// Free value source

// Drive a new free value at every solver step. Each copy of a design in a comparison gets its
// own instance, so the two copies read independent values.
module free_value (output [127:0] value);
  assign value = $anyseq;
endmodule
