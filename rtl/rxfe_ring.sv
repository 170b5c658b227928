// Ring node on ring_clk. Every word passes through two registers unchanged, except that a
// response slot for this node is filled in on its way to the second one. Requests for this
// node are posted to the core and counted as open, and each slot takes the oldest open request
// with its answer from the answer FIFO, or answers not accepted when there is none yet.
module rxfe_ring
  import rxfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        request_write,
  output logic [25:0] request_data,
  input  logic        request_full,

  output logic        answer_read,
  input  logic [16:0] answer_data,
  input  logic        answer_empty
);

  // Word fields
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  word_kind;
  logic        word_ours;
  logic        slot;

  assign word_kind = word[31:30];
  assign word_ours = word_valid && word[29:26] == RING_NODE;
  assign slot = word_ours && word_kind == 2'd0;

  // Answer for a slot
  logic [5:0]  open_count;
  logic [5:0]  late_count;
  logic        answer_ready;
  logic        answer_accepted;
  logic [15:0] answer_value;

  assign answer_ready = !answer_empty && late_count == '0;
  assign answer_accepted = open_count != '0 && answer_ready && answer_data[16];
  assign answer_value = answer_accepted ? answer_data[15:0] : 16'd0;
  assign answer_read = !answer_empty && (late_count != '0 || (slot && open_count != '0));

  // Pass-through
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= ring_in_data;
    if (slot)
      ring_out_data <= {2'd3, word[29:26], answer_accepted, word[24:16], answer_value};
    else
      ring_out_data <= word;
  end

  // Requests to the core
  assign request_write = word_ours && (word_kind == 2'd1 || word_kind == 2'd2);
  assign request_data = {word_kind[1], word[24:0]};

  // Open requests and late answers
  // A slot whose answer has not crossed back yet still retires its request, and the answer
  // is dropped when it arrives. A request that finds the FIFO full is not counted.
  logic late_slot;
  logic late_drop;

  assign late_slot = slot && open_count != '0 && !answer_ready;
  assign late_drop = answer_read && late_count != '0;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      open_count <= '0;
      late_count <= '0;
    end else begin
      if (request_write && !request_full)
        open_count <= open_count + 1'b1;
      else if (slot && open_count != '0)
        open_count <= open_count - 1'b1;

      if (late_slot && !late_drop)
        late_count <= late_count + 1'b1;
      else if (late_drop && !late_slot)
        late_count <= late_count - 1'b1;
    end
  end

endmodule
