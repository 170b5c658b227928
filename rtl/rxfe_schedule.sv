// Epoch sequencer with the two schedule memories (NCO fields and delay fields).
// A strobe on edge e registers the read address and advances the carrier's pointer, both
// memories are read on e + 1, and the words travel through three register stages so that
// both lanes load them on e + 5. A segment commit takes the memories on the first edge with
// no read due and is granted in the cycle before that edge.
module rxfe_schedule (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             epoch_strobe,
  input  logic [1:0]       epoch_carrier,

  input  logic             pointer_write,
  input  logic [1:0]       pointer_carrier,
  input  logic [5:0]       pointer_data,
  output logic [3:0][5:0]  seg_pointer,

  input  logic             commit_request,
  input  logic [7:0]       commit_address,
  input  logic [9:0][15:0] commit_data,
  output logic             commit_grant,

  output logic             load_valid,
  output logic [1:0]       load_carrier,
  output logic [47:0]      load_freq,
  output logic [31:0]      load_freq_ramp,
  output logic [47:0]      load_rate,
  output logic [31:0]      load_rate_ramp
);

  // Strobe and memory access
  logic       strobe;
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  assign strobe = epoch_strobe && rst_n;
  assign commit_grant = commit_request && !strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= strobe || commit_request;
      memory_write <= commit_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe)
      memory_address <= {epoch_carrier, seg_pointer[epoch_carrier]};
    else
      memory_address <= commit_address;
  end

  // Segment pointers
  // When a ring write and a strobe for the same carrier fall on one edge, the strobe reads
  // the old pointer and the written value is kept.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n)
        seg_pointer[c] <= '0;
      else if (pointer_write && pointer_carrier == 2'(c))
        seg_pointer[c] <= pointer_data;
      else if (strobe && epoch_carrier == 2'(c))
        seg_pointer[c] <= seg_pointer[c] + 1'b1;
    end
  end

  // Schedule memories
  logic [127:0] nco_word;
  logic [127:0] delay_word;

  rxfe_sram_1p_256x128 nco_memory (
    .clk         (clk),
    .enable      (memory_enable),
    .write_enable(memory_write),
    .address     (memory_address),
    .write_data  ({48'd0, commit_data[4], commit_data[3], commit_data[2], commit_data[1], commit_data[0]}),
    .read_data   (nco_word)
  );

  rxfe_sram_1p_256x128 delay_memory (
    .clk         (clk),
    .enable      (memory_enable),
    .write_enable(memory_write),
    .address     (memory_address),
    .write_data  ({48'd0, commit_data[9], commit_data[8], commit_data[7], commit_data[6], commit_data[5]}),
    .read_data   (delay_word)
  );

  // Load pipeline
  // The data stages have no reset and no enable. The memory output holds between reads,
  // so they only toggle after a read, and load_valid qualifies them.
  logic [3:0]       stage_valid;
  logic [3:0][1:0]  stage_carrier;
  logic [1:0][79:0] capture;
  logic [1:0][79:0] transit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      load_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], strobe};
      load_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_carrier <= {stage_carrier[2:0], epoch_carrier};
    load_carrier <= stage_carrier[3];
  end

  always_ff @(posedge clk) begin
    capture <= {delay_word[79:0], nco_word[79:0]};
    transit <= capture;
    {load_rate_ramp, load_rate} <= transit[1];
    {load_freq_ramp, load_freq} <= transit[0];
  end

  // Load five edges after the strobe
  logic [4:0]      strobe_history;
  logic [4:0][1:0] carrier_history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe_history <= '0;
    else
      strobe_history <= {strobe_history[3:0], strobe};
    carrier_history <= {carrier_history[3:0], epoch_carrier};
  end

  always_ff @(posedge clk) begin
    if (rst_n && strobe_history[4])
      assert (load_valid && load_carrier == carrier_history[4]);
  end

endmodule
