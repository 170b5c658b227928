Newark-RXFE specification
=========================

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. It sits between the receive DFE and the demodulator. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight, corrects the carrier's time-varying delay and hands 16-bit complex samples at 30.72 Msps to the demodulator. It is built flat in the ASAP7 kit as one level, ``rxfe``, at 1.1 GHz.

The ports, registers and everything else that a testbench sees are given in :doc:`interface`. This page gives the arithmetic, the timing inside a lane, the memories, clocks and floorplan. The reference model (``model/rxfe_model.py``) follows this page bit for bit.

Data flow
---------

Each antenna has its own lane. A lane serves its four carriers in turn, one carrier per core cycle, so one input sample takes four cycles. At 1.1 GHz a sample arrives every 4.476 cycles on average, so a lane is idle about one cycle in nine.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Stage
     - Module
     - Rate per carrier
     - Work per lane
   * - Mixer
     - ``rxfe_mixer``
     - 245.76 Msps
     - four NCO contexts, quarter-wave sine table, 12x16 complex multiply
   * - CIC, decimate by 2
     - ``rxfe_cic``
     - 122.88 Msps
     - third order, states in registers that rotate with the carrier slot
   * - Halfband 1, decimate by 2
     - ``rxfe_hb1``
     - 61.44 Msps
     - ``HB1_TAPS`` taps, one multiplier per symmetric pair for I and for Q
   * - Halfband 2, decimate by 2
     - ``rxfe_hb2``
     - 30.72 Msps
     - 15 taps, fixed coefficients, time-shared multiply-accumulate
   * - Elastic FIFO
     - ``rxfe_elastic``
     - 30.72 Msps
     - one 128x64 macro, 32 samples per carrier
   * - Resampler
     - ``rxfe_farrow``
     - 30.72/(1+r) Msps
     - cubic Lagrange interpolator in Farrow form, delay accumulator
   * - Output buffer
     - ``rxfe_outbuf``
     - 30.72 Msps
     - one 128x64 macro per carrier
   * - Stream
     - ``rxfe_stream``
     - 122.88 Msps per stream
     - round robin over the lane's four buffers

Shared by both lanes are the schedule sequencer (``rxfe_schedule``) with its two memories, the ring node (``rxfe_ring``), the core registers (``rxfe_regs``) and the transit stages (``rxfe_transit``).

Notation
--------

All arithmetic is on two's complement integers. ``a >>> k`` is an arithmetic shift right, which is division by 2\ :sup:`k` rounded towards minus infinity. ``sat16(x)`` limits x to the range -32768 to 32767. "mod 2\ :sup:`n`" keeps the low n bits, and a field read as signed takes its top bit as the sign. A sample is a pair (I, Q) and every operation on samples is done on I and Q alike, unless stated.

Lane timing
-----------

Sample *s* of a lane is accepted at edge *t(s)* (see :doc:`interface`). Everything in the lane is keyed to the lane sample index *s*, so the values that leave the block depend only on the samples, the registers and the edges at which epoch loads land, and not on how long the ADC pauses between samples.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event for carrier c
     - Lane samples
     - Edge
   * - Mixer update
     - every sample
     - *t(s)* + 1 + c
   * - CIC output
     - *s* ≡ c (mod 2)
     - free
   * - HB1 output
     - *s* ≡ c (mod 4)
     - free
   * - HB2 output
     - *s* ≡ c + 4 (mod 8)
     - free
   * - Resampler slot
     - *s* ≡ c (mod 4)
     - *t(s)* + 2

The CIC and halfband outputs are computed at the lane sample given. Their results reach the next stage a fixed number of cycles later, which is free to the implementation as long as every lane sample's work fits in four cycles. The HB2 output of sample *s* must be in the elastic FIFO by edge *t(s + 8)* + 2.

A carrier starts at its sample 0, lane sample *s*\ :sub:`0`, and stops when its enable is cleared (:doc:`interface`). Before its start all of a carrier's states and histories are zero. When a carrier stops or starts, the lane drops the work of its earlier run that is still on its way, so the outputs of a run depend only on the lane samples from its own sample 0 and on the loads that reach it.

