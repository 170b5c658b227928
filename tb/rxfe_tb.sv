// Top-level testbench of rxfe
module rxfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODE = 10;
  localparam real RING_PERIOD = 5.0;
  localparam real FOREVER_NS = 1.0e15;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;
  localparam int MAX_TXN = 16384;
  localparam int MAX_ERRORS = 20;
  localparam string VECTOR_DIR = "tb/vectors/";

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONFIG = 'h001;
  localparam int ADDR_ENABLE = 'h002;
  localparam int ADDR_FIFO_LEVEL = 'h003;
  localparam int ADDR_STATUS0 = 'h004;
  localparam int ADDR_STATUS1 = 'h005;
  localparam int ADDR_STATUS2 = 'h006;
  localparam int ADDR_HB1_COEF = 'h008;
  localparam int ADDR_SEG_DATA = 'h010;
  localparam int ADDR_SEG_ADDR = 'h01a;
  localparam int ADDR_SEG_COMMIT = 'h01b;
  localparam int ADDR_SEG_POINTER = 'h01c;
  localparam int ADDR_INIT_CARRIER = 'h020;
  localparam int ADDR_INIT_LANE = 'h060;

  typedef enum int {REG_NONE, REG_RO, REG_RW, REG_W1C, REG_WO, REG_SPARE} reg_kind_t;
  typedef enum int {TXN_REQUEST, TXN_RAW, TXN_SPARE} txn_type_t;
  typedef enum int {CMP_NONE, CMP_STRICT, CMP_RECORD, CMP_RESTART} compare_t;
  typedef enum int {READY_ON, READY_RANDOM, READY_OFF, READY_PATTERN} ready_t;
  typedef enum int {ADC_IDLE, ADC_RANDOM, ADC_DC} adc_t;
  typedef logic [15:0] segment_t[$];

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic adc0_valid = 1'b0;
  logic [11:0] adc0_i = '0;
  logic [11:0] adc0_q = '0;
  logic adc1_valid = 1'b0;
  logic [11:0] adc1_i = '0;
  logic [11:0] adc1_q = '0;
  logic dem0_valid;
  logic dem0_ready = 1'b0;
  logic [15:0] dem0_i;
  logic [15:0] dem0_q;
  logic [1:0] dem0_carrier;
  logic dem1_valid;
  logic dem1_ready = 1'b0;
  logic [15:0] dem1_i;
  logic [15:0] dem1_q;
  logic [1:0] dem1_carrier;
  logic epoch_strobe = 1'b0;
  logic [1:0] epoch_carrier = '0;
  logic transit_in_valid = 1'b0;
  logic [383:0] transit_in_data = '0;
  logic transit_out_valid;
  logic [383:0] transit_out_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rxfe dut (
    .core_clk,
    .ring_clk,
    .core_rst_n,
    .ring_rst_n,
    .adc0_valid,
    .adc0_i,
    .adc0_q,
    .adc1_valid,
    .adc1_i,
    .adc1_q,
    .dem0_valid,
    .dem0_ready,
    .dem0_i,
    .dem0_q,
    .dem0_carrier,
    .dem1_valid,
    .dem1_ready,
    .dem1_i,
    .dem1_q,
    .dem1_carrier,
    .epoch_strobe,
    .epoch_carrier,
    .transit_in_valid,
    .transit_in_data,
    .transit_out_valid,
    .transit_out_data,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Run control
  string test_name = "";
  string test_list[$];
  int test_turn = 0;
  int seed = 1;
  real core_period = 0.909;
  real core_high = 0.454;
  real core_low = 0.455;
  real ring_phase = 1.0;
  real deadline = 100000.0;
  int errors = 0;
  bit started = 1'b0;
  longint core_cycle = 0;
  longint ring_edge = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %0.3f ns core %0d ring %0d: %s", $realtime, core_cycle, ring_edge, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR %0.3f ns core %0d ring %0d: %s", $realtime, core_cycle, ring_edge, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge ring_clk)
    if ($realtime > deadline)
      fatal($sformatf("watchdog at %0.1f ns", deadline));

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  function automatic real core_edge_time(longint k);
    return core_low + (k - 1) * core_period;
  endfunction

  function automatic real ring_edge_time(longint k);
    return ring_phase + (k - 1) * RING_PERIOD;
  endfunction

  function automatic bit near_edge(real t);
    real core_offset = t - core_low;
    real ring_offset = t - ring_phase;
    real half = core_period / 2.0;
    core_offset = core_offset - $floor(core_offset / half) * half;
    ring_offset = ring_offset - $floor(ring_offset / (RING_PERIOD / 2.0)) * (RING_PERIOD / 2.0);
    return core_offset < 0.02 || core_offset > half - 0.02 || ring_offset < 0.02 || ring_offset > RING_PERIOD / 2.0 - 0.02;
  endfunction

  task automatic core_sync();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic ring_sync();
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_sync();
  endtask

  // Register map and model

  int hb1_taps = 0;
  int hb1_pairs = 0;
  logic [15:0] model_value [512][4];
  int model_count [512];
  bit model_any [512];
  int rw_list[$];
  int touched[$];

  reg_kind_t kind_table [512];
  logic [15:0] mask_table [512];

  function automatic reg_kind_t decode_kind(int address);
    if (address == ADDR_ID || address == ADDR_CONFIG) return REG_RO;
    if (address == ADDR_ENABLE || address == ADDR_FIFO_LEVEL) return REG_RW;
    if (address >= ADDR_STATUS0 && address <= ADDR_STATUS2) return REG_W1C;
    if (address >= ADDR_HB1_COEF && address < ADDR_HB1_COEF + 8)
      return (address - ADDR_HB1_COEF < hb1_pairs) ? REG_RW : REG_SPARE;
    if (address >= ADDR_SEG_DATA && address <= ADDR_SEG_ADDR) return REG_RW;
    if (address == ADDR_SEG_COMMIT) return REG_WO;
    if (address >= ADDR_SEG_POINTER && address < ADDR_SEG_POINTER + 4) return REG_RW;
    if (address >= ADDR_INIT_CARRIER && address < ADDR_INIT_LANE)
      return ((address & 'hf) < 10) ? REG_RW : REG_NONE;
    if (address >= ADDR_INIT_LANE && address < ADDR_INIT_LANE + 64)
      return ((address & 'h7) < 4) ? REG_RW : REG_NONE;
    return REG_NONE;
  endfunction

  // Called again once HB1_TAPS is known, because it sets how many HB1_COEF registers hold a coefficient
  function automatic void build_tables();
    for (int address = 0; address < 512; address++) begin
      kind_table[address] = decode_kind(address);
      mask_table[address] = (kind_table[address] == REG_RW || kind_table[address] == REG_W1C) ? 16'hffff : 16'h0000;
    end
    mask_table[ADDR_ENABLE] = 16'h00ff;
    mask_table[ADDR_FIFO_LEVEL] = 16'h001f;
    mask_table[ADDR_STATUS0] = 16'h0007;
    mask_table[ADDR_STATUS1] = 16'h00ff;
    mask_table[ADDR_SEG_ADDR] = 16'h00ff;
    for (int c = 0; c < 4; c++) mask_table[ADDR_SEG_POINTER + c] = 16'h003f;
    rw_list.delete();
    for (int address = 0; address < 512; address++)
      if (kind_table[address] == REG_RW) rw_list.push_back(address);
  endfunction

  function automatic reg_kind_t reg_kind(int address);
    return kind_table[address & 511];
  endfunction

  function automatic logic [15:0] reg_mask(int address);
    return mask_table[address & 511];
  endfunction

  function automatic logic [15:0] hb1_default(int pair);
    int table23[8] = '{20304, -5442, 2063, -689, 159, -11, 0, 0};
    int table27[8] = '{20466, -5839, 2539, -1083, 392, -101, 10, 0};
    int table31[8] = '{20559, -6101, 2883, -1415, 643, -247, 70, -8};
    case (hb1_taps)
      23: return 16'(table23[pair]);
      27: return 16'(table27[pair]);
      default: return 16'(table31[pair]);
    endcase
  endfunction

  function automatic void model_set(int address, logic [15:0] value);
    model_value[address][0] = value;
    model_count[address] = 1;
    model_any[address] = 1'b0;
  endfunction

  function automatic void model_unknown(int address);
    model_any[address] = 1'b1;
    model_count[address] = 0;
  endfunction

  function automatic bit model_has(int address, logic [15:0] value);
    if (model_any[address]) return 1'b1;
    for (int k = 0; k < model_count[address]; k++)
      if (model_value[address][k] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_add(int address, logic [15:0] value);
    if (model_any[address] || model_has(address, value)) return;
    if (model_count[address] == 4) model_unknown(address);
    else begin
      model_value[address][model_count[address]] = value;
      model_count[address]++;
    end
  endfunction

  function automatic string model_text(int address);
    string text = "";
    if (model_any[address]) return "any";
    for (int k = 0; k < model_count[address]; k++)
      text = {text, $sformatf(" %04h", model_value[address][k])};
    return text;
  endfunction

  function automatic void model_core_reset();
    for (int address = 0; address < 512; address++) begin
      model_set(address, 16'h0);
    end
    model_set(ADDR_ID, 16'h5258);
    model_set(ADDR_FIFO_LEVEL, 16'd16);
    if (hb1_taps == 0) begin
      model_unknown(ADDR_CONFIG);
      for (int pair = 0; pair < 8; pair++) model_unknown(ADDR_HB1_COEF + pair);
    end else begin
      model_set(ADDR_CONFIG, 16'(hb1_taps));
      for (int pair = 0; pair < hb1_pairs; pair++) model_set(ADDR_HB1_COEF + pair, hb1_default(pair));
    end
  endfunction

  // A ring reset clears the staging flags. The interface leaves open whether the staged words go too, so either is allowed.
  function automatic void model_ring_reset();
    for (int k = 0; k < 10; k++) model_unknown(ADDR_SEG_DATA + k);
  endfunction

  function automatic void model_status_unknown();
    model_unknown(ADDR_STATUS0);
    model_unknown(ADDR_STATUS1);
    model_unknown(ADDR_STATUS2);
  endfunction

  // Ring master

  logic [31:0] txn_word [MAX_TXN];
  txn_type_t txn_type [MAX_TXN];
  int txn_expect [MAX_TXN];
  bit txn_solo [MAX_TXN];
  bit txn_bypass [MAX_TXN];
  bit txn_overtake [MAX_TXN];
  real txn_not_before [MAX_TXN];
  bit txn_sent [MAX_TXN];
  longint txn_edge [MAX_TXN];
  int txn_gap [MAX_TXN];
  bit txn_done [MAX_TXN];
  bit txn_accepted [MAX_TXN];
  logic [15:0] txn_data [MAX_TXN];
  real txn_reset_time [MAX_TXN];
  bit txn_core_hit [MAX_TXN];
  bit txn_ring_hit [MAX_TXN];
  int txn_count = 0;

  int tx_queue[$];
  int open_ids[$];
  int flight_ids[$];
  int lost_ids[$];

  bit hist_valid [16];
  logic [31:0] hist_word [16];
  int hist_tag [16];
  real hist_time [16];

  int ring_slot_gap = 8;
  int ring_open_limit = 32;
  int ring_slot_spread = 0;
  int ring_filler_percent = 0;
  int ring_idle_percent = 0;
  int responses_checked = 0;
  int responses_after_reset = 0;
  int slots_lost = 0;
  bit slots_in_reset = 1'b0;
  bit lost_slot_retires = 1'b0;

  // Ring reset bookkeeping, in ring edges
  longint ring_slack_edge = 0;
  longint ring_dead_from = NEVER;
  longint ring_dead_to = NEVER;
  longint ring_slot_hold_to = NEVER;
  longint ring_release_edge = 0;
  real ring_hold_until = FOREVER_NS;
  real core_hold_until = FOREVER_NS;

  function automatic logic [31:0] ring_word(int kind, int node, bit accepted, int address, int data);
    return {kind[1:0], node[3:0], accepted, address[8:0], data[15:0]};
  endfunction

  function automatic int new_txn(txn_type_t kind, logic [31:0] word, int expect_accept);
    int id = txn_count;
    if (id >= MAX_TXN) fatal("transaction table full");
    txn_count++;
    txn_word[id] = word;
    txn_type[id] = kind;
    txn_expect[id] = expect_accept;
    tx_queue.push_back(id);
    return id;
  endfunction

  function automatic void clear_txn_table();
    for (int id = 0; id < MAX_TXN; id++) begin
      txn_word[id] = '0;
      txn_type[id] = TXN_RAW;
      txn_expect[id] = 0;
      txn_solo[id] = 1'b0;
      txn_bypass[id] = 1'b0;
      txn_overtake[id] = 1'b0;
      txn_not_before[id] = 0.0;
      txn_sent[id] = 1'b0;
      txn_edge[id] = 0;
      txn_gap[id] = 0;
      txn_done[id] = 1'b0;
      txn_accepted[id] = 1'b0;
      txn_data[id] = '0;
      txn_reset_time[id] = -1.0;
      txn_core_hit[id] = 1'b0;
      txn_ring_hit[id] = 1'b0;
    end
  endfunction

  function automatic int ring_write(int address, int data, int expect_accept = -1);
    reg_kind_t kind = reg_kind(address);
    if (expect_accept < 0)
      expect_accept = (kind == REG_RW || kind == REG_W1C) ? 1 : (kind == REG_SPARE) ? 2 : 0;
    if (kind == REG_RW) touched.push_back(address);
    return new_txn(TXN_REQUEST, ring_word(1, NODE, 1'b0, address, data), expect_accept);
  endfunction

  function automatic int ring_read(int address);
    reg_kind_t kind = reg_kind(address);
    int expect_accept = (kind == REG_NONE) ? 0 : (kind == REG_SPARE) ? 2 : 1;
    return new_txn(TXN_REQUEST, ring_word(2, NODE, 1'b0, address, 0), expect_accept);
  endfunction

  function automatic int ring_raw(logic [31:0] word);
    return new_txn(TXN_RAW, word, 0);
  endfunction

  function automatic int ring_spare_slot(int address);
    return new_txn(TXN_SPARE, ring_word(0, NODE, 1'b0, address, 0), 0);
  endfunction

  function automatic logic [31:0] filler_word();
    logic [31:0] word = $urandom;
    while (word[29:26] == 4'(NODE) && word[31:30] != 2'd3) word = $urandom;
    return word;
  endfunction

  function automatic void mark_reset(int id, bit core);
    if (txn_reset_time[id] < 0.0) txn_reset_time[id] = $realtime;
    if (core) txn_core_hit[id] = 1'b1;
    else txn_ring_hit[id] = 1'b1;
  endfunction

  function automatic void ring_mark_reset(bit core);
    foreach (open_ids[k]) mark_reset(open_ids[k], core);
    foreach (flight_ids[k]) mark_reset(flight_ids[k], core);
    foreach (lost_ids[k]) mark_reset(lost_ids[k], core);
  endfunction

  function automatic bit ring_request_blocked();
    if (open_ids.size() >= ring_open_limit || lost_ids.size() > 0) return 1'b1;
    foreach (open_ids[k])
      if (txn_solo[open_ids[k]] || txn_reset_time[open_ids[k]] >= 0.0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ring_can_send(int id, longint next_edge, real edge_time);
    if (txn_not_before[id] > edge_time) return 1'b0;
    case (txn_type[id])
      TXN_RAW: return 1'b1;
      TXN_SPARE: return open_ids.size() == 0 && lost_ids.size() == 0 && next_edge > ring_slot_hold_to;
      default: begin
        if (!txn_bypass[id] && (edge_time < ring_hold_until || edge_time < core_hold_until)) return 1'b0;
        if (txn_overtake[id]) return open_ids.size() < ring_open_limit && lost_ids.size() == 0;
        return !ring_request_blocked();
      end
    endcase
  endfunction

  function automatic void ring_drive(longint next_edge);
    real edge_time = ring_edge_time(next_edge);
    int index = int'(next_edge & 15);
    bit valid = 1'b0;
    logic [31:0] word = $urandom;
    int tag = -1;
    int id;
    bit slot_allowed = next_edge > ring_slot_hold_to || slots_in_reset;
    bit idle = ring_idle_percent > 0 && ($urandom % 100) < ring_idle_percent;

    if (!idle && slot_allowed && lost_ids.size() > 0) begin
      tag = lost_ids.pop_front();
    end else if (!idle && slot_allowed && open_ids.size() > 0 && txn_edge[open_ids[0]] + longint'(txn_gap[open_ids[0]]) <= next_edge) begin
      tag = open_ids.pop_front();
    end else if (!idle && tx_queue.size() > 0 && ring_can_send(tx_queue[0], next_edge, edge_time)) begin
      id = tx_queue.pop_front();
      txn_sent[id] = 1'b1;
      txn_edge[id] = next_edge;
      valid = 1'b1;
      word = txn_word[id];
      case (txn_type[id])
        TXN_RAW: txn_done[id] = 1'b1;
        TXN_SPARE: tag = id;
        default: begin
          txn_gap[id] = ring_slot_gap + ((ring_slot_spread > 0) ? int'($urandom % (ring_slot_spread + 1)) : 0);
          open_ids.push_back(id);
        end
      endcase
    end else if (!idle && ring_filler_percent > 0 && ($urandom % 100) < ring_filler_percent) begin
      valid = 1'b1;
      word = filler_word();
    end

    if (tag >= 0) begin
      valid = 1'b1;
      word = ring_word(0, NODE, 1'b0, int'(txn_word[tag][24:16]), 0);
      flight_ids.push_back(tag);
    end

    hist_valid[index] = valid;
    hist_word[index] = word;
    hist_tag[index] = tag;
    hist_time[index] = edge_time;
    ring_in_valid <= valid;
    ring_in_data <= word;
  endfunction

  function automatic void ring_lose(int id);
    if (flight_ids.size() == 0 || flight_ids[0] != id) fatal("ring master lost track of its slots");
    void'(flight_ids.pop_front());
    mark_reset(id, 1'b0);
    slots_lost++;
    if (lost_slot_retires) txn_done[id] = 1'b1;
    else lost_ids.push_back(id);
  endfunction

  function automatic void ring_response(int id, logic [31:0] word, real slot_time);
    logic [31:0] request = txn_word[id];
    int address = int'(request[24:16]);
    bit is_read = request[31:30] == 2'd2;
    bit accepted = word[25];
    logic [15:0] data = word[15:0];
    int expect_accept = txn_expect[id];
    reg_kind_t kind = reg_kind(address);
    bit hit = txn_core_hit[id] || txn_ring_hit[id];
    string name = $sformatf("%s %03h (request %08h, response %08h)",
                            txn_type[id] == TXN_SPARE ? "spare slot" : is_read ? "read" : "write",
                            address, request, word);

    if (flight_ids.size() == 0 || flight_ids[0] != id) fatal("ring master lost track of its slots");
    void'(flight_ids.pop_front());
    responses_checked++;

    if (word[31:30] != 2'd3 || word[29:26] != 4'(NODE) || word[24:16] != request[24:16])
      error($sformatf("bad response header for %s", name));

    // A slot on the first ring edge after a reset falls is answered as if there were no reset, one on the
    // second either way, and later ones are refused
    if (txn_reset_time[id] >= 0.0 && expect_accept != 0) begin
      int slot_edges = int'($floor((slot_time - txn_reset_time[id]) / RING_PERIOD)) + 1;
      if (slot_edges >= 3) expect_accept = 0;
      else if (slot_edges == 2) expect_accept = 2;
      responses_after_reset++;
    end
    if (expect_accept == 1 && !accepted) error($sformatf("%s not accepted", name));
    if (expect_accept == 0 && accepted) error($sformatf("%s accepted, expected not accepted", name));
    if ((!accepted || !is_read) && data != 16'h0) error($sformatf("%s carries data %04h", name, data));

    txn_done[id] = 1'b1;
    txn_accepted[id] = accepted;
    txn_data[id] = data;
    if (txn_type[id] == TXN_SPARE) return;

    if (!is_read) begin
      logic [15:0] value = request[15:0] & reg_mask(address);
      if (txn_core_hit[id]) return;
      if (kind == REG_RW) begin
        if (accepted) model_set(address, value);
        else if (txn_ring_hit[id]) model_add(address, value);
      end else if (kind == REG_W1C) begin
        if (accepted && !model_any[address])
          for (int k = 0; k < model_count[address]; k++) model_value[address][k] &= ~value;
        else if (!accepted && txn_ring_hit[id]) model_unknown(address);
      end
    end else if (accepted && !hit) begin
      if (!model_has(address, data))
        error($sformatf("%s returned %04h, expected%s", name, data, model_text(address)));
      model_set(address, data);
    end
  endfunction

  function automatic void ring_check_output(longint r);
    int index = int'((r - 1) & 15);
    int tag = hist_tag[index];
    bit lenient = r >= ring_slack_edge && r < ring_dead_from;

    if (r >= ring_dead_from && r <= ring_dead_to) begin
      if (ring_out_valid !== 1'b0) error("ring_out_valid high while the ring node is in reset");
      if (hist_valid[index] && tag >= 0) ring_lose(tag);
      return;
    end
    if (!hist_valid[index]) begin
      if (ring_out_valid !== 1'b0 && !lenient) error($sformatf("ring word %08h that was never sent", ring_out_data));
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      if (lenient) begin
        if (tag >= 0) ring_lose(tag);
      end else begin
        error($sformatf("ring word %08h lost", hist_word[index]));
        if (tag >= 0) ring_lose(tag);
      end
      return;
    end
    if (tag >= 0) ring_response(tag, ring_out_data, hist_time[index]);
    else if (ring_out_data !== hist_word[index])
      error($sformatf("ring word %08h came out as %08h", hist_word[index], ring_out_data));
  endfunction

  always @(negedge ring_clk) begin
    ring_check_output(ring_edge);
    ring_drive(ring_edge + 1);
  end

  function automatic bit ring_idle();
    return tx_queue.size() == 0 && open_ids.size() == 0 && flight_ids.size() == 0 && lost_ids.size() == 0;
  endfunction

  task automatic ring_wait_idle(real timeout_ns = 40000.0);
    real start = $realtime;
    while (!ring_idle()) begin
      if ($realtime - start > timeout_ns)
        fatal($sformatf("ring master stuck: %0d queued, %0d open, %0d in flight, %0d lost",
                        tx_queue.size(), open_ids.size(), flight_ids.size(), lost_ids.size()));
      ring_sync();
    end
    repeat (3) ring_sync();
  endtask

  task automatic ring_wait_done(int id);
    real start = $realtime;
    while (!txn_done[id]) begin
      if ($realtime - start > 40000.0) fatal($sformatf("request %08h never answered", txn_word[id]));
      ring_sync();
    end
  endtask

  task automatic read_register(int address, output logic [15:0] value, output bit accepted);
    int id = ring_read(address);
    ring_wait_done(id);
    value = txn_data[id];
    accepted = txn_accepted[id];
  endtask

  task automatic write_register(int address, int data, int expect_accept = -1);
    int id = ring_write(address, data, expect_accept);
    ring_wait_done(id);
  endtask

  task automatic check_register(int address, logic [15:0] value);
    int id;
    model_set(address, value);
    id = ring_read(address);
    ring_wait_done(id);
  endtask

  function automatic void queue_segment(int carrier, int segment, segment_t words, int skip_word, int commit_expect,
                                        output int ids[$]);
    ids.delete();
    ids.push_back(ring_write(ADDR_SEG_ADDR, (carrier << 6) | segment));
    foreach (words[k]) ids.push_back((k == skip_word) ? -1 : ring_write(ADDR_SEG_DATA + k, int'(words[k])));
    ids.push_back(ring_write(ADDR_SEG_COMMIT, 0, commit_expect));
  endfunction

  task automatic commit_segment(int carrier, int segment, segment_t words);
    int ids[$];
    queue_segment(carrier, segment, words, -1, 1, ids);
    ring_wait_done(ids[$]);
  endtask

  function automatic void random_traffic(int count);
    for (int k = 0; k < count; k++) begin
      int choice = $urandom % 100;
      int address = rw_list[$urandom % rw_list.size()];
      if (address >= ADDR_SEG_POINTER && address < ADDR_SEG_POINTER + 4) address = ADDR_FIFO_LEVEL;
      if (choice < 10) void'(ring_write(ADDR_ENABLE, $urandom | 1));
      else if (choice < 65) void'(ring_write(address, $urandom));
      else if (choice < 90) void'(ring_read(address));
      else if (choice < 95) void'(ring_read('h0a0 + $urandom % 'h160));
      else void'(ring_write(($urandom % 2) != 0 ? ADDR_ID : 'h007, $urandom));
    end
  endfunction

  task automatic read_back_all();
    for (int address = 0; address < 'h0a0; address++)
      if (reg_kind(address) != REG_W1C) void'(ring_read(address));
    touched.delete();
    ring_wait_idle();
  endtask

  task automatic read_back_touched(int extra);
    foreach (touched[k]) void'(ring_read(touched[k]));
    for (int k = 0; k < extra; k++) void'(ring_read(rw_list[$urandom % rw_list.size()]));
    void'(ring_read(ADDR_ENABLE));
    touched.delete();
    ring_wait_idle();
  endtask

  // Core-domain state

  adc_t adc_mode = ADC_IDLE;
  longint adc_resume_edge = NEVER;
  longint adc_last_valid [2] = '{-100, -100};
  longint adc_last_accept [2] = '{-100, -100};
  longint adc_accepted [2] = '{0, 0};
  int adc_spacing [2] = '{4, 4};
  int adc_dc_i [2] = '{0, 0};
  int adc_dc_q [2] = '{0, 0};
  bit adc_mirror = 1'b0;
  longint adc_plan [2][$];
  longint epoch_plan_edge[$];
  int epoch_plan_carrier[$];

  int stim_file = 0;
  bit stim_on = 1'b0;
  longint stim_words = 0;
  longint stim_start_edge = 0;
  longint stim_stop_edge = NEVER;
  bit lane_masked [2] = '{1'b0, 1'b0};

  bit transit_valid_history [8];
  logic [383:0] transit_data_history [8];
  longint transit_checked = 0;

  ready_t ready_mode [2] = '{READY_ON, READY_ON};
  int ready_percent [2] = '{100, 100};
  string ready_pattern [2] = '{"1", "1"};
  int ready_phase [2] = '{0, 0};
  bit drain_check [2] = '{1'b0, 1'b0};
  int drain_bubbles [2] = '{0, 0};
  bit stream_pending [2] = '{1'b0, 1'b0};
  logic [33:0] stream_held [2];
  logic [33:0] stream_taken [2];

  compare_t compare_mode [8];
  logic [31:0] expected [8][$];
  logic [31:0] observed [8][$];
  longint output_count [8];
  longint output_first_cycle [8];
  longint output_last_cycle [8];
  longint forbid_from [8];
  longint last_output_cycle = 0;

  // Resets

  longint core_quiet_from = NEVER;
  longint core_quiet_to = NEVER;
  longint core_first_edge = NEVER;
  longint core_release_cycle = 0;
  bit core_in_reset = 1'b0;
  bit ring_in_reset = 1'b0;

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_quiet_from = core_cycle + 3;
    core_quiet_to = NEVER;
    core_first_edge = NEVER;
    core_hold_until = FOREVER_NS;
    adc_resume_edge = NEVER;
    ring_mark_reset(1'b1);
    model_core_reset();
  endfunction

  function automatic void core_reset_release();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = core_cycle;
    core_quiet_to = core_cycle + 2;
    core_first_edge = core_cycle + 3;
    adc_resume_edge = core_cycle + 3;
    for (int n = 0; n < 2; n++) adc_last_accept[n] = -100;
    core_hold_until = core_edge_time(core_cycle + 3) + 4.0 * RING_PERIOD;
  endfunction

  function automatic void ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_slack_edge = ring_edge;
    ring_dead_from = ring_edge + 3;
    ring_dead_to = NEVER;
    ring_slot_hold_to = NEVER;
    ring_hold_until = FOREVER_NS;
    ring_mark_reset(1'b0);
    model_ring_reset();
  endfunction

  function automatic void ring_reset_release();
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_release_edge = ring_edge;
    ring_dead_to = ring_edge + 3;
    ring_slot_hold_to = ring_edge + 3;
    ring_hold_until = ring_edge_time(ring_edge + 3) - 0.1;
  endfunction

  task automatic pulse_reset(bit core, bit ring, real length_ns);
    while (near_edge($realtime) || near_edge($realtime + length_ns)) #0.013;
    if (core) core_reset_assert();
    if (ring) ring_reset_assert();
    #(length_ns);
    if (core) core_reset_release();
    if (ring) ring_reset_release();
  endtask

  // Core domain: ADC, epoch, transit and demodulator streams

  function automatic logic [383:0] random_bus();
    logic [383:0] value;
    for (int k = 0; k < 12; k++) value[32 * k +: 32] = $urandom;
    return value;
  endfunction

  function automatic void transit_step(longint j);
    int index = int'((j - 2) & 7);
    if (j >= 3) begin
      if (transit_out_valid !== transit_valid_history[index] || transit_out_data !== transit_data_history[index])
        error($sformatf("transit out %b/%h, expected %b/%h from edge %0d",
                        transit_out_valid, transit_out_data[63:0], transit_valid_history[index],
                        transit_data_history[index][63:0], j - 2));
      transit_checked++;
    end
    index = int'((j + 1) & 7);
    transit_valid_history[index] = ($urandom % 4) != 0;
    transit_data_history[index] = random_bus();
    transit_in_valid <= transit_valid_history[index];
    transit_in_data <= transit_data_history[index];
  endfunction

  function automatic void take_output(int lane, int carrier, logic [15:0] i, logic [15:0] q, longint cycle);
    int k = 4 * lane + carrier;
    logic [31:0] value = {i, q};
    output_count[k]++;
    if (output_count[k] == 101) output_first_cycle[k] = cycle;
    output_last_cycle[k] = cycle;
    last_output_cycle = cycle;
    if (cycle >= forbid_from[k])
      error($sformatf("lane %0d carrier %0d output %08h after the carrier was disabled", lane, carrier, value));
    case (compare_mode[k])
      CMP_STRICT: begin
        if (expected[k].size() == 0)
          error($sformatf("lane %0d carrier %0d extra output %08h (output %0d)", lane, carrier, value, output_count[k]));
        else begin
          logic [31:0] want = expected[k].pop_front();
          if (want !== value)
            error($sformatf("lane %0d carrier %0d output %0d is %04h %04h, expected %04h %04h",
                            lane, carrier, output_count[k], i, q, want[31:16], want[15:0]));
        end
      end
      CMP_RECORD: observed[k].push_back(value);
      CMP_RESTART: begin
        if (expected[k].size() == 0) observed[k].push_back(value);
        else begin
          logic [31:0] want = expected[k].pop_front();
          if (want !== value)
            error($sformatf("lane %0d carrier %0d old-run output %0d is %04h %04h, expected %04h %04h",
                            lane, carrier, output_count[k], i, q, want[31:16], want[15:0]));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void stream_step(int lane, longint j);
    logic valid = (lane != 0) ? dem1_valid : dem0_valid;
    logic [33:0] shown = (lane != 0) ? {dem1_carrier, dem1_i, dem1_q} : {dem0_carrier, dem0_i, dem0_q};
    bit quiet = j >= core_quiet_from && j <= core_quiet_to;
    bit slack = j >= core_quiet_from - 2 && j < core_quiet_from;
    bit ready;

    if (quiet && valid !== 1'b0) error($sformatf("dem%0d_valid high while the core is in reset", lane));
    if (!quiet && !slack && j >= 3) begin
      if (valid !== 1'b0 && valid !== 1'b1) error($sformatf("dem%0d_valid unknown", lane));
      if (stream_pending[lane] && (valid !== 1'b1 || shown !== stream_held[lane]))
        error($sformatf("dem%0d sample %h withdrawn or changed before it was taken", lane, stream_held[lane]));
    end

    case (ready_mode[lane])
      READY_ON: ready = 1'b1;
      READY_OFF: ready = 1'b0;
      READY_PATTERN: begin
        ready = ready_pattern[lane][ready_phase[lane] % ready_pattern[lane].len()] == "1";
        ready_phase[lane]++;
      end
      default: ready = ($urandom % 100) < ready_percent[lane];
    endcase
    if (lane != 0) dem1_ready <= ready;
    else dem0_ready <= ready;

    if (drain_check[lane] && ready && valid !== 1'b1) drain_bubbles[lane]++;

    if (!quiet && !slack && j >= 3 && valid === 1'b1 && ready) begin
      take_output(lane, int'(shown[33:32]), shown[31:16], shown[15:0], j + 1);
      stream_taken[lane] = shown;
    end
    stream_pending[lane] = !quiet && !slack && valid === 1'b1 && !ready;
    stream_held[lane] = shown;
  endfunction

  function automatic void input_step(longint e);
    logic [63:0] word = '0;
    bit valid [2];
    logic [11:0] sample_i [2];
    logic [11:0] sample_q [2];
    bit strobe = 1'b0;
    logic [1:0] strobe_carrier = 2'(e);

    if (stim_on) begin
      if ($fscanf(stim_file, "%h\n", word) != 1) begin
        stim_on = 1'b0;
        word = '0;
      end else stim_words++;
    end

    for (int n = 0; n < 2; n++) begin
      valid[n] = 1'b0;
      sample_i[n] = 12'($urandom);
      sample_q[n] = 12'($urandom);
      while (adc_plan[n].size() > 0 && adc_plan[n][0] < e) void'(adc_plan[n].pop_front());
      if (stim_on) begin
        valid[n] = (n != 0) ? word[49] : word[24];
        sample_i[n] = (n != 0) ? word[48:37] : word[23:12];
        sample_q[n] = (n != 0) ? word[36:25] : word[11:0];
        if (!lane_masked[n] && e > stim_stop_edge && adc_accepted[n] % 8 == 0) lane_masked[n] = 1'b1;
        if (lane_masked[n]) valid[n] = 1'b0;
      end else if (adc_plan[n].size() > 0 && adc_plan[n][0] == e) begin
        void'(adc_plan[n].pop_front());
        valid[n] = 1'b1;
      end else if (adc_mode != ADC_IDLE && e >= adc_resume_edge && e - adc_last_valid[n] >= adc_spacing[n]) begin
        valid[n] = 1'b1;
        adc_spacing[n] = 4 + (($urandom % 4) == 0);
      end
      if (!stim_on && adc_mode == ADC_DC) begin
        sample_i[n] = 12'(adc_dc_i[n]);
        sample_q[n] = 12'(adc_dc_q[n]);
      end
      if (n == 1 && adc_mirror) begin
        valid[1] = valid[0];
        sample_i[1] = sample_i[0];
        sample_q[1] = sample_q[0];
      end
      if (valid[n]) begin
        adc_last_valid[n] = e;
        if (e >= core_first_edge && e - adc_last_accept[n] >= 4) begin
          adc_accepted[n]++;
          adc_last_accept[n] = e;
        end
      end
    end
    if (stim_on && lane_masked[0] && lane_masked[1]) stim_on = 1'b0;

    if (stim_on) begin
      strobe = word[52];
      strobe_carrier = word[51:50];
    end else begin
      while (epoch_plan_edge.size() > 0 && epoch_plan_edge[0] < e) begin
        void'(epoch_plan_edge.pop_front());
        void'(epoch_plan_carrier.pop_front());
      end
      if (epoch_plan_edge.size() > 0 && epoch_plan_edge[0] == e) begin
        void'(epoch_plan_edge.pop_front());
        strobe = 1'b1;
        strobe_carrier = 2'(epoch_plan_carrier.pop_front());
      end
    end

    adc0_valid <= valid[0];
    adc0_i <= sample_i[0];
    adc0_q <= sample_q[0];
    adc1_valid <= valid[1];
    adc1_i <= sample_i[1];
    adc1_q <= sample_q[1];
    epoch_strobe <= strobe;
    epoch_carrier <= strobe_carrier;
  endfunction

  always @(negedge core_clk) begin
    transit_step(core_cycle);
    stream_step(0, core_cycle);
    stream_step(1, core_cycle);
    input_step(core_cycle + 1);
  end

  function automatic void plan_epoch(longint cycle, int carrier);
    epoch_plan_edge.push_back(cycle);
    epoch_plan_carrier.push_back(carrier);
  endfunction

  // Vector files

  longint info_outputs = 0;
  longint info_cycles = 0;
  int cfg_enable = 0;
  longint enable_cycle[$];
  int enable_mask[$];
  longint enable_limit[$];
  longint restart_ready[$];
  longint restart_cycle[$];
  int restart_mask[$];
  longint restart_limit[$];
  logic [31:0] start_runs [longint][$];
  int restart_index[$];
  longint restart_first[$];
  longint restart_last[$];
  longint stim_accept_base [2];

  task automatic read_info(string name);
    int file = $fopen({VECTOR_DIR, name, ".info"}, "r");
    string line;
    string key;
    longint value;
    if (file == 0) fatal($sformatf("cannot open %s%s.info", VECTOR_DIR, name));
    info_outputs = -1;
    info_cycles = -1;
    enable_cycle.delete();
    enable_mask.delete();
    enable_limit.delete();
    restart_ready.delete();
    restart_cycle.delete();
    restart_mask.delete();
    restart_limit.delete();
    while ($fgets(line, file) > 0) begin
      longint mask;
      longint limit;
      longint cycle;
      if ($sscanf(line, "%s %h", key, value) != 2) continue;
      if (key == "outputs") info_outputs = value;
      if (key == "cycles") info_cycles = value;
      if (key == "enable") begin
        if ($sscanf(line, "%s %h %h %h", key, value, mask, limit) != 4) fatal($sformatf("%s.info: bad line '%s'", name, line));
        enable_cycle.push_back(value);
        enable_mask.push_back(int'(mask));
        enable_limit.push_back(limit);
      end
      if (key == "restart") begin
        if ($sscanf(line, "%s %h %h %h %h", key, value, cycle, mask, limit) != 5) fatal($sformatf("%s.info: bad line '%s'", name, line));
        restart_ready.push_back(value);
        restart_cycle.push_back(cycle);
        restart_mask.push_back(int'(mask));
        restart_limit.push_back(limit);
      end
    end
    $fclose(file);
    if (info_outputs < 0 || info_cycles < 0) fatal($sformatf("%s.info lacks outputs or cycles", name));
  endtask

  task automatic send_cfg(string name);
    int file = $fopen({VECTOR_DIR, name, ".cfg"}, "r");
    int address;
    int data;
    int count = 0;
    if (file == 0) fatal($sformatf("cannot open %s%s.cfg", VECTOR_DIR, name));
    while ($fscanf(file, "%h %h\n", address, data) == 2) begin
      void'(ring_write(address, data, 1));
      if (address == ADDR_ENABLE) cfg_enable = data;
      count++;
      if (tx_queue.size() > 64) ring_sync();
    end
    $fclose(file);
    ring_wait_idle(count * 20.0 + 20000.0);
    touched.delete();
    $display("%s.cfg: %0d writes", name, count);
  endtask

  task automatic load_expected(string name, compare_t lane0_mode, compare_t lane1_mode);
    int file = $fopen({VECTOR_DIR, name, ".exp"}, "r");
    int lane;
    int carrier;
    logic [15:0] i;
    logic [15:0] q;
    longint count = 0;
    if (file == 0) fatal($sformatf("cannot open %s%s.exp", VECTOR_DIR, name));
    for (int k = 0; k < 8; k++) begin
      expected[k].delete();
      observed[k].delete();
      output_count[k] = 0;
      compare_mode[k] = k < 4 ? lane0_mode : lane1_mode;
    end
    while ($fscanf(file, "%h %h %h %h\n", lane, carrier, i, q) == 4) begin
      if (lane > 1 || carrier > 3) fatal($sformatf("%s.exp line %0d is malformed", name, count + 1));
      expected[4 * lane + carrier].push_back({i, q});
      count++;
    end
    $fclose(file);
    if (count != info_outputs)
      error($sformatf("%s.exp has %0d lines, %s.info says %0d", name, count, name, info_outputs));
  endtask

  // Outputs of a restarted carrier for each lane sample at which its new run may begin, keyed by sample,
  // lane and carrier
  task automatic load_starts(string name);
    int file;
    longint start;
    int lane;
    int carrier;
    logic [15:0] i;
    logic [15:0] q;
    start_runs.delete();
    restart_index.delete();
    restart_first.delete();
    restart_last.delete();
    if (restart_cycle.size() == 0) return;
    file = $fopen({VECTOR_DIR, name, ".starts"}, "r");
    if (file == 0) fatal($sformatf("cannot open %s%s.starts", VECTOR_DIR, name));
    while ($fscanf(file, "%h %h %h %h %h\n", start, lane, carrier, i, q) == 5) begin
      if (lane > 1 || carrier > 3) fatal($sformatf("%s.starts is malformed", name));
      start_runs[8 * start + 4 * lane + carrier].push_back({i, q});
    end
    $fclose(file);
    if (start_runs.num() == 0) fatal($sformatf("%s.starts holds no run", name));
  endtask

  task automatic start_stim(string name);
    stim_file = $fopen({VECTOR_DIR, name, ".stim"}, "r");
    if (stim_file == 0) fatal($sformatf("cannot open %s%s.stim", VECTOR_DIR, name));
    stim_words = 0;
    lane_masked[0] = 1'b0;
    lane_masked[1] = 1'b0;
    core_sync();
    stim_start_edge = core_cycle + 1;
    for (int n = 0; n < 2; n++) stim_accept_base[n] = adc_accepted[n];
    stim_on = 1'b1;
  endtask

  task automatic wait_stim_done();
    while (stim_on) core_sync();
    $fclose(stim_file);
    stim_file = 0;
  endtask

  task automatic wait_stim_cycle(longint cycle);
    while (stim_on && core_cycle - stim_start_edge < cycle) core_sync();
  endtask

  function automatic longint pending_outputs();
    longint total = 0;
    for (int k = 0; k < 8; k++) if (compare_mode[k] == CMP_STRICT || compare_mode[k] == CMP_RESTART) total += expected[k].size();
    return total;
  endfunction

  task automatic wait_outputs(int quiet_cycles);
    while (pending_outputs() > 0) begin
      if (core_cycle - last_output_cycle > quiet_cycles && core_cycle - stim_start_edge - stim_words > quiet_cycles) begin
        for (int k = 0; k < 8; k++)
          if (expected[k].size() > 0)
            error($sformatf("lane %0d carrier %0d: %0d outputs missing after %0d", k / 4, k % 4,
                            expected[k].size(), output_count[k]));
        return;
      end
      core_sync();
    end
  endtask

  // Common start

  task automatic start_common();
    logic [15:0] value;
    bit accepted;

    repeat (10) ring_sync();
    ring_reset_release();
    core_sync();
    core_reset_release();
    adc_resume_edge = NEVER;
    repeat (6) ring_sync();

    read_register(ADDR_CONFIG, value, accepted);
    if (!accepted || !(value == 23 || value == 27 || value == 31))
      fatal($sformatf("CONFIG reads %04h (accepted %0d), HB1_TAPS must be 23, 27 or 31", value, accepted));
    hb1_taps = int'(value);
    hb1_pairs = (hb1_taps + 1) / 4;
    build_tables();
    model_core_reset();
    void'(ring_read(ADDR_ID));
    ring_wait_idle();
  endtask

  task automatic run_vectors(string name);
    real stim_time;
    start_common();
    read_info(name);
    send_cfg(name);
    load_expected(name, CMP_STRICT, CMP_STRICT);
    load_starts(name);
    stim_time = (info_cycles + 20000) * core_period;
    deadline = $realtime + stim_time + 20000.0;
    start_stim(name);

    // Enable changes fall in ADC pauses, and each must be in force before the pause ends
    while (enable_cycle.size() > 0 || restart_cycle.size() > 0) begin
      if (restart_cycle.size() > 0 && (enable_cycle.size() == 0 || restart_ready[0] < enable_cycle[0])) begin
        quick_restart(name);
        continue;
      end
      wait_stim_cycle(enable_cycle[0]);
      write_register(ADDR_ENABLE, enable_mask[0]);
      if (core_cycle - stim_start_edge >= enable_limit[0])
        fatal($sformatf("%s: ENABLE write %02h answered at stim cycle %0d, after the pause", name, enable_mask[0],
                        core_cycle - stim_start_edge));
      void'(enable_cycle.pop_front());
      void'(enable_mask.pop_front());
      void'(enable_limit.pop_front());
    end

    wait_stim_done();
    if (stim_words != info_cycles)
      error($sformatf("%s.stim has %0d words, %s.info says %0d", name, stim_words, name, info_cycles));
    wait_outputs(4000);
    core_wait(400);
    foreach (restart_index[k]) check_restart(restart_index[k], restart_first[k], restart_last[k]);
  endtask

  function automatic longint lane_sample_count(int lane);
    return adc_accepted[lane] - stim_accept_base[lane];
  endfunction

  // A stop and a quick restart while the streams are stalled. Every carrier whose bit is clear in the mask is
  // stopped and started again by two ENABLE writes on consecutive ring edges. Its old run must end with the
  // sample shown on its stream, if any, and its new run must follow bit for bit, from a lane sample between
  // the second write's request and two edges after its answer.
  task automatic quick_restart(string name);
    longint ready_low = restart_ready.pop_front();
    longint cycle = restart_cycle.pop_front();
    int mask = restart_mask.pop_front();
    longint limit = restart_limit.pop_front();
    int shown [2];
    int ids [2];
    longint first [2];

    wait_stim_cycle(ready_low);
    for (int n = 0; n < 2; n++) ready_mode[n] = READY_OFF;
    wait_stim_cycle(cycle);
    core_wait($urandom % 32);

    for (int n = 0; n < 2; n++) begin
      shown[n] = int'((n != 0) ? dem1_carrier : dem0_carrier);
      if (((n != 0) ? dem1_valid : dem0_valid) !== 1'b1) begin
        error($sformatf("%s: dem%0d shows no sample at the restart", name, n));
        shown[n] = -1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if ((mask >> k) & 1) continue;
      if (expected[k].size() != 1)
        error($sformatf("%s: lane %0d carrier %0d has %0d old-run outputs left at the restart, expected 1", name,
                        k / 4, k % 4, expected[k].size()));
      else if (shown[k / 4] != k % 4) void'(expected[k].pop_front());
      compare_mode[k] = CMP_RESTART;
      observed[k].delete();
    end

    ids[0] = ring_write(ADDR_ENABLE, mask);
    ids[1] = ring_write(ADDR_ENABLE, 'hff);
    while (!txn_sent[ids[1]]) core_sync();
    for (int n = 0; n < 2; n++) first[n] = lane_sample_count(n) > 0 ? lane_sample_count(n) - 1 : 0;
    ring_wait_done(ids[1]);
    if (!txn_done[ids[0]] || core_cycle - stim_start_edge >= limit)
      fatal($sformatf("%s: ENABLE writes %02h and ff answered at stim cycle %0d, after %0d", name, mask,
                      core_cycle - stim_start_edge, limit));
    core_wait(3);
    for (int k = 0; k < 8; k++) begin
      if ((mask >> k) & 1) continue;
      restart_index.push_back(k);
      restart_first.push_back(first[k / 4]);
      restart_last.push_back(lane_sample_count(k / 4));
    end
    $display("%s: ENABLE %02h then ff, shown carriers %0d and %0d", name, mask, shown[0], shown[1]);

    core_wait(50 + $urandom % 251);
    for (int n = 0; n < 2; n++) ready_mode[n] = READY_ON;
  endtask

  function automatic void check_restart(int k, longint first, longint last);
    longint best = -1;
    int best_length = -1;
    for (longint start = first; start <= last; start++) begin
      longint key = 8 * start + k;
      int length = 0;
      if (!start_runs.exists(key)) begin
        error($sformatf("lane %0d carrier %0d: no run listed from lane sample %0d", k / 4, k % 4, start));
        return;
      end
      while (length < observed[k].size() && length < start_runs[key].size() && observed[k][length] == start_runs[key][length])
        length++;
      if (length == observed[k].size() && length == start_runs[key].size()) begin
        $display("lane %0d carrier %0d: %0d outputs after the restart, the run from lane sample %0d", k / 4, k % 4,
                 length, start);
        return;
      end
      if (length > best_length) begin
        best = start;
        best_length = length;
      end
    end
    if (best_length == 0 && observed[k].size() > 0)
      error($sformatf("lane %0d carrier %0d: its first output after the restart is %08h, which no run from lane samples %0d to %0d gives (the run from %0d starts with %08h)",
                      k / 4, k % 4, observed[k][0], first, last, first, start_runs[8 * first + k][0]));
    else if (best_length < observed[k].size() && best_length < start_runs[8 * best + k].size())
      error($sformatf("lane %0d carrier %0d: no run from lane samples %0d to %0d gives its %0d outputs after the restart. The closest, from %0d, differs at output %0d: %08h, expected %08h",
                      k / 4, k % 4, first, last, observed[k].size(), best, best_length, observed[k][best_length],
                      start_runs[8 * best + k][best_length]));
    else
      error($sformatf("lane %0d carrier %0d: %0d outputs after the restart, the run from lane sample %0d gives %0d",
                      k / 4, k % 4, observed[k].size(), best, start_runs[8 * best + k].size()));
  endfunction

  // Tests

  task automatic test_workload();
    real slowest = 1.0e9;
    int slowest_index = -1;
    run_vectors("workload");
    for (int k = 0; k < 8; k++) begin
      real rate;
      if (output_count[k] < 1101) begin
        error($sformatf("lane %0d carrier %0d gave %0d outputs, the rate needs 1,100", k / 4, k % 4, output_count[k]));
        continue;
      end
      rate = (output_count[k] - 101) * 1000.0 / ((output_last_cycle[k] - output_first_cycle[k]) * core_period);
      $display("lane %0d carrier %0d: %0d outputs, %0.3f Msps", k / 4, k % 4, output_count[k], rate);
      if (rate < slowest) begin
        slowest = rate;
        slowest_index = k;
      end
    end
    if (slowest_index >= 0) $display("FIGURE carrier_msps %0.2f", slowest);
  endtask

  task automatic test_drift();
    run_vectors("drift");
    check_register(ADDR_STATUS2, 16'h0000);
  endtask

  // Stream 0 is stalled until every buffer of lane 0 overflows. The data is the workload case, so lane 0 must
  // deliver the expected sequence with one gap per carrier, and lane 1 must stay bit-exact through its own short stalls.
  task automatic test_backpressure();
    longint stall_start = 6000;
    longint stall_cycles = 7000;
    longint before_stall [4];
    logic [15:0] overflowed = '0;

    start_common();
    read_info("workload");
    send_cfg("workload");
    load_expected("workload", CMP_RECORD, CMP_STRICT);
    if (info_cycles < stall_start + stall_cycles + 4000)
      fatal($sformatf("workload case has %0d cycles, the stall needs %0d", info_cycles, stall_start + stall_cycles + 4000));
    deadline = $realtime + (info_cycles + 30000) * core_period + 20000.0;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 60;
    start_stim("workload");

    wait_stim_cycle(2000);
    ready_mode[1] = READY_OFF;
    core_wait(300);
    ready_mode[1] = READY_RANDOM;

    wait_stim_cycle(stall_start);
    for (int c = 0; c < 4; c++) before_stall[c] = output_count[c];
    ready_mode[0] = READY_OFF;
    wait_stim_cycle(stall_start + stall_cycles);
    ready_mode[0] = READY_ON;

    wait_stim_done();
    wait_outputs(4000);
    core_wait(2000);

    for (int c = 0; c < 4; c++) begin
      int total = expected[c].size();
      int seen = observed[c].size();
      int prefix = 0;
      int gap;
      while (prefix < seen && prefix < total && observed[c][prefix] == expected[c][prefix]) prefix++;
      gap = total - seen;
      if (prefix == seen) begin
        if (gap != 0) error($sformatf("lane 0 carrier %0d delivered %0d of %0d outputs and stopped", c, seen, total));
        continue;
      end
      if (gap <= 0) begin
        error($sformatf("lane 0 carrier %0d output %0d is %08h, expected %08h", c, prefix, observed[c][prefix], expected[c][prefix]));
        continue;
      end
      for (int k = prefix; k < seen; k++)
        if (observed[c][k] != expected[c][k + gap]) begin
          error($sformatf("lane 0 carrier %0d: after a gap of %0d at output %0d, output %0d is %08h, expected %08h",
                          c, gap, prefix, k, observed[c][k], expected[c][k + gap]));
          break;
        end
      if (prefix < before_stall[c] + 128)
        error($sformatf("lane 0 carrier %0d: gap after %0d outputs, but %0d were delivered before the stall and 128 fit the buffer",
                        c, prefix, before_stall[c]));
      $display("lane 0 carrier %0d: %0d outputs, gap of %0d after output %0d", c, seen, gap, prefix);
      overflowed[c] = 1'b1;
    end
    if (overflowed == 0) error("the stall overflowed no output buffer");
    check_register(ADDR_STATUS1, overflowed);
    write_register(ADDR_STATUS1, 16'hffff);
    check_register(ADDR_STATUS1, 16'h0000);
  endtask

  task automatic test_ring();
    segment_t zeros = '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    logic [31:0] foreign[$];
    longint cycle;

    deadline = 150000.0;
    start_common();
    ring_filler_percent = 25;
    ring_idle_percent = 5;
    ring_slot_spread = 4;

    // Reset values
    for (int address = 0; address < 512; address++) void'(ring_read(address));
    ring_wait_idle();

    // Foreign words of every node and kind
    for (int node = 0; node < 16; node++)
      for (int kind = 0; kind < 4; kind++)
        if (node != NODE || kind == 3) foreign.push_back(ring_word(kind, node, 1'($urandom), $urandom, $urandom));
    foreach (foreign[k]) void'(ring_raw(foreign[k]));
    void'(ring_spare_slot(ADDR_ENABLE));
    void'(ring_spare_slot('h1ff));
    ring_wait_idle();

    // Segment pointers advance on strobes and wrap
    commit_segment(3, 63, zeros);
    commit_segment(1, 5, zeros);
    commit_segment(1, 6, zeros);
    void'(ring_write(ADDR_SEG_POINTER + 3, 63));
    void'(ring_write(ADDR_SEG_POINTER + 1, 5));
    ring_wait_idle();
    cycle = core_cycle + 10;
    plan_epoch(cycle, 3);
    plan_epoch(cycle + 20, 1);
    plan_epoch(cycle + 21, 1);
    core_wait(40);
    check_register(ADDR_SEG_POINTER + 3, 16'd0);
    check_register(ADDR_SEG_POINTER + 1, 16'd7);

    // Sticky status and write-one-to-clear
    cycle = core_cycle + 10;
    for (int n = 0; n < 2; n++) begin
      adc_plan[n].push_back(cycle);
      adc_plan[n].push_back(cycle + 2);
    end
    write_register(ADDR_SEG_COMMIT, 0, 0);
    core_wait(20);
    check_register(ADDR_STATUS0, 16'h0007);
    write_register(ADDR_STATUS0, 16'h0001);
    void'(ring_read(ADDR_STATUS0));
    write_register(ADDR_STATUS0, 16'hfffe);
    void'(ring_read(ADDR_STATUS0));
    void'(ring_write(ADDR_STATUS1, 16'hffff));
    void'(ring_write(ADDR_STATUS2, 16'hffff));
    void'(ring_read(ADDR_STATUS1));
    void'(ring_read(ADDR_STATUS2));
    ring_wait_idle();

    // Every address written with 32 requests open, then read back
    ring_slot_gap = 40;
    ring_filler_percent = 0;
    ring_idle_percent = 0;
    for (int address = 0; address < 512; address++)
      if (address != ADDR_SEG_COMMIT && reg_kind(address) != REG_W1C) void'(ring_write(address, $urandom));
    ring_wait_idle();
    ring_slot_gap = 8;
    ring_slot_spread = 0;
    for (int address = 0; address < 512; address++) void'(ring_read(address));
    ring_wait_idle();

    // Mixed traffic at the closest slot spacing
    ring_filler_percent = 30;
    random_traffic(300);
    ring_wait_idle();
    read_back_all();
  endtask

  // One reset in mid-traffic. With requests in flight, the reset must answer them as not accepted. Without them,
  // a ring request goes out on the first ring edge after the reset ends.
  task automatic reset_scenario(bit core, bit ring, real length_ns, bit in_flight, int carrier, bit pattern_late);
    longint c;
    int address;
    int id;

    void'(ring_write(ADDR_ENABLE, $urandom | 1));
    random_traffic(30);
    adc_mode = ADC_RANDOM;
    repeat (120) ring_sync();
    if (in_flight) begin
      random_traffic(12);
      while (open_ids.size() + flight_ids.size() < 3) ring_sync();
    end else begin
      ring_wait_idle();
      repeat (2) ring_sync();
    end
    #(($urandom % 5000) / 1000.0);
    pulse_reset(core, ring, length_ns);

    if (core) begin
      c = core_release_cycle;
      for (int n = 0; n < 2; n++) begin
        adc_plan[n].push_back(pattern_late ? c + 3 : c + 2);
        adc_plan[n].push_back(pattern_late ? c + 4 : c + 3);
      end
      plan_epoch(c + 2, carrier);
      plan_epoch(c + 3, carrier);
      adc_resume_edge = c + 9;
    end

    if (!in_flight) begin
      address = rw_list[$urandom % rw_list.size()];
      if (address >= ADDR_SEG_DATA && address <= ADDR_SEG_POINTER + 3) address = ADDR_INIT_LANE;
      id = ring_write(address, $urandom);
      txn_bypass[id] = 1'b1;
      txn_solo[id] = 1'b1;
      // Only the ring node's own release is timed by the interface; after a core reset the ring half of the
      // crossing leaves reset after an unstated delay, so there we check that the answer agrees with the read-back.
      if (ring && !core) txn_not_before[id] = ring_edge_time(ring_release_edge + 3) - 0.1;
      else begin
        txn_expect[id] = 2;
        txn_not_before[id] = core ? core_edge_time(c + 3) : ring_edge_time(ring_release_edge + 3) - 0.1;
      end
    end

    ring_wait_idle();
    core_wait(20);
    if (core) begin
      check_register(ADDR_STATUS0, pattern_late ? 16'h0003 : 16'h0000);
      check_register(ADDR_SEG_POINTER + carrier, 16'd1);
    end
    read_back_touched(8);
    model_status_unknown();
  endtask

  // A single request in flight, with a minimum-length reset asserted on ring cycle k after it.
  task automatic crossing_case(bit core, int k);
    int address = ADDR_INIT_CARRIER + 16 * ($urandom % 4) + $urandom % 10;
    int id;

    ring_wait_idle();
    id = (k % 2) ? ring_read(address) : ring_write(address, $urandom);
    while (!txn_sent[id]) ring_sync();
    while (ring_edge < txn_edge[id] + k) ring_sync();
    pulse_reset(core, !core, 40.0);
    ring_wait_idle();
    void'(ring_read(address));
    ring_wait_idle();
  endtask

  // A read of INIT_FREQ word 0 of carrier 0 whose slot comes 160 ring edges later, a reset about five ring
  // edges after it, and a second request 80 core cycles after the release that is sent before that slot.
  // Each slot must still take its own request, so the read is not accepted and the second request is
  // answered as usual. With during set, a read of ID is also sent in the middle of a longer core reset, and
  // must be refused. With slot_lost the first read's slot comes in the middle of a longer ring reset and is
  // lost, which retires the read. With both resets the record is cleared, so the master sends the old slot first.
  task automatic overtaken_request(bit core, bit ring, bit second_write, bit slot_lost, bit during);
    logic [15:0] value = 16'h1000 + 16'($urandom % 'h1000);
    int delay = 4 + $urandom % 2;
    real length_ns = (slot_lost || during) ? 60.0 : 40.0;
    int first;
    int middle = -1;
    int second;

    ring_wait_idle();
    write_register(ADDR_INIT_CARRIER, value);
    ring_wait_idle();
    first = ring_read(ADDR_INIT_CARRIER);
    while (!txn_sent[first]) ring_sync();
    txn_gap[first] = slot_lost ? 11 : 160;
    while (ring_edge < txn_edge[first] + delay) ring_sync();
    #(($urandom % 5000) / 1000.0);
    slots_in_reset = slot_lost;
    lost_slot_retires = slot_lost;
    if (during) begin
      fork
        pulse_reset(core, ring, length_ns);
        begin
          #(length_ns / 2.0 - RING_PERIOD);
          middle = ring_read(ADDR_ID);
          txn_bypass[middle] = 1'b1;
          txn_overtake[middle] = 1'b1;
          while (!txn_sent[middle]) ring_sync();
          mark_reset(middle, 1'b1);
        end
      join
    end else pulse_reset(core, ring, length_ns);
    core_wait(80);
    if (slot_lost && !txn_done[first]) error("the read's slot was not lost in the ring reset");
    slots_in_reset = 1'b0;
    lost_slot_retires = 1'b0;

    value = 16'h2000 + 16'($urandom % 'h1000);
    second = second_write ? ring_write(ADDR_INIT_CARRIER, value) : ring_read(ADDR_ID);
    txn_overtake[second] = !(core && ring);
    ring_wait_idle();
    if (txn_overtake[second] && !slot_lost && txn_edge[second] + 8 > txn_edge[first] + 160)
      fatal("the second request went out after the first one's slot");
    if (second_write) check_register(ADDR_INIT_CARRIER, value);
    void'(ring_read(ADDR_ID));
    ring_wait_idle();
    $display("reset answers: core %0d ring %0d, slot %s, during %0d, second a %s: answers %0d/%04h and %0d/%04h", core,
             ring, slot_lost ? "lost" : "late", during, second_write ? "write" : "read", txn_accepted[first],
             txn_data[first], txn_accepted[second], txn_data[second]);
  endtask

  // Reads of ID, CONFIG and HB1_COEF pair 0 sent on the first, second and third ring edges after a reset
  // rises. The first is refused, the second may go either way, and the third is answered from its own
  // register, so a refused request that still took an answer shows up as a wrong value.
  task automatic release_requests(bit core, bit ring);
    int addresses[3] = '{ADDR_ID, ADDR_CONFIG, ADDR_HB1_COEF};
    int ids[3];
    real release_time;
    longint first_edge;

    ring_wait_idle();
    while (near_edge($realtime) || near_edge($realtime + 40.0)) #0.013;
    release_time = $realtime + 40.0;
    first_edge = longint'($floor((release_time - ring_phase) / RING_PERIOD)) + 2;
    foreach (ids[k]) begin
      ids[k] = ring_read(addresses[k]);
      txn_bypass[ids[k]] = k < 2;
      if (k < 2) txn_not_before[ids[k]] = ring_edge_time(first_edge + k) - 0.1;
    end
    txn_expect[ids[0]] = 0;
    txn_expect[ids[1]] = 2;
    pulse_reset(core, ring, 40.0);
    ring_wait_idle();
    for (int k = 0; k < 2; k++)
      if (txn_edge[ids[k]] != first_edge + k)
        fatal($sformatf("release request %0d went out on ring edge %0d, not %0d", k, txn_edge[ids[k]], first_edge + k));
    $display("release requests: core %0d ring %0d: answers %0d, %0d, %0d", core, ring, txn_accepted[ids[0]],
             txn_accepted[ids[1]], txn_accepted[ids[2]]);
  endtask

  // 56 reads of INIT registers holding distinct values, sent back to back with their slots 120 edges later, so
  // that the request FIFO fills. A request that finds it full is refused along with every older one still open,
  // so the refused reads must come first and the others return their own values. With a reset of one domain
  // after the burst, the answers still due when it hits must not be taken by the read that follows.
  task automatic full_burst(bit core, bit ring);
    int addresses[$];
    int ids[$];
    int refused = 0;
    int after;

    ring_wait_idle();
    foreach (rw_list[k])
      if (rw_list[k] >= ADDR_INIT_CARRIER && addresses.size() < 56) addresses.push_back(rw_list[k]);
    foreach (addresses[k]) void'(ring_write(addresses[k], 16'h4000 + 16'(k * 'h101)));
    ring_wait_idle();

    ring_open_limit = 64;
    ring_slot_gap = 120;
    foreach (addresses[k]) begin
      ids.push_back(ring_read(addresses[k]));
      txn_expect[ids[k]] = 2;
    end
    while (!txn_sent[ids[$]]) ring_sync();
    if (core || ring) pulse_reset(core, ring, 40.0);
    ring_wait_idle();
    ring_open_limit = 32;
    ring_slot_gap = 8;
    after = ring_read(addresses[$]);
    ring_wait_idle();

    while (refused < ids.size() && !txn_accepted[ids[refused]]) refused++;
    for (int k = refused; k < ids.size(); k++)
      if (!txn_accepted[ids[k]]) error($sformatf("burst read %0d refused after read %0d was accepted", k, refused));
    if (refused == 0) error("56 open requests did not fill the request FIFO");
    $display("full burst: core %0d ring %0d: %0d of %0d refused, next read %0d/%04h", core, ring, refused, ids.size(),
             txn_accepted[after], txn_data[after]);
  endtask

  task automatic test_reset_answers();
    deadline = $realtime + 120000.0;
    start_common();
    for (int k = 0; k < 2; k++) begin
      overtaken_request(1, 0, 0, 0, 0);
      overtaken_request(0, 1, 0, 0, 0);
      overtaken_request(1, 0, 1, 0, 0);
      overtaken_request(0, 1, 1, 0, 0);
      overtaken_request(1, 0, 0, 0, 1);
      overtaken_request(0, 1, 0, 1, 0);
      overtaken_request(1, 1, 0, 0, 0);
      release_requests(k == 0, k == 1);
      full_burst(0, 0);
      full_burst(k == 0, k == 1);
    end
    release_requests(1, 1);
  endtask

  typedef struct {
    bit core;
    bit ring;
    real length_ns;
    bit in_flight;
    int carrier;
    bit pattern_late;
  } scenario_t;

  task automatic test_resets();
    scenario_t scenarios[$];
    int cut_cycles[$];
    segment_t zeros = '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};

    deadline = 250000.0;
    start_common();
    for (int c = 0; c < 4; c++) commit_segment(c, 0, zeros);

    // Random start
    adc_mode = ADC_RANDOM;
    adc_resume_edge = 0;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 70;
    ready_percent[1] = 50;
    ring_filler_percent = 20;
    ring_slot_spread = 3;
    random_traffic(150);
    ring_wait_idle();
    read_back_all();
    model_status_unknown();

    // Each reset alone, both, minimum length, with and without requests in flight
    scenarios = '{
      '{1, 0, 47.3, 1, 0, 0},
      '{0, 1, 52.0, 1, 0, 0},
      '{1, 1, 60.0, 1, 1, 1},
      '{1, 0, 40.0, 0, 1, 1},
      '{0, 1, 40.0, 0, 0, 0},
      '{1, 1, 40.0, 0, 2, 0},
      '{1, 0, 0.0, 1, 3, 1},
      '{0, 1, 0.0, 0, 0, 0},
      '{1, 0, 0.0, 0, 2, 0},
      '{1, 1, 0.0, 1, 3, 1}
    };
    foreach (scenarios[k]) begin
      real length_ns = scenarios[k].length_ns > 0.0 ? scenarios[k].length_ns : 40.0 + ($urandom % 400) / 10.0;
      reset_scenario(scenarios[k].core, scenarios[k].ring, length_ns, scenarios[k].in_flight, scenarios[k].carrier,
                     scenarios[k].pattern_late);
    end

    // Overlapping resets, the ring released first
    ring_sync();
    while (near_edge($realtime)) #0.013;
    core_reset_assert();
    repeat (3) ring_sync();
    pulse_reset(0, 1, 40.0);
    repeat (4) ring_sync();
    while (near_edge($realtime)) #0.013;
    core_reset_release();
    ring_wait_idle();
    read_back_touched(8);

    // A crossing transfer cut at each ring cycle
    adc_mode = ADC_RANDOM;
    ring_filler_percent = 10;
    ring_slot_spread = 0;
    for (int k = 0; k < 20; k++) cut_cycles.push_back(k);
    foreach (cut_cycles[k]) crossing_case(cut_cycles[k] % 2 == 0, cut_cycles[k] / 2);
    read_back_all();
  endtask

  // Carrier 0 of both lanes runs on a DC input, so its output settles to the mixer output at phase zero. The old
  // segment (all zero) keeps it there, while the rejected bursts carry a frequency that would turn it.
  function automatic int sine_entry(int k);
    return int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * (k + 0.5) / 1024.0) + 0.5));
  endfunction

  task automatic check_steady(int k, int from, int to, logic [31:0] steady);
    for (int n = from; n < to && n < observed[k].size(); n++)
      if (observed[k][n] != steady) begin
        error($sformatf("lane %0d carrier 0 output %0d is %08h, the old segment gives %08h", k / 4, n, observed[k][n], steady));
        return;
      end
  endtask

  task automatic check_turning(int k, int from, int to);
    int distinct = 0;
    for (int n = from + 1; n < to; n++) if (observed[k][n] != observed[k][n - 1]) distinct++;
    if (distinct < 8) error($sformatf("lane %0d carrier 0 did not turn after loading the new segment", k / 4));
  endtask

  task automatic test_segment();
    segment_t zeros = '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    segment_t turning = '{16'h0, 16'h0, 16'h0100, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    int ids[$];
    int sine = sine_entry(0);
    int cosine = sine_entry(255);
    logic [31:0] steady [2];
    int settled;

    deadline = 120000.0;
    start_common();
    ring_filler_percent = 15;
    commit_segment(0, 0, zeros);

    // Core reset in the middle of the burst
    queue_segment(0, 0, turning, -1, 0, ids);
    while (!txn_sent[ids[5]]) ring_sync();
    while (ring_edge < txn_edge[ids[5]]) ring_sync();
    pulse_reset(1, 0, 45.0);
    ring_wait_idle();
    check_register(ADDR_STATUS0, 16'h0004);
    for (int k = 0; k < 10; k++) void'(ring_read(ADDR_SEG_DATA + k));
    write_register(ADDR_STATUS0, 16'h0004);
    check_register(ADDR_STATUS0, 16'h0000);

    // Ring reset in the middle of the burst
    queue_segment(0, 0, turning, -1, 0, ids);
    while (!txn_sent[ids[5]]) ring_sync();
    while (ring_edge < txn_edge[ids[5]]) ring_sync();
    pulse_reset(0, 1, 45.0);
    ring_wait_idle();
    check_register(ADDR_STATUS0, 16'h0004);
    write_register(ADDR_STATUS0, 16'h0004);

    // A word missing
    queue_segment(0, 0, turning, 7, 0, ids);
    ring_wait_idle();
    check_register(ADDR_STATUS0, 16'h0004);
    write_register(ADDR_STATUS0, 16'h0004);
    check_register(ADDR_STATUS0, 16'h0000);

    // An epoch loads the old segment
    adc_dc_i[0] = 1000;
    adc_dc_q[0] = 0;
    adc_dc_i[1] = -700;
    adc_dc_q[1] = 300;
    for (int n = 0; n < 2; n++) begin
      int mixed_i = (adc_dc_i[n] * cosine + adc_dc_q[n] * sine + 4096) >>> 13;
      int mixed_q = (adc_dc_q[n] * cosine - adc_dc_i[n] * sine + 4096) >>> 13;
      steady[n] = {16'(mixed_i), 16'(mixed_q)};
    end
    for (int k = 0; k < 8; k++) begin
      compare_mode[k] = CMP_RECORD;
      observed[k].delete();
      output_count[k] = 0;
    end
    write_register(ADDR_ENABLE, 16'h0011);
    adc_mode = ADC_DC;
    adc_resume_edge = 0;
    while (observed[0].size() < 50 || observed[4].size() < 50) core_sync();
    plan_epoch(core_cycle + 3, 0);
    while (observed[0].size() < 100 || observed[4].size() < 100) core_sync();
    settled = 40;
    check_steady(0, settled, 100, steady[0]);
    check_steady(4, settled, 100, steady[1]);
    check_register(ADDR_SEG_POINTER, 16'd1);

    // A complete segment is loaded
    commit_segment(0, 1, turning);
    while (observed[0].size() < 110 || observed[4].size() < 110) core_sync();
    check_steady(0, settled, 110, steady[0]);
    check_steady(4, settled, 110, steady[1]);
    plan_epoch(core_cycle + 3, 0);
    while (observed[0].size() < 160 || observed[4].size() < 160) core_sync();
    check_turning(0, 120, 160);
    check_turning(4, 120, 160);
    check_register(ADDR_SEG_POINTER, 16'd2);
    for (int k = 0; k < 8; k++)
      if (k != 0 && k != 4 && output_count[k] != 0) error($sformatf("lane %0d carrier %0d is disabled but gave outputs", k / 4, k % 4));
  endtask

  // Phase one replays the workload while one carrier is switched off and on and another off. Phase two stops the
  // ADC, re-enables every carrier and replays the workload from its start, which must match it bit for bit.
  task automatic test_enable();
    int toggled = 6;
    int stopped = 1;
    longint count_at_enable;
    longint needed = 8;

    start_common();
    read_info("workload");
    deadline = $realtime + 40000.0 * core_period + 60000.0;
    send_cfg("workload");
    load_expected("workload", CMP_STRICT, CMP_STRICT);
    for (int k = 0; k < 8; k++) forbid_from[k] = NEVER;
    start_stim("workload");

    // A disable is in force before its answer crosses back, and the pipeline holds at most 40 cycles of work.
    wait_stim_cycle(2500);
    compare_mode[toggled] = CMP_NONE;
    write_register(ADDR_ENABLE, cfg_enable & ~(1 << toggled));
    forbid_from[toggled] = core_cycle + 40;

    wait_stim_cycle(3500);
    compare_mode[stopped] = CMP_NONE;
    write_register(ADDR_ENABLE, cfg_enable & ~(1 << toggled) & ~(1 << stopped));
    forbid_from[stopped] = core_cycle + 40;

    wait_stim_cycle(5000);
    forbid_from[toggled] = NEVER;
    count_at_enable = output_count[toggled];
    write_register(ADDR_ENABLE, cfg_enable & ~(1 << stopped));

    wait_stim_cycle(8000);
    stim_stop_edge = core_cycle;
    wait_stim_done();
    stim_stop_edge = NEVER;
    core_wait(800);
    if (output_count[toggled] <= count_at_enable)
      error($sformatf("lane %0d carrier %0d gave no output after it was enabled again", toggled / 4, toggled % 4));
    if (adc_accepted[0] % 8 != 0 || adc_accepted[1] % 8 != 0)
      fatal("lanes did not stop on a multiple of eight samples");

    // Zero history after a re-enable
    write_register(ADDR_ENABLE, 0);
    forbid_from[stopped] = NEVER;
    for (int c = 0; c < 4; c++) void'(ring_write(ADDR_SEG_POINTER + c, 0));
    ring_wait_idle();
    core_wait(100);
    send_cfg("workload");
    load_expected("workload", CMP_STRICT, CMP_STRICT);
    start_stim("workload");
    wait_stim_cycle(6000);
    stim_stop_edge = core_cycle;
    wait_stim_done();
    core_wait(800);
    for (int k = 0; k < 8; k++)
      if (((cfg_enable >> k) & 1) && output_count[k] < needed)
        error($sformatf("lane %0d carrier %0d gave %0d outputs after the restart", k / 4, k % 4, output_count[k]));
  endtask

  // The restarts land at random points of the resampler's output cadence, so the case runs three times
  task automatic test_flush();
    for (int k = 0; k < 3; k++) begin
      if (k > 0) begin
        ring_wait_idle();
        while (near_edge($realtime)) #0.013;
        core_reset_assert();
        ring_reset_assert();
      end
      run_vectors("flush");
    end
  endtask

  // Each case runs from its own reset, so that lane sample 0 is the first stimulus cycle again
  task automatic test_cadence();
    string cases[4] = '{"cadence_16", "cadence_4", "cadence_27", "restart"};
    foreach (cases[k]) begin
      if (k > 0) begin
        ring_wait_idle();
        while (near_edge($realtime)) #0.013;
        core_reset_assert();
        ring_reset_assert();
      end
      run_vectors(cases[k]);
      $display("%s: %0d errors so far", cases[k], errors);
    end
  endtask

  // A stall long enough to leave every buffer of the lane with samples, then a window under the given ready
  // pattern. The backlog outlasts the window, so with checked set every ready edge in it must move a sample.
  task automatic stall_and_drain(string pattern, bit checked, int stall = 800, int window = 64);
    longint taken_before [2];

    for (int n = 0; n < 2; n++) ready_mode[n] = READY_OFF;
    core_wait(stall);

    for (int n = 0; n < 2; n++) begin
      taken_before[n] = 0;
      for (int c = 0; c < 4; c++) taken_before[n] += output_count[4 * n + c];
      ready_pattern[n] = pattern;
      ready_phase[n] = n;
      ready_mode[n] = READY_PATTERN;
      drain_bubbles[n] = 0;
      drain_check[n] = 1'b1;
    end
    core_wait(window);

    for (int n = 0; n < 2; n++) begin
      longint moved = -taken_before[n];
      for (int c = 0; c < 4; c++) moved += output_count[4 * n + c];
      drain_check[n] = 1'b0;
      ready_mode[n] = READY_ON;
      if (checked && drain_bubbles[n] > 0)
        error($sformatf("dem%0d: ready pattern %s moved %0d samples in %0d cycles, %0d ready edges without a sample",
                        n, pattern, moved, window, drain_bubbles[n]));
      else
        $display("dem%0d: ready pattern %s moved %0d samples in %0d cycles", n, pattern, moved, window);
    end
    core_wait(300);
  endtask

  // A carrier disabled during a stall. With shown_carrier clear it is the carrier after the shown one, which
  // holds the next sample in line, and none of its samples may follow. With shown_carrier set it is the carrier
  // of the shown sample, which must still leave, exactly once.
  task automatic disable_during_stall(ref int enable_mask, input bit shown_carrier);
    int chosen [2];
    logic [31:0] held [2];

    for (int n = 0; n < 2; n++) ready_mode[n] = READY_OFF;
    core_wait(400);

    for (int n = 0; n < 2; n++) begin
      logic valid = (n != 0) ? dem1_valid : dem0_valid;
      int shown = int'((n != 0) ? dem1_carrier : dem0_carrier);
      chosen[n] = -1;
      held[n] = (n != 0) ? {dem1_i, dem1_q} : {dem0_i, dem0_q};
      if (valid !== 1'b1) begin
        error($sformatf("dem%0d_valid low after a stall of 400 cycles", n));
        continue;
      end
      for (int step = shown_carrier ? 0 : 1; step < 4 && chosen[n] < 0; step++)
        if ((enable_mask >> (4 * n + (shown + step) % 4)) & 1) chosen[n] = (shown + step) % 4;
      if (chosen[n] < 0) continue;
      enable_mask &= ~(1 << (4 * n + chosen[n]));
      compare_mode[4 * n + chosen[n]] = shown_carrier ? CMP_RECORD : CMP_NONE;
      observed[4 * n + chosen[n]].delete();
      $display("lane %0d: carrier %0d shown, carrier %0d disabled", n, shown, chosen[n]);
    end
    write_register(ADDR_ENABLE, enable_mask);
    core_wait(100);
    for (int n = 0; n < 2; n++)
      if (chosen[n] >= 0 && !shown_carrier) forbid_from[4 * n + chosen[n]] = core_cycle;

    for (int n = 0; n < 2; n++) ready_mode[n] = READY_ON;
    core_wait(600);

    for (int n = 0; n < 2; n++) begin
      int k = 4 * n + chosen[n];
      if (chosen[n] < 0 || !shown_carrier) continue;
      if (observed[k].size() != 1 || observed[k][0] !== held[n])
        error($sformatf("lane %0d carrier %0d gave %0d outputs after it was disabled, expected only the shown %08h",
                        n, chosen[n], observed[k].size(), held[n]));
      compare_mode[k] = CMP_NONE;
      forbid_from[k] = core_cycle;
    end
  endtask

  task automatic test_stream();
    string patterns[$] = '{"110", "10", "011", "10110", "100", "0011", "01"};
    int enable_mask;
    longint counts [8];

    start_common();
    read_info("workload");
    deadline = $realtime + 40000.0 * core_period + 60000.0;
    send_cfg("workload");
    load_expected("workload", CMP_STRICT, CMP_STRICT);
    for (int k = 0; k < 8; k++) forbid_from[k] = NEVER;
    enable_mask = cfg_enable;
    start_stim("workload");
    wait_stim_cycle(1500);

    // Throughput after a stall. Ready held high is only measured, because the streams move two samples in
    // three cycles there, short of the one a cycle that the specification gives.
    stall_and_drain("1", 1'b0);
    foreach (patterns[k]) stall_and_drain(patterns[k], 1'b1);

    // Disable of the carrier next in line, then of the shown one
    disable_during_stall(enable_mask, 1'b0);
    disable_during_stall(enable_mask, 1'b1);
    disable_during_stall(enable_mask, 1'b0);
    for (int k = 0; k < 8; k++) counts[k] = output_count[k];
    core_wait(1500);
    stim_stop_edge = core_cycle;
    wait_stim_done();
    core_wait(800);

    for (int k = 0; k < 8; k++)
      if (((enable_mask >> k) & 1) && output_count[k] <= counts[k])
        error($sformatf("lane %0d carrier %0d gave no output after the last disable", k / 4, k % 4));
  endtask

  // With test_mode high every clock gate is open. The ring-written registers then all load the one request word
  // on every edge, so after a stretch in test mode they must read back alike, cut to their widths.
  function automatic bit gated_register(int address);
    if (address == ADDR_ENABLE || address == ADDR_FIFO_LEVEL || address == ADDR_SEG_ADDR) return 1'b1;
    if (address >= ADDR_HB1_COEF && address < ADDR_HB1_COEF + hb1_pairs) return 1'b1;
    if (address >= ADDR_SEG_DATA && address < ADDR_SEG_DATA + 10) return 1'b1;
    return address >= ADDR_INIT_CARRIER && reg_kind(address) == REG_RW;
  endfunction

  task automatic test_test_mode();
    int addresses[$];
    logic [15:0] common;
    logic [15:0] value;
    bit accepted;

    deadline = $realtime + 80000.0;
    start_common();
    for (int address = 0; address < 'h0a0; address++)
      if (gated_register(address)) addresses.push_back(address);

    // Distinct words everywhere, read back in functional mode
    foreach (addresses[k]) void'(ring_write(addresses[k], {4'(k), 12'($urandom)}));
    foreach (addresses[k]) void'(ring_read(addresses[k]));
    ring_wait_idle();

    // Test mode with the ADCs and the ring idle
    core_sync();
    while (near_edge($realtime)) #0.013;
    test_mode = 1'b1;
    core_wait(40);
    while (near_edge($realtime)) #0.013;
    test_mode = 1'b0;
    foreach (addresses[k]) model_unknown(addresses[k]);
    core_wait(10);

    read_register(ADDR_SEG_DATA, common, accepted);
    foreach (addresses[k]) begin
      read_register(addresses[k], value, accepted);
      if (accepted && value !== (common & reg_mask(addresses[k])))
        error($sformatf("register %03h reads %04h after test mode, SEG_DATA[0] reads %04h", addresses[k], value, common));
    end
    $display("test mode: %0d registers read %04h", addresses.size(), common);

    // Functional again after both resets
    pulse_reset(1'b1, 1'b1, 60.0);
    ring_wait_idle();
    read_back_all();

    // Stream outputs through test mode. One carrier of each lane runs at a time, so that each output buffer in
    // turn holds the last sample delivered, and each takes more than a buffer's worth of samples first.
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) output_count[k] = 0;
      write_register(ADDR_ENABLE, 16'h0011 << c);
      adc_mode = ADC_RANDOM;
      adc_resume_edge = 0;
      core_wait(6000);
      adc_mode = ADC_IDLE;
      core_wait(400);
      for (int n = 0; n < 2; n++) begin
        if (((n != 0) ? dem1_valid : dem0_valid) !== 1'b0) error($sformatf("dem%0d_valid high after the drain", n));
        if (output_count[4 * n + c] < 130)
          error($sformatf("lane %0d carrier %0d gave only %0d outputs", n, c, output_count[4 * n + c]));
      end

      core_sync();
      while (near_edge($realtime)) #0.013;
      test_mode = 1'b1;
      for (int j = 0; j < 8; j++) begin
        core_sync();
        for (int n = 0; n < 2; n++) begin
          logic [33:0] shown = (n != 0) ? {dem1_carrier, dem1_i, dem1_q} : {dem0_carrier, dem0_i, dem0_q};
          if (shown !== stream_taken[n])
            error($sformatf("dem%0d shows %h on test-mode edge %0d, the last sample taken was %h", n, shown, j,
                            stream_taken[n]));
        end
      end
      while (near_edge($realtime)) #0.013;
      test_mode = 1'b0;
      $display("test mode with carrier %0d: dem0 holds %h, dem1 holds %h", c, stream_taken[0], stream_taken[1]);
      pulse_reset(1'b1, 1'b1, 60.0);
      ring_wait_idle();
    end
  endtask

  // Both lanes take the same samples with the same settings, so each carrier must give the same outputs in both,
  // whenever the restarts land. A carrier is stopped and started again by two ENABLE writes back to back while
  // samples come four or five edges apart, so the old run still has HB2 words on their way to the elastic FIFO.
  task automatic test_quick_restart();
    int restarts = 16;
    int ids[$];

    deadline = $realtime + 120000.0;
    start_common();
    for (int c = 0; c < 4; c++) begin
      longint rate = longint'($urandom % (1 << 24)) << 9;
      if ($urandom % 2) rate = -rate;
      for (int k = 0; k < 3; k++) void'(ring_write(ADDR_INIT_CARRIER + 16 * c + k, $urandom));
      for (int k = 3; k < 5; k++) void'(ring_write(ADDR_INIT_CARRIER + 16 * c + k, $urandom % 16));
      for (int k = 5; k < 8; k++) void'(ring_write(ADDR_INIT_CARRIER + 16 * c + k, int'(rate >> (16 * (k - 5))) & 'hffff));
      for (int k = 0; k < 4; k++) begin
        int word = $urandom;
        void'(ring_write(ADDR_INIT_LANE + 8 * c + k, word));
        void'(ring_write(ADDR_INIT_LANE + 8 * (4 + c) + k, word));
      end
    end
    ring_wait_idle();

    for (int k = 0; k < 8; k++) begin
      compare_mode[k] = CMP_RECORD;
      observed[k].delete();
      output_count[k] = 0;
      forbid_from[k] = NEVER;
    end
    write_register(ADDR_ENABLE, 'hff);
    adc_mirror = 1'b1;
    adc_mode = ADC_RANDOM;
    adc_resume_edge = 0;
    core_wait(1000);

    for (int k = 0; k < restarts; k++) begin
      int carrier = k % 4;
      ids.delete();
      ids.push_back(ring_write(ADDR_ENABLE, 'hff & ~('h11 << carrier)));
      ids.push_back(ring_write(ADDR_ENABLE, 'hff));
      ring_wait_done(ids[1]);
      core_wait(150 + $urandom % 200);
    end
    core_wait(1500);
    adc_mode = ADC_IDLE;
    core_wait(600);
    adc_mirror = 1'b0;

    for (int c = 0; c < 4; c++) begin
      int count = observed[c].size();
      if (count < 100) error($sformatf("carrier %0d gave only %0d outputs in lane 0", c, count));
      if (observed[4 + c].size() != count)
        error($sformatf("carrier %0d gave %0d outputs in lane 0 and %0d in lane 1", c, count, observed[4 + c].size()));
      for (int n = 0; n < count && n < observed[4 + c].size(); n++)
        if (observed[c][n] !== observed[4 + c][n]) begin
          error($sformatf("carrier %0d output %0d is %08h in lane 0 and %08h in lane 1", c, n, observed[c][n],
                          observed[4 + c][n]));
          break;
        end
      $display("carrier %0d: %0d outputs in lane 0", c, count);
    end
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    ring_phase = 0.2 + (((seed * 7919) % 4600) / 1000.0);
    for (int k = 0; k < 16; k++) begin
      hist_valid[k] = 1'b0;
      hist_word[k] = '0;
      hist_tag[k] = -1;
      hist_time[k] = 0.0;
    end
    for (int k = 0; k < 8; k++) begin
      compare_mode[k] = CMP_NONE;
      output_count[k] = 0;
      output_first_cycle[k] = 0;
      output_last_cycle[k] = 0;
      forbid_from[k] = NEVER;
      transit_valid_history[k] = 1'b0;
      transit_data_history[k] = '0;
    end
    transit_valid_history[1] = ($urandom % 4) != 0;
    transit_data_history[1] = random_bus();
    transit_in_valid = transit_valid_history[1];
    transit_in_data = transit_data_history[1];
    build_tables();
    clear_txn_table();
    $display("test %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0) ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none

    // Both resets from the start, so that nothing is judged before they have acted
    #0.1;
    core_reset_assert();
    ring_reset_assert();

    // A run may name several tests, separated by commas, each from its own resets
    begin
      string rest;
      int comma;
      rest = test_name;
      while (rest.len() > 0) begin
        comma = rest.len();
        for (int k = 0; k < rest.len(); k++) if (rest[k] == ",") begin comma = k; break; end
        test_list.push_back(rest.substr(0, comma - 1));
        rest = (comma + 1 < rest.len()) ? rest.substr(comma + 1, rest.len() - 1) : "";
      end
    end
    if (test_list.size() == 0) fatal("no test named");
    foreach (test_list[k])
      if (!(test_list[k] inside {"workload", "backpressure", "adc_early", "epoch_sweep", "ring", "resets", "drift", "enable",
                                 "segment", "rounding", "cadence", "stream", "test_mode", "quick_restart", "reset_answers",
                                 "epoch_start", "flush"}))
        fatal($sformatf("unknown test '%s'", test_list[k]));
    started = 1'b1;
  end

  task automatic finish_run();
    $display("checked %0d transit cycles and %0d ring responses (%0d across a reset, %0d slots lost in a ring reset)",
             transit_checked, responses_checked, responses_after_reset, slots_lost);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic await_turn(string name, output bit mine);
    mine = 1'b0;
    foreach (test_list[k])
      if (test_list[k] == name) begin
        wait (test_turn == k);
        mine = 1'b1;
        return;
      end
  endtask

  // Everything a test may have changed goes back to its start value before the next test's resets
  task automatic next_test();
    test_turn++;
    if (test_turn == test_list.size()) finish_run();
    stim_on = 1'b0;
    stim_stop_edge = NEVER;
    adc_mode = ADC_IDLE;
    adc_mirror = 1'b0;
    for (int n = 0; n < 2; n++) begin
      adc_plan[n].delete();
      ready_mode[n] = READY_ON;
      drain_check[n] = 1'b0;
    end
    epoch_plan_edge.delete();
    epoch_plan_carrier.delete();
    for (int k = 0; k < 8; k++) begin
      compare_mode[k] = CMP_NONE;
      forbid_from[k] = NEVER;
    end
    ring_filler_percent = 0;
    ring_idle_percent = 0;
    ring_slot_spread = 0;
    ring_slot_gap = 8;
    ring_open_limit = 32;
    ring_wait_idle();
    while (near_edge($realtime)) #0.013;
    core_reset_assert();
    ring_reset_assert();
    $display("%s done, %0d errors so far", test_list[test_turn - 1], errors);
  endtask

  // One process per test keeps each test in its own C++ function, which keeps the build short.
  initial begin bit mine; wait (started); await_turn("workload", mine); if (mine) begin test_workload(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("backpressure", mine); if (mine) begin test_backpressure(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("adc_early", mine); if (mine) begin run_vectors("adc_early"); next_test(); end end
  initial begin bit mine; wait (started); await_turn("epoch_sweep", mine); if (mine) begin run_vectors("epoch_sweep"); next_test(); end end
  initial begin bit mine; wait (started); await_turn("ring", mine); if (mine) begin test_ring(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("resets", mine); if (mine) begin test_resets(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("drift", mine); if (mine) begin test_drift(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("enable", mine); if (mine) begin test_enable(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("segment", mine); if (mine) begin test_segment(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("rounding", mine); if (mine) begin run_vectors("rounding"); next_test(); end end
  initial begin bit mine; wait (started); await_turn("cadence", mine); if (mine) begin test_cadence(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("stream", mine); if (mine) begin test_stream(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("test_mode", mine); if (mine) begin test_test_mode(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("quick_restart", mine); if (mine) begin test_quick_restart(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("reset_answers", mine); if (mine) begin test_reset_answers(); next_test(); end end
  initial begin bit mine; wait (started); await_turn("epoch_start", mine); if (mine) begin run_vectors("epoch_start"); next_test(); end end
  initial begin bit mine; wait (started); await_turn("flush", mine); if (mine) begin test_flush(); next_test(); end end
endmodule

