// Newark-RXFE receive front end: two antenna lanes, the shared epoch schedule and register ring, and the transit stages
module rxfe
  import rxfe_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         adc0_valid,
  input  logic [11:0]  adc0_i,
  input  logic [11:0]  adc0_q,
  input  logic         adc1_valid,
  input  logic [11:0]  adc1_i,
  input  logic [11:0]  adc1_q,

  output logic         dem0_valid,
  input  logic         dem0_ready,
  output logic [15:0]  dem0_i,
  output logic [15:0]  dem0_q,
  output logic [1:0]   dem0_carrier,
  output logic         dem1_valid,
  input  logic         dem1_ready,
  output logic [15:0]  dem1_i,
  output logic [15:0]  dem1_q,
  output logic [1:0]   dem1_carrier,

  input  logic         epoch_strobe,
  input  logic [1:0]   epoch_carrier,

  input  logic         transit_in_valid,
  input  logic [383:0] transit_in_data,
  output logic         transit_out_valid,
  output logic [383:0] transit_out_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  rxfe_reset_sync core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  rxfe_reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_n)
  );

  // Configuration and epoch loads
  logic [7:0]             enable;
  logic [1:0][3:0][31:0]  init_phase;
  logic [1:0][3:0][31:0]  init_delay;
  logic [3:0][47:0]       init_freq;
  logic [3:0][31:0]       init_freq_ramp;
  logic [3:0][47:0]       init_rate;
  logic [3:0][31:0]       init_rate_ramp;
  logic [7:0][15:0]       hb1_coef;
  logic [4:0]             fifo_level;

  logic                   load_valid;
  logic [1:0]             load_carrier;
  logic [47:0]            load_freq;
  logic [31:0]            load_freq_ramp;
  logic [47:0]            load_rate;
  logic [31:0]            load_rate_ramp;

  // Status events from the lanes
  logic [1:0]             adc_early;
  logic [7:0]             fifo_overflow;
  logic [7:0]             fifo_underflow;
  logic [7:0]             outbuf_overflow;

  rxfe_control control (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .epoch_strobe   (epoch_strobe),
    .epoch_carrier  (epoch_carrier),
    .enable         (enable),
    .init_phase     (init_phase),
    .init_delay     (init_delay),
    .init_freq      (init_freq),
    .init_freq_ramp (init_freq_ramp),
    .init_rate      (init_rate),
    .init_rate_ramp (init_rate_ramp),
    .hb1_coef       (hb1_coef),
    .fifo_level     (fifo_level),
    .load_valid     (load_valid),
    .load_carrier   (load_carrier),
    .load_freq      (load_freq),
    .load_freq_ramp (load_freq_ramp),
    .load_rate      (load_rate),
    .load_rate_ramp (load_rate_ramp),
    .adc_early      (adc_early),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .outbuf_overflow(outbuf_overflow)
  );

  // Antenna lanes
  rxfe_lane lane0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .adc_valid      (adc0_valid),
    .adc_i          (adc0_i),
    .adc_q          (adc0_q),
    .dem_valid      (dem0_valid),
    .dem_ready      (dem0_ready),
    .dem_i          (dem0_i),
    .dem_q          (dem0_q),
    .dem_carrier    (dem0_carrier),
    .enable         (enable[3:0]),
    .init_phase     (init_phase[0]),
    .init_freq      (init_freq),
    .init_freq_ramp (init_freq_ramp),
    .init_delay     (init_delay[0]),
    .init_rate      (init_rate),
    .init_rate_ramp (init_rate_ramp),
    .hb1_coef       (hb1_coef),
    .fifo_level     (fifo_level),
    .load_valid     (load_valid),
    .load_carrier   (load_carrier),
    .load_freq      (load_freq),
    .load_freq_ramp (load_freq_ramp),
    .load_rate      (load_rate),
    .load_rate_ramp (load_rate_ramp),
    .adc_early      (adc_early[0]),
    .fifo_overflow  (fifo_overflow[3:0]),
    .fifo_underflow (fifo_underflow[3:0]),
    .outbuf_overflow(outbuf_overflow[3:0])
  );

  rxfe_lane lane1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .adc_valid      (adc1_valid),
    .adc_i          (adc1_i),
    .adc_q          (adc1_q),
    .dem_valid      (dem1_valid),
    .dem_ready      (dem1_ready),
    .dem_i          (dem1_i),
    .dem_q          (dem1_q),
    .dem_carrier    (dem1_carrier),
    .enable         (enable[7:4]),
    .init_phase     (init_phase[1]),
    .init_freq      (init_freq),
    .init_freq_ramp (init_freq_ramp),
    .init_delay     (init_delay[1]),
    .init_rate      (init_rate),
    .init_rate_ramp (init_rate_ramp),
    .hb1_coef       (hb1_coef),
    .fifo_level     (fifo_level),
    .load_valid     (load_valid),
    .load_carrier   (load_carrier),
    .load_freq      (load_freq),
    .load_freq_ramp (load_freq_ramp),
    .load_rate      (load_rate),
    .load_rate_ramp (load_rate_ramp),
    .adc_early      (adc_early[1]),
    .fifo_overflow  (fifo_overflow[7:4]),
    .fifo_underflow (fifo_underflow[7:4]),
    .outbuf_overflow(outbuf_overflow[7:4])
  );

  // Transmit path, three stages
  rxfe_transit transit (
    .clk      (core_clk),
    .in_valid (transit_in_valid),
    .in_data  (transit_in_data),
    .out_valid(transit_out_valid),
    .out_data (transit_out_data)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
