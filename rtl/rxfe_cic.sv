// Third-order CIC, decimating by two, for the four carriers of a lane. The states sit in small per-carrier arrays.
// A mixer word first reads its carrier's integrators into registers. The next cycle writes back I1 and reduces I2
// and I3 to carry-save form, and the cycle after writes them back. On lane samples s = c (mod 2) the comb states are
// read with the carry-save sums, the comb trees are reduced in the third cycle and added in the fourth. A carrier's
// next word comes at least four cycles later, so a write is always done before its next read.
module rxfe_cic (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mix_valid,
  input  logic [1:0]  mix_carrier,
  input  logic [2:0]  mix_phase,
  input  logic        mix_first,
  input  logic [15:0] mix_i,
  input  logic [15:0] mix_q,

  // A word made from the mixer word shown in cycle k is shown in cycle k + 4
  output logic        cic_valid,
  output logic [1:0]  cic_carrier,
  output logic [2:0]  cic_phase,
  output logic        cic_first,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q
);

  localparam int WIDTH = 19;

  // Carry-save step, so every stage has a single carry-propagate adder
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[WIDTH-2:0], 1'b0};
  endfunction

  // Integrator read, index 0 is I and 1 is Q
  logic [1:0][3:0][WIDTH-1:0] integrator1;
  logic [1:0][3:0][WIDTH-1:0] integrator2;
  logic [1:0][3:0][WIDTH-1:0] integrator3;
  logic                       read_valid;
  logic [1:0]                 read_carrier;
  logic [2:0]                 read_phase;
  logic                       read_first;
  logic [1:0][WIDTH-1:0]      read_word;
  logic [1:0][WIDTH-1:0]      previous1;
  logic [1:0][WIDTH-1:0]      previous2;
  logic [1:0][WIDTH-1:0]      previous3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= mix_valid;
  end

  always_ff @(posedge clk) begin
    read_carrier <= mix_carrier;
    read_phase <= mix_phase;
    read_first <= mix_first;
    read_word[0] <= WIDTH'($signed(mix_i));
    read_word[1] <= WIDTH'($signed(mix_q));
    for (int r = 0; r < 2; r++) begin
      previous1[r] <= mix_first ? '0 : integrator1[r][mix_carrier];
      previous2[r] <= mix_first ? '0 : integrator2[r][mix_carrier];
      previous3[r] <= mix_first ? '0 : integrator3[r][mix_carrier];
    end
  end

  // Integrator update
  // I2 and I3 are written one cycle after I1, from carry-save sums. That is still two cycles before the carrier's
  // next read.
  logic [1:0][2*WIDTH-1:0] partial2;
  logic [1:0][2*WIDTH-1:0] partial3;
  logic [1:0][WIDTH-1:0]   sum1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      partial2[r] = compress(previous2[r], previous1[r], read_word[r]);
      partial3[r] = compress(previous3[r], partial2[r][2*WIDTH-1:WIDTH], partial2[r][WIDTH-1:0]);
      sum1[r] = previous1[r] + read_word[r];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int r = 0; r < 2; r++)
        integrator1[r][read_carrier] <= sum1[r];
    end
  end

  // Decimation and comb read
  logic                       output_due;
  logic                       output_first;
  logic [3:0]                 first_pending;
  logic [1:0][3:0][WIDTH-1:0] delay0;
  logic [1:0][3:0][WIDTH-1:0] delay1;
  logic [1:0][3:0][WIDTH-1:0] delay2;
  logic                       update_valid;
  logic                       comb_due;
  logic [1:0]                 comb_carrier;
  logic [2:0]                 comb_phase;
  logic                       comb_first;
  logic [1:0][2*WIDTH-1:0]    update2;
  logic [1:0][2*WIDTH-1:0]    update3;
  logic [1:0][WIDTH-1:0]      last0;
  logic [1:0][WIDTH-1:0]      last1;
  logic [1:0][WIDTH-1:0]      last2;

  assign output_due = read_valid && read_phase[0] == read_carrier[0];
  assign output_first = read_first || first_pending[read_carrier];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= '0;
      update_valid <= 1'b0;
      comb_due <= 1'b0;
    end else begin
      update_valid <= read_valid;
      comb_due <= output_due;
      if (read_valid)
        first_pending[read_carrier] <= output_first && !output_due;
    end
  end

  always_ff @(posedge clk) begin
    comb_carrier <= read_carrier;
    comb_phase <= read_phase;
    comb_first <= output_first;
    update2 <= partial2;
    update3 <= partial3;
    for (int r = 0; r < 2; r++) begin
      last0[r] <= output_first ? '0 : delay0[r][read_carrier];
      last1[r] <= output_first ? '0 : delay1[r][read_carrier];
      last2[r] <= output_first ? '0 : delay2[r][read_carrier];
    end
  end

  // Integrator write back and comb trees
  // Subtraction is inversion plus one, so C1 needs a constant 1, C2 a constant 2 and the rounded C3 a constant 7
  logic [1:0][WIDTH-1:0]   sum2;
  logic [1:0][WIDTH-1:0]   sum3;
  logic [1:0][2*WIDTH-1:0] partial_comb1;
  logic [1:0][2*WIDTH-1:0] partial_comb2;
  logic [1:0][2*WIDTH-1:0] partial_comb2_rounded;
  logic [1:0][2*WIDTH-1:0] partial_comb3;
  logic [1:0][2*WIDTH-1:0] partial_round;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sum2[r] = update2[r][2*WIDTH-1:WIDTH] + update2[r][WIDTH-1:0];
      sum3[r] = update3[r][2*WIDTH-1:WIDTH] + update3[r][WIDTH-1:0];
      partial_comb1[r] = compress(update3[r][2*WIDTH-1:WIDTH], update3[r][WIDTH-1:0], ~last0[r]);
      partial_comb2[r] = compress(partial_comb1[r][2*WIDTH-1:WIDTH], partial_comb1[r][WIDTH-1:0], ~last1[r]);
      partial_comb2_rounded[r] = compress(partial_comb2[r][2*WIDTH-1:WIDTH], partial_comb2[r][WIDTH-1:0], WIDTH'(2));
      partial_comb3[r] = compress(partial_comb2[r][2*WIDTH-1:WIDTH], partial_comb2[r][WIDTH-1:0], ~last2[r]);
      partial_round[r] = compress(partial_comb3[r][2*WIDTH-1:WIDTH], partial_comb3[r][WIDTH-1:0], WIDTH'(7));
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int r = 0; r < 2; r++) begin
        integrator2[r][comb_carrier] <= sum2[r];
        integrator3[r][comb_carrier] <= sum3[r];
      end
    end
  end

  logic                    comb_valid;
  logic [1:0]              output_carrier;
  logic [2:0]              output_phase;
  logic                    output_first_word;
  logic [1:0][WIDTH-1:0]   comb_input;
  logic [1:0][2*WIDTH-1:0] comb1;
  logic [1:0][2*WIDTH-1:0] comb2;
  logic [1:0][2*WIDTH-1:0] comb3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      comb_valid <= 1'b0;
    else
      comb_valid <= comb_due;
  end

  always_ff @(posedge clk) begin
    output_carrier <= comb_carrier;
    output_phase <= comb_phase;
    output_first_word <= comb_first;
    comb_input <= sum3;
    comb1 <= partial_comb1;
    comb2 <= partial_comb2_rounded;
    comb3 <= partial_round;
  end

  // Comb write back and rounding
  logic [1:0][WIDTH-1:0] difference1;
  logic [1:0][WIDTH-1:0] difference2;
  logic [1:0][WIDTH-1:0] rounded;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      difference1[r] = comb1[r][2*WIDTH-1:WIDTH] + comb1[r][WIDTH-1:0] + WIDTH'(1);
      difference2[r] = comb2[r][2*WIDTH-1:WIDTH] + comb2[r][WIDTH-1:0];
      rounded[r] = comb3[r][2*WIDTH-1:WIDTH] + comb3[r][WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (comb_valid) begin
      for (int r = 0; r < 2; r++) begin
        delay0[r][output_carrier] <= comb_input[r];
        delay1[r][output_carrier] <= difference1[r];
        delay2[r][output_carrier] <= difference2[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cic_valid <= 1'b0;
    else
      cic_valid <= comb_valid;
  end

  always_ff @(posedge clk) begin
    cic_carrier <= output_carrier;
    cic_phase <= output_phase;
    cic_first <= output_first_word;
    cic_i <= rounded[0][WIDTH-1:3];
    cic_q <= rounded[1][WIDTH-1:3];
  end

endmodule