Mixer
-----

Carrier c of a lane has a context of phase P (32 bits, unsigned, in units of 2\ :sup:`-32` cycle), frequency F (48 bits, signed, 2\ :sup:`-48` cycle per input sample) and frequency ramp G (32 bits, signed, 2\ :sup:`-48` cycle per sample per sample).

The sine table has 256 entries, T[k] = round(32767 sin(2π(k + 0.5)/1024)) for k = 0 to 255. For a 10-bit angle a with quadrant q = a[9:8] and index k = a[7:0], SIN(a) is T[k], T[255 - k], -T[k] or -T[255 - k] for q = 0, 1, 2 or 3.

For input sample x = (x\ :sub:`I`, x\ :sub:`Q`) the mixer takes a = P[31:22], S = SIN(a) and C = SIN((a + 256) mod 1024), and gives

* y\ :sub:`I` = (x\ :sub:`I` C + x\ :sub:`Q` S + 4096) >>> 13
* y\ :sub:`Q` = (x\ :sub:`Q` C - x\ :sub:`I` S + 4096) >>> 13

which always fit in 16 bits (|y| ≤ 11586), so no saturation is needed. The context then updates: P ← (P + F[47:16]) mod 2\ :sup:`32` and F ← (F + G) mod 2\ :sup:`48`, with G sign-extended.

The update of carrier c for sample *s* happens on edge *t(s)* + 1 + c. An epoch load on edge *L* (see :doc:`interface`) is merged with it as follows. If the update is before *L*, it uses the old F and G. If it is on *L*, P is updated with the old F, and F and G take the loaded values instead of F + G. If it is after *L*, it uses the loaded values. At the carrier's sample 0 the context is taken from ``INIT_PHASE``, ``INIT_FREQ`` and ``INIT_FREQ_RAMP``, and its first update, on *t(s*\ :sub:`0`\ *)* + 1 + c, starts from these values. The resampler takes its start context on *t(s*\ :sub:`0`\ *)* + 2, so both loops share one start window, which ends on edge *t(s*\ :sub:`0`\ *)* + 1 + max(1, c). A load on or before that edge, from the 0-to-1 change of the carrier's enable bit on, is lost in both loops of the lane, a load on the mixer's own start edge included. A load after the window merges with the updates as above. For example, carrier 0 loses loads on *t(s*\ :sub:`0`\ *)* + 1 and + 2, carrier 2 loses them up to + 3, and carrier 3 up to + 4.

CIC
---

The CIC is of third order with a decimation of 2 and a differential delay of 1, so its response is (1 + z\ :sup:`-1`)\ :sup:`3` and its gain is 8. Its registers are 19 bits wide and wrap, which is exact because the output range needs only 19 bits. For every mixer output y of the carrier:

* I1 ← I1 + y, then I2 ← I2 + I1, then I3 ← I3 + I2, each new value feeding the next (mod 2\ :sup:`19`)

and on samples with *s* ≡ c (mod 2), after that:

* D = I3, C1 = D - D', C2 = C1 - C1', C3 = C2 - C2' (mod 2\ :sup:`19`, primes are the values kept from the last output, which then take D, C1 and C2)
* output u = (C3 + 4) >>> 3, with C3 read as signed, which fits in 16 bits.

Halfbands
---------

Both halfbands decimate by two. A halfband of T taps (T = 4P - 1) has its centre tap at N = (T - 1)/2, with weight one half, and P symmetric pairs at odd distances 2i + 1 (i = 0 to P - 1) from it, with coefficients H[i] in units of 2\ :sup:`-16`. All other taps are zero. When input u\ :sub:`m` arrives and an output is due, the output is

    v = sat16((2\ :sup:`15` u\ :sub:`m-N` + Σ\ :sub:`i` H[i] (u\ :sub:`m-N+2i+1` + u\ :sub:`m-N-2i-1`) + 2\ :sup:`15`) >>> 16)

