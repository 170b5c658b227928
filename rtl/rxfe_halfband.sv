// Halfband engine of a lane: HB1 and HB2 for the four carriers, with their
// histories in the lane's four 64x64 macros. The CIC word that completes an HB1
// output starts a job, and the other word of a carrier waits in a register
// until that job. Jobs start at least four cycles apart, and a short queue
// absorbs the spread of CIC words within a lane sample.
module rxfe_halfband
  import rxfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0][15:0] hb1_coef,

  input  logic             cic_valid,
  input  logic [1:0]       cic_carrier,
  input  logic [2:0]       cic_phase,
  input  logic             cic_first,
  input  logic [15:0]      cic_i,
  input  logic [15:0]      cic_q,

  output logic             hb_valid,
  output logic [1:0]       hb_carrier,
  output logic [2:0]       hb_phase,
  output logic             hb_first,
  output logic [15:0]      hb_i,
  output logic [15:0]      hb_q
);

  typedef struct packed {
    logic [1:0]  carrier;
    logic [2:0]  phase;
    logic        first;
    logic [31:0] sample;
  } word_t;

  word_t incoming;
  logic  completes;

  assign incoming = '{carrier: cic_carrier, phase: cic_phase, first: cic_first, sample: {cic_i, cic_q}};
  assign completes = cic_phase[1:0] == cic_carrier;

  // Odd-phase word waiting for the job of its carrier
  logic [3:0][31:0] pending;

  for (genvar c = 0; c < 4; c++) begin : g_pending
    logic        pending_clk;
    logic [31:0] sample;

    rxfe_clock_gate pending_gate (
      .clk      (clk),
      .enable   (cic_valid && !completes && cic_carrier == c),
      .test_mode(test_mode),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk)
      sample <= incoming.sample;

    assign pending[c] = sample;
  end

  // Job queue
  word_t      queue [2];
  logic [1:0] queue_count;
  word_t      head;
  logic [2:0] recent;
  logic       issue;
  logic       push;
  logic       pop;
  logic       push_slot;

  assign head = (queue_count == 2'd0) ? incoming : queue[0];
  assign issue = !(|recent) && (queue_count != 2'd0 || (cic_valid && completes));
  assign pop = issue && queue_count != 2'd0;
  assign push = cic_valid && completes && !(issue && queue_count == 2'd0);
  assign push_slot = queue_count[1] || (queue_count[0] && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      recent <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      recent <= {recent[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      queue[0] <= queue[1];
    if (push)
      queue[push_slot] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      queue_bound : assert (!push || queue_count - 2'(pop) < 2'd2);
  end

  // History valid since the carrier's start
  logic [3:0] warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= '0;
    end else begin
      if (cic_valid && cic_first && !completes)
        warm[cic_carrier] <= 1'b0;
      if (issue)
        warm[head.carrier] <= 1'b1;
    end
  end

  // Job registers
  logic        job_clk;
  logic [1:0]  job_carrier;
  logic [2:0]  job_phase;
  logic        job_restart;
  logic [31:0] job_sample;
  logic [31:0] job_pending;

  rxfe_clock_gate job_gate (
    .clk      (clk),
    .enable   (issue),
    .test_mode(test_mode),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_carrier <= head.carrier;
    job_phase <= head.phase;
    job_restart <= head.first || !warm[head.carrier];
    job_sample <= head.sample;
    job_pending <= head.first ? 32'd0 : pending[head.carrier];
  end

  // History macros: 0 to 2 for HB1, 3 for HB2
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0][63:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;

  for (genvar m = 0; m < 4; m++) begin : g_history
    rxfe_sram_2p_64x64 history (
      .clk          (clk),
      .read_enable  (read_enable[m]),
      .read_address (read_address[m]),
      .read_data    (read_data[m]),
      .write_enable (write_enable[m]),
      .write_address(write_address[m]),
      .write_data   (write_data[m])
    );
  end

  // Filters
  logic        hb2_issue;
  logic [1:0]  hb2_carrier;
  logic [2:0]  hb2_phase;
  logic        hb2_restart;
  logic [31:0] hb2_sample;

  rxfe_hb1 hb1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .hb1_coef     (hb1_coef),
    .job_start    (recent[0]),
    .job_carrier  (job_carrier),
    .job_phase    (job_phase),
    .job_restart  (job_restart),
    .job_sample   (job_sample),
    .job_pending  (job_pending),
    .read_enable  (read_enable[2:0]),
    .read_address (read_address[2:0]),
    .read_data    (read_data[2:0]),
    .write_enable (write_enable[2:0]),
    .write_address(write_address[2:0]),
    .write_data   (write_data[2:0]),
    .hb2_issue    (hb2_issue),
    .hb2_carrier  (hb2_carrier),
    .hb2_phase    (hb2_phase),
    .hb2_restart  (hb2_restart),
    .hb2_sample   (hb2_sample)
  );

  rxfe_hb2 hb2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .job_issue    (hb2_issue),
    .job_carrier  (hb2_carrier),
    .job_phase    (hb2_phase),
    .job_restart  (hb2_restart),
    .job_sample   (hb2_sample),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address[3]),
    .write_data   (write_data[3]),
    .hb_valid     (hb_valid),
    .hb_carrier   (hb_carrier),
    .hb_phase     (hb_phase),
    .hb_first     (hb_first),
    .hb_i         (hb_i),
    .hb_q         (hb_q)
  );

endmodule
