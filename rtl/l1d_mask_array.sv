module l1d_mask_array #(
  parameter  int WAYS     = 8,
  localparam int SET_BITS = $clog2(256 / WAYS),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                clk,
  input  logic                read_enable,
  input  logic [SET_BITS-1:0] read_set,
  input  logic [WAY_BITS-1:0] read_way,
  output logic [15:0]         read_bits,
  output logic [15:0]         write_bits,
  input  logic                write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [WAY_BITS-1:0] write_way,
  input  logic [15:0]         set_read_bits,
  input  logic [15:0]         set_write_bits,
  input  logic                replace_read,
  input  logic                replace_write
);

  logic        read_half;
  logic [63:0] read_data;
  logic [31:0] field_mask;
  logic [63:0] write_mask;

  // one row a pair of ways, the odd way in the upper half
  assign field_mask = {replace_write ? 16'hffff : set_write_bits, replace_read ? 16'hffff : set_read_bits};
  assign write_mask = write_way[0] ? {field_mask, 32'd0} : {32'd0, field_mask};

  l1d_sram_mask mask (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     ({read_set, read_way[WAY_BITS-1:1]}),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_row    ({write_set, write_way[WAY_BITS-1:1]}),
    .write_data   ({2{set_write_bits, set_read_bits}}),
    .write_mask   (write_mask)
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_half <= read_way[0];
    end
  end

  assign read_bits  = read_half ? read_data[47:32] : read_data[15:0];
  assign write_bits = read_half ? read_data[63:48] : read_data[31:16];

endmodule
