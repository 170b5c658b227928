Pass 8: the frozen RTL with its five repairs
============================================

The eighth pass lays out the frozen RTL with its five repairs (:doc:`rtl_3`) with the sixth pass's stages, the shift SDC's ``scan_en`` timing and the reset ports' input delay. It was started with ``make grt`` on a new machine, so every stage ran from synthesis. A first attempt, from commit bf4368d, was stopped in its tree stage when the ring node's release-edge fault turned up (:doc:`rtl_3`). The second attempt runs from commit 1a863a6, with that fault repaired and with ``scan_en`` to the ring chain given ten core cycles in the flow SDC, since the core-to-ring crossing bound had held it to one period (-12.0 ps on the request FIFO's words at the first attempt's placement).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 6
     - Pass 8, first attempt
     - Pass 8
   * - logic cells (buffers and ties aside)
     - 141,211
     - 140,372
     - 141,061
   * - cells at synthesis, sequential
     - 149,021, 21,400
     - 148,146, 21,397
     - 148,893, 21,397
   * - SLVT share at synthesis
     - 26.0%
     - 23.5%
     - 26.5%
   * - starting utilization
     -
     - 54.3%
     - 54.4% (17,471 um2 of cells, 7,491 um2 of macros)
   * - placement setup WNS and TNS (ps)
     - -39.3 and -8,507
     - -166.9 and -22,961
     - -32.8 and -6,386
   * - placement hold WNS (ps)
     - -14.0
     - -13.3
     - -14.0
   * - tree, gate clones
     - 292
     -
     - 307
   * - tree, repaired, setup and hold (ps)
     - -71.3 and -18.9
     -
     - -116.3 and -13.4 (setup TNS -5,825)
   * - mean register arrival, slow and fast (ps)
     - 384.9 and 238.2
     -
     - 387.4 and 240.1
   * - tree skew on placement estimates, slow (ps)
     - 105.2
     -
     - 165.8
   * - first global route, setup WNS and TNS, hold WNS (ps)
     - -97.4, -25,158 and -16.3
     -
     - -126.0, -28,328 and -22.2 (1,389,840 um of wire)
   * - after the first round's route, setup WNS and TNS, hold WNS (ps)
     - -16.2, -243.2 and +7.2
     -
     - -15.5, -348.1 and +8.1
   * - end of the stage (second round's route), setup WNS and TNS, hold WNS (ps)
     - -8.6, -31.1 and +4.4
     -
     - -18.4, -189.3 and +3.5 (1,447,902 um of wire, no overflow, no antenna net)
   * - tree at the end of the stage, slow: arrival range and spread (ps)
     - up to 420.1, 64.2
     -
     - 349.4 to 472.5, 123.1
   * - tree at the end of the stage, fast: spread (ps)
     - 37.5
     -
     - 68.5
   * - worst clock-pin slew, slow (ps)
     - 47.6
     -
     - 48.9, none over 80

In the first attempt the worst twenty placement endpoints were the mixers' frequency registers (``lane0.mixer.ring_freq``, ``lane1.mixer.ring_freq`` and ``ring_phase``), where the sixth pass's were in the resamplers. The worst path runs from ``lane0.mixer.ring_ramp[1]`` through the 48-bit sum of F and G, a chain of four MAJIxp5 carry cells among 30 levels, into ``ring_freq[182]``::

    lane0.mixer.ring_ramp[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)       79.9
    _182513_/Y (MAJIxp5_ASAP7_75t_SL)                               595.7
    _182514_/Y (MAJIxp5_ASAP7_75t_SL)                               655.9
    _182648_/Y (XNOR2x2_ASAP7_75t_SL)                               961.1
    lane0.mixer.ring_freq[182]$_DFFE_PP_/D                          1012.7
    slack (VIOLATED)                                                -166.9

The mixer's only change is its start-window test, which selects between the loaded F and the sum at the end of this path, not inside the sum, so the sum itself was mapped differently by that synthesis. The second attempt's synthesis, whose RTL differs only in the ring node's record clear, mapped 689 more logic cells and placed at -32.8 ps, with its worst endpoints back in the HB2 fill counts and the resamplers' rate registers (``lane1.halfband.hb2.fill[7]`` at -32.8 ps, ``lane1.resampler.farrow.rate[135]`` at -31.5 ps). The F plus G sum was at -3.5 ps at the sixth pass's global route, so it stays one of the paths to watch.

The tree stage's repair left the worst endpoints at the write data of one history macro, ``lane0.halfband.g_history[2].history.memory/wdata_in[48]`` at -116.3 ps and ten more of its data pins within 31 ps of it. Its path starts at ``lane0.halfband.hb1.age[4]``, whose net the repair split into a chain of nine buffers (about 350 ps), and ends with two hold cells (``HB4xp67``, 142.4 and 159.5 ps) that the tree stage's hold repair put before the macro's 50 ps hold time, against about 100 ps of hold buffering that the plan allows on macro inputs::

    lane0.halfband.hb1.age[4]$_SDFF_PN0_/CLK                 408.7
    wire13191/Y (BUFx3_ASAP7_75t_L)                           988.2
    hold24768/Y (HB4xp67_ASAP7_75t_R)                        1157.3
    hold24769/Y (HB4xp67_ASAP7_75t_R)                        1353.4
    .../memory/wdata_in[48] (fakeregfile_64x64)              1354.6
    data required time                                        1238.4
    slack (VIOLATED)                                          -116.3
 The latest register on placement estimates is a word of the register block (``control.regs.gen_carrier[1].gen_word[5].word[5]`` at 491.9 ps against 326.1 ps for the earliest), the gated words whose registers lie far apart that :doc:`cts_4` found, so the spread is larger than the sixth pass's on the same estimates. The global-route stage's first round repaired both: after its route the block read -15.5 ps of setup (TNS -348.1 ps) and +8.1 ps of hold, close to the sixth pass at the same point.

Where it stands
---------------

The global-route stage ended at -18.4 ps of setup and +3.5 ps of hold on global-route parasitics, which is near closure, but the core tree's spread doubled against the sixth pass (123.1 ps at the slow corner against the specification's 60 ps, and a latest arrival of 472.5 ps against 450 ps). The placement estimates had already shown it after the tree stage, led by the register block's gated words, so the tree is the first thing to read on this database before a detailed route. The pass was not routed in detail, finished or signed off, because synthesis through detailed route and sign-off take about ten hours on this machine, more than was left.
