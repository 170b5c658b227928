// Delay accumulators and cubic Farrow interpolator for the four carriers of a lane.
// The slot decision for lane sample s is made while sample_valid is high and registered on t(s) + 1
// with the slot carrier's context, so the update on t(s) + 2 is one adder, the pointer increment and
// the write-back mux. Words ip and ip + 2 are read on t(s) + 2 and t(s) + 3, and two multiply-add
// units per component, each used twice, give the output on t(s) + 13.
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

  input  logic [5:0]       slot_count,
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
  // The level is formed from registers, and a word arriving in this cycle only picks between the
  // compares for level and level + 1. A carrier starting on this sample is judged with its fresh
  // context (no words, ip = 1), which is only written on the next edge.
  logic [1:0] slot_carrier;
  logic [5:0] slot_base;
  logic       slot_ready;
  logic       slot_window;
  logic       slot_active;
  logic       slot_output;
  logic       slot_underflow;
  logic       slot_load;

  assign slot_carrier = sample_carrier;
  assign slot_base = carrier_start[slot_carrier] ? 6'd0 : slot_count - position[slot_carrier] + 6'd1;
  assign slot_ready = slot_arrival ? (slot_base + 6'd1 >= {1'b0, fifo_level}) : (slot_base >= {1'b0, fifo_level});
  assign slot_window = slot_arrival ? (slot_base >= 6'd3) : (slot_base >= 6'd4);
  assign slot_active = sample_valid & carrier_run[slot_carrier];
  assign slot_output = slot_active & slot_ready & slot_window;
  assign slot_underflow = slot_active & slot_ready & ~slot_window;
  assign slot_load = load_valid & (load_carrier == slot_carrier);

  // Job pipeline, bit k set after edge t(s) + k
  // Slots are at least four edges apart, and every register of the interpolator is reused no sooner
  // than four edges after it was written for the previous output.
  logic [12:1] job;
  logic [3:0]  start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= '0;
      start_pending <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      fifo_underflow <= '0;
    end else begin
      job <= {job[11:1], slot_output};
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
  // A load landing on t(s) + 1 already counts for the update on t(s) + 2, so it is taken here.
  logic [1:0]  update_carrier;
  logic [31:0] fraction_stage;
  logic [5:0]  position_stage;
  logic [47:0] rate_stage;
  logic [31:0] ramp_stage;

  always_ff @(posedge clk) begin
    update_carrier <= slot_carrier;
    fraction_stage <= fraction[slot_carrier];
    position_stage <= position[slot_carrier];
    rate_stage <= slot_load ? load_rate : rate[slot_carrier];
    ramp_stage <= slot_load ? load_rate_ramp : ramp[slot_carrier];
  end

  // Delay accumulator
  logic [33:0] delay_sum;
  logic [47:0] rate_next;

  assign delay_sum = {2'b01, fraction_stage} + {{2{rate_stage[47]}}, rate_stage[47:16]};
  assign rate_next = rate_stage + {{16{ramp_stage[31]}}, ramp_stage};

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
          position[c] <= position_stage + {4'b0, delay_sum[33:32]};
        end

        // A load on the update edge replaces the accumulated rate
        if (load_valid && load_carrier == 2'(c)) begin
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
  logic [15:0] fraction_job;
  logic [1:0]  carrier_job;
  logic [15:0] multiplier1;
  logic [15:0] multiplier2;
  logic [1:0]  carrier1;
  logic [1:0]  carrier2;

  always_ff @(posedge clk) begin
    if (job[1]) begin
      fraction_job <= fraction_stage[31:16];
      carrier_job <= update_carrier;
    end
    if (job[4]) begin
      multiplier1 <= fraction_job;
      carrier1 <= carrier_job;
    end
    if (job[8]) begin
      multiplier2 <= multiplier1;
      carrier2 <= carrier1;
    end else if (job[10]) begin
      multiplier2 <= 16'd10923;
    end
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
  // 10923 / 65536, the division by six, with 2^15 as addend for the rounding.
  logic [1:0][15:0] result;

  for (genvar k = 0; k < 2; k++) begin : component
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;

    assign a = word_early[32 + 16*k +: 16];
    assign b = word_early[16*k +: 16];
    assign c = word_late[32 + 16*k +: 16];
    assign d = word_late[16*k +: 16];

    // Differences
    logic signed [19:0] a_wide;
    logic signed [19:0] b_wide;
    logic signed [19:0] c_wide;
    logic signed [19:0] d_wide;
    logic signed [19:0] slope;
    logic signed [19:0] curvature;
    logic signed [19:0] d3;
    logic signed [19:0] d2;
    logic signed [19:0] d1;
    logic signed [19:0] b6;

    assign a_wide = 20'(a);
    assign b_wide = 20'(b);
    assign c_wide = 20'(c);
    assign d_wide = 20'(d);
    assign slope = b_wide - c_wide;
    assign curvature = a_wide + c_wide - (b_wide <<< 1);
    assign d3 = d_wide - a_wide + slope + (slope <<< 1);
    assign d2 = curvature + (curvature <<< 1);
    assign d1 = (c_wide <<< 2) + (c_wide <<< 1) - (a_wide <<< 1) - (b_wide <<< 1) - b_wide - d_wide;
    assign b6 = (b_wide <<< 2) + (b_wide <<< 1);

    // Unit 1
    logic signed [19:0] operand1;
    logic signed [19:0] addend2;
    logic signed [19:0] addend1;
    logic signed [18:0] addend0;
    logic [37:0]        addend1_row;
    logic [37:0]        product1_sum;
    logic [37:0]        product1_carry;
    logic [37:0]        sum1;

    assign addend1_row = job[5] ? 38'(addend2) << 16 : 38'(addend1) << 16;
    assign sum1 = product1_sum + product1_carry;

    always_ff @(posedge clk) begin
      if (job[4]) begin
        operand1 <= d3;
        addend2 <= d2;
        addend1 <= d1;
        addend0 <= 19'(b6);
      end else if (job[6]) begin
        operand1 <= sum1[35:16];
      end
      {product1_carry, product1_sum} <= carry_save(operand1, multiplier1, addend1_row);
    end

    // Unit 2
    logic signed [19:0] operand2;
    logic signed [18:0] addend0_late;
    logic [37:0]        addend2_row;
    logic [37:0]        product2_sum;
    logic [37:0]        product2_carry;
    logic [37:0]        sum2;

    assign addend2_row = job[9] ? 38'(addend0_late) << 16 : 38'd32768;
    assign sum2 = product2_sum + product2_carry;

    always_ff @(posedge clk) begin
      if (job[8]) begin
        operand2 <= sum1[35:16];
        addend0_late <= addend0;
      end else if (job[10]) begin
        operand2 <= sum2[35:16];
      end
      {product2_carry, product2_sum} <= carry_save(operand2, multiplier2, addend2_row);
    end

    // Saturation
    logic [17:0] scaled;

    assign scaled = sum2[33:16];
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
      rs_valid <= job[12];
      if (job[12]) begin
        rs_carrier <= carrier2;
        rs_i <= result[1];
        rs_q <= result[0];
      end
    end
  end

endmodule
