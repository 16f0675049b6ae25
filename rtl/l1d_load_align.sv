module l1d_load_align (
  input  logic [255:0] block,
  input  logic [4:0]   offset,
  output logic [255:0] aligned
);

  logic [5:0][255:0] stage;

  // rotate right by offset bytes, one shift amount per level
  assign stage[0] = block;

  for (genvar i = 0; i < 5; i++) begin : g_level
    localparam int BITS = 8 << i;
    assign stage[i+1] = offset[i] ? {stage[i][BITS-1:0], stage[i][255:BITS]} : stage[i];
  end

  assign aligned = stage[5];

endmodule
