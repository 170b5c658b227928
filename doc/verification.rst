Verification
============

The top-level testbench (``tb/rxfe_tb.sv``) drives ``rxfe`` only through its ports and checks it against :doc:`interface` and :doc:`specification`. It is self-checking and bit-exact against the reference model (``model/rxfe_model.py``) through vector files that the model writes, and it carries its own transaction-level checks for the cases that depend on crossing delays. Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

A run may name several tests separated by commas (``+test=ring,test_mode``). They run in that order, each from both resets.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - ``test=workload``
     - eight carriers, both ADCs at 245.76 Msps, demodulators always ready, epochs, delay rates up to 30 ppm with ramps; every output bit-exact; prints ``FIGURE carrier_msps``
   * - ``test=backpressure``
     - demodulator stalls on both streams, an output buffer filled until it overflows, the flag, and delivery after the stall
   * - ``test=adc_early``
     - ADC valids that come too soon are dropped and flagged; the accepted samples stay bit-exact
   * - ``test=epoch_sweep,epoch_start,epoch_restart``
     - strobes over every slot phase of both lanes, strobes for one carrier on consecutive edges, and a segment commit meeting an epoch. Then carriers started in ADC pauses, each with one strobe landing 0 to 5 edges after its sample 0, so that every carrier of both lanes meets a load on each edge from *t(s*\ :sub:`0`\ *)* + 1 to + 4. A load up to *t(s*\ :sub:`0`\ *)* + 1 + max(1, c) is lost in both loops, and a later one reaches both; every output bit-exact. Last, 276 restarts in mid-stream (``epoch_restart``): each stops one carrier in both lanes and starts it again by two ``ENABLE`` writes on consecutive ring edges while the ADCs (samples 4 or 5 edges apart) and the other three carriers run, with one strobe for it whose segment differs from the ``INIT_*`` fields in F, G, R and Q. The load moves one edge later at each of a carrier's 69 restarts, so that every carrier of both lanes meets a load on each edge from *t(s*\ :sub:`0`\ *)* to *t(s*\ :sub:`0`\ *)* + 2 + max(1, c), whatever the delay from the writes to sample 0 within the answer limit, as long as it never shrinks. The bench finds each run's sample 0 from its outputs and fails on a claimed offset that no run met; every output bit-exact
   * - ``test=ring,test_mode``
     - ring words back to back, reads of every register, unmapped addresses, other nodes' words, response slots. Then distinct words in the ring registers, ``test_mode`` high for 40 cycles, and every ``ENABLE``, ``FIFO_LEVEL``, ``HB1_COEF``, ``SEG_DATA``, ``SEG_ADDR`` and ``INIT_*`` register reading one common word afterwards. Last, for each carrier in turn, that carrier alone runs in both lanes until it has given more than 128 outputs, the streams drain, and both streams must show their last sample taken on each of 8 edges with ``test_mode`` high (:doc:`specification`, Clocks, resets and modes)
   * - ``test=resets,reset_answers``
     - each reset alone in mid-traffic, both together, at the minimum length, from a random start, in each cycle of a crossing transfer, and an access in the first cycle after each reset; transit latency through a core reset. Then a read whose slot comes 160 ring edges after it, a reset of one domain in between, and a read of ``ID`` or a write sent after the reset and answered before that slot. The old slot must be refused and the new request answered as usual, also with a request sent during a core reset and with the old slot lost in a ring reset. With both resets together the old slot goes first and is refused. Reads sent on the first, second and third ring edges after a reset rises must be refused, answered either way, and answered from their own registers. Last, 56 reads sent back to back with their slots 120 edges later fill the request FIFO. The refused reads must come first and the others return their own values, and with a reset of one domain right after the burst the next read must still be answered as usual. Throughout, a slot on the first ring edge after a reset falls is checked as if there were no reset, one on the second may go either way, and later ones must be refused
   * - ``test=drift``
     - the largest delay rate and ramp over a long window, FIFO level bounded and no flag, bit-exact
   * - ``test=enable,quick_restart,flush``
     - carriers enabled and disabled in mid-traffic, and zero history after a re-enable. Then both lanes on the same samples and settings, each carrier stopped and started by two ``ENABLE`` writes back to back while HB2 words of the old run are still on their way, and every carrier's outputs equal in both lanes. Last, three passes of the ``flush`` case: every carrier running, the streams stalled, ``ENABLE`` = 0x7D or 0x82 and then 0xFF on consecutive ring edges, and ready back 50 to 300 cycles later. Only the shown sample may survive from the old run, and the new run must follow it bit for bit
   * - ``test=segment,reset_answers``
     - incomplete segments (a reset of either domain in mid-burst) are never committed, and a write lost in a core reset is never answered as accepted. Then ``reset_answers`` at another ring phase
   * - ``test=rounding``
     - HB1 pairs programmed to +1 and -1 with large slow tones, so that HB1 sums sit next to a rounding step; every output bit-exact
   * - ``test=cadence``
     - lane samples every four edges, ``FIFO_LEVEL`` at 16, 4 and 27, dense epochs, and carriers restarted in ADC pauses while the others run, starting on every phase mod 8; every output bit-exact
   * - ``test=stream,flush``
     - stalls released under ready patterns with at most two ready edges in three, where every ready edge must move a sample; a carrier disabled during a stall, next in line or shown. Then ``flush`` at another ring phase

