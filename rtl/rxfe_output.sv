// Output stage of a lane: the four carrier buffers and the demodulator stream
module rxfe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sample_valid,
  input  logic [3:0]  carrier_start,
  input  logic [3:0]  carrier_run,

  input  logic        rs_valid,
  input  logic [1:0]  rs_carrier,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,

  output logic        dem_valid,
  input  logic        dem_ready,
  output logic [15:0] dem_i,
  output logic [15:0] dem_q,
  output logic [1:0]  dem_carrier,

  // One-cycle pulse after the edge at which a sample was dropped
  output logic [3:0]  outbuf_overflow
);

  logic [3:0]       discard;
  logic [3:0]       empty;
  logic [3:0]       read_enable;
  logic [3:0][31:0] read_data;

  // A stopped or restarted carrier loses its buffer at the sample where that is seen. The resampler
  // drops the carrier's jobs in flight at the same sample, so nothing of the old run arrives later.
  assign discard = {4{sample_valid}} & (~carrier_run | carrier_start);

  for (genvar c = 0; c < 4; c++) begin : buffer
    rxfe_outbuf outbuf (
      .clk        (clk),
      .rst_n      (rst_n),
      .discard    (discard[c]),
      .write_valid(rs_valid && rs_carrier == 2'(c)),
      .write_data ({rs_i, rs_q}),
      .read_enable(read_enable[c]),
      .read_data  (read_data[c]),
      .empty      (empty[c]),
      .overflow   (outbuf_overflow[c])
    );
  end

  rxfe_stream stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .empty      (empty),
    .discard    (discard),
    .read_enable(read_enable),
    .read_data  (read_data),
    .dem_valid  (dem_valid),
    .dem_ready  (dem_ready),
    .dem_i      (dem_i),
    .dem_q      (dem_q),
    .dem_carrier(dem_carrier)
  );

endmodule
