// NCO mixer of one lane. It accepts ADC samples, decides when each carrier starts and stops, and mixes every
// running carrier to baseband in its own slot, carrier c in the cycle before edge t(s) + 1 + c.
// The four contexts sit in a ring that rotates once per slot, so the carrier being updated is always at the head
// and the phase and frequency adders need no read mux. Loads and starts are written into whichever ring position
// holds the carrier after the edge.
module rxfe_mixer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              adc_valid,
  input  logic [11:0]       adc_i,
  input  logic [11:0]       adc_q,

  input  logic [3:0]        enable,
  input  logic [3:0][31:0]  init_phase,
  input  logic [3:0][47:0]  init_freq,
  input  logic [3:0][31:0]  init_freq_ramp,

  // Taken on the edge at the end of the cycle in which load_valid is high
  input  logic              load_valid,
  input  logic [1:0]        load_carrier,
  input  logic [47:0]       load_freq,
  input  logic [31:0]       load_freq_ramp,

  // The load falls in its carrier's start window, and the resampler drops it too
  output logic              load_lost,

  // One-cycle pulse after the edge at which a too-soon valid was dropped
  output logic              adc_early,

  // sample_valid is high in the cycle after edge t(s). The other three are set on edge t(s) and hold until the
  // next sample, and they are meaningful while sample_valid is high.
  output logic              sample_valid,
  output logic [2:0]        sample_phase,
  output logic [3:0]        carrier_start,
  output logic [3:0]        carrier_run,

  // The word of carrier c for sample s is shown in the cycle after edge t(s) + 4 + c
  output logic              mix_valid,
  output logic [1:0]        mix_carrier,
  output logic [2:0]        mix_phase,
  output logic              mix_first,
  output logic [15:0]       mix_i,
  output logic [15:0]       mix_q
);

  // Sample acceptance and slots
  logic       slot_active;
  logic [1:0] slot;
  logic       accept;

  assign accept = adc_valid && (!slot_active || slot == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot <= 2'd0;
      adc_early <= 1'b0;
    end else begin
      adc_early <= adc_valid && !accept;
      if (accept) begin
        slot_active <= 1'b1;
        slot <= 2'd0;
      end else if (slot_active) begin
        slot_active <= slot != 2'd3;
        slot <= slot + 2'd1;
      end
    end
  end

  // Carrier start and stop
  // The enable register is seen one edge late, so a sample starts a carrier only if the write landed at least
  // two edges before it. A carrier stopped on any edge, even with no sample, starts afresh at its next sample.
  // start_armed is the start condition without adc_valid, prepared a cycle ahead, so only adc_valid is left in
  // front of the wide INIT selects of the ring.
  logic [3:0] enable_seen;
  logic [3:0] running;
  logic [3:0] running_next;
  logic [3:0] start_armed;
  logic [3:0] start_now;
  logic       slot_open_next;

  assign start_now = {4{adc_valid}} & start_armed;
  assign running_next = enable_seen & (running | {4{accept}});
  assign slot_open_next = !accept && (!slot_active || slot[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '0;
      running <= '0;
      start_armed <= '0;
      sample_valid <= 1'b0;
      sample_phase <= 3'd7;
      carrier_start <= '0;
      carrier_run <= '0;
    end else begin
      enable_seen <= enable;
      running <= running_next;
      start_armed <= {4{slot_open_next}} & enable & ~running_next;
      sample_valid <= accept;
      if (accept) begin
        sample_phase <= sample_phase + 3'd1;
        carrier_start <= start_now;
        carrier_run <= enable_seen;
      end
    end
  end

  // ADC sample register
  logic        sample_clk;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  rxfe_clock_gate sample_gate (
    .clk      (clk),
    .enable   (accept),
    .test_mode(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= adc_i;
    sample_q <= adc_q;
  end

  // Context ring, position 0 is the head
  logic [3:0][31:0] ring_phase;
  logic [3:0][47:0] ring_freq;
  logic [3:0][31:0] ring_ramp;
  logic [3:0][31:0] ring_phase_next;
  logic [3:0][47:0] ring_freq_next;
  logic [3:0][31:0] ring_ramp_next;
  logic [31:0]      head_phase;
  logic [47:0]      head_freq;
  logic [1:0]       load_position;

  assign head_phase = ring_phase[0] + ring_freq[0][47:16];
  assign head_freq = ring_freq[0] + {{16{ring_ramp[0][31]}}, ring_ramp[0]};

  // A starting carrier loses every load up to its own update edge and up to the resampler's start on
  // t(s) + 2, whichever is later, so both loops start from their INIT values or both take the load.
  assign load_lost = slot_active && carrier_start[load_carrier] && (slot <= load_carrier || slot == 2'd1);
  assign load_position = slot_active ? load_carrier - slot - 2'd1 : load_carrier;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!slot_active) begin
        ring_phase_next[k] = ring_phase[k];
        ring_freq_next[k] = ring_freq[k];
        ring_ramp_next[k] = ring_ramp[k];
      end else if (k == 3) begin
        ring_phase_next[k] = head_phase;
        ring_freq_next[k] = head_freq;
        ring_ramp_next[k] = ring_ramp[0];
      end else begin
        ring_phase_next[k] = ring_phase[k + 1];
        ring_freq_next[k] = ring_freq[k + 1];
        ring_ramp_next[k] = ring_ramp[k + 1];
      end

      if (load_valid && !load_lost && load_position == 2'(k)) begin
        ring_freq_next[k] = load_freq;
        ring_ramp_next[k] = load_freq_ramp;
      end

      // The ring is back in carrier order after every accept edge, so carrier k lands in position k
      if (start_now[k]) begin
        ring_phase_next[k] = init_phase[k];
        ring_freq_next[k] = init_freq[k];
        ring_ramp_next[k] = init_freq_ramp[k];
      end
    end
  end

  // The table indexes are taken from the phase that enters the head, so the lookup starts from flops
  logic [9:0] head_angle_next;
  logic [7:0] sin_index;
  logic [7:0] cos_index;

  assign head_angle_next = ring_phase_next[0][31:22];

  always_ff @(posedge clk) begin
    ring_phase <= ring_phase_next;
    ring_freq <= ring_freq_next;
    ring_ramp <= ring_ramp_next;
    sin_index <= head_angle_next[8] ? ~head_angle_next[7:0] : head_angle_next[7:0];
    cos_index <= head_angle_next[8] ? head_angle_next[7:0] : ~head_angle_next[7:0];
  end

  // Table lookup
  logic [9:0]  angle;
  logic [14:0] sin_value;
  logic [14:0] cos_value;

  assign angle = ring_phase[0][31:22];

  rxfe_sine_table sin_table (
    .index(sin_index),
    .value(sin_value)
  );

  rxfe_sine_table cos_table (
    .index(cos_index),
    .value(cos_value)
  );

  logic        table_valid;
  logic [1:0]  table_carrier;
  logic [2:0]  table_phase;
  logic        table_first;
  logic [14:0] table_sin;
  logic [14:0] table_cos;
  logic        table_sin_negative;
  logic        table_cos_negative;
  logic [11:0] table_i;
  logic [11:0] table_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_valid <= 1'b0;
    else
      table_valid <= slot_active && carrier_run[slot];
  end

  always_ff @(posedge clk) begin
    table_carrier <= slot;
    table_phase <= sample_phase;
    table_first <= carrier_start[slot];
    table_sin <= sin_value;
    table_cos <= cos_value;
    table_sin_negative <= angle[9];
    table_cos_negative <= angle[9] ^ angle[8];
    table_i <= sample_i;
    table_q <= sample_q;
  end

  // Carry-save step
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[26:0], 1'b0};
  endfunction

  function automatic logic [1:0][19:0] split_high(input logic [55:0] product);
    return {product[47:28], product[19:0]};
  endfunction

  // Product in carry-save form, the two halves sum to the sign-extended product modulo 2^28
  function automatic logic [55:0] multiply(input logic [11:0] sample, input logic [7:0] factor);
    logic [7:0][27:0] row;
    logic [55:0]      level1a;
    logic [55:0]      level1b;
    logic [55:0]      level2a;
    logic [55:0]      level2b;
    logic [55:0]      level3;
    for (int j = 0; j < 8; j++)
      row[j] = factor[j] ? 28'($signed(sample)) << j : '0;
    level1a = compress(row[0], row[1], row[2]);
    level1b = compress(row[3], row[4], row[5]);
    level2a = compress(level1a[55:28], level1a[27:0], level1b[55:28]);
    level2b = compress(level1b[27:0], row[6], row[7]);
    level3 = compress(level2a[55:28], level2a[27:0], level2b[55:28]);
    return compress(level3[55:28], level3[27:0], level2b[27:0]);
  endfunction

  // Partial products, table value split into bits 14:8 and 7:0
  // The high halves are shifted left by 8 in the sum, so only their low 20 bits are kept. The sine sign is
  // registered in both polarities to split its fanout between the two sums.
  logic             product_valid;
  logic [1:0]       product_carrier;
  logic [2:0]       product_phase;
  logic             product_first;
  logic [1:0][19:0] i_cos_high;
  logic [1:0][27:0] i_cos_low;
  logic [1:0][19:0] q_sin_high;
  logic [1:0][27:0] q_sin_low;
  logic [1:0][19:0] q_cos_high;
  logic [1:0][27:0] q_cos_low;
  logic [1:0][19:0] i_sin_high;
  logic [1:0][27:0] i_sin_low;
  logic             cos_negative;
  logic             sin_negative;
  logic             sin_positive;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= table_valid;
  end

  always_ff @(posedge clk) begin
    product_carrier <= table_carrier;
    product_phase <= table_phase;
    product_first <= table_first;
    i_cos_high <= split_high(multiply(table_i, {1'b0, table_cos[14:8]}));
    i_cos_low <= multiply(table_i, table_cos[7:0]);
    q_sin_high <= split_high(multiply(table_q, {1'b0, table_sin[14:8]}));
    q_sin_low <= multiply(table_q, table_sin[7:0]);
    q_cos_high <= split_high(multiply(table_q, {1'b0, table_cos[14:8]}));
    q_cos_low <= multiply(table_q, table_cos[7:0]);
    i_sin_high <= split_high(multiply(table_i, {1'b0, table_sin[14:8]}));
    i_sin_low <= multiply(table_i, table_sin[7:0]);
    cos_negative <= table_cos_negative;
    sin_negative <= table_sin_negative;
    sin_positive <= !table_sin_negative;
  end

  // Sum tree
  // Table signs are applied by inverting all four carry-save words of a product and adding 1 for each into the
  // rounding constant.
  function automatic logic [55:0] sum(input logic [1:0][19:0] first_high, input logic [1:0][27:0] first_low,
                                      input logic first_negative, input logic [1:0][19:0] second_high,
                                      input logic [1:0][27:0] second_low, input logic second_negative);
    logic [27:0] rounding;
    logic [55:0] level1a;
    logic [55:0] level1b;
    logic [55:0] level1c;
    logic [55:0] level2a;
    logic [55:0] level2b;
    logic [55:0] level3;
    rounding = 28'd4096 + {25'd0, first_negative, 2'd0} + {25'd0, second_negative, 2'd0};
    level1a = compress({first_high[1], 8'd0} ^ {28{first_negative}}, {first_high[0], 8'd0} ^ {28{first_negative}},
                       first_low[1] ^ {28{first_negative}});
    level1b = compress({second_high[1], 8'd0} ^ {28{second_negative}}, {second_high[0], 8'd0} ^ {28{second_negative}},
                       second_low[1] ^ {28{second_negative}});
    level1c = compress(first_low[0] ^ {28{first_negative}}, second_low[0] ^ {28{second_negative}}, rounding);
    level2a = compress(level1a[55:28], level1a[27:0], level1b[55:28]);
    level2b = compress(level1b[27:0], level1c[55:28], level1c[27:0]);
    level3 = compress(level2a[55:28], level2a[27:0], level2b[55:28]);
    return compress(level3[55:28], level3[27:0], level2b[27:0]);
  endfunction

  logic        sum_valid;
  logic [1:0]  sum_carrier;
  logic [2:0]  sum_phase;
  logic        sum_first;
  logic [55:0] sum_i;
  logic [55:0] sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_carrier <= product_carrier;
    sum_phase <= product_phase;
    sum_first <= product_first;
    sum_i <= sum(i_cos_high, i_cos_low, cos_negative, q_sin_high, q_sin_low, sin_negative);
    sum_q <= sum(q_cos_high, q_cos_low, cos_negative, i_sin_high, i_sin_low, sin_positive);
  end

  // Final addition and rounding
  logic [27:0] total_i;
  logic [27:0] total_q;

  assign total_i = sum_i[55:28] + sum_i[27:0];
  assign total_q = sum_q[55:28] + sum_q[27:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      mix_valid <= 1'b0;
    else
      mix_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    mix_carrier <= sum_carrier;
    mix_phase <= sum_phase;
    mix_first <= sum_first;
    mix_i <= {total_i[27], total_i[27:13]};
    mix_q <= {total_q[27], total_q[27:13]};
  end

endmodule
