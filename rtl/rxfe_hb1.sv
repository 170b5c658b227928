// First halfband. A job is one HB1 output of one carrier: its history is read
// from three macros in four cycles, written back shifted by one sample in each
// phase, and filtered with one multiplier lane per symmetric pair and an adder
// tree. Jobs start at least four cycles apart, which is what the port schedule
// and the bank timing below rely on.
module rxfe_hb1
  import rxfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0][15:0] hb1_coef,

  input  logic             job_start,
  input  logic [1:0]       job_carrier,
  input  logic [2:0]       job_phase,
  input  logic             job_restart,
  input  logic [31:0]      job_sample,
  input  logic [31:0]      job_pending,

  output logic [2:0]       read_enable,
  output logic [2:0][5:0]  read_address,
  input  logic [2:0][63:0] read_data,
  output logic [2:0]       write_enable,
  output logic [2:0][5:0]  write_address,
  output logic [2:0][63:0] write_data,

  output logic             hb2_issue,
  output logic [1:0]       hb2_carrier,
  output logic [2:0]       hb2_phase,
  output logic             hb2_restart,
  output logic [31:0]      hb2_sample
);

  localparam int PAIRS = HB1_PAIRS;
  localparam int EVEN = 2 * PAIRS - 1;
  localparam int ODD = PAIRS - 1;
  localparam int TERMS = 2 * PAIRS + 1;
  localparam int TREE_STAGES = 2;
  localparam int LATENCY = 10 + TREE_STAGES;

  // Even-phase sample i sits in macro (i % 4) / 2, slot i / 4, half i % 2.
  // Odd-phase sample i sits in macro 2, slot i / 2, half i % 2.
  function automatic int position(input int macro, input int slot, input int half);
    if (macro < 2)
      return 4 * slot + 2 * macro + half;
    return 2 * slot + half;
  endfunction

  function automatic bit live(input int macro, input int slot, input int half);
    return position(macro, slot, half) < ((macro < 2) ? EVEN : ODD);
  endfunction

  // Job age, stage[k] is set k cycles after the job registers load
  logic [LATENCY-1:0] stage;
  logic [LATENCY-1:1] age;

  always_ff @(posedge clk) begin
    if (!rst_n)
      age <= '0;
    else
      age <= stage[LATENCY-2:0];
  end

  assign stage = {age, job_start};

  // Job fields held past the next start
  logic       keep_history;
  logic [1:0] write_carrier;

  always_ff @(posedge clk) begin
    if (stage[0])
      keep_history <= !job_restart;
    if (stage[1])
      write_carrier <= job_carrier;
    if (stage[3]) begin
      hb2_carrier <= job_carrier;
      hb2_phase <= job_phase;
      hb2_restart <= job_restart;
    end
  end

  // HB2 starts on edge A+5. It takes our output on its own edge A+8, the edge
  // after the output register loads.
  assign hb2_issue = stage[4];

  // Read slot r on edge A+1+r, write slot r on edge A+3+r
  logic [1:0] read_slot;
  logic [1:0] write_slot;

  assign read_slot = {stage[2] | stage[3], stage[1] | stage[3]};
  assign write_slot = {stage[4] | stage[5], stage[3] | stage[5]};

  for (genvar m = 0; m < 3; m++) begin : g_port
    logic [3:0] read_live;
    logic [3:0] write_live;

    for (genvar r = 0; r < 4; r++) begin : g_slot
      assign read_live[r] = stage[r] && (live(m, r, 0) || live(m, r, 1));
      assign write_live[r] = stage[2 + r] && (live(m, r, 0) || live(m, r, 1));
    end

    assign read_enable[m] = |read_live;
    assign read_address[m] = {2'b00, job_carrier, read_slot};
    assign write_enable[m] = |write_live;
    assign write_address[m] = {2'b00, write_carrier, write_slot};
  end

  // History bank, one clock gate per slot
  logic [EVEN-1:0][31:0] even_history;
  logic [ODD-1:0][31:0]  odd_history;
  logic [31:0] latest;
  logic [3:0]  bank_clk;

  for (genvar r = 0; r < 4; r++) begin : g_bank_gate
    if (live(0, r, 0)) begin : g_used
      rxfe_clock_gate bank_gate (
        .clk      (clk),
        .enable   (stage[1 + r]),
        .test_mode(test_mode),
        .gated_clk(bank_clk[r])
      );
    end else begin : g_unused
      assign bank_clk[r] = 1'b0;
    end
  end

  always_ff @(posedge bank_clk[0])
    latest <= job_sample;

  for (genvar i = 0; i < EVEN; i++) begin : g_even
    logic [31:0] sample;

    always_ff @(posedge bank_clk[i / 4])
      sample <= keep_history ? read_data[(i % 4) / 2][32 * (i % 2) +: 32] : '0;

    assign even_history[i] = sample;
  end

  for (genvar i = 0; i < ODD; i++) begin : g_odd
    logic [31:0] sample;

    always_ff @(posedge bank_clk[i / 2])
      sample <= keep_history ? read_data[2][32 * (i % 2) +: 32] : '0;

    assign odd_history[i] = sample;
  end

  // Shifted write-back. The next job overwrites bank slot r on edge A+6+r at
  // the earliest, so a word written on edge A+3+r only takes samples from
  // slots up to r, and the youngest slot is read first.
  for (genvar m = 0; m < 3; m++) begin : g_write
    logic [3:0][63:0] word;

    for (genvar r = 0; r < 4; r++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int I = position(m, r, h);

        if (!live(m, r, h)) begin : g_unused
          assign word[r][32 * h +: 32] = '0;
        end else if (I == 0) begin : g_newest
          assign word[r][32 * h +: 32] = (m < 2) ? job_sample : job_pending;
        end else if (m < 2) begin : g_even_shift
          assign word[r][32 * h +: 32] = even_history[I - 1];
        end else begin : g_odd_shift
          assign word[r][32 * h +: 32] = odd_history[I - 1];
        end
      end
    end

    assign write_data[m] = word[write_slot];
  end

  // Pre-add
  logic signed [16:0] pair_i [PAIRS];
  logic signed [16:0] pair_q [PAIRS];
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [31:0] near;
    logic [31:0] far;

    if (p == PAIRS - 1) begin : g_newest
      assign near = latest;
    end else begin : g_older
      assign near = even_history[PAIRS - 2 - p];
    end
    assign far = even_history[PAIRS - 1 + p];

    always_ff @(posedge clk) begin
      pair_i[p] <= $signed(near[31:16]) + $signed(far[31:16]);
      pair_q[p] <= $signed(near[15:0]) + $signed(far[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    centre_i <= odd_history[ODD - 1][31:16];
    centre_q <= odd_history[ODD - 1][15:0];
  end

  // Multiply in carry-save form, centre tap at one half with the rounding
  // constant folded in
  localparam int WIDTH = 36;

  logic [TERMS-1:0][WIDTH-1:0] terms_i;
  logic [TERMS-1:0][WIDTH-1:0] terms_q;
  logic signed [16:0]          centre_round_i;
  logic signed [16:0]          centre_round_q;

  for (genvar p = 0; p < PAIRS; p++) begin : g_lane
    logic [WIDTH-1:0] product_sum_i;
    logic [WIDTH-1:0] product_carry_i;
    logic [WIDTH-1:0] product_sum_q;
    logic [WIDTH-1:0] product_carry_q;

    rxfe_hb_product #(
      .WIDTH(WIDTH)
    ) product_i (
      .clk        (clk),
      .operand    (pair_i[p]),
      .coefficient(hb1_coef[p]),
      .sum        (product_sum_i),
      .carry      (product_carry_i)
    );

    rxfe_hb_product #(
      .WIDTH(WIDTH)
    ) product_q (
      .clk        (clk),
      .operand    (pair_q[p]),
      .coefficient(hb1_coef[p]),
      .sum        (product_sum_q),
      .carry      (product_carry_q)
    );

    assign terms_i[2 * p] = product_sum_i;
    assign terms_i[2 * p + 1] = product_carry_i;
    assign terms_q[2 * p] = product_sum_q;
    assign terms_q[2 * p + 1] = product_carry_q;
  end

  always_ff @(posedge clk) begin
    centre_round_i <= centre_i + 17'sd1;
    centre_round_q <= centre_q + 17'sd1;
  end

  assign terms_i[TERMS - 1] = WIDTH'(centre_round_i) <<< 15;
  assign terms_q[TERMS - 1] = WIDTH'(centre_round_q) <<< 15;

  // Carry-save tree
  logic [WIDTH-1:0] tree_sum_i;
  logic [WIDTH-1:0] tree_carry_i;
  logic [WIDTH-1:0] tree_sum_q;
  logic [WIDTH-1:0] tree_carry_q;

  rxfe_hb_sum #(
    .TERMS (TERMS),
    .WIDTH (WIDTH),
    .STAGES(TREE_STAGES)
  ) tree_i (
    .clk  (clk),
    .terms(terms_i),
    .sum  (tree_sum_i),
    .carry(tree_carry_i)
  );

  rxfe_hb_sum #(
    .TERMS (TERMS),
    .WIDTH (WIDTH),
    .STAGES(TREE_STAGES)
  ) tree_q (
    .clk  (clk),
    .terms(terms_q),
    .sum  (tree_sum_q),
    .carry(tree_carry_q)
  );

  // Final addition over two cycles, low half first with its carry
  localparam int HALF = WIDTH / 2;

  logic [HALF:0]           low_i;
  logic [HALF:0]           low_q;
  logic [WIDTH-1:HALF]     high_sum_i;
  logic [WIDTH-1:HALF]     high_carry_i;
  logic [WIDTH-1:HALF]     high_sum_q;
  logic [WIDTH-1:HALF]     high_carry_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;

  always_ff @(posedge clk) begin
    low_i <= (HALF + 1)'(tree_sum_i[HALF-1:0]) + (HALF + 1)'(tree_carry_i[HALF-1:0]);
    low_q <= (HALF + 1)'(tree_sum_q[HALF-1:0]) + (HALF + 1)'(tree_carry_q[HALF-1:0]);
    high_sum_i <= tree_sum_i[WIDTH-1:HALF];
    high_carry_i <= tree_carry_i[WIDTH-1:HALF];
    high_sum_q <= tree_sum_q[WIDTH-1:HALF];
    high_carry_q <= tree_carry_q[WIDTH-1:HALF];
  end

  always_ff @(posedge clk) begin
    sum_i <= {high_sum_i + high_carry_i + (WIDTH - HALF)'(low_i[HALF]), low_i[HALF-1:0]};
    sum_q <= {high_sum_q + high_carry_q + (WIDTH - HALF)'(low_q[HALF]), low_q[HALF-1:0]};
  end

  // Saturate and hold for HB2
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
    .enable   (stage[LATENCY-1]),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk)
    hb2_sample <= {saturate(sum_i), saturate(sum_q)};

endmodule
