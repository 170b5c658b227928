// HB2 against a mutated copy (rxfe_hb2_mutant) on shared inputs. bad rises when an output differs
// while every input so far kept the job rules that HB1 gives HB2 (Halfband engine, Jobs and Zero history).
module hb2_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        job_issue,
  input  logic [1:0]  job_carrier,
  input  logic [2:0]  job_phase,
  input  logic        job_restart,
  input  logic [31:0] job_sample,
  input  logic [63:0] read_data,
  output logic        bad
);

  // Both copies, each with its own outputs
  logic [1:0][116:0] outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic        hb_valid;
    logic [1:0]  hb_carrier;
    logic [2:0]  hb_phase;
    logic        hb_first;
    logic [15:0] hb_i;
    logic [15:0] hb_q;

`ifdef JOB_EQUAL
    logic [6:0] captured_job;

    assign captured_job = g_copy[0].g_gold.unit.capture_job;
`endif

    if (copy == 0) begin : g_gold
      rxfe_hb2 unit (.*);
    end else begin : g_mutant
      rxfe_hb2_mutant unit (.*);
    end

    assign outputs[copy] = {read_enable, read_address, write_enable, write_address, write_data,
                            hb_valid, hb_carrier, hb_phase, hb_first, hb_i, hb_q};
  end

  // A change that reaches the rest of the unit only through the captured job can be split in two
  // proofs: the captured jobs agree (JOB_PROPERTY), and the outputs agree when the mutant takes its
  // captured job from the unmutated copy (JOB_EQUAL, see scripts/hb2_equiv.sh)
  logic job_differs;

  assign job_differs = g_copy[0].g_gold.unit.capture_job != g_copy[1].g_mutant.unit.capture_job;

  // Input rules
  logic [2:0] recent;
  logic [1:0] last_carrier;
  logic       last_restart;
  logic [3:0] started;
  logic       broken;
  logic       legal;

  always_comb begin
    legal = 1'b1;
    if (job_issue && |recent)
      legal = 1'b0;
    if (!job_issue && (job_carrier != last_carrier || job_restart != last_restart))
      legal = 1'b0;
    if (job_issue && rst_n && !started[job_carrier] && !job_restart)
      legal = 1'b0;
`ifdef FUNCTIONAL_MODE
    if (test_mode)
      legal = 1'b0;
`endif
  end

  always_ff @(posedge clk) begin
    recent <= {recent[1:0], job_issue};
    last_carrier <= job_carrier;
    last_restart <= job_restart;
    if (!rst_n)
      started <= '0;
    else if (job_issue)
      started[job_carrier] <= 1'b1;
    if (!legal)
      broken <= 1'b1;
  end

`ifdef JOB_PROPERTY
  assign bad = !broken && legal && job_differs;
`else
  assign bad = !broken && legal && outputs[0] != outputs[1];
`endif

endmodule
