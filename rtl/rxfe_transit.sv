// Transmit bus pipeline owned by the receive block. No reset and no clock gate, so a receive reset never drops transmit samples.
module rxfe_transit (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [383:0] in_data,
  output logic         out_valid,
  output logic [383:0] out_data
);

  // West, centre and east stages
  logic         west_valid;
  logic [383:0] west_data;
  logic         centre_valid;
  logic [383:0] centre_data;

  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    west_data <= in_data;
    centre_valid <= west_valid;
    centre_data <= west_data;
    out_valid <= centre_valid;
    out_data <= centre_data;
  end

endmodule
