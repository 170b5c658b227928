// Elastic FIFO of a lane, one 128x64 macro with 32 words per carrier
module rxfe_elastic (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  input  logic [2:0]       sample_phase,
  input  logic [3:0]       carrier_start,
  input  logic [3:0]       carrier_run,

  input  logic             hb_valid,
  input  logic [1:0]       hb_carrier,
  input  logic [15:0]      hb_i,
  input  logic [15:0]      hb_q,

  input  logic [3:0][5:0]  read_position,
  output logic [3:0][5:0]  slot_count,
  output logic             slot_arrival,

  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [63:0]      read_data,

  output logic [3:0]       fifo_overflow
);

  logic [3:0]       accept;
  logic [3:0][5:0]  write_count;
  logic [3:0][5:0]  visible_count;
  logic [3:0][31:0] previous;

  logic             write_enable;
  logic [6:0]       write_address;
  logic [63:0]      write_data;

  // Arrival and overflow check
  // Word w is dropped when w >= ip + 32, because it would overwrite word ip of the window. The test
  // is done per carrier from registers, so an incoming word only selects one bit.
  logic [3:0] full;
  logic       arrival;
  logic       arrival_write;

  always_comb begin
    for (int c = 0; c < 4; c++)
      full[c] = (write_count[c] - read_position[c] + 6'd1) >= 6'd33;
  end

  // A carrier takes words from the first lane sample of its run that has an HB2 output (phase c + 4).
  // Words of an earlier run come from samples at least eight before it, so they have all arrived by
  // then and are dropped, however soon the restart came.
  assign arrival = hb_valid & accept[hb_carrier];
  assign arrival_write = arrival & ~full[hb_carrier];

  // Counts seen by the current slot
  // A word counts from the slot of the lane sample eight after its own, which is the next slot of
  // its carrier with sample_phase bit 2 set. An arrival on the edge that registers that slot
  // decision is passed on as slot_arrival and added there. The count of every carrier goes out, so
  // the slot carrier is only selected after the level compares.
  always_comb begin
    for (int c = 0; c < 4; c++)
      slot_count[c] = sample_phase[2] ? write_count[c] : visible_count[c];
  end
  assign slot_arrival = sample_phase[2] & arrival_write & (hb_carrier == sample_phase[1:0]);

  // Per-carrier state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= '0;
      write_count <= '0;
      visible_count <= '0;
      previous <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (sample_valid && (carrier_start[c] || !carrier_run[c])) begin
          accept[c] <= carrier_run[c] && sample_phase == {1'b1, 2'(c)};
          write_count[c] <= '0;
          visible_count[c] <= '0;
          previous[c] <= '0;
        end else begin
          if (sample_valid && sample_phase == {1'b1, 2'(c)})
            accept[c] <= 1'b1;
          if (arrival_write && hb_carrier == 2'(c)) begin
            write_count[c] <= write_count[c] + 6'd1;
            previous[c] <= {hb_i, hb_q};
          end
          if (sample_valid && sample_phase == {1'b1, 2'(c)})
            visible_count[c] <= write_count[c] + 6'(slot_arrival);
        end
      end
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      fifo_overflow <= '0;
    end else begin
      write_enable <= arrival_write;
      fifo_overflow <= '0;
      if (arrival && full[hb_carrier])
        fifo_overflow[hb_carrier] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {hb_carrier, write_count[hb_carrier][4:0]};
    write_data <= {previous[hb_carrier], hb_i, hb_q};
  end

  rxfe_sram_2p_128x64 fifo (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

endmodule
