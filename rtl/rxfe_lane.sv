// One antenna lane: mixer, CIC, halfbands, elastic FIFO and resampler, output buffers and stream
module rxfe_lane
  import rxfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              adc_valid,
  input  logic [11:0]       adc_i,
  input  logic [11:0]       adc_q,

  output logic              dem_valid,
  input  logic              dem_ready,
  output logic [15:0]       dem_i,
  output logic [15:0]       dem_q,
  output logic [1:0]        dem_carrier,

  input  logic [3:0]        enable,
  input  logic [3:0][31:0]  init_phase,
  input  logic [3:0][47:0]  init_freq,
  input  logic [3:0][31:0]  init_freq_ramp,
  input  logic [3:0][31:0]  init_delay,
  input  logic [3:0][47:0]  init_rate,
  input  logic [3:0][31:0]  init_rate_ramp,
  input  logic [7:0][15:0]  hb1_coef,
  input  logic [4:0]        fifo_level,

  input  logic              load_valid,
  input  logic [1:0]        load_carrier,
  input  logic [47:0]       load_freq,
  input  logic [31:0]       load_freq_ramp,
  input  logic [47:0]       load_rate,
  input  logic [31:0]       load_rate_ramp,

  output logic              adc_early,
  output logic [3:0]        fifo_overflow,
  output logic [3:0]        fifo_underflow,
  output logic [3:0]        outbuf_overflow
);

  // Lane sample events
  logic       sample_valid;
  logic [2:0] sample_phase;
  logic [3:0] carrier_start;
  logic [3:0] carrier_run;
  logic       load_lost;

  // Mixer to CIC
  logic        mix_valid;
  logic [1:0]  mix_carrier;
  logic [2:0]  mix_phase;
  logic        mix_first;
  logic [15:0] mix_i;
  logic [15:0] mix_q;

  // CIC to halfbands
  logic        cic_valid;
  logic [1:0]  cic_carrier;
  logic [2:0]  cic_phase;
  logic        cic_first;
  logic [15:0] cic_i;
  logic [15:0] cic_q;

  // Halfbands to resampler
  logic        hb_valid;
  logic [1:0]  hb_carrier;
  logic [2:0]  hb_phase;
  logic [15:0] hb_i;
  logic [15:0] hb_q;

  // Resampler to output buffers
  logic        rs_valid;
  logic [1:0]  rs_carrier;
  logic [15:0] rs_i;
  logic [15:0] rs_q;

  rxfe_mixer mixer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .enable        (enable),
    .init_phase    (init_phase),
    .init_freq     (init_freq),
    .init_freq_ramp(init_freq_ramp),
    .load_valid    (load_valid),
    .load_carrier  (load_carrier),
    .load_freq     (load_freq),
    .load_freq_ramp(load_freq_ramp),
    .load_lost     (load_lost),
    .adc_early     (adc_early),
    .sample_valid  (sample_valid),
    .sample_phase  (sample_phase),
    .carrier_start (carrier_start),
    .carrier_run   (carrier_run),
    .mix_valid     (mix_valid),
    .mix_carrier   (mix_carrier),
    .mix_phase     (mix_phase),
    .mix_first     (mix_first),
    .mix_i         (mix_i),
    .mix_q         (mix_q)
  );

  rxfe_cic cic (
    .clk        (clk),
    .rst_n      (rst_n),
    .mix_valid  (mix_valid),
    .mix_carrier(mix_carrier),
    .mix_phase  (mix_phase),
    .mix_first  (mix_first),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .cic_valid  (cic_valid),
    .cic_carrier(cic_carrier),
    .cic_phase  (cic_phase),
    .cic_first  (cic_first),
    .cic_i      (cic_i),
    .cic_q      (cic_q)
  );

  rxfe_halfband halfband (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hb1_coef   (hb1_coef),
    .cic_valid  (cic_valid),
    .cic_carrier(cic_carrier),
    .cic_phase  (cic_phase),
    .cic_first  (cic_first),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .hb_valid   (hb_valid),
    .hb_carrier (hb_carrier),
    .hb_phase   (hb_phase),
    .hb_first   (),
    .hb_i       (hb_i),
    .hb_q       (hb_q)
  );

  rxfe_resampler resampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_phase  (sample_phase),
    .carrier_start (carrier_start),
    .carrier_run   (carrier_run),
    .fifo_level    (fifo_level),
    .init_delay    (init_delay),
    .init_rate     (init_rate),
    .init_rate_ramp(init_rate_ramp),
    .load_valid    (load_valid),
    .load_carrier  (load_carrier),
    .load_rate     (load_rate),
    .load_rate_ramp(load_rate_ramp),
    .load_lost     (load_lost),
    .hb_valid      (hb_valid),
    .hb_carrier    (hb_carrier),
    .hb_phase      (hb_phase),
    .hb_i          (hb_i),
    .hb_q          (hb_q),
    .rs_valid      (rs_valid),
    .rs_carrier    (rs_carrier),
    .rs_i          (rs_i),
    .rs_q          (rs_q),
    .fifo_overflow (fifo_overflow),
    .fifo_underflow(fifo_underflow)
  );

  rxfe_output output_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .carrier_start  (carrier_start),
    .carrier_run    (carrier_run),
    .rs_valid       (rs_valid),
    .rs_carrier     (rs_carrier),
    .rs_i           (rs_i),
    .rs_q           (rs_q),
    .dem_valid      (dem_valid),
    .dem_ready      (dem_ready),
    .dem_i          (dem_i),
    .dem_q          (dem_q),
    .dem_carrier    (dem_carrier),
    .outbuf_overflow(outbuf_overflow)
  );

endmodule
