// Asynchronous FIFO of 2^ADDR entries with Gray-coded pointers and storage in clock-gated flops.
// The write side fills an entry and then advances its pointer, and only the Gray pointers
// pass through synchronizers. The read side takes an entry once the synchronized write
// pointer shows it, so a storage word never changes while it is read. The read word is
// picked with a one-hot copy of the read pointer to keep the binary pointer's fanout off it.
module rxfe_async_fifo #(
  parameter int WIDTH = 26,
  parameter int ADDR = 5
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,

  input  logic             test_mode
);

  localparam int DEPTH = 1 << ADDR;

  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_next;
  logic [ADDR:0] read_gray_synced;

  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] write_gray_synced;
  logic [DEPTH-1:0] read_select;

  wire [WIDTH-1:0] storage [DEPTH];

  // Write side
  assign full = write_gray == {~read_gray_synced[ADDR:ADDR-1], read_gray_synced[ADDR-2:0]};
  assign write_gray_next = (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable && !full) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= write_gray_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] word;

    assign entry_write = write_enable && !full && write_binary[ADDR-1:0] == ADDR'(entry);

    rxfe_clock_gate entry_gate (
      .clk      (write_clk),
      .enable   (entry_write),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  rxfe_sync #(.WIDTH(ADDR + 1)) read_pointer_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  // Read side
  assign empty = read_gray == write_gray_synced;
  assign read_gray_next = (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      read_data |= storage[entry] & {WIDTH{read_select[entry]}};
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (read_enable && !empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= read_gray_next;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  rxfe_sync #(.WIDTH(ADDR + 1)) write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

endmodule
