// Bad input for the four-state check: dem0_valid comes from a register without a reset
module rxfe (
  input  logic         core_clk, ring_clk, core_rst_n, ring_rst_n,
  input  logic         adc0_valid, input logic [11:0] adc0_i, adc0_q,
  input  logic         adc1_valid, input logic [11:0] adc1_i, adc1_q,
  output logic         dem0_valid, input logic dem0_ready,
  output logic [15:0]  dem0_i, dem0_q, output logic [1:0] dem0_carrier,
  output logic         dem1_valid, input logic dem1_ready,
  output logic [15:0]  dem1_i, dem1_q, output logic [1:0] dem1_carrier,
  input  logic         epoch_strobe, input logic [1:0] epoch_carrier,
  input  logic         transit_in_valid, input logic [383:0] transit_in_data,
  output logic         transit_out_valid, output logic [383:0] transit_out_data,
  input  logic         ring_in_valid, input logic [31:0] ring_in_data,
  output logic         ring_out_valid, output logic [31:0] ring_out_data,
  input  logic         scan_en, test_mode, input logic [15:0] scan_in,
  output logic [15:0]  scan_out
);
  logic held;
  always_ff @(posedge core_clk) held <= held;
  assign dem0_valid = held;
  assign {dem0_i, dem0_q, dem0_carrier} = '0;
  assign {dem1_valid, dem1_i, dem1_q, dem1_carrier} = '0;
  assign transit_out_valid = 1'b0;
  assign transit_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;
endmodule
