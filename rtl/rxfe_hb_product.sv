// Signed 17x16 product, registered as two partial products
module rxfe_hb_product (
  input  logic               clk,
  input  logic signed [16:0] operand,
  input  logic        [15:0] coefficient,
  output logic signed [24:0] upper,
  output logic signed [25:0] lower
);

  // Full product is (upper <<< 8) + lower
  always_ff @(posedge clk) begin
    upper <= operand * $signed(coefficient[15:8]);
    lower <= operand * $signed({1'b0, coefficient[7:0]});
  end

endmodule
