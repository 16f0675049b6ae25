module l1d_store_merge (
  input  logic [255:0] block,
  input  logic [255:0] store_data,
  input  logic [31:0]  byte_enable,
  output logic [255:0] merged,
  output logic [3:0]   word_enable
);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merged[8*b +: 8] = byte_enable[b] ? store_data[8*b +: 8] : block[8*b +: 8];
    end
    for (int w = 0; w < 4; w++) begin
      word_enable[w] = |byte_enable[8*w +: 8];
    end
  end

endmodule