Vector files
------------

The model writes the vector files of a case into ``tb/vectors/`` (``python3 model/make_vectors.py``). Every file begins with the line ``# generated by model/make_vectors.py; do not edit``, and the bench stops with an error naming the file when that line is missing (``make vector-headers`` shows this for each of the five kinds of file). The records follow it, one a line, with every number in hexadecimal and without a prefix.

``CASE.cfg``
    Register writes that the bench sends over the ring, in order, after both resets and before the first stimulus cycle, each as ``AAA DDDD`` (address, data). Every write must be answered as accepted.

``CASE.stim``
    One 64-bit word a core cycle. The word of cycle k is applied to the inputs before edge k and sampled there. Bits 11:0 ``adc0_q``, 23:12 ``adc0_i``, 24 ``adc0_valid``, 36:25 ``adc1_q``, 48:37 ``adc1_i``, 49 ``adc1_valid``, 51:50 ``epoch_carrier``, 52 ``epoch_strobe``. Higher bits are zero. After the last word all inputs are held low.

``CASE.exp``
    The expected outputs, each as ``L C IIII QQQQ`` (lane, carrier, 16-bit I and Q). Lines of one lane and carrier are in the order in which that carrier's samples leave the block. The order between carriers is not checked.

``CASE.info``
    ``outputs N`` (the number of lines in ``CASE.exp``) and ``cycles N`` (the number of stimulus words), for the bench's own bookkeeping, and ``enable C M L`` lines: at stimulus cycle C the bench writes ``ENABLE`` = M over the ring, and the write must be answered before cycle L. A ``restart R C M L`` line stalls both streams from cycle R, sends ``ENABLE`` = M and ``ENABLE`` = 0xFF on consecutive ring edges from cycle C, and releases the streams 50 to 300 cycles after both are answered, which must be before cycle L. A ``live_restart C M E L`` line sends the same two writes from cycle C while the ADCs and the streams run, the restarted carriers' load lands on edge E, and both writes must be answered before cycle L. These lines must be evenly spaced, and the bench sends each pair a fixed number of ring edges after the first pair, slightly more than the spacing, so that the delay from the writes to the lane samples can only grow. ``cover N C D`` lines name the offsets D of a load from sample 0 that the case claims for lane N and carrier C.

