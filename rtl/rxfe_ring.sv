// Ring node on ring_clk. Every word passes through two registers unchanged, except that a
// response slot for this node is filled in on its way to the second one. Requests for this
// node are posted to the core, and a record of open requests gives each slot the oldest of
// them, answered from the answer FIFO. The record is kept through a reset of either domain
// alone, and the requests that such a reset touches are answered as not accepted.
module rxfe_ring
  import rxfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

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

  // Resets seen here
  // The crossing runs only while neither reset is asserted. The record is cleared only while
  // both are, which is the case at power-up.
  logic crossing_rst_n;
  logic record_clear;

  assign crossing_rst_n = rst_n && core_rst_n;
  assign record_clear = !rst_n && !core_rst_n;

  // Word fields
  logic        word_valid;
  logic        word_arrived;
  logic [31:0] word;
  logic [1:0]  word_kind;
  logic        word_ours;
  logic        slot;
  logic        request;

  assign word_kind = word[31:30];
  assign word_ours = word_arrived && word[29:26] == RING_NODE;
  assign slot = word_ours && word_kind == 2'd0;
  assign request = word_ours && (word_kind == 2'd1 || word_kind == 2'd2);

  // Record of open requests
  // open_count requests wait for their slots, and the oldest refuse_count of them are to be
  // answered as not accepted. late_count answers from the FIFO belong to requests already
  // answered, and are dropped as they arrive.
  logic [5:0] open_count;
  logic [5:0] refuse_count;
  logic [5:0] late_count;

  // Answer for a slot
  logic        waiting;
  logic        slot_refused;
  logic        slot_served;
  logic        answer_ready;
  logic        answer_accepted;
  logic [15:0] answer_value;

  assign waiting = open_count != '0;
  assign slot_refused = slot && waiting && (refuse_count != '0 || !crossing_rst_n);
  assign slot_served = slot && waiting && !slot_refused;
  assign answer_ready = !answer_empty && late_count == '0;
  assign answer_accepted = slot_served && answer_ready && answer_data[16];
  assign answer_value = answer_accepted ? answer_data[15:0] : 16'd0;
  assign answer_read = crossing_rst_n && !answer_empty && (late_count != '0 || slot_served);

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

  // The record counts the words that arrive while the node is in reset too
  always_ff @(posedge clk) begin
    word_arrived <= ring_in_valid;
    word <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (slot)
      ring_out_data <= {2'd3, word[29:26], answer_accepted, word[24:16], answer_value};
    else
      ring_out_data <= word;
  end

  // Requests to the core
  logic posted;

  assign request_write = request && crossing_rst_n;
  assign request_data = {word_kind[1], word[24:0]};
  assign posted = request_write && !request_full;

  // Record update
  // A slot whose answer has not crossed back yet still retires its request, and the answer is
  // dropped when it arrives. A reset seen here turns every open request into one to refuse,
  // and the crossing's reset empties the answer FIFO. A request that cannot be posted does the
  // same, because only the oldest requests can be marked; those already posted then have their
  // answers dropped like late ones.
  logic       late_slot;
  logic       late_drop;
  logic       refuse_all;
  logic [5:0] open_next;
  logic [5:0] late_next;
  logic [5:0] posted_open;

  assign late_slot = slot_served && !answer_ready;
  assign late_drop = answer_read && late_count != '0;
  assign refuse_all = !crossing_rst_n || (request && !posted);
  assign open_next = open_count + 6'(request) - 6'(slot && waiting);
  assign late_next = late_count + 6'(late_slot) - 6'(late_drop);
  assign posted_open = open_count - refuse_count - 6'(slot_served);

  always_ff @(posedge clk) begin
    // A request on the edge at which both resets release is counted, as one to refuse
    if (record_clear) begin
      open_count <= 6'(request);
      refuse_count <= 6'(request);
      late_count <= '0;
    end else begin
      open_count <= open_next;

      if (refuse_all)
        refuse_count <= open_next;
      else
        refuse_count <= refuse_count - 6'(slot_refused);

      if (!crossing_rst_n)
        late_count <= '0;
      else if (refuse_all)
        late_count <= late_next + posted_open;
      else
        late_count <= late_next;
    end
  end

endmodule
