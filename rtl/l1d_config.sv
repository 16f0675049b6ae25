module l1d_config
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_register,
  input  logic [7:0]  write_value,
  output logic [7:0]  reject_limit,
  output logic        invert_parity
);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      reject_limit  <= 8'd4;
      invert_parity <= 1'b0;
    end else if (write_valid) begin
      if (write_register == CONFIG_REJECT_LIMIT) begin
        reject_limit <= write_value;
      end
      if (write_register == CONFIG_MODES) begin
        invert_parity <= write_value[0];
      end
    end
  end

endmodule
