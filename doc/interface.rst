Interface
=========

This page gives everything that can be seen at the ports of ``rxfe`` and in its registers. The testbench and the reference model are written from it, so every cycle count and every bit that matters to them is stated here. Times are counted in edges of the clock named, and "edge" always means a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``adc0_valid``, ``adc1_valid``
     - in
     - 1
     - core
     - ADC sample valid, one per antenna
   * - ``adc0_i``, ``adc0_q``, ``adc1_i``, ``adc1_q``
     - in
     - 12
     - core
     - ADC sample, two's complement
   * - ``dem0_valid``, ``dem1_valid``
     - out
     - 1
     - core
     - demodulator stream valid
   * - ``dem0_ready``, ``dem1_ready``
     - in
     - 1
     - core
     - demodulator stream ready
   * - ``dem0_i``, ``dem0_q``, ``dem1_i``, ``dem1_q``
     - out
     - 16
     - core
     - output sample, two's complement
   * - ``dem0_carrier``, ``dem1_carrier``
     - out
     - 2
     - core
     - carrier of the output sample
   * - ``epoch_strobe``
     - in
     - 1
     - core
     - epoch strobe
   * - ``epoch_carrier``
     - in
     - 2
     - core
     - carrier that the strobe loads
   * - ``transit_in_valid``
     - in
     - 1
     - core
     - transmit bus valid, from baseband
   * - ``transit_in_data``
     - in
     - 384
     - core
     - transmit bus data
   * - ``transit_out_valid``
     - out
     - 1
     - core
     - transmit bus valid, to the transmit DFE
   * - ``transit_out_data``
     - out
     - 384
     - core
     - transmit bus data
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring word valid, from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring word valid, to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, held high in every scan mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Stream n carries the four carriers of antenna n, and lane n is the logic between them. In functional use ``scan_en`` and ``test_mode`` are held low. The scan ports are present in the RTL, with ``scan_out`` driven low, and the chains are stitched in layout.

Resets
------

Both resets are asynchronous at the port. Inside the block each port is sampled by a two-flop synchronizer in every domain that it reaches, so a reset is asserted and released in step with that domain's clock, and both clocks must run while a reset is held. Either reset may be asserted alone while the other domain runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - every core register, the core half of the ring crossing, segment staging, contexts, histories, FIFOs, output buffers, status
     - ring node forwarding, the ring node's count of unanswered requests, the transit stages
   * - ``ring_rst_n``
     - the ring node's registers, the ring half of the crossing, and through its synchronized copy the core half of the crossing and the segment staging
     - the ring node's count of unanswered requests, every other core register, the datapath and the transit stages

Neither reset clears the schedule memories. After power-up they hold unknown values until a segment is committed.

Each reset must be held low for at least 8 ``ring_clk`` cycles (40 ns). This covers the two-flop synchronizers of both resets in the other domain, so that both halves of the crossing are in reset together, and it is far longer than the core pipeline flush (44 core cycles against at most 40 cycles of pipeline).

A reset takes effect in a domain on the third edge of that domain's clock after the port falls, and the domain is out of reset from the third edge after the port rises. When the port changes within the setup and hold window of the first edge, either may come one edge later. From the edge at which a reset takes effect until its release, its domain accepts nothing:

* ``adcN_valid``, ``epoch_strobe`` and ``demN_ready`` are ignored while the core is in reset. ``demN_valid`` goes low on the third ``core_clk`` edge after ``core_rst_n`` falls. A sample shown with ``demN_ready`` high on that edge or an earlier one is taken. ADC samples and strobes on the first two edges are accepted and then discarded by the reset.
* ``ring_out_valid`` goes low on the third ``ring_clk`` edge after ``ring_rst_n`` falls, and ring words that would leave on that edge or later, until the release, are lost.
* A ring request addressed to this node is answered as not accepted if either domain is in reset at any time between the request and its answer (see Ring for the exact edges).

The first core edge at which the core is out of reset is the third ``core_clk`` edge after ``core_rst_n`` rises, and the ring node is out of reset from the third ``ring_clk`` edge after ``ring_rst_n`` rises. An access in that cycle or later is handled normally. A ring request that the node samples from ``ring_in`` on the third ``ring_clk`` edge after either reset rises, or later, is carried out normally, whichever domain was reset. The transit stages have no reset and keep moving through either reset.

