// Second halfband. Every HB1 output is a job here: on the early job of a pair
// the new sample joins the odd-phase queue and the oldest odd sample moves next
// to the even history as the coming centre tap; on the late job the even
// history is read, shifted with the new sample and the output is formed on one
// time-shared multiplier for I and one for Q.
module rxfe_hb2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        job_issue,
  input  logic [1:0]  job_carrier,
  input  logic [2:0]  job_phase,
  input  logic        job_restart,
  input  logic [31:0] job_sample,

  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,

  output logic        hb_valid,
  output logic [1:0]  hb_carrier,
  output logic [2:0]  hb_phase,
  output logic        hb_first,
  output logic [15:0] hb_i,
  output logic [15:0] hb_q
);

  localparam logic [15:0] COEF0 = 16'sd19896;
  localparam logic [15:0] COEF1 = -16'sd4532;
  localparam logic [15:0] COEF2 = 16'sd1129;
  localparam logic [15:0] COEF3 = -16'sd109;

  typedef struct packed {
    logic [1:0] carrier;
    logic [2:0] phase;
    logic [1:0] fill;
  } job_t;

  // Fill count per carrier, saturating at two jobs
  logic [3:0][1:0] fill;
  logic [1:0]      job_fill;

  assign job_fill = job_restart ? 2'd0 : fill[job_carrier];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else if (job_issue)
      fill[job_carrier] <= (job_fill == 2'd2) ? 2'd2 : job_fill + 2'd1;
  end

  // Job age
  logic [13:0] stage;
  job_t        job;
  job_t        capture_job;
  job_t        write_job;
  job_t        product_job;
  job_t        output_job;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[12:0], job_issue};
  end

  // Each copy is loaded before the next job can overwrite the one it came from
  always_ff @(posedge clk) begin
    if (job_issue)
      job <= '{carrier: job_carrier, phase: job_phase, fill: job_fill};
    if (stage[0])
      capture_job <= job;
    if (stage[4])
      write_job <= capture_job;
    if (stage[8])
      product_job <= write_job;
    if (stage[12])
      output_job <= product_job;
  end

  // Phase 4 to 7 of a carrier's eight lane samples is the late job
  logic job_late;
  logic write_late;
  logic output_late;

  assign job_late = job.phase[2];
  assign write_late = write_job.phase[2];
  assign output_late = output_job.phase[2];

  // Word index: 0 to 3 even history and centre, 4 and 5 odd queue
  function automatic logic [2:0] word_index(input logic late, input logic [1:0] slot);
    if (late)
      return {1'b0, slot};
    case (slot)
      2'd0:    return 3'd0;
      2'd1:    return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  // Read slot r on edge A+1+r, write slot r on edge A+6+r
  logic [1:0] read_slot;
  logic [1:0] write_slot;

  assign read_slot = {stage[2] | stage[3], stage[1] | stage[3]};
  assign write_slot = {stage[7] | stage[8], stage[6] | stage[8]};

  assign read_enable = stage[0] | stage[1] | stage[2] | (stage[3] & job_late);
  assign read_address = {1'b0, job.carrier, word_index(job_late, read_slot)};
  assign write_enable = stage[5] | stage[6] | stage[7] | (stage[8] & write_late);
  assign write_address = {1'b0, write_job.carrier, word_index(write_late, write_slot)};

  // Bank, one clock gate per slot. A fill of one means only word 0 has been
  // written since the start, whichever job came first.
  logic [3:0][63:0] bank;

  for (genvar r = 0; r < 4; r++) begin : g_bank
    logic bank_clk;
    logic keep;

    rxfe_clock_gate bank_gate (
      .clk      (clk),
      .enable   (stage[1 + r]),
      .test_mode(test_mode),
      .gated_clk(bank_clk)
    );

    assign keep = (capture_job.fill == 2'd2) || (capture_job.fill == 2'd1 && r == 0);

    logic [63:0] word;

    always_ff @(posedge bank_clk)
      word <= keep ? read_data : '0;

    assign bank[r] = word;
  end

  // Write-back. The next job overwrites bank slot r on edge A+6+r at the
  // earliest, so a word written on edge A+6+r only takes bank slots r and up.
  logic [3:0][63:0] late_word;
  logic [2:0][63:0] early_word;

  assign late_word[0] = {32'd0, bank[1][63:32]};
  assign late_word[1] = {bank[1][31:0], bank[2][63:32]};
  assign late_word[2] = {bank[2][31:0], bank[3][63:32]};
  assign late_word[3] = {bank[3][31:0], job_sample};

  assign early_word[0] = {bank[1][31:0], bank[0][31:0]};
  assign early_word[1] = {32'd0, bank[2][63:32]};
  assign early_word[2] = {bank[2][31:0], job_sample};

  assign write_data = write_late ? late_word[write_slot] : early_word[write_slot];

  // Pre-add, then one pair a cycle into the multipliers. The pair selects and
  // the accumulator start come from their own copies of stage[5], stage[7] and
  // stage[8], because stage bits reach across the whole unit.
  logic pair_load;
  logic last_pair;
  logic sum_start;

  always_ff @(posedge clk) begin
    pair_load <= stage[4];
    sum_start <= stage[6];
    last_pair <= stage[7];
  end

  logic [2:0][31:0]         near;
  logic [2:0][31:0]         far;
  logic [2:0][16:0]         pair_i;
  logic [2:0][16:0]         pair_q;
  logic signed [16:0]       centre_round_i;
  logic signed [16:0]       centre_round_q;

  assign near[0] = bank[2][31:0];
  assign far[0] = bank[2][63:32];
  assign near[1] = bank[3][63:32];
  assign far[1] = bank[1][31:0];
  assign near[2] = bank[3][31:0];
  assign far[2] = bank[1][63:32];

  // The new sample is only in the last pair, so the job starts before HB1 has
  // its output and adds it on edge A+8. EE[6] is copied aside because the next
  // job refills bank word 0 on edge A+6.
  logic [31:0] oldest;
  logic [16:0] newest_pair_i;
  logic [16:0] newest_pair_q;

  always_ff @(posedge clk) begin
    if (pair_load)
      oldest <= bank[0][31:0];
  end

  always_ff @(posedge clk) begin
    newest_pair_i <= 17'($signed(job_sample[31:16]) + $signed(oldest[31:16]));
    newest_pair_q <= 17'($signed(job_sample[15:0]) + $signed(oldest[15:0]));
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      for (int p = 0; p < 3; p++) begin
        pair_i[p] <= 17'($signed(near[p][31:16]) + $signed(far[p][31:16]));
        pair_q[p] <= 17'($signed(near[p][15:0]) + $signed(far[p][15:0]));
      end
      centre_round_i <= $signed(bank[0][63:48]) + 17'sd1;
      centre_round_q <= $signed(bank[0][47:32]) + 17'sd1;
    end else begin
      pair_i <= {17'd0, pair_i[2], last_pair ? newest_pair_i : pair_i[1]};
      pair_q <= {17'd0, pair_q[2], last_pair ? newest_pair_q : pair_q[1]};
    end
  end

  logic [15:0] coefficient;

  always_ff @(posedge clk) begin
    if (stage[5])
      coefficient <= COEF0;
    else if (stage[6])
      coefficient <= COEF1;
    else if (stage[7])
      coefficient <= COEF2;
    else
      coefficient <= COEF3;
  end

  localparam int WIDTH = 34;

  logic [WIDTH-1:0] product_sum_i;
  logic [WIDTH-1:0] product_carry_i;
  logic [WIDTH-1:0] product_sum_q;
  logic [WIDTH-1:0] product_carry_q;

  rxfe_hb_product #(
    .WIDTH(WIDTH)
  ) product_i (
    .clk        (clk),
    .operand    ($signed(pair_i[0])),
    .coefficient(coefficient),
    .sum        (product_sum_i),
    .carry      (product_carry_i)
  );

  rxfe_hb_product #(
    .WIDTH(WIDTH)
  ) product_q (
    .clk        (clk),
    .operand    ($signed(pair_q[0])),
    .coefficient(coefficient),
    .sum        (product_sum_q),
    .carry      (product_carry_q)
  );

  // Accumulate in carry-save form, two full-adder rows per product
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                     input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [WIDTH-1:0]      base_sum_i;
  logic [WIDTH-1:0]      base_carry_i;
  logic [WIDTH-1:0]      base_sum_q;
  logic [WIDTH-1:0]      base_carry_q;
  logic [1:0][WIDTH-1:0] partial_i;
  logic [1:0][WIDTH-1:0] partial_q;
  logic [1:0][WIDTH-1:0] accumulator_i;
  logic [1:0][WIDTH-1:0] accumulator_q;

  assign base_sum_i = sum_start ? WIDTH'(centre_round_i) <<< 15 : accumulator_i[0];
  assign base_carry_i = sum_start ? '0 : accumulator_i[1];
  assign base_sum_q = sum_start ? WIDTH'(centre_round_q) <<< 15 : accumulator_q[0];
  assign base_carry_q = sum_start ? '0 : accumulator_q[1];

  assign partial_i = compress(base_sum_i, base_carry_i, product_sum_i);
  assign partial_q = compress(base_sum_q, base_carry_q, product_sum_q);

  always_ff @(posedge clk) begin
    accumulator_i <= compress(partial_i[0], partial_i[1], product_carry_i);
    accumulator_q <= compress(partial_q[0], partial_q[1], product_carry_q);
  end

  // Final addition over two cycles, low half first with its carry
  localparam int HALF = WIDTH / 2;

  logic [HALF:0]            low_i;
  logic [HALF:0]            low_q;
  logic [1:0][WIDTH-1:HALF] high_i;
  logic [1:0][WIDTH-1:HALF] high_q;
  logic signed [WIDTH-1:0]  total_i;
  logic signed [WIDTH-1:0]  total_q;

  always_ff @(posedge clk) begin
    low_i <= (HALF + 1)'(accumulator_i[0][HALF-1:0]) + (HALF + 1)'(accumulator_i[1][HALF-1:0]);
    low_q <= (HALF + 1)'(accumulator_q[0][HALF-1:0]) + (HALF + 1)'(accumulator_q[1][HALF-1:0]);
    high_i <= {accumulator_i[1][WIDTH-1:HALF], accumulator_i[0][WIDTH-1:HALF]};
    high_q <= {accumulator_q[1][WIDTH-1:HALF], accumulator_q[0][WIDTH-1:HALF]};
  end

  always_ff @(posedge clk) begin
    total_i <= {high_i[0] + high_i[1] + (WIDTH - HALF)'(low_i[HALF]), low_i[HALF-1:0]};
    total_q <= {high_q[0] + high_q[1] + (WIDTH - HALF)'(low_q[HALF]), low_q[HALF-1:0]};
  end

  // Output
  function automatic logic [15:0] saturate(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-17:0] shifted;
    shifted = value[WIDTH-1:16];
    if (shifted > 32767)
      return 16'h7fff;
    if (shifted < -32768)
      return 16'h8000;
    return shifted[15:0];
  endfunction

  logic output_clk;

  rxfe_clock_gate output_gate (
    .clk      (clk),
    .enable   (stage[13]),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    hb_carrier <= output_job.carrier;
    hb_phase <= output_job.phase;
    hb_first <= output_job.fill != 2'd2;
    hb_i <= saturate(total_i);
    hb_q <= saturate(total_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hb_valid <= 1'b0;
    else
      hb_valid <= stage[13] && output_late;
  end

endmodule