``CASE.starts``
    For a case with ``restart`` lines, the outputs of each restarted carrier's new run for every lane sample at which it may start, as ``S L C IIII QQQQ`` (start sample, lane, carrier, I and Q). ``CASE.exp`` then holds a restarted carrier's outputs up to its first one after the ADC pause before the restart. The bench drops that one unless its stream shows it when the writes are sent, and takes the start sample from the lane samples accepted between the second write's request and two edges after its answer. With ``live_restart`` lines ``CASE.exp`` is empty, and the list holds every run of every carrier, its first run from sample 0 included, up to the latest edge at which the carrier's next restart may stop it. The bench divides a carrier's outputs 40 edges after each answer. Each part must begin like exactly one listed run from its window and hold at least three outputs, and the last part must match a listed run whole.

The first lane sample (*s* = 0) of both lanes comes in the stimulus, so the bench must not drive an ADC valid between reset and the end of the configuration. The demodulator is always ready in a vector case, except in the stalls of its ``restart`` lines. The bench keeps the core clock running after the last stimulus word until every expected output has arrived, or the watchdog fires.

Cases: ``workload``, ``adc_early``, ``epoch_sweep``, ``drift``, ``rounding``, ``cadence_16``, ``cadence_4``, ``cadence_27``, ``restart``, ``epoch_start``, ``flush`` and ``epoch_restart``. They are generated files: ``model/make_vectors.py`` rewrites them all, and CI checks that they equal what it writes.

Surviving mutants
-----------------

The sign-off mutants check draws 30 mutants from the whole design and 20 from its control logic. Before the cases below were added the bench caught 28 and 17, and five survived. With them, ``signoff run signoff/rxfe.toml --only coverage,mutants -j 3`` catches 29 of 30 and 17 of 20 (96.7% and 85%) in 679 s, and coverage stands at 99.5% of lines (1,159 of 1,165) and 99.5% of branches (577 of 580). The four survivors left are the last four rows of the table, and sign-off's own proof replaced none of them. Each survivor gets a directed case where the ports can show it. Where they cannot, we try to prove the mutant equivalent at the ports of its unit, with Yosys (slang front end) and ABC's ``dprove`` on a miter of the unit and a mutated copy. Every proof starts from all registers at zero, leaves every input and the reset free within the unit's input rules, and compares every output in every cycle. A proof that times out, or that ABC leaves undecided, counts as undecided.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Mutant
     - Result
     - What was run
   * - an output buffer's read enable stuck high at its macro pin (``rxfe_sram_2p_128x64``, drawn in lane 1, carrier 1)
     - shown by ``test=ring,test_mode``
     - With the read enable stuck high the macro reads on every edge, so its read data follows the buffer's read pointer past the last sample taken, and in test mode the stream's output registers load that word. ``scripts/mutant_bench.sh outbuf_read_enable_high_lane1_carrier1`` runs the bench group on a scratch copy with the pin tied high in that one buffer. There ``test=ring,test_mode`` fails with 8 errors, all in the round of carrier 1 (``dem1 shows 10530035b on test-mode edge 0, the last sample taken was 1fd990368``), and the other eleven runs pass. With the pin tied high in the wrapper, so in all ten 128x64 instances (``outbuf_read_enable_high``), the same run stops at 20 errors. Every run passes on the unmutated RTL.
   * - an HB2 product-job bit inverted at its register output (``rxfe_hb2``, drawn at bit 6)
     - proved equivalent
     - ``scripts/hb2_equiv.sh hb2_product_job_inverted MUTANT_MASK=7'dN`` for N = 1, 2, 4, 8, 16, 32 and 64, one run for each of the seven bits, with ``test_mode`` free. The patch inverts the register's output, which its hold path feeds back, as the sign-off mutant does. In each run a 30 s BMC finds no difference and ``dprove`` then proves the miter in under 3 s.
   * - the HB2 output-job load condition inverted (drawn in lane 1)
     - proved equivalent in functional mode, undecided in test mode
     - ``scripts/hb2_equiv.sh hb2_output_job_load_inverted FUNCTIONAL_MODE`` (``test_mode`` held low) is proved. With ``test_mode`` free the outputs differ from cycle 12, because the HB2 output registers then load on every edge and show another job's carrier, phase and ``hb_first`` while ``hb_valid`` is low. The elastic FIFO reads them only with ``hb_valid``, but no proof or case covers that step at the block's ports.
   * - the HB2 fill update on idle edges instead of at the job (its condition, ``job_issue``, inverted, drawn in lane 0)
     - proved equivalent
     - The direct run (``scripts/hb2_equiv.sh hb2_fill_on_idle_edges``) is undecided, since ``dprove`` gives up after 293 s. It is therefore split in two: ``JOB_PROPERTY`` proves in 4 s that the captured job registers of both copies always agree, and ``JOB_EQUAL`` proves that the outputs agree when the mutant takes its captured job from the unmutated copy. The fill count reaches the rest of the unit only through the captured job, so together the two runs prove the mutant equivalent, with ``test_mode`` free.
   * - the elastic FIFO's same-edge arrival term stuck at 0 (``arrival_write`` in ``slot_arrival``, drawn in lane 0)
     - undecided, survives
     - No proof. ``scripts/mutant_bench.sh elastic_slot_arrival_low`` (``slot_arrival`` tied low) passes all twelve runs, as expected. The rule that an HB2 output is in the FIFO by edge *t(s + 8)* + 2 (:doc:`specification`, Lane timing) allows a word on the edge that registers its slot decision, so at the ports of ``rxfe_elastic`` the term is needed. In the block the halfband latency (19 to 22 edges, at most three queued) with four edges between samples leaves one edge spare. An earlier count in ``test=cadence`` found 22,036 lane 0 decisions that saw the word one edge early and none on the same edge. A proof at the block's ports would need the whole lane and was not attempted.