where u with a negative index (before the carrier's start) is zero. HB1 has T = ``HB1_TAPS`` (23, 27 or 31; P = 6, 7 or 8) and its coefficients come from ``HB1_COEF``. HB2 has T = 15 (P = 4) and the fixed coefficients 19896, -4532, 1129 and -109. For both, the coefficients sum to exactly unit gain at DC.

HB1 takes the CIC outputs and gives an output on lane samples *s* ≡ c (mod 4). HB2 takes the HB1 outputs and gives an output on lane samples *s* ≡ c + 4 (mod 8).

Halfband histories
~~~~~~~~~~~~~~~~~~

The histories are kept in the lane's four 64x64 two-port macros, and every history word holds two samples. Between outputs, HB1 has to keep the last 2P - 1 inputs of one phase and P - 1 of the other, 3P - 2 samples in all (19 at T = 27, 22 at T = 31), and HB2 keeps 10. For each HB1 output the history of that carrier is read, used with the two new inputs and written back shifted. HB2 takes one input per HB1 output and splits its reads and writes between the two HB1 outputs of each HB2 output. At the carrier's start a fill count per carrier and filter is cleared, and history words that have not been written since are read as zero, so no sample from before a reset or a re-enable reaches an output.

The read schedule, with the cycle in which every port is busy, is given in :doc:`halfband`.

Elastic FIFO and resampler
--------------------------

The HB2 outputs x\ :sub:`w` of a carrier (w = 0, 1, ...) are written into the carrier's 32 places in the lane's elastic FIFO. A run takes its HB2 outputs from its first lane sample with *s* ≡ c + 4 (mod 8), the first sample that gives an HB2 output. Every output of an earlier run of the carrier comes from a sample at least eight before that one, so it is already in by then (Lane timing) and is dropped. The resampler context holds the read position ip (an integer), the fraction μ (32 bits, unsigned, in units of 2\ :sup:`-32` sample), the rate R (48 bits, signed, 2\ :sup:`-48` per output) and the rate ramp Q (32 bits, signed, 2\ :sup:`-48` per output per output). At the carrier's start ip = 1, μ = ``INIT_DELAY``, R = ``INIT_RATE`` and Q = ``INIT_RATE_RAMP``, taken on the edge *t(s*\ :sub:`0`\ *)* + 2.

At each resampler slot of the carrier, V is the number of HB2 outputs of the carrier from lane samples up to *s* - 8, and the level is λ = V - ip + 1. If λ is below ``FIFO_LEVEL`` nothing happens. If λ is at least ``FIFO_LEVEL`` but below 4, the window is not there, no output is made and ``FIFO_UNDERFLOW`` is set. Otherwise the slot gives one output from x\ :sub:`ip-1`, x\ :sub:`ip`, x\ :sub:`ip+1` and x\ :sub:`ip+2` (written a, b, c, d) and m = μ[31:16]:

* d3 = -a + 3b - 3c + d
* d2 = 3a - 6b + 3c
* d1 = -2a - 3b + 6c - d
* h2 = d2 + ((d3 m) >>> 16)
* h1 = d1 + ((h2 m) >>> 16)
* h0 = 6b + ((h1 m) >>> 16)
* y = sat16((10923 h0 + 32768) >>> 16)

This is the cubic Lagrange interpolator at b + μ, times six, evaluated by Horner's rule and then divided by six. The context then updates on edge *t(s)* + 2: the sum μ + 2\ :sup:`32` + R[47:16] (R[47:16] read as signed) is split into a carry (0, 1 or 2) and a new μ (its low 32 bits), ip ← ip + carry and R ← (R + Q) mod 2\ :sup:`48`. Epoch loads of R and Q merge with this update as the mixer's loads do, on the same edge *L*. A load in the carrier's start window (Mixer), up to edge *t(s*\ :sub:`0`\ *)* + 1 + max(1, c), is lost here too, so a load on the start edge *t(s*\ :sub:`0`\ *)* + 2 leaves R and Q at ``INIT_RATE`` and ``INIT_RATE_RAMP``.

With a delay rate r = R/2\ :sup:`48`, the mean step is 1 + r, so outputs leave at 30.72/(1 + r) Msps and the level stays within one sample of ``FIFO_LEVEL`` whatever the drift. At 30 ppm a fixed output rate would move the level by about 900 samples a second and overflow 32 places within 20 ms.

An HB2 output that would overwrite a sample still needed (w ≥ ip + 32) is dropped and sets ``FIFO_OVERFLOW``. A place holds x\ :sub:`w` with x\ :sub:`w-1` beside it. No register setting sets the flag, since the level stays within one sample of ``FIFO_LEVEL``, so it only guards the FIFO.

The delay accumulator, its carry and the read pointer close in one cycle. The low 16 bits of μ + R[47:16] and their carry are added on edge *t(s)* + 1 for each carrier (with R and with a load's R) ahead of the slot mux, so the update edge holds one 18-bit adder with carry-in, a three-way pointer select and the context mux, and the FIFO macro is placed beside it.

Output
------

Every resampler output goes into the carrier's output buffer. When the carrier stops or starts, its buffer is emptied at that lane sample, and the resampler drops the carrier's outputs that are still in its pipeline, so nothing of the earlier run is written after that. A sample that the stream has read but not yet shown is dropped too. Only the sample on ``demN_*`` stays, until it is taken. The stream sends the buffers' samples to the demodulator as given in :doc:`interface`. A buffer's macro is read only on an edge at which the stream takes the buffer's oldest sample. Its read enable is low while the buffer is empty, and no sample is read twice or after it has been discarded, so a read never falls on the address being written on the same edge. At a sustained 245.76 Msps on both ADCs, each stream carries 122.88 Msps, one sample in 8.95 cycles. A stream can move two samples in three cycles, so a backlog after a demodulator stall drains quickly.

Epoch schedule
--------------

The schedule holds 64 segments per carrier in two 256x128 single-port macros, one for the NCO fields and one for the delay fields, at address {carrier, segment}. A word holds F in bits 47:0 and G in bits 79:48 (NCO), or R in bits 47:0 and Q in bits 79:48 (delay); bits 127:80 are written as zero. Both antennas use the same segments, since a carrier's Doppler and delay drift are the same at both.

A strobe sampled on edge *e* reads both macros at the same address on edge *e* + 1. The data is registered at *e* + 2, crosses to the far side of the block in one pipeline stage, and is loaded into both lanes' contexts on edge *L* = *e* + 5, within the six edges that the specification allows. A segment commit that falls on an edge at which a strobe read is due waits for the next edge without one.

Ring crossing
-------------

The ring node works on ``ring_clk``. It forwards every word with a latency of two edges, posts requests for this node into an asynchronous FIFO with Gray-coded pointers (32 entries, deep enough for a whole segment burst of twelve words and more), and takes answers back through a second such FIFO of 8 entries. The core takes a request only when an answer entry is free, so a full answer FIFO always holds the answer that the next slot needs at its head. The core carries each request out in the registers and pushes an answer with the accepted bit. The node fills the response slots in order from the answer FIFO.

Each half of the crossing is held in reset while its own reset, or the synchronized copy of the other domain's reset, is asserted. Both copies are flip-flop outputs, and the core half enters reset first and leaves it first under either reset, so every request that the ring half has posted before it enters reset is dropped or answered before the crossing runs again. The minimum reset length of 8 ring cycles keeps both halves in reset together for at least 20 ns.

The node keeps a record of unanswered requests that outlives a reset of either domain alone: the number of open requests, the number of the oldest of them that are to be answered as not accepted, and the number of late answers to drop from the answer FIFO. Every request for the node is counted as it arrives on ``ring_in``, whatever the reset state, through a valid register that has no reset. A request that arrives while either reset is seen in the ring domain is counted as one to refuse and is not posted. When either reset is seen, every open request becomes one to refuse and the late count is cleared, since the crossing's reset empties the answer FIFO. A slot takes the oldest open request. A refused one is answered as not accepted without reading the answer FIFO, and any other takes the FIFO's head, or goes late when its answer has not crossed back yet. A slot that arrives while the node is in reset is lost but still retires its request. Refusals can only be counted from the oldest request, so a request that finds the request FIFO full turns every open request into one to refuse, and the answers of those already posted are dropped like late ones.

The record cannot survive power-up, because gate-level simulation starts from random flop states and must be deterministic after reset. It is cleared on every ring edge at which both synchronized resets are asserted, which happens when both ports are low together for at least 2 ring cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.909 ns
     - everything but the ring node and the ring half of the crossing
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns
     - ring node, ring half of the crossing

Each reset port is sampled on the D input of a two-flop synchronizer in each domain, with no asynchronous clear, so every internal reset is a flip-flop output that is asserted and released on an edge of its clock. No flip-flop in the block has an asynchronous clear or set. The kit's scan flip-flops have none, and a reset that asserted asynchronously could reach the segment staging words and the schedule's memory write on different core edges and write a segment from cleared words. ``make reset-check`` checks this structure on the RTL with ``test_mode`` low. In test mode the synchronizers are bypassed, so that the resets come straight from the ports during scan.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/rxfe_func.sdc``
     - core 0.909 ns, ring 5.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/rxfe_shift.sdc``
     - both 10.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Scan has 16 chains, 15 on ``core_clk`` and one on ``ring_clk``. No chain crosses a domain or ends on the first stage of a synchronizer. Register groups that share an enable are clock gated with the kit's integrated clock gate, whose test enable is tied to ``test_mode``. The transit stages have no reset and no clock gate.

While ``test_mode`` is high every clock gate is open, so each gated register loads on every edge. The ring registers ``ENABLE``, ``FIFO_LEVEL``, ``HB1_COEF``, ``SEG_DATA``, ``SEG_ADDR`` and the ``INIT_*`` words all load from the one register that holds the request being carried out. After ``test_mode`` has been high with ``scan_en`` low, they therefore read back as one common word, cut to each register's width, whatever was written before. The output registers of the demodulator streams also load on every edge, from the word last read out of the output buffers. So once a stream has delivered every sample and the ADCs are idle, ``demN_carrier``, ``demN_i`` and ``demN_q`` keep showing the last sample delivered while ``test_mode`` is high. The block keeps neither its configuration nor its datapath state through test mode, and it is reset before functional use.

Clock tree
~~~~~~~~~~

Each clock has one register tree. The tree builder works from the clock port on the west edge, with ``BUFx12`` for the trunk and ``BUFx8`` at the leaves, and clusters the registers by location. The macros' clock pins are taken off the clock net while the tree is built and then hung on leaf buffers of their own below the nearest register leaf. Otherwise the tree builder gives the macros a tree of their own, which was clocked well ahead of the registers. The clock gates get their own small trees below them, which the tree builder balances against the free registers by delay buffers.

A clock gate whose registers lie more than 40 um apart is cloned before the tree is built, one clone for each group of registers within 40 um, placed at the group's centre and sharing the gate's enable and test enable. The register block's word gates would otherwise drive 16 registers over up to 113 um, whose clock wires gave 400 ps of slew. The clones' enable nets are buffered before the tree is built, and the tree builder clusters the gates within 40 um.

The clock budget follows from the 909 ps cycle. At the slow corner a register takes about 110 ps for clock to output and setup, the setup uncertainty is 30 ps, and 5% OCV on the unshared parts of a launch and a capture clock path of 450 ps each costs up to 45 ps. The kit-update ECO raises wire capacitance on the closed database, so we keep another 45 ps (5%) of setup slack for it. That leaves about 680 ps, of which we give 60 ps to skew and the rest to logic and wires. The fast corner's delays are about 0.62 of the slow corner's (237 ps against 382 ps of mean register insertion on the first tree), so the same tree reads about 37 ps of skew there, which we round to 40 ps. Every picosecond of fast-corner skew between two registers also needs hold buffers, and the macro inputs already need about 50 ps each.

The layout check (``scripts/check_layout.tcl``) holds the final tree, in functional mode with extracted parasitics, to these bars over every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Reason
   * - insertion delay, slow corner
     - 450 ps
     - 5% OCV on the unshared part of two such paths costs at most 45 ps of the cycle
   * - skew, slow corner
     - 60 ps
     - the share of the cycle left to skew after logic, uncertainty, OCV and the ECO margin
   * - skew, fast corner
     - 40 ps
     - the slow bar scaled by the fast corner's delays

The sign-off command holds the registers on port paths closer, to the mean arrival, so the port budgets stay as the interface specifies. Scan shift uses the same tree.

Floorplan
---------

The statement of work plans the block at about 50,000 cells, and the size limit allows 1.5 times that, 75,000 logic cells (buffers and ties aside). The block misses it. The first synthesis at ``HB1_TAPS`` = 23 gave 139,190 logic cells and the netlist of the frozen RTL holds 141,061, nearly three times the plan, because the multipliers of the mixers, halfbands and resamplers and their adders, built from plain gates for speed, make up most of the logic. Area, leakage and power budgets that rest on about 50,000 cells are short by the same factor. The outline was derived from the synthesis at ``HB1_TAPS`` = 23, after the macros were shown to fit. The standard cells take 16,373 um2 and the macros 7,491 um2 (table below). At the starting utilization of 52% that needs 45,892 um2, which we lay out 1.6 to 1 as a core of 270.864 x 169.290 um (627 rows of 0.27 um by 5,016 sites of 0.054 um). The die adds 2.16 um on every side, for 275.184 x 173.61 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - 1,872.6
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 10
     - 2,809.0
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809.0

The centre column stacks the schedule pair (84 um, flush with the south edge), the transit band (20 um) and a 128x64 row (33.6 um), 137.6 um of the 169.29 um height. Each lane half holds two back-to-back pairs of macros, 16.73 um wide, with 20 um channels between the pairs and to the schedule, and 45 um stays free at the outer edge. Lane 0 takes the west half and lane 1 mirrors it. Positions are in core coordinates (um):

.. list-table::
   :header-rows: 1

   * - Group
     - x
     - y
   * - schedule pair, back to back
     - 118.69 to 152.15
     - 0 to 84.0
   * - history pairs, lane 0
     - 45.25 to 61.98 and 81.97 to 98.70
     - 41.04 to 69.04
   * - output-buffer pairs, lane 0
     - same columns as the history pairs
     - 133.92 to 167.52
   * - elastic FIFOs, lane 0 and lane 1
     - 127.06 to 135.42 and 135.43 to 143.79
     - 133.92 to 167.52
   * - transit band
     - full width
     - 99.84 to 119.84
   * - transit stage fences, 16 um wide
     - 0, 127.43 and 254.86
     - in the band
   * - mixer context ring regions, lane 0 and lane 1
     - 60.43 to 118.43 and 152.43 to 210.43
     - 0 to 38.0

The macros stand on rows in steps of 2.16 um, so their M4 pins fall on tracks. This leaves 1.77 um between the north row and the core edge, where the tap halo removes the rows, so no cell can stand there. Back-to-back macros are 10 nm or 20 nm apart because their widths are not a whole number of sites, which no cell can use either. The transit stages sit in fences at the west edge, the centre and the east edge, 127 um apart, since the core came out wider than the plan's 218 um. Each lane's mixer context registers (438 of them) are held in an inclusive region beside the schedule pair, next to the lane's ADC pins, because the ADC valid selects all of them in one cycle and wirelength alone placed them 100 um away.

Pins sit on their own tracks: ADC pins on the south edge on M5 (``adc0`` in the west half, ``adc1`` in the east), demodulator pins on the north edge on M5 above each lane's output buffers, the ring, epoch, clock, reset and test ports on the west edge on M4 below the band, and the transit bus across the band on M4, inputs on the west edge and outputs on the east.

The power grid has VDD and VSS as M1 and M2 rails, M5 and M6 straps, sparse M7 straps and M8 and M9 straps, with the block's supply pins on M9. Each macro joins the grid through its M4 pins by M5 straps over it. The clock tree is built from the west-edge clock ports as one register tree, and the macros' clock pins are hung on it after it is built, so they are not balanced on a separate macro tree.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Wrapper
   * - ``fakeregfile_64x64``
     - 8
     - halfband histories, four per lane
     - ``rxfe_sram_2p_64x64``
   * - ``fakeregfile_128x64``
     - 2
     - elastic FIFOs, one per lane
     - ``rxfe_sram_2p_128x64``
   * - ``fakeregfile_128x64``
     - 8
     - output buffers, one per carrier and lane
     - ``rxfe_sram_2p_128x64``
   * - ``fakeram_256x128``
     - 2
     - schedule, NCO fields and delay fields
     - ``rxfe_sram_1p_256x128``

The wrappers tie the write mask high, since every write is a whole word. Reads are synchronous, with the data valid after the clock edge that samples the address. The design never reads and writes one address of a two-port macro on one edge, and the project's behavioural models (``macros/``) return X if that happens. The kit's views of these macros are typical only, so every figure that depends on their timing or power is an estimate.

RTL freeze
----------

The RTL (``rtl/``, ``macros/`` and ``design.json``) was first frozen at commit 9e3725b. It is now frozen at commit 049996a, which carries five repairs, each with a bench test or check that fails without it (R12 to R16 in :doc:`design_review`): the ring node's answers after a reset of either domain, the restart flush of in-flight outputs, one start window for both loops' epoch loads, resets asserted in step with the clock so that a commit never writes cleared staging words, and the timing of ``scan_en`` in the shift SDC (a constraint change). The bench covers 99.8% of its lines and 99.8% of its branches (sign-off coverage check, run at commit 049996a). A later change to the RTL needs a reason from a report, a review or a failing test, and its commit names that reason.

After the freeze the initial-value read in the register block was split into two registered halves of 36 words each, which adds one core cycle to a read, because the routed block missed setup by 135.9 ps at ``control.regs.init_read[3]`` (Sign-off 1, Worst paths).

The resampler's delay sum was then split into a low half added on the slot edge and a high half added on the update edge, with the same result on every edge, because the fourth layout pass missed setup by 389.1 ps at global route on ``lane1.resampler.farrow.read_position[10]`` through 24 logic cells of the 34-bit adder (Pass 4, Global route).

Kit update
----------

After first closure a kit release bans two groups of cells and raises wire capacitance. The ECO applies both to the closed database (``eco/``), and the scripts derive both from the installed kit at build time rather than from a list typed here.

A cell is banned if it is SLVT with a drive below x1 (every xp drive of the ``_SL`` flavour), or if it is an AOI or OAI cell with a three-input group in any flavour. ``eco/banned_cells.py`` reads each cell's drive from its name and each AOI or OAI cell's groups from the Liberty function of its output, which it parses and evaluates over every input combination. The groups must agree with the cell's name, so AOI31xp33 has one group of three and one of one. On the kit as installed this bans 101 masters: 61 SLVT cells below x1 and 60 AOI or OAI cells (20 in each flavour), 20 of them in both groups.

The raised extraction rules are the kit's OpenRCX rules with every wire capacitance of M1 to M3 multiplied by 1.10 and of M4 to M7 by 1.06. A row of a rules table gives the spacing, the coupling capacitance, the fringe capacitance and the resistance, so ``eco/raise_rc.py`` raises the coupling and fringe columns of every over, under, over-under and diagonal table of these layers. The rules have no separate area term, since a wire's area capacitance is folded into its fringe value, so area and total capacitance rise by the same factor. A table belongs to the layer of the wire that it describes, so coupling to the layers above and below takes that layer's factor (an M3 wire under M4 gets 10%). Spacings, widths and resistances stay as they are, as do the resistance-only tables and the tables of M8 to M10. The layer RC that the flow's estimates read is raised the same way. The kit's two ``set_wire_rc`` values name no layer, since they are averages over the routing layers, so they take the larger factor of 1.10 and the placement estimate stays pessimistic.

The ECO must leave the outline, the pins, every macro's place and the three transit stages (their registers' cells and places) exactly as they are in the closed database, since the top level is built around them. ``eco/check_eco.py`` holds the macros, the transit stages and the banned cells, and the ECO's sign-off configuration (``signoff/rxfe_eco.toml``) holds the ports, pins, pin order, outline and clock tree.
