Clock tree 3: clock gates moved within their own tree
=====================================================

The second pass's tree stage left 137.4 ps of skew at the slow corner and 77.3 ps at the fast one, against the specification's 60 and 40 ps. The latest registers were the register block's gated words (``control.regs.gen_lane[0].gen_word[0].word[12]``) and the earliest were registers behind the HB1 and HB2 bank and output gates. Every trial started from the second pass's placement and was stopped before timing repair. Figures are on placement estimates. Skew is the late latency of the latest clock pin less the early latency of the earliest, over every register and macro clock pin of ``core_clk``, as ``report_clock_latency`` gives it in ``cts_clock.rpt``. The midpoint spread is the spread of the arrivals midway between early and late, the ones ``mean_clock_arrival`` averages. The ±5% timing derates alone put about 38 ps between the two at a 380 ps latency. The slew is read at the farthest pin of every clock net, and the buffers counted are those on clock nets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew slow / fast (ps)
     - Midpoint spread slow / fast (ps)
     - Mean register arrival, slow (ps)
     - Insertion, slow (ps)
     - Worst clock pin slew, slow (ps)
     - Clock buffers
   * - base
     - second pass's ``flow/cts.tcl``
     - 137.4 / 77.3
     - 72.4 / 43.2
     - 381.5
     - 442.9
     - 67.2
     - 3,694
   * - R1
     - base, then each gate behind a BUFx8 of its own, fed from the register tree net (within 30 um) whose arrival matched the gate's need, three gates at most a net
     - 280.7 / 174.4
     - 211.2 / 135.5
     - 404.4
     - 528.8
     - 67.2
     - 3,773
   * - R2
     - base, then each gate over 6 ps off moved to another net of the gate tree within 40 um, three rounds
     - 132.6 / 87.4
     - 74.9 / 47.9
     - 383.9
     - 461.9
     - 82.3
     - 3,678
   * - R3
     - R2 within 25 um, judged on the arrival at the nearest pin of each net, a move kept only if it promised 5 ps, gates within 8 ps left alone, two rounds
     - 111.9 / 69.3
     - 54.8 / 35.1
     - 382.4
     - 439.4
     - 67.8
     - 3,688
   * - E1
     - base, then a BUFx8 added at the driver of each register-only clock net arriving over 15 ps early (84 nets)
     - 132.2 / 77.3
     - 71.6 / 43.2
     - 382.4
     - 442.9
     - 75.4
     - 3,778
   * - E2
     - R3, then E1's step (22 nets)
     - 111.9 / 69.3
     - 54.8 / 35.1
     - 382.7
     - 439.4
     - 67.8
     - 3,710

Once the delay-buffer rounds have run, the 134 gates of ``core_clk`` sit between 35 ps early (``lane1.halfband.hb2.output_gate.gate``, ``lane1.halfband.hb2.g_bank[2].bank_gate.gate``) and 30 ps late (``control.regs.gen_coef[4].coef_gate.gate``, ``control.regs.gen_lane[0].gen_word[0].word_gate.gate``) on the midpoint arrival of their registers. Each gate needs its clock pin about 75 to 135 ps ahead of the mean register, because that is the delay of the gate and the small tree below it. The gate tree's own nets arrive between about 220 and 325 ps, so they offer a suitable net near almost every gate.

Hanging the gates on the register tree (R1) failed. The arrival they need lies four or five levels above the register leaves, where the nets are long trunks. Three gates with 12 to 30 um of new wire on such a net slowed every register below it, so the mean moved by 23 ps, and the seg_data gates, which need about 245 ps, found no net near that within 30 um (one went onto the register tree's root net at 140 ps, another onto a net at 323 ps). The gate tree is light, so moves there disturb only other gates. R2 overshot (its worst gate went from 35 ps early to 43 ps late), most likely because it took the arrival at each net's driver for the arrival where the gate joins. Judging each net at its nearest pin, and keeping only moves that promise 5 ps, gave R3. E1 delayed 84 nets, most of them behind gates, but hardly moved the extremes, since it judges a net by the mean of its registers. Its worst clock pin slew rose from 67.2 to 75.4 ps.

The tree stage now takes R3's step after the delay-buffer rounds, and E1's step is left out. Run end to end from placement, it moved 48 gates in the first round and 10 in the second, removed 6 idle buffers, and gave R3's figures to the tenth of a picosecond. That is 25 ps less skew at the slow corner and 8 ps less at the fast one, with the insertion 3.5 ps shorter and six fewer buffers. The layout check takes the midpoint spread, and on that measure the tree stage is now inside the specification's 60 and 40 ps (54.8 and 35.1 ps). The second pass's tree grew from 86.8 ps of midpoint spread on its global-route estimate to 140.3 ps on extracted wires, so the routed figure decides. The earliest pin at the slow corner is now an ungated HB2 register (``lane0.halfband.hb2.hb_i[5]``, 331.8 ps early latency) and the latest a gated HB2 bank word (``lane1.halfband.hb2.g_bank[3].word[62]``, 439.4 ps late latency). At the fast corner the extremes are a seg_data word and the delay memory's clock pin. The worst clock pin slew (67.8 ps) is on a moved gate, ``control.regs.gen_lane[1].gen_word[1].word_gate.gate``.

Before repair, the end-to-end run (with E2's 22 extra buffers still in) read a setup WNS of -113.4 ps (TNS -85.0 ns) at the slow corner and a hold WNS of -64.9 ps (TNS -55.8 ns) at the fast one. The second pass read -122.8 ps (-102.7 ns) and -64.9 ps (-64.8 ns) at the same point.

Not tried: the tree builder's own options for the gate tree (``-macro_clustering_size``, ``-macro_clustering_max_diameter``, ``-sink_clustering_max_diameter``), which need a full tree run each. No trial was routed, so the slew at the typical corner and the routed skew are unchecked. Neither was hold after repair.