Transit path
------------

``transit_out_valid`` and ``transit_out_data`` equal ``transit_in_valid`` and ``transit_in_data`` as sampled three ``core_clk`` edges earlier, in every cycle, in and out of reset. The stages have no reset and no clock gate, so the outputs are unknown until three edges after the inputs are first known.

ADC input
---------

A lane accepts a sample at edge *t* when ``adcN_valid`` is high at *t*, the core is out of reset, and no sample was accepted on the last three edges before *t* (so accepted samples are at least four edges apart). A valid sample that comes sooner is dropped and sets the lane's sticky ``ADC_EARLY`` flag. Samples are accepted whether or not any carrier is enabled. The accepted samples of lane n are numbered n = 0, 1, 2, ... from the release of core reset; this lane sample index is written *s* below, and *t(s)* is the edge at which sample *s* was accepted.

Demodulator streams
-------------------

A stream moves a sample on each edge at which ``demN_valid`` and ``demN_ready`` are both high. Once ``demN_valid`` is high, it and ``demN_i``, ``demN_q`` and ``demN_carrier`` hold until that edge. The stream serves its four output buffers round robin: after a sample of carrier c, the next one comes from the first non-empty buffer among c+1, c+2, c+3 and c (modulo 4). The output of the resampler slot of lane sample *s* is shown on ``demN_*`` from edge *t(s)* + 21, when no other sample is ahead of it on its stream, so it can be taken on edge *t(s)* + 22 at the earliest. The stream reads one sample ahead of ``demN_*``. It picks the buffer that follows carrier c in the first cycle after the read of c's sample in which at most one sample is shown or waiting and a buffer holds a sample. This can be one cycle before c's sample is shown, and a buffer that fills after the pick waits one turn. Order within a carrier is always kept; the interleave of carriers depends on timing and is not checked bit for bit. A stream that holds a backlog moves a sample on every edge at which ``demN_ready`` is high, as long as ready is high on at most two edges in three.

Each output buffer holds 128 samples, besides at most two that the stream has already read from it (the one shown on ``demN_*`` and one waiting). A resampler output for a carrier whose buffer is full is dropped and sets the carrier's sticky ``OUTBUF_OVERFLOW`` flag. The samples already buffered are delivered in order, and delivery then goes on with the first output that found space.

Epoch strobe
------------

Each edge at which ``epoch_strobe`` is high and the core is out of reset is one strobe for carrier ``epoch_carrier``. Strobes may come on consecutive edges, for one carrier or for different ones, but at most 16 in a row. A strobe sampled at edge *e*:

1. reads segment ``SEG_POINTER[c]`` of carrier c from both schedule memories, and advances ``SEG_POINTER[c]`` by one on edge *e* (63 wraps to 0), so that a second strobe for c at *e* + 1 reads the next segment. A ``SEG_POINTER`` write that takes effect on the edge of a strobe for its carrier is kept, and the strobe reads the old pointer;
2. loads the programmed fields of carrier c's mixer context and resampler context, in both lanes, on the one edge *L* = *e* + 5.

The load writes only the programmed fields: frequency F and frequency ramp G of the mixer, rate R and rate ramp Q of the resampler. The accumulated fields (phase, position) always come from the loop's own update. A loop update that happens on edge *L* itself uses the old programmed fields for its accumulation, and the loaded values replace its new programmed fields. An update after *L* uses the loaded values.

A strobe for a disabled carrier loads its contexts all the same, and enabling the carrier later overwrites them from the initial-value registers. A load that falls in a starting carrier's start window is lost in both loops (see Carrier enable).

Ring
----

The ring is a daisy chain of nodes on ``ring_clk``. Every word that enters on ``ring_in`` leaves on ``ring_out`` exactly two ``ring_clk`` edges later, unchanged, unless it is a response slot addressed to this node, which leaves in the same cycle filled in. The ring has no ready, so words may come on every edge.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - kind
     - 0 response slot, 1 write, 2 read, 3 response
   * - 29:26
     - node
     - node address; this block answers to node 10
   * - 25
     - accepted
     - in a response, 1 when the request was carried out
   * - 24:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data in a response

