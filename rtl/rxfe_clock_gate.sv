// Integrated clock gate of the kit; the test enable keeps every gated register clocked during scan
module rxfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
