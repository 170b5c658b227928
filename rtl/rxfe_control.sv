// Control: ring node, the ring crossing, core registers and the epoch schedule
module rxfe_control (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   core_reset_n,
  input  logic                   ring_reset_n,
  input  logic                   test_mode,

  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  input  logic                   epoch_strobe,
  input  logic [1:0]             epoch_carrier,

  output logic [7:0]             enable,
  output logic [1:0][3:0][31:0]  init_phase,
  output logic [1:0][3:0][31:0]  init_delay,
  output logic [3:0][47:0]       init_freq,
  output logic [3:0][31:0]       init_freq_ramp,
  output logic [3:0][47:0]       init_rate,
  output logic [3:0][31:0]       init_rate_ramp,
  output logic [7:0][15:0]       hb1_coef,
  output logic [4:0]             fifo_level,

  output logic                   load_valid,
  output logic [1:0]             load_carrier,
  output logic [47:0]            load_freq,
  output logic [31:0]            load_freq_ramp,
  output logic [47:0]            load_rate,
  output logic [31:0]            load_rate_ramp,

  input  logic [1:0]             adc_early,
  input  logic [7:0]             fifo_overflow,
  input  logic [7:0]             fifo_underflow,
  input  logic [7:0]             outbuf_overflow
);

  // Crossing resets
  // Each half of the crossing is held while its own reset or the other domain's is asserted.
  logic ring_reset_in_core_n;
  logic core_reset_in_ring_n;
  logic core_crossing_rst_n;
  logic ring_crossing_rst_n;

  rxfe_reset_sync ring_reset_in_core (
    .clk        (core_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_in_core_n)
  );

  rxfe_reset_sync core_reset_in_ring (
    .clk        (ring_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_in_ring_n)
  );

  assign core_crossing_rst_n = core_reset_n && ring_reset_in_core_n;
  assign ring_crossing_rst_n = ring_reset_n && core_reset_in_ring_n;

  // Ring node
  logic        request_write;
  logic [25:0] request_write_data;
  logic        request_full;
  logic        answer_read;
  logic [16:0] answer_read_data;
  logic        answer_empty;

  rxfe_ring ring (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .core_rst_n    (core_reset_in_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .request_write (request_write),
    .request_data  (request_write_data),
    .request_full  (request_full),
    .answer_read   (answer_read),
    .answer_data   (answer_read_data),
    .answer_empty  (answer_empty)
  );

  // Requests to the core, answers back
  // Eight answer entries are enough because the core takes a request only when an answer
  // entry is free, so a full answer FIFO always holds the answer the next slot needs.
  logic        request_read;
  logic [25:0] request_read_data;
  logic        request_empty;
  logic        answer_write;
  logic [16:0] answer_write_data;
  logic        answer_full;

  rxfe_async_fifo #(.WIDTH(26), .ADDR(5)) request_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (ring_crossing_rst_n),
    .write_enable(request_write),
    .write_data  (request_write_data),
    .full        (request_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_crossing_rst_n),
    .read_enable (request_read),
    .read_data   (request_read_data),
    .empty       (request_empty),
    .test_mode   (test_mode)
  );

  rxfe_async_fifo #(.WIDTH(17), .ADDR(3)) answer_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_crossing_rst_n),
    .write_enable(answer_write),
    .write_data  (answer_write_data),
    .full        (answer_full),
    .read_clk    (ring_clk),
    .read_rst_n  (ring_crossing_rst_n),
    .read_enable (answer_read),
    .read_data   (answer_read_data),
    .empty       (answer_empty),
    .test_mode   (test_mode)
  );

  // Core registers
  logic             pointer_write;
  logic [1:0]       pointer_carrier;
  logic [5:0]       pointer_data;
  logic [3:0][5:0]  seg_pointer;
  logic             commit_request;
  logic [7:0]       commit_address;
  logic [9:0][15:0] commit_data;
  logic             commit_grant;

  rxfe_regs regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .crossing_rst_n (core_crossing_rst_n),
    .test_mode      (test_mode),
    .request_empty  (request_empty),
    .request_data   (request_read_data),
    .request_read   (request_read),
    .answer_full    (answer_full),
    .answer_write   (answer_write),
    .answer_data    (answer_write_data),
    .pointer_write  (pointer_write),
    .pointer_carrier(pointer_carrier),
    .pointer_data   (pointer_data),
    .seg_pointer    (seg_pointer),
    .commit_request (commit_request),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_grant   (commit_grant),
    .enable         (enable),
    .init_phase     (init_phase),
    .init_delay     (init_delay),
    .init_freq      (init_freq),
    .init_freq_ramp (init_freq_ramp),
    .init_rate      (init_rate),
    .init_rate_ramp (init_rate_ramp),
    .hb1_coef       (hb1_coef),
    .fifo_level     (fifo_level),
    .adc_early      (adc_early),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .outbuf_overflow(outbuf_overflow)
  );

  // Epoch schedule
  rxfe_schedule schedule (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .epoch_strobe   (epoch_strobe),
    .epoch_carrier  (epoch_carrier),
    .pointer_write  (pointer_write),
    .pointer_carrier(pointer_carrier),
    .pointer_data   (pointer_data),
    .seg_pointer    (seg_pointer),
    .commit_request (commit_request),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_grant   (commit_grant),
    .load_valid     (load_valid),
    .load_carrier   (load_carrier),
    .load_freq      (load_freq),
    .load_freq_ramp (load_freq_ramp),
    .load_rate      (load_rate),
    .load_rate_ramp (load_rate_ramp)
  );

endmodule
