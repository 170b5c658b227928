// Signed 17x16 product, registered in carry-save form (sum + carry)
module rxfe_hb_product #(
  parameter int WIDTH = 36
) (
  input  logic               clk,
  input  logic signed [16:0] operand,
  input  logic        [15:0] coefficient,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // The coefficient sign bit subtracts the shifted operand as its ones'
  // complement plus a one at bit 15 (row 16), so no row needs a carry chain.
  logic [16:0][WIDTH-1:0] row;

  for (genvar k = 0; k < 15; k++) begin : g_row
    assign row[k] = coefficient[k] ? WIDTH'(operand) << k : '0;
  end

  assign row[15] = coefficient[15] ? ~WIDTH'(operand) << 15 : '0;
  assign row[16] = WIDTH'(coefficient[15]) << 15;

  rxfe_hb_sum #(
    .TERMS (17),
    .WIDTH (WIDTH),
    .STAGES(1)
  ) rows (
    .clk  (clk),
    .terms(row),
    .sum  (sum),
    .carry(carry)
  );

endmodule
