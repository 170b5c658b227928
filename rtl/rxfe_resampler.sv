// Elastic FIFO and Farrow resampler of a lane
module rxfe_resampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             sample_valid,
  input  logic [2:0]       sample_phase,
  input  logic [3:0]       carrier_start,
  input  logic [3:0]       carrier_run,
  input  logic [4:0]       fifo_level,

  input  logic [3:0][31:0] init_delay,
  input  logic [3:0][47:0] init_rate,
  input  logic [3:0][31:0] init_rate_ramp,

  input  logic             load_valid,
  input  logic [1:0]       load_carrier,
  input  logic [47:0]      load_rate,
  input  logic [31:0]      load_rate_ramp,
  input  logic             load_lost,

  input  logic             hb_valid,
  input  logic [1:0]       hb_carrier,
  input  logic [2:0]       hb_phase,
  input  logic [15:0]      hb_i,
  input  logic [15:0]      hb_q,

  output logic             rs_valid,
  output logic [1:0]       rs_carrier,
  output logic [15:0]      rs_i,
  output logic [15:0]      rs_q,

  output logic [3:0]       fifo_overflow,
  output logic [3:0]       fifo_underflow
);

  logic [3:0][5:0] read_position;
  logic [3:0][5:0] slot_count;
  logic            slot_arrival;
  logic            read_enable;
  logic [6:0]      read_address;
  logic [63:0]     read_data;

  rxfe_elastic elastic (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_phase (sample_phase),
    .carrier_start(carrier_start),
    .carrier_run  (carrier_run),
    .hb_valid     (hb_valid),
    .hb_carrier   (hb_carrier),
    .hb_i         (hb_i),
    .hb_q         (hb_q),
    .read_position(read_position),
    .slot_count   (slot_count),
    .slot_arrival (slot_arrival),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .fifo_overflow(fifo_overflow)
  );

  rxfe_farrow farrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_carrier(sample_phase[1:0]),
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
    .slot_count    (slot_count),
    .slot_arrival  (slot_arrival),
    .read_position (read_position),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .rs_valid      (rs_valid),
    .rs_carrier    (rs_carrier),
    .rs_i          (rs_i),
    .rs_q          (rs_q),
    .fifo_underflow(fifo_underflow)
  );

endmodule
