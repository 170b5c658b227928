package rxfe_pkg;

  // First-halfband length, 23, 27 or 31
  localparam int HB1_TAPS = 23;
  localparam int HB1_PAIRS = (HB1_TAPS + 1) / 4;

  localparam int HB2_TAPS = 15;
  localparam int HB2_PAIRS = (HB2_TAPS + 1) / 4;

  localparam int CARRIERS = 4;
  localparam int LANES = 2;

  localparam logic [3:0] RING_NODE = 4'd10;
  localparam logic [15:0] BLOCK_ID = 16'h5258;

  // Default first-halfband coefficients, in units of 2^-16
  function automatic logic signed [15:0] hb1_default(input int taps, input int pair);
    int table23 [6] = '{20304, -5442, 2063, -689, 159, -11};
    int table27 [7] = '{20466, -5839, 2539, -1083, 392, -101, 10};
    int table31 [8] = '{20559, -6101, 2883, -1415, 643, -247, 70, -8};
    int value;
    value = 0;
    if (taps == 23 && pair < 6)
      value = table23[pair];
    else if (taps == 27 && pair < 7)
      value = table27[pair];
    else if (taps == 31 && pair < 8)
      value = table31[pair];
    return 16'(value);
  endfunction

endpackage
