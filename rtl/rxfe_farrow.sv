// Delay accumulators and cubic Farrow interpolator for the four carriers of a lane.
// The slot decision for lane sample s is made while sample_valid is high and registered on t(s) + 1
// with the slot carrier's context, so the update on t(s) + 2 is one adder, the pointer step select
// and the write-back mux. Words ip and ip + 2 are read on t(s) + 2 and t(s) + 3, and two multiply-add
// units per component, each used twice with a registered final addition, give the output on t(s) + 18.
module rxfe_farrow (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  input  logic [1:0]       sample_carrier,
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

  input  logic [3:0][5:0]  slot_count,
  input  logic             slot_arrival,
  output logic [3:0][5:0]  read_position,
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data,

  output logic             rs_valid,
  output logic [1:0]       rs_carrier,
  output logic [15:0]      rs_i,
  output logic [15:0]      rs_q,
  output logic [3:0]       fifo_underflow
);

  // Delay contexts
  logic [3:0][31:0] fraction;
  logic [3:0][5:0]  position;
  logic [3:0][47:0] rate;
  logic [3:0][31:0] ramp;

  assign read_position = position;

  // Slot decision
  // The level of every carrier is formed from registers, and the slot carrier and a word arriving in
  // this cycle only pick among the compares for level and level + 1. A carrier starting on this sample
  // is judged with its fresh context (no words, ip = 1), which is only written on the next edge.
  logic [1:0] slot_carrier;
  logic [3:0] ready_idle;
  logic [3:0] ready_arrival;
  logic [3:0] window_idle;
  logic [3:0] window_arrival;
  logic       slot_ready;
  logic       slot_window;
  logic       slot_active;
  logic       slot_output;
  logic       slot_underflow;
  logic       slot_load;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [5:0] base;

      base = carrier_start[c] ? 6'd0 : slot_count[c] - position[c] + 6'd1;
      ready_idle[c] = base >= {1'b0, fifo_level};
      ready_arrival[c] = base + 6'd1 >= {1'b0, fifo_level};
      window_idle[c] = base >= 6'd4;
      window_arrival[c] = base >= 6'd3;
    end
  end

  assign slot_carrier = sample_carrier;
  assign slot_ready = slot_arrival ? ready_arrival[slot_carrier] : ready_idle[slot_carrier];
  assign slot_window = slot_arrival ? window_arrival[slot_carrier] : window_idle[slot_carrier];
  assign slot_active = sample_valid & carrier_run[slot_carrier];
  assign slot_output = slot_active & slot_ready & slot_window;
  assign slot_underflow = slot_active & slot_ready & ~slot_window;
  assign slot_load = load_valid & (load_carrier == slot_carrier);

  // Job pipeline, bit k set after edge t(s) + k
  // Slots are at least four edges apart, and every register of the interpolator is reused no sooner
  // than four edges after it was written for the previous output.
  logic [17:1] job;
  logic [17:1] job_live;
  logic [3:0]  start_pending;
  logic [3:0]  discard;
  logic [1:0]  carrier_job;
  logic [1:0]  carrier1;
  logic [1:0]  carrier2;
  logic [1:0]  carrier3;
  logic [1:0]  carrier4;

  // A carrier that stops or starts drops its jobs in flight, so no output of an old run reaches the
  // buffer of a new one. Each job is looked up by the carrier register of its stage.
  assign discard = {4{sample_valid}} & (~carrier_run | carrier_start);

  always_comb begin
    job_live = job;
    for (int k = 2; k <= 5; k++)
      job_live[k] = job[k] & ~discard[carrier_job];
    for (int k = 6; k <= 8; k++)
      job_live[k] = job[k] & ~discard[carrier1];
    for (int k = 9; k <= 11; k++)
      job_live[k] = job[k] & ~discard[carrier2];
    for (int k = 12; k <= 14; k++)
      job_live[k] = job[k] & ~discard[carrier3];
    for (int k = 15; k <= 17; k++)
      job_live[k] = job[k] & ~discard[carrier4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= '0;
      start_pending <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      fifo_underflow <= '0;
    end else begin
      job <= {job_live[16:1], slot_output};
      start_pending <= sample_valid ? carrier_start : 4'b0;
      read_enable <= slot_output | job[1];
      if (sample_valid)
        read_address <= {slot_carrier, position[slot_carrier][4:0]};
      else if (job[1])
        read_address[4:0] <= read_address[4:0] + 5'd2;
      fifo_underflow <= '0;
      if (slot_underflow)
        fifo_underflow[slot_carrier] <= 1'b1;
    end
  end

  // Slot context
  // A load landing on t(s) + 1 already counts for the update on t(s) + 2, so it is taken here. The
  // low 16 bits of R + Q, the low 16 bits of the delay sum and the pointer steps are formed here as
  // well, which leaves one 16-bit adder with carry-in and a select for the update edge. The low sums
  // are added per carrier ahead of the slot mux because the slot carrier arrives late through the
  // fanout of that mux.
  logic [3:0][16:0] rate_low_context;
  logic [16:0]      rate_low_load;
  logic [3:0][16:0] delay_low_context;
  logic [3:0][16:0] delay_low_load;
  logic [1:0]       update_carrier;
  logic [31:16]     fraction_stage;
  logic [5:0]       position_stage;
  logic [5:0]       position_plus1;
  logic [5:0]       position_plus2;
  logic [47:16]     rate_stage;
  logic [31:16]     ramp_stage;
  logic [16:0]      rate_low_sum;
  logic [16:0]      delay_low_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rate_low_context[c] = {1'b0, rate[c][15:0]} + {1'b0, ramp[c][15:0]};
      delay_low_context[c] = {1'b0, fraction[c][15:0]} + {1'b0, rate[c][31:16]};
      delay_low_load[c] = {1'b0, fraction[c][15:0]} + {1'b0, load_rate[31:16]};
    end
  end

  assign rate_low_load = {1'b0, load_rate[15:0]} + {1'b0, load_rate_ramp[15:0]};

  always_ff @(posedge clk) begin
    update_carrier <= slot_carrier;
    fraction_stage <= fraction[slot_carrier][31:16];
    position_stage <= position[slot_carrier];
    position_plus1 <= position[slot_carrier] + 6'd1;
    position_plus2 <= position[slot_carrier] + 6'd2;
    rate_stage <= slot_load ? load_rate[47:16] : rate[slot_carrier][47:16];
    ramp_stage <= slot_load ? load_rate_ramp[31:16] : ramp[slot_carrier][31:16];
    rate_low_sum <= slot_load ? rate_low_load : rate_low_context[slot_carrier];
    delay_low_sum <= slot_load ? delay_low_load[slot_carrier] : delay_low_context[slot_carrier];
  end

  // Delay accumulator
  // The pointer steps by 0, 1 or 2, and all three positions come registered from the slot stage, so
  // the carry of the sum only drives a select.
  logic [33:0] delay_sum;
  logic [5:0]  position_next;
  logic [47:0] rate_next;

  assign delay_sum[33:16] = {2'b01, fraction_stage} + {{2{rate_stage[47]}}, rate_stage[47:32]} + 18'(delay_low_sum[16]);
  assign delay_sum[15:0] = delay_low_sum[15:0];
  assign rate_next[47:16] = rate_stage + {{16{ramp_stage[31]}}, ramp_stage} + 32'(rate_low_sum[16]);
  assign rate_next[15:0] = rate_low_sum[15:0];

  always_comb begin
    case (delay_sum[33:32])
      2'd0:    position_next = position_stage;
      2'd1:    position_next = position_plus1;
      default: position_next = position_plus2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= '0;
      position <= '0;
      rate <= '0;
      ramp <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (start_pending[c]) begin
          fraction[c] <= init_delay[c];
          position[c] <= 6'd1;
        end else if (job[1] && update_carrier == 2'(c)) begin
          fraction[c] <= delay_sum[31:0];
          position[c] <= position_next;
        end

        // A load on the update edge replaces the accumulated rate
        if (load_valid && !load_lost && load_carrier == 2'(c)) begin
          rate[c] <= load_rate;
          ramp[c] <= load_rate_ramp;
        end else if (start_pending[c]) begin
          rate[c] <= init_rate[c];
          ramp[c] <= init_rate_ramp[c];
        end else if (job[1] && update_carrier == 2'(c)) begin
          rate[c] <= rate_next;
        end
      end
    end
  end

  // Window words, ip on t(s) + 3 and ip + 2 on t(s) + 4
  logic [63:0] word_late;
  logic [63:0] word_early;

  always_ff @(posedge clk) begin
    word_late <= read_data;
    word_early <= word_late;
  end

  // Job fields
  // Unit 2 needs m from t(s) + 12, when multiplier1 already belongs to the next slot and
  // multiplier2 still holds 10923 for the previous one, so m waits in multiplier_hold. The carrier
  // follows the same chain to the output.
  logic [15:0] fraction_job;
  logic [15:0] multiplier1;
  logic [15:0] multiplier_hold;
  logic [15:0] multiplier2;

  always_ff @(posedge clk) begin
    if (job[1]) begin
      fraction_job <= fraction_stage[31:16];
      carrier_job <= update_carrier;
    end
    if (job[5]) begin
      multiplier1 <= fraction_job;
      carrier1 <= carrier_job;
    end
    if (job[8]) begin
      multiplier_hold <= multiplier1;
      carrier2 <= carrier1;
    end
    if (job[11]) begin
      multiplier2 <= multiplier_hold;
      carrier3 <= carrier2;
    end else if (job[14]) begin
      multiplier2 <= 16'd10923;
    end
    if (job[14])
      carrier4 <= carrier3;
  end

  // Multiply-add in carry-save form
  // The product x * y + addend is reduced to a sum and a carry row in one cycle and added up in
  // the next, so neither cycle holds a multiplier and a wide carry chain in series. Each partial
  // product has its sign bit inverted, and SIGN_CORRECTION takes back the 2^(19+j) that this adds.
  localparam logic [37:0] SIGN_CORRECTION = 38'h38_0008_0000;
  localparam int ROWS [7] = '{18, 12, 8, 6, 4, 3, 2};

  function automatic logic [75:0] carry_save(input logic [19:0] x, input logic [15:0] y, input logic [37:0] addend);
    logic [37:0] rows [18];
    logic [37:0] next [18];

    for (int j = 0; j < 16; j++) begin
      rows[j] = '0;
      rows[j][j +: 20] = {~(x[19] & y[j]), x[18:0] & {19{y[j]}}};
    end
    rows[16] = addend;
    rows[17] = SIGN_CORRECTION;

    for (int level = 0; level < 6; level++) begin
      next = '{default: '0};
      for (int g = 0; g < ROWS[level] / 3; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g + 1] ^ rows[3*g + 2];
        next[2*g + 1] = ((rows[3*g] & rows[3*g + 1]) | (rows[3*g] & rows[3*g + 2]) | (rows[3*g + 1] & rows[3*g + 2])) << 1;
      end
      for (int r = 3 * (ROWS[level] / 3); r < ROWS[level]; r++)
        next[2 * (ROWS[level] / 3) + r - 3 * (ROWS[level] / 3)] = rows[r];
      rows = next;
    end

    return {rows[1], rows[0]};
  endfunction

  // Horner steps, I in bits 31:16 and Q in bits 15:0 of each sample
  // Unit 1 forms h2 from d3 and then h1 from h2. Unit 2 forms h0 from h1 and then scales h0 by
  // 10923 / 65536, the division by six, with 2^15 as addend for the rounding. Each step takes three
  // edges: the operands, the carry-save product and the registered final sum.
  logic [1:0][15:0] result;

  for (genvar k = 0; k < 2; k++) begin : component
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;
    logic signed [19:0] a_wide;
    logic signed [19:0] b_wide;
    logic signed [19:0] c_wide;
    logic signed [19:0] d_wide;

    assign a = word_early[32 + 16*k +: 16];
    assign b = word_early[16*k +: 16];
    assign c = word_late[32 + 16*k +: 16];
    assign d = word_late[16*k +: 16];
    assign a_wide = 20'(a);
    assign b_wide = 20'(b);
    assign c_wide = 20'(c);
    assign d_wide = 20'(d);

    // Differences, split by window word
    logic signed [19:0] d3_early;
    logic signed [19:0] d3_late;
    logic signed [19:0] d2_early;
    logic signed [19:0] d2_late;
    logic signed [19:0] d1_early;
    logic signed [19:0] d1_late;
    logic signed [18:0] addend0;

    always_ff @(posedge clk) begin
      if (job[4]) begin
        d3_early <= (b_wide <<< 1) + b_wide - a_wide;
        d3_late <= d_wide - (c_wide <<< 1) - c_wide;
        d2_early <= (a_wide <<< 1) + a_wide - (b_wide <<< 2);
        d2_late <= (c_wide <<< 1) + c_wide - (b_wide <<< 1);
        d1_early <= -(a_wide <<< 1) - (b_wide <<< 1) - b_wide;
        d1_late <= (c_wide <<< 2) + (c_wide <<< 1) - d_wide;
        addend0 <= 19'((b_wide <<< 2) + (b_wide <<< 1));
      end
    end

    // Unit 1
    logic signed [19:0] operand1;
    logic signed [19:0] step_addend1;
    logic signed [19:0] addend1;
    logic signed [18:0] addend0_late;
    logic [37:0]        addend1_row;
    logic [37:0]        product1_sum;
    logic [37:0]        product1_carry;
    logic [37:0]        sum1_full;
    logic [19:0]        sum1;

    assign addend1_row = 38'(step_addend1) << 16;
    assign sum1_full = product1_sum + product1_carry;

    always_ff @(posedge clk) begin
      if (job[5]) begin
        operand1 <= d3_early + d3_late;
        step_addend1 <= d2_early + d2_late;
        addend1 <= d1_early + d1_late;
      end else if (job[8]) begin
        operand1 <= sum1;
        step_addend1 <= addend1;
      end
      if (job[8])
        addend0_late <= addend0;
      {product1_carry, product1_sum} <= carry_save(operand1, multiplier1, addend1_row);
      sum1 <= sum1_full[35:16];
    end

    // Unit 2
    logic signed [19:0] operand2;
    logic [37:0]        addend2_row;
    logic [37:0]        product2_sum;
    logic [37:0]        product2_carry;
    logic [37:0]        sum2_full;
    logic [19:0]        sum2;

    assign sum2_full = product2_sum + product2_carry;

    always_ff @(posedge clk) begin
      if (job[11]) begin
        operand2 <= sum1;
        addend2_row <= 38'(addend0_late) << 16;
      end else if (job[14]) begin
        operand2 <= sum2;
        addend2_row <= 38'd32768;
      end
      {product2_carry, product2_sum} <= carry_save(operand2, multiplier2, addend2_row);
      sum2 <= sum2_full[35:16];
    end

    // Saturation
    logic [17:0] scaled;

    assign scaled = sum2[17:0];
    assign result[k] = (scaled[17:15] == {3{scaled[17]}}) ? scaled[15:0] : {scaled[17], {15{~scaled[17]}}};
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_carrier <= '0;
      rs_i <= '0;
      rs_q <= '0;
    end else begin
      rs_valid <= job_live[17];
      if (job[17]) begin
        rs_carrier <= carrier4;
        rs_i <= result[1];
        rs_q <= result[0];
      end
    end
  end

endmodule
