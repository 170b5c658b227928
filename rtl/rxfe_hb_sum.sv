// Adder tree with a register after every level
module rxfe_hb_sum #(
  parameter int TERMS = 17,
  parameter int WIDTH = 36,
  parameter int LEVELS = $clog2(TERMS)
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] terms [TERMS],
  output logic signed [WIDTH-1:0] sum
);

  function automatic int level_size(input int level);
    int size;
    size = TERMS;
    for (int l = 0; l < level; l++)
      size = (size + 1) / 2;
    return size;
  endfunction

  logic signed [WIDTH-1:0] node [LEVELS + 1][TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_leaf
    assign node[0][k] = terms[k];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar k = 0; k < level_size(l + 1); k++) begin : g_node
      if (2 * k + 1 < level_size(l)) begin : g_add
        always_ff @(posedge clk)
          node[l + 1][k] <= node[l][2 * k] + node[l][2 * k + 1];
      end else begin : g_pass
        always_ff @(posedge clk)
          node[l + 1][k] <= node[l][2 * k];
      end
    end
  end

  assign sum = node[LEVELS][0];

endmodule
