// Demodulator stream of a lane. It reads the four output buffers round robin and keeps at most two words ahead of
// the demodulator, one on dem_* and one prefetched, so a read is issued only while at most one of the two places
// is taken or in flight. That gives a sample every second cycle without a path from dem_ready to the macros.
module rxfe_stream (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       empty,
  input  logic [3:0]       discard,
  output logic [3:0]       read_enable,
  input  logic [3:0][31:0] read_data,

  output logic             dem_valid,
  input  logic             dem_ready,
  output logic [15:0]      dem_i,
  output logic [15:0]      dem_q,
  output logic [1:0]       dem_carrier
);

  logic        fetch_valid;
  logic [1:0]  fetch_carrier;
  logic        hold_valid;
  logic [1:0]  hold_carrier;
  logic [31:0] hold_data;
  logic [1:0]  last_carrier;

  // Round robin
  logic [3:0] candidate;
  logic       issue;
  logic [1:0] issue_carrier;
  logic [1:0] occupied;

  assign candidate = ~empty & ~discard;
  assign occupied = 2'(dem_valid) + 2'(hold_valid) + 2'(fetch_valid);
  assign issue = occupied <= 2'd1 && candidate != 4'd0;

  always_comb begin
    issue_carrier = last_carrier;
    for (int step = 3; step >= 0; step--) begin
      if (candidate[2'(last_carrier + 2'(step) + 2'd1)])
        issue_carrier = 2'(last_carrier + 2'(step) + 2'd1);
    end
  end

  always_comb begin
    read_enable = '0;
    read_enable[issue_carrier] = issue;
  end

  // Landing of reads and prefetch
  logic        fetch_live;
  logic        hold_live;
  logic [31:0] fetch_data;
  logic        dem_free;
  logic        dem_load;
  logic        hold_load;

  assign fetch_data = read_data[fetch_carrier];
  assign fetch_live = fetch_valid && !discard[fetch_carrier];
  assign hold_live = hold_valid && !discard[hold_carrier];
  assign dem_free = !dem_valid || dem_ready;
  assign dem_load = dem_free && (hold_live || fetch_live);
  assign hold_load = fetch_live && (!dem_free || hold_live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_carrier <= 2'd0;
      last_carrier <= 2'd3;
      hold_valid <= 1'b0;
      dem_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      if (issue) begin
        fetch_carrier <= issue_carrier;
        last_carrier <= issue_carrier;
      end
      hold_valid <= hold_load || (hold_live && !dem_free);
      if (dem_free)
        dem_valid <= hold_live || fetch_live;
    end
  end

  // Word registers
  logic hold_clk;
  logic dem_clk;

  rxfe_clock_gate hold_gate (
    .clk      (clk),
    .enable   (hold_load),
    .test_mode(test_mode),
    .gated_clk(hold_clk)
  );

  rxfe_clock_gate dem_gate (
    .clk      (clk),
    .enable   (dem_load),
    .test_mode(test_mode),
    .gated_clk(dem_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_carrier <= fetch_carrier;
    hold_data <= fetch_data;
  end

  always_ff @(posedge dem_clk) begin
    if (hold_live) begin
      dem_carrier <= hold_carrier;
      {dem_i, dem_q} <= hold_data;
    end else begin
      dem_carrier <= fetch_carrier;
      {dem_i, dem_q} <= fetch_data;
    end
  end

endmodule
