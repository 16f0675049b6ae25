module l1d_data_array #(
  parameter  int WAYS           = 8,
  parameter  int SELECT_COPIES  = 1,
  localparam int SET_BITS       = $clog2(256 / WAYS)
) (
  input  logic                  clk,
  input  logic [WAYS-1:0][3:0]  macro_enable,
  input  logic [WAYS-1:0][3:0]  macro_write,
  input  logic [SET_BITS+1:0]   row,
  input  logic [3:0][63:0]      write_data,
  input  logic [SELECT_COPIES-1:0][WAYS-1:0] way_select,
  output logic [255:0]          read_data
);

  // macro columns 2p and 2p+1 share the channel of pair p
  logic [7:0][3:0]       column_enable;
  logic [7:0][3:0]       column_write;
  logic [7:0][3:0][63:0] column_data;
  logic [6:0]            macro_row;

  // the way select of bank b; with 4 copies each bank row has its own driver
  logic [3:0][WAYS-1:0]  bank_select;

  for (genvar b = 0; b < 4; b++) begin : select
    assign bank_select[b] = way_select[SELECT_COPIES == 4 ? b : 0];
  end

  // kept so that synthesis leaves the select in the channels and the or chain over the macros
  (* keep *) logic [3:0][3:0][63:0] pair_data;
  (* keep *) logic [2:1][3:0][63:0] chain_data;

  assign macro_row = row[6:0];

  if (WAYS == 8) begin : eight_ways

    assign column_enable = macro_enable;
    assign column_write  = macro_write;

    // per-pair way select
    for (genvar p = 0; p < 4; p++) begin : pair
      for (genvar b = 0; b < 4; b++) begin : bank
        assign pair_data[p][b] = (column_data[2*p][b] & {64{bank_select[b][2*p]}})
                                 | (column_data[2*p+1][b] & {64{bank_select[b][2*p+1]}});
      end
    end

    l1d_sram_data way0_bank0 (.clk(clk), .chip_enable(column_enable[0][0]), .write_enable(column_write[0][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[0][0]));
    l1d_sram_data way0_bank1 (.clk(clk), .chip_enable(column_enable[0][1]), .write_enable(column_write[0][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[0][1]));
    l1d_sram_data way0_bank2 (.clk(clk), .chip_enable(column_enable[0][2]), .write_enable(column_write[0][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[0][2]));
    l1d_sram_data way0_bank3 (.clk(clk), .chip_enable(column_enable[0][3]), .write_enable(column_write[0][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[0][3]));
    l1d_sram_data way1_bank0 (.clk(clk), .chip_enable(column_enable[1][0]), .write_enable(column_write[1][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[1][0]));
    l1d_sram_data way1_bank1 (.clk(clk), .chip_enable(column_enable[1][1]), .write_enable(column_write[1][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[1][1]));
    l1d_sram_data way1_bank2 (.clk(clk), .chip_enable(column_enable[1][2]), .write_enable(column_write[1][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[1][2]));
    l1d_sram_data way1_bank3 (.clk(clk), .chip_enable(column_enable[1][3]), .write_enable(column_write[1][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[1][3]));
    l1d_sram_data way2_bank0 (.clk(clk), .chip_enable(column_enable[2][0]), .write_enable(column_write[2][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[2][0]));
    l1d_sram_data way2_bank1 (.clk(clk), .chip_enable(column_enable[2][1]), .write_enable(column_write[2][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[2][1]));
    l1d_sram_data way2_bank2 (.clk(clk), .chip_enable(column_enable[2][2]), .write_enable(column_write[2][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[2][2]));
    l1d_sram_data way2_bank3 (.clk(clk), .chip_enable(column_enable[2][3]), .write_enable(column_write[2][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[2][3]));
    l1d_sram_data way3_bank0 (.clk(clk), .chip_enable(column_enable[3][0]), .write_enable(column_write[3][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[3][0]));
    l1d_sram_data way3_bank1 (.clk(clk), .chip_enable(column_enable[3][1]), .write_enable(column_write[3][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[3][1]));
    l1d_sram_data way3_bank2 (.clk(clk), .chip_enable(column_enable[3][2]), .write_enable(column_write[3][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[3][2]));
    l1d_sram_data way3_bank3 (.clk(clk), .chip_enable(column_enable[3][3]), .write_enable(column_write[3][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[3][3]));
    l1d_sram_data way4_bank0 (.clk(clk), .chip_enable(column_enable[4][0]), .write_enable(column_write[4][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[4][0]));
    l1d_sram_data way4_bank1 (.clk(clk), .chip_enable(column_enable[4][1]), .write_enable(column_write[4][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[4][1]));
    l1d_sram_data way4_bank2 (.clk(clk), .chip_enable(column_enable[4][2]), .write_enable(column_write[4][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[4][2]));
    l1d_sram_data way4_bank3 (.clk(clk), .chip_enable(column_enable[4][3]), .write_enable(column_write[4][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[4][3]));
    l1d_sram_data way5_bank0 (.clk(clk), .chip_enable(column_enable[5][0]), .write_enable(column_write[5][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[5][0]));
    l1d_sram_data way5_bank1 (.clk(clk), .chip_enable(column_enable[5][1]), .write_enable(column_write[5][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[5][1]));
    l1d_sram_data way5_bank2 (.clk(clk), .chip_enable(column_enable[5][2]), .write_enable(column_write[5][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[5][2]));
    l1d_sram_data way5_bank3 (.clk(clk), .chip_enable(column_enable[5][3]), .write_enable(column_write[5][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[5][3]));
    l1d_sram_data way6_bank0 (.clk(clk), .chip_enable(column_enable[6][0]), .write_enable(column_write[6][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[6][0]));
    l1d_sram_data way6_bank1 (.clk(clk), .chip_enable(column_enable[6][1]), .write_enable(column_write[6][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[6][1]));
    l1d_sram_data way6_bank2 (.clk(clk), .chip_enable(column_enable[6][2]), .write_enable(column_write[6][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[6][2]));
    l1d_sram_data way6_bank3 (.clk(clk), .chip_enable(column_enable[6][3]), .write_enable(column_write[6][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[6][3]));
    l1d_sram_data way7_bank0 (.clk(clk), .chip_enable(column_enable[7][0]), .write_enable(column_write[7][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[7][0]));
    l1d_sram_data way7_bank1 (.clk(clk), .chip_enable(column_enable[7][1]), .write_enable(column_write[7][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[7][1]));
    l1d_sram_data way7_bank2 (.clk(clk), .chip_enable(column_enable[7][2]), .write_enable(column_write[7][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[7][2]));
    l1d_sram_data way7_bank3 (.clk(clk), .chip_enable(column_enable[7][3]), .write_enable(column_write[7][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[7][3]));

  end else begin : four_ways

    // the two macros of a way and bank are columns 2w and 2w+1; set bit 5 picks one
    logic [3:0][3:0] half_read;

    for (genvar w = 0; w < 4; w++) begin : way
      for (genvar b = 0; b < 4; b++) begin : bank
        assign column_enable[2*w][b]   = macro_enable[w][b] & ~row[7];
        assign column_enable[2*w+1][b] = macro_enable[w][b] & row[7];
        assign column_write[2*w][b]    = macro_write[w][b];
        assign column_write[2*w+1][b]  = macro_write[w][b];

        always_ff @(posedge clk) begin
          if (macro_enable[w][b]) begin
            half_read[w][b] <= row[7];
          end
        end

        assign pair_data[w][b] = {64{bank_select[b][w]}} & (half_read[w][b] ? column_data[2*w+1][b] : column_data[2*w][b]);
      end
    end

    l1d_sram_data way0_bank0_half0 (.clk(clk), .chip_enable(column_enable[0][0]), .write_enable(column_write[0][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[0][0]));
    l1d_sram_data way0_bank0_half1 (.clk(clk), .chip_enable(column_enable[1][0]), .write_enable(column_write[1][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[1][0]));
    l1d_sram_data way0_bank1_half0 (.clk(clk), .chip_enable(column_enable[0][1]), .write_enable(column_write[0][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[0][1]));
    l1d_sram_data way0_bank1_half1 (.clk(clk), .chip_enable(column_enable[1][1]), .write_enable(column_write[1][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[1][1]));
    l1d_sram_data way0_bank2_half0 (.clk(clk), .chip_enable(column_enable[0][2]), .write_enable(column_write[0][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[0][2]));
    l1d_sram_data way0_bank2_half1 (.clk(clk), .chip_enable(column_enable[1][2]), .write_enable(column_write[1][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[1][2]));
    l1d_sram_data way0_bank3_half0 (.clk(clk), .chip_enable(column_enable[0][3]), .write_enable(column_write[0][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[0][3]));
    l1d_sram_data way0_bank3_half1 (.clk(clk), .chip_enable(column_enable[1][3]), .write_enable(column_write[1][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[1][3]));
    l1d_sram_data way1_bank0_half0 (.clk(clk), .chip_enable(column_enable[2][0]), .write_enable(column_write[2][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[2][0]));
    l1d_sram_data way1_bank0_half1 (.clk(clk), .chip_enable(column_enable[3][0]), .write_enable(column_write[3][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[3][0]));
    l1d_sram_data way1_bank1_half0 (.clk(clk), .chip_enable(column_enable[2][1]), .write_enable(column_write[2][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[2][1]));
    l1d_sram_data way1_bank1_half1 (.clk(clk), .chip_enable(column_enable[3][1]), .write_enable(column_write[3][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[3][1]));
    l1d_sram_data way1_bank2_half0 (.clk(clk), .chip_enable(column_enable[2][2]), .write_enable(column_write[2][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[2][2]));
    l1d_sram_data way1_bank2_half1 (.clk(clk), .chip_enable(column_enable[3][2]), .write_enable(column_write[3][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[3][2]));
    l1d_sram_data way1_bank3_half0 (.clk(clk), .chip_enable(column_enable[2][3]), .write_enable(column_write[2][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[2][3]));
    l1d_sram_data way1_bank3_half1 (.clk(clk), .chip_enable(column_enable[3][3]), .write_enable(column_write[3][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[3][3]));
    l1d_sram_data way2_bank0_half0 (.clk(clk), .chip_enable(column_enable[4][0]), .write_enable(column_write[4][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[4][0]));
    l1d_sram_data way2_bank0_half1 (.clk(clk), .chip_enable(column_enable[5][0]), .write_enable(column_write[5][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[5][0]));
    l1d_sram_data way2_bank1_half0 (.clk(clk), .chip_enable(column_enable[4][1]), .write_enable(column_write[4][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[4][1]));
    l1d_sram_data way2_bank1_half1 (.clk(clk), .chip_enable(column_enable[5][1]), .write_enable(column_write[5][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[5][1]));
    l1d_sram_data way2_bank2_half0 (.clk(clk), .chip_enable(column_enable[4][2]), .write_enable(column_write[4][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[4][2]));
    l1d_sram_data way2_bank2_half1 (.clk(clk), .chip_enable(column_enable[5][2]), .write_enable(column_write[5][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[5][2]));
    l1d_sram_data way2_bank3_half0 (.clk(clk), .chip_enable(column_enable[4][3]), .write_enable(column_write[4][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[4][3]));
    l1d_sram_data way2_bank3_half1 (.clk(clk), .chip_enable(column_enable[5][3]), .write_enable(column_write[5][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[5][3]));
    l1d_sram_data way3_bank0_half0 (.clk(clk), .chip_enable(column_enable[6][0]), .write_enable(column_write[6][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[6][0]));
    l1d_sram_data way3_bank0_half1 (.clk(clk), .chip_enable(column_enable[7][0]), .write_enable(column_write[7][0]), .row(macro_row), .write_data(write_data[0]), .read_data(column_data[7][0]));
    l1d_sram_data way3_bank1_half0 (.clk(clk), .chip_enable(column_enable[6][1]), .write_enable(column_write[6][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[6][1]));
    l1d_sram_data way3_bank1_half1 (.clk(clk), .chip_enable(column_enable[7][1]), .write_enable(column_write[7][1]), .row(macro_row), .write_data(write_data[1]), .read_data(column_data[7][1]));
    l1d_sram_data way3_bank2_half0 (.clk(clk), .chip_enable(column_enable[6][2]), .write_enable(column_write[6][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[6][2]));
    l1d_sram_data way3_bank2_half1 (.clk(clk), .chip_enable(column_enable[7][2]), .write_enable(column_write[7][2]), .row(macro_row), .write_data(write_data[2]), .read_data(column_data[7][2]));
    l1d_sram_data way3_bank3_half0 (.clk(clk), .chip_enable(column_enable[6][3]), .write_enable(column_write[6][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[6][3]));
    l1d_sram_data way3_bank3_half1 (.clk(clk), .chip_enable(column_enable[7][3]), .write_enable(column_write[7][3]), .row(macro_row), .write_data(write_data[3]), .read_data(column_data[7][3]));

  end

  // or chain over the pairs, east to west
  for (genvar b = 0; b < 4; b++) begin : bank
    assign chain_data[2][b]      = pair_data[3][b] | pair_data[2][b];
    assign chain_data[1][b]      = chain_data[2][b] | pair_data[1][b];
    assign read_data[64*b +: 64] = chain_data[1][b] | pair_data[0][b];
  end

endmodule