A master that sends a request (write or read) to this node must later send one response slot with the same node and address. The node answers requests in order: each response slot addressed to node 10 is taken by the oldest request still unanswered, and leaves as a response word (kind 3) with the same node and address, the accepted bit, and for an accepted read the register's value (0 otherwise). The slot must come at least 8 ``ring_clk`` edges after its request. At most 32 requests may be unanswered at once. Requests of any kind may follow each other on consecutive edges.

The node keeps its count of unanswered requests through a reset of either domain alone. It counts every request and slot addressed to it as it arrives on ``ring_in``, also while either domain is in reset, so later slots are still paired with the right requests. A slot that arrives while the node is in reset is lost, but it still takes its request as not accepted. A slot sent again for that request is then taken by the next request, or answered as not accepted when no request is waiting.

After both resets have been low together, as at power-up, the node keeps no record of older requests. A master that still sends slots for them must send them before its next request to the node, and they are then answered as not accepted. The record is cleared when both ports are low together for at least 2 ``ring_clk`` cycles (10 ns), and it is kept when one reset rises at least one ``ring_clk`` cycle before the other falls. A shorter overlap may do either.

A request is accepted when the core has carried it out, and only then. The answer is "not accepted" when:

* the register address is not in the map, or the write is a rejected segment commit;
* either domain was in reset at any time between the request and its answer, so that the request or its answer was lost in the crossing. A write answered as not accepted for this reason may still have been carried out. Counted in edges at which the node samples ``ring_in``, a slot on the first ``ring_clk`` edge after a reset port falls is answered as if there were no reset, one on the second edge may be answered either way, and from the third edge every slot for an earlier request is answered as not accepted (or lost, in a ring reset). A request on the first ``ring_clk`` edge after a reset port rises is answered as not accepted, one on the second edge may be answered either way, and from the third edge requests are handled normally;
* the request found the crossing's request FIFO full, which happens only when more than 32 requests are unanswered or the 8-edge spacing is broken. Every older request still unanswered is then answered as not accepted too, and a write among them may still have been carried out;
* the slot arrives before the core's answer has crossed back (only if the 8-edge spacing is broken; the late answer is then discarded);
* no request is waiting for the slot.

Writes take effect in the core in the order in which they were sent. A read returns the register's value after every earlier write from the ring.

Registers
---------

All registers are 16 bits wide and live in the core domain. Unused bits read as 0 and ignore writes. Status bits are sticky and are cleared by writing 1. An event on the edge of the clearing write leaves its bit set. Reset values apply at core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5258
     - block identifier
   * - 0x001
     - ``CONFIG``
     - RO
     - ``HB1_TAPS``
     - first-halfband length
   * - 0x002
     - ``ENABLE``
     - RW
     - 0
     - bit 4n+c enables carrier c of lane n
   * - 0x003
     - ``FIFO_LEVEL``
     - RW
     - 16
     - bits 4:0, resampler start level (see below)
   * - 0x004
     - ``STATUS0``
     - W1C
     - 0
     - bits 1:0 ``ADC_EARLY`` of lanes 1:0; bit 2 ``SEG_REJECTED``
   * - 0x005
     - ``STATUS1``
     - W1C
     - 0
     - bit 4n+c ``OUTBUF_OVERFLOW``
   * - 0x006
     - ``STATUS2``
     - W1C
     - 0
     - bit 4n+c ``FIFO_OVERFLOW``; bit 8+4n+c ``FIFO_UNDERFLOW``
   * - 0x008 + i
     - ``HB1_COEF[i]``
     - RW
     - table below
     - first-halfband coefficient of pair i, signed, for i < (``HB1_TAPS`` + 1)/4; higher i read as 0, and writes to them are accepted without effect
   * - 0x010 + k
     - ``SEG_DATA[k]``
     - RW
     - 0
     - segment staging word k, k = 0 to 9
   * - 0x01A
     - ``SEG_ADDR``
     - RW
     - 0
     - bits 7:6 carrier, bits 5:0 segment
   * - 0x01B
     - ``SEG_COMMIT``
     - WO
     -
     - any write commits the staged segment; reads 0
   * - 0x01C + c
     - ``SEG_POINTER[c]``
     - RW
     - 0
     - bits 5:0, next segment that an epoch of carrier c loads
   * - 0x020 + 16c + k
     - ``INIT_FREQ``, ``INIT_FREQ_RAMP``, ``INIT_RATE``, ``INIT_RATE_RAMP``
     - RW
     - 0
     - carrier c's initial programmed fields, low word first: k = 0 to 2 F, 3 and 4 G, 5 to 7 R, 8 and 9 Q
   * - 0x060 + 8(4n+c) + k
     - ``INIT_PHASE``, ``INIT_DELAY``
     - RW
     - 0
     - initial phase (k = 0, 1) and initial delay fraction (k = 2, 3) of carrier c in lane n, low word first

