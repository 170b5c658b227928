// Carry-save reduction of many terms to a sum and a carry word. Rows of three
// are compressed with full adders, so no level has a carry chain, and the levels
// are spread evenly over STAGES registered stages. The final addition is left
// to the user.
module rxfe_hb_sum #(
  parameter int TERMS = 17,
  parameter int WIDTH = 36,
  parameter int STAGES = 1
) (
  input  logic                        clk,
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  function automatic int level_size(input int level);
    int size;
    size = TERMS;
    for (int l = 0; l < level; l++)
      size = 2 * (size / 3) + size % 3;
    return size;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_size(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STAGE_LEVELS = (LEVELS + STAGES - 1) / STAGES;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = level_size(l) / 3;

    logic [level_size(l)-1:0][WIDTH-1:0]     node;
    logic [level_size(l + 1)-1:0][WIDTH-1:0] next;

    if (l == 0) begin : g_leaf
      assign node = terms;
    end else begin : g_inner
      assign node = g_level[l - 1].next;
    end

    for (genvar k = 0; k < level_size(l + 1); k++) begin : g_node
      logic [WIDTH-1:0] value;

      if (k < 2 * GROUPS) begin : g_compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = node[3 * (k / 2)];
        assign b = node[3 * (k / 2) + 1];
        assign c = node[3 * (k / 2) + 2];

        if (k % 2 == 0) begin : g_sum
          assign value = a ^ b ^ c;
        end else begin : g_carry
          assign value = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end else begin : g_pass
        assign value = node[k + GROUPS];
      end

      if ((l + 1) % STAGE_LEVELS == 0 || l + 1 == LEVELS) begin : g_register
        always_ff @(posedge clk)
          next[k] <= value;
      end else begin : g_wire
        assign next[k] = value;
      end
    end
  end

  assign sum = g_level[LEVELS - 1].next[0];
  assign carry = g_level[LEVELS - 1].next[1];

endmodule
