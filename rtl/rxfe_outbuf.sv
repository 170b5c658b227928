// Output buffer of one carrier, a 128-sample FIFO in one 128x64 macro
module rxfe_outbuf (
  input  logic        clk,
  input  logic        rst_n,

  // Empties the buffer and drops a write on the same edge
  input  logic        discard,

  input  logic        write_valid,
  input  logic [31:0] write_data,

  // Data of a read is valid in the cycle after read_enable
  input  logic        read_enable,
  output logic [31:0] read_data,
  output logic        empty,

  output logic        overflow
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  read_pointer_next;
  logic        full;
  logic        write;
  logic [63:0] macro_read_data;

  // A write is refused while the buffer is full, so it never hits the address being read
  assign full = write_pointer == {!read_pointer[7], read_pointer[6:0]};
  assign write = write_valid && !full && !discard;
  assign read_pointer_next = read_pointer + 8'd1;

  // empty is kept in a register, so the stream's read decision starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      empty <= 1'b1;
      overflow <= 1'b0;
    end else begin
      overflow <= write_valid && full && !discard;
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (discard)
        read_pointer <= write_pointer;
      else if (read_enable)
        read_pointer <= read_pointer_next;
      if (discard)
        empty <= 1'b1;
      else if (read_enable && !write)
        empty <= write_pointer == read_pointer_next;
      else if (write && !read_enable)
        empty <= 1'b0;
    end
  end

  rxfe_sram_2p_128x64 memory (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_pointer[6:0]),
    .read_data    (macro_read_data),
    .write_enable (write),
    .write_address(write_pointer[6:0]),
    .write_data   ({32'd0, write_data})
  );

  assign read_data = macro_read_data[31:0];

endmodule