The HB2 proofs take as input rules the job properties that HB1 gives (:doc:`halfband`, Jobs). Jobs are four cycles apart or more, their carrier and restart bit change only in the cycle of a job, and the first job of a carrier after a core reset is a restart. ``tests/cases/mutants/hb2_miter.sv`` holds the miter and these rules. Each mutant is a patch in ``tests/cases/mutants/``, applied to a copy of ``rtl/rxfe_hb2.sv`` under ``build/mutants/``. In both copies the kit clock gates are modelled as register enables (enable or test enable), which is their function on an ideal clock (``tests/cases/mutants/gates_as_enables.py``). As a check of the miter, ``hb2_coefficient_bit`` (the last HB2 coefficient changed by one) differs from cycle 15 under ``bmc3``, and the output-job mutant with ``test_mode`` free differs as given above.

Three points stay open. The HB1 job rules that the HB2 proofs assume are stated in :doc:`halfband` but proved nowhere, and the bench does not check them at the ports. The output-job mutant in test mode and the elastic same-edge arrival rest on arguments, not on a proof or a case. The test-mode stream check has run on RTL only, not in gate-level simulation.

``make mutant-proofs`` repeats every proof above together with the two runs that must differ, and ``make mutant-cases`` the bench runs on patched copies: the three above, and the RTL's start window as it was before R14 (:doc:`design_review`), which ``epoch_start`` and ``epoch_restart`` must catch. With that patch built by hand, ``epoch_start`` stops at 20 errors and ``epoch_restart`` alone gives 9, one in each carrier of both lanes and the first at a load one edge after sample 0 of lane 0 carrier 0 ``make mutant-cases`` on commit 6e71ba3 passed: the two read-enable patches stop ``test=ring,test_mode,seed=3``, the start-window patch stops the run ``test=epoch_sweep,epoch_start,epoch_restart`` at 20 errors after ``epoch_sweep`` passed, and ``elastic_slot_arrival_low`` passes every run, as the target expects. Neither target is part of CI.

The read-enable row replaces an earlier argument that only the macro's pins show that mutant. Test mode shows it at the demodulator ports.
