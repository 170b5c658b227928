// Four-state reset check: after both resets, no control output of rxfe may be unknown
`timescale 1ns/1ps
module rxfe_reset_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         adc0_valid = 1'b0;
  logic [11:0]  adc0_i = '0;
  logic [11:0]  adc0_q = '0;
  logic         adc1_valid = 1'b0;
  logic [11:0]  adc1_i = '0;
  logic [11:0]  adc1_q = '0;
  logic         dem0_valid;
  logic         dem0_ready = 1'b1;
  logic [15:0]  dem0_i;
  logic [15:0]  dem0_q;
  logic [1:0]   dem0_carrier;
  logic         dem1_valid;
  logic         dem1_ready = 1'b1;
  logic [15:0]  dem1_i;
  logic [15:0]  dem1_q;
  logic [1:0]   dem1_carrier;
  logic         epoch_strobe = 1'b0;
  logic [1:0]   epoch_carrier = '0;
  logic         transit_in_valid = 1'b0;
  logic [383:0] transit_in_data = '0;
  logic         transit_out_valid;
  logic [383:0] transit_out_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  integer errors = 0;
  integer cycle;

  always #0.4545 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  rxfe dut (.*);

  // Control outputs sampled on every core edge once the resets have settled
  task automatic check_outputs;
    if ($isunknown({dem0_valid, dem1_valid, transit_out_valid, ring_out_valid, scan_out})) begin
      errors = errors + 1;
      if (errors < 10)
        $display("unknown control output at %0t: dem0_valid=%b dem1_valid=%b transit_out_valid=%b ring_out_valid=%b",
                 $time, dem0_valid, dem1_valid, transit_out_valid, ring_out_valid);
    end
    if (dem0_valid === 1'b1 && $isunknown({dem0_i, dem0_q, dem0_carrier}))
      errors = errors + 1;
    if (dem1_valid === 1'b1 && $isunknown({dem1_i, dem1_q, dem1_carrier}))
      errors = errors + 1;
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      errors = errors + 1;
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Minimum reset length, 8 ring cycles
    #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Let the synchronizers release, then watch 400 core cycles
    repeat (4) @(posedge ring_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.1;
      check_outputs();
    end

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
