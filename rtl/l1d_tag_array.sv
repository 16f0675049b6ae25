module l1d_tag_array #(
  parameter  int WAYS     = 8,
  localparam int SET_BITS = $clog2(256 / WAYS),
  localparam int TAG_BITS = 45 - SET_BITS
) (
  input  logic                          clk,
  input  logic [WAYS-1:0]               macro_enable,
  input  logic [WAYS-1:0]               macro_write,
  input  logic [SET_BITS-1:0]           set,
  input  logic [TAG_BITS-1:0]           write_tag,
  input  logic                          invert_parity,
  output logic [WAYS-1:0][TAG_BITS-1:0] read_tag,
  output logic [WAYS-1:0]               parity_error
);

  logic [39:0]            write_field;
  logic [4:0]             write_parity;
  logic [45:0]            write_word;
  logic [WAYS-1:0][45:0]  read_word;
  logic [7:0][45:0]       macro_word;

  // tag word: unused bit 45, byte parity in bits 44:40, tag padded to 40 bits
  assign write_field = 40'(write_tag);

  for (genvar i = 0; i < 5; i++) begin : write_byte
    assign write_parity[i] = ^write_field[8*i +: 8] ^ invert_parity;
  end

  assign write_word = {1'b0, write_parity, write_field};

  if (WAYS == 8) begin : eight_ways

    l1d_sram_tag way0 (.clk(clk), .chip_enable(macro_enable[0]), .write_enable(macro_write[0]), .row(set), .write_data(write_word), .read_data(macro_word[0]));
    l1d_sram_tag way1 (.clk(clk), .chip_enable(macro_enable[1]), .write_enable(macro_write[1]), .row(set), .write_data(write_word), .read_data(macro_word[1]));
    l1d_sram_tag way2 (.clk(clk), .chip_enable(macro_enable[2]), .write_enable(macro_write[2]), .row(set), .write_data(write_word), .read_data(macro_word[2]));
    l1d_sram_tag way3 (.clk(clk), .chip_enable(macro_enable[3]), .write_enable(macro_write[3]), .row(set), .write_data(write_word), .read_data(macro_word[3]));
    l1d_sram_tag way4 (.clk(clk), .chip_enable(macro_enable[4]), .write_enable(macro_write[4]), .row(set), .write_data(write_word), .read_data(macro_word[4]));
    l1d_sram_tag way5 (.clk(clk), .chip_enable(macro_enable[5]), .write_enable(macro_write[5]), .row(set), .write_data(write_word), .read_data(macro_word[5]));
    l1d_sram_tag way6 (.clk(clk), .chip_enable(macro_enable[6]), .write_enable(macro_write[6]), .row(set), .write_data(write_word), .read_data(macro_word[6]));
    l1d_sram_tag way7 (.clk(clk), .chip_enable(macro_enable[7]), .write_enable(macro_write[7]), .row(set), .write_data(write_word), .read_data(macro_word[7]));

    assign read_word = macro_word;

  end else begin : four_ways

    // two macros a way, set bit 5 picks one
    logic [3:0] half_read;
    logic [4:0] macro_row;

    assign macro_row = set[4:0];

    l1d_sram_tag way0_half0 (.clk(clk), .chip_enable(macro_enable[0] & ~set[5]), .write_enable(macro_write[0]), .row(macro_row), .write_data(write_word), .read_data(macro_word[0]));
    l1d_sram_tag way0_half1 (.clk(clk), .chip_enable(macro_enable[0] & set[5]), .write_enable(macro_write[0]), .row(macro_row), .write_data(write_word), .read_data(macro_word[1]));
    l1d_sram_tag way1_half0 (.clk(clk), .chip_enable(macro_enable[1] & ~set[5]), .write_enable(macro_write[1]), .row(macro_row), .write_data(write_word), .read_data(macro_word[2]));
    l1d_sram_tag way1_half1 (.clk(clk), .chip_enable(macro_enable[1] & set[5]), .write_enable(macro_write[1]), .row(macro_row), .write_data(write_word), .read_data(macro_word[3]));
    l1d_sram_tag way2_half0 (.clk(clk), .chip_enable(macro_enable[2] & ~set[5]), .write_enable(macro_write[2]), .row(macro_row), .write_data(write_word), .read_data(macro_word[4]));
    l1d_sram_tag way2_half1 (.clk(clk), .chip_enable(macro_enable[2] & set[5]), .write_enable(macro_write[2]), .row(macro_row), .write_data(write_word), .read_data(macro_word[5]));
    l1d_sram_tag way3_half0 (.clk(clk), .chip_enable(macro_enable[3] & ~set[5]), .write_enable(macro_write[3]), .row(macro_row), .write_data(write_word), .read_data(macro_word[6]));
    l1d_sram_tag way3_half1 (.clk(clk), .chip_enable(macro_enable[3] & set[5]), .write_enable(macro_write[3]), .row(macro_row), .write_data(write_word), .read_data(macro_word[7]));

    for (genvar w = 0; w < 4; w++) begin : way
      always_ff @(posedge clk) begin
        if (macro_enable[w]) begin
          half_read[w] <= set[5];
        end
      end

      assign read_word[w] = half_read[w] ? macro_word[2*w+1] : macro_word[2*w];
    end

  end

  // parity check of the word read
  for (genvar w = 0; w < WAYS; w++) begin : way_check
    logic [4:0] byte_error;

    for (genvar i = 0; i < 5; i++) begin : read_byte
      assign byte_error[i] = ^read_word[w][8*i +: 8] ^ read_word[w][40+i];
    end

    assign read_tag[w]     = read_word[w][TAG_BITS-1:0];
    assign parity_error[w] = |byte_error;
  end

endmodule