Reads of ``SEG_DATA`` return the staged words. Writes to read-only registers are not accepted. ``HB1_COEF`` and ``FIFO_LEVEL`` may be written while carriers run. Each HB1 output and each resampler slot uses the values of one edge, so a carrier's outputs change over at one point between the write's request and its answer.

Default ``HB1_COEF`` values, in units of 2\ :sup:`-16`:

.. list-table::
   :header-rows: 1

   * - ``HB1_TAPS``
     - i = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 23
     - 20304
     - -5442
     - 2063
     - -689
     - 159
     - -11
     -
     -
   * - 27
     - 20466
     - -5839
     - 2539
     - -1083
     - 392
     - -101
     - 10
     -
   * - 31
     - 20559
     - -6101
     - 2883
     - -1415
     - 643
     - -247
     - 70
     - -8

Segment writes
--------------

A segment is ten 16-bit words: words 0 to 4 are the NCO fields (F bits 47:0 in words 0 to 2, G bits 31:0 in words 3 and 4) and words 5 to 9 the delay fields (R in words 5 to 7, Q in words 8 and 9), low word first. Each ``SEG_DATA`` word has a received flag, set when the word is written. A write to ``SEG_COMMIT`` with all ten flags set writes both schedule memories at ``SEG_ADDR`` in one cycle and is accepted. With any flag clear, nothing is written, ``SEG_REJECTED`` is set and the commit is not accepted. All ten flags are cleared after every commit, accepted or not, and by core reset. A ring reset (through its synchronized copy in the core) clears the flags and the staged words, while ``SEG_ADDR`` keeps its value. So a segment is never written from words of two different bursts. A commit that the schedule grants on the first or second ``core_clk`` edge after either reset port falls is still written whole from the staged words, on the edge at which the reset takes effect, and it is answered as not accepted. A reset never causes a write from cleared or partly cleared staging words.

An epoch read and a commit write meet on the single-port schedule memories when they fall in one cycle. The epoch read goes first and the commit is written in the next cycle in which no epoch read is due. A strobe for the carrier and segment being committed in that cycle therefore loads the old segment.

Carrier enable
--------------

A 0-to-1 change of a carrier's ``ENABLE`` bit starts the carrier at the first lane sample accepted at least two edges after the write takes effect in the core. That sample is the carrier's sample 0: its mixer context is set from ``INIT_PHASE``, ``INIT_FREQ`` and ``INIT_FREQ_RAMP``, its resampler context from ``INIT_DELAY``, ``INIT_RATE`` and ``INIT_RATE_RAMP``, and its CIC, halfband histories, elastic FIFO and output buffer start empty (histories read as zero). Clearing the bit stops the carrier at the first lane sample accepted at least two edges after the write takes effect in the core, and at that sample its buffered outputs are discarded, except a sample already shown on ``demN_*``, which stays until it is taken. Until then the stream may still deliver them. Outputs that are still being computed at that sample are discarded as well. So after a stop and a restart, however close together, the first sample delivered for the carrier after the one on display is output 0 of the new run.

An epoch load for the carrier on edge *L* reaches a lane's mixer and resampler only if *L* > *t(s*\ :sub:`0`\ *)* + 1 + max(1, c), where *s*\ :sub:`0` is the carrier's sample 0 in that lane. A load on or before that edge, from the 0-to-1 change on, is lost in both loops of that lane, which start from the initial values.

Because a ring write reaches the core after an uncertain crossing delay, a testbench that needs to know a carrier's first sample enables it while the ADC is idle.
