Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. The table keeps every fault that was shown, with the fix that the design carries and the test or run that covers it. R1 to R8 come from the review of the plan, R9 to R11 from a second reading of the plan, and R12 to R16 from cases worked through the RTL after the first layouts. A later change to the architecture gets the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At a fixed 30.72 Msps output, a delay rate of 23 ppm moves the elastic FIFO level by about 700 samples a second, so 32 places per carrier overflow or run dry within about 25 ms, and HB2 then overwrites the sample that the resampler is reading.
     - The accumulator's integer carry steps the read position by 0, 1 or 2 per output, so outputs leave at 30.72/(1 + r) and the level stays near ``FIFO_LEVEL``. Overflow and underflow are flagged, and the resampler starts at the set level.
     - bench run ``test=drift`` (rates of 1% and 30 ppm with ramps, level bounds from the model, no flag, bit-exact)
   * - R2
     - high
     - The two lanes' slots follow their own ADC valid, so an epoch load edge meets a carrier's own update in one lane now and then. Replacing the whole context there loses a pointer step (a permanent skew of one sample between antennas) or a phase step.
     - A load writes only the programmed fields (F, G, R, Q). Phase and position always come from the loop's update, which on the load edge accumulates with the old fields.
     - bench run ``test=epoch_sweep`` (load edge on every offset around both loops' update edges in both lanes, bit-exact), and the assertion in ``rxfe_schedule`` that every strobe loads both loops on edge *e* + 5
   * - R3
     - high
     - A core reset clears the transit stages and loses three samples plus the reset's length, without any sign.
     - The transit stages have no reset and no clock gate.
     - bench run ``test=resets`` (transit output equal to the input three cycles earlier in every cycle, through each reset)
   * - R4
     - high
     - A held-data handshake across the ring crossing needs two ring cycles a word, so the second of two back-to-back words is lost, and read data cannot reach the ring in its own slot. A ring reset while a write waits writes reset values into carrier 0, segment 0. A short core reset leaves a stale acknowledge behind.
     - The ring node forwards with a fixed latency, posts requests through an asynchronous FIFO with Gray pointers and answers in a later response slot. Both halves of the crossing are held in reset while either domain is, and each reset's minimum length covers the synchronizers.
     - bench runs ``test=ring`` and ``test=resets``
   * - R5
     - medium
     - Two strobes for one carrier on consecutive edges read the same segment pointer and load one segment twice. A segment written word by word can be loaded half new.
     - The pointer advances on the edge that accepts the strobe. A segment is staged in full and both macros are written in one cycle, the epoch read first when they meet.
     - bench runs ``test=epoch_sweep`` and ``test=segment``
   * - R6
     - high
     - The first floorplan did not close: the schedule pair could not sit between the lane rows, ten macros in a band with 30 um channels needed 250 um against 218 um, and a lane column with the FIFO over a buffer needed 155 um against 140 um.
     - Channels of 15 to 20 um, never under 14 um. The schedule pair stands flush with the south edge in the centre. The FIFO stands clear of the output-buffer columns, and no lane column stacks more than two macros. The outline is derived once the macros fit.
     - floorplan stage with the floorplan check in CI, the layout picture, and global route without overflow
   * - R7
     - medium
     - Every macro input needs about 50 ps of hold at every corner, so the 2,852 macro inputs take thousands of hold buffers after the size is fixed, and add 50 to 100 ps to those paths at the slow corner.
     - The planned size counts synthesized logic cells only, and buffers are reported apart. The wrappers tie the write masks. Paths into macros carry about 100 ps for hold buffers, and the HB delay cells are allowed for hold repair.
     - first synthesis count, and placed timing after hold repair with the buffer count
   * - R8
     - medium
     - Every cell that the kit update bans is an xp drive, and the platform's stock dont-use list already bars every xp drive, so the ECO would have nothing to do.
     - The first closure decides its dont-use list by a run, allowing xp drives unless a run shows a cause to bar them.
     - run record of the dont-use decision, and the ECO's banned-instance count before and after
   * - R9
     - high
     - A reset of one domain during a segment burst can leave a staged segment with old NCO words beside new delay words, and a commit then writes the mix.
     - Each staged word has a received flag. A commit writes only with all ten flags set and is otherwise rejected and flagged. The flags are cleared after every commit and by either domain's reset.
     - bench run ``test=segment``
   * - R10
     - high
     - A write that reaches the ring node just after the core enters reset, before the node has seen the reset, could be answered as accepted and then lost in the crossing.
     - A request is answered as accepted only when the core's answer has crossed back. A reset of either side marks every open request as one to refuse, and its slot is answered as not accepted (R12).
     - bench runs ``test=segment`` and ``test=resets``
   * - R11
     - high
     - The halfband histories sit in memories that no reset clears, so the first outputs after a reset or a re-enable mix old samples into the new carrier.
     - Zero history is specified at a carrier's start. A fill count per carrier and filter is cleared then, and positions not yet written read as zero.
     - bench run ``test=enable``, and every vector case, whose model starts from zero history
   * - R12
     - high
     - A read is sent, a core or ring reset follows, and a second request is sent after the release and before the first request's slot. The node had cleared its count of open requests, so the first slot took the second request's answer and the second slot was answered as not accepted.
     - The node keeps its record of open requests and of those to refuse through a reset of either domain alone, and counts requests and slots even while it is in reset. Only both resets together clear it, and a request on the edge of their release is still counted, as one to refuse.
     - bench runs ``test=resets,reset_answers`` and ``test=segment,reset_answers``
   * - R13
     - high
     - A carrier is stopped and restarted within a few edges while the stream stalls. An output of the old run still in the resampler pipeline, or an old HB2 word still in flight, was written after the restart and delivered as the new run's first sample.
     - A stop or start cancels the carrier's jobs in the resampler pipeline, and a run takes HB2 words only from its first sample that gives an HB2 output.
     - bench runs ``test=enable,quick_restart,flush`` and ``test=stream,flush`` (vector case ``flush``)
   * - R14
     - medium
     - A strobe lands between the mixer's start edge and the resampler's start edge of a starting carrier, so one loop takes the loaded fields and the other starts from the initial values.
     - One start window for both loops, up to *t(s*\ :sub:`0`\ *)* + 1 + max(1, c). A load in it is lost in both.
     - bench run ``test=epoch_sweep,epoch_start,epoch_restart`` (vector cases ``epoch_start`` and ``epoch_restart``), model tests
   * - R15
     - high
     - A reset port falls in the cycle of a segment commit. Its asynchronous assertion reached the staging words and the schedule's memory write on different core edges, so the memories could be written from cleared or partly cleared words.
     - Every reset port is sampled on the D input of a two-flop synchronizer with no asynchronous clear, so every internal reset asserts on one clock edge.
     - ``make reset-check`` and its failing case, in CI
   * - R16
     - medium
     - Both SDCs held ``scan_en`` by case analysis, so its path to the scan-enable pins was timed in no sign-off mode.
     - The shift SDC times ``scan_en`` as data into every scan flop against each shift clock.
     - sign-off slack in the ``shift`` mode (not yet run on a routed layout with this SDC)
