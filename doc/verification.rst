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
   * - ``test=epoch_sweep``
     - strobes over every slot phase of both lanes, strobes for one carrier on consecutive edges, and a segment commit meeting an epoch
   * - ``test=ring,test_mode``
     - ring words back to back, reads of every register, unmapped addresses, other nodes' words, response slots. Then distinct words in the ring registers, ``test_mode`` high for 40 cycles, and every ``ENABLE``, ``FIFO_LEVEL``, ``HB1_COEF``, ``SEG_DATA``, ``SEG_ADDR`` and ``INIT_*`` register reading one common word afterwards (:doc:`specification`, Clocks, resets and modes)
   * - ``test=resets``
     - each reset alone in mid-traffic, both together, at the minimum length, from a random start, in each cycle of a crossing transfer, and an access in the first cycle after each reset; transit latency through a core reset
   * - ``test=drift``
     - the largest delay rate and ramp over a long window, FIFO level bounded and no flag, bit-exact
   * - ``test=enable,quick_restart``
     - carriers enabled and disabled in mid-traffic, and zero history after a re-enable. Then both lanes on the same samples and settings, each carrier stopped and started by two ``ENABLE`` writes back to back while HB2 words of the old run are still on their way, and every carrier's outputs equal in both lanes
   * - ``test=segment``
     - incomplete segments (a reset of either domain in mid-burst) are never committed, and a write lost in a core reset is never answered as accepted
   * - ``test=rounding``
     - HB1 pairs programmed to +1 and -1 with large slow tones, so that HB1 sums sit next to a rounding step; every output bit-exact
   * - ``test=cadence``
     - lane samples every four edges, ``FIFO_LEVEL`` at 16, 4 and 27, dense epochs, and carriers restarted in ADC pauses while the others run, starting on every phase mod 8; every output bit-exact
   * - ``test=stream``
     - stalls released under ready patterns with at most two ready edges in three, where every ready edge must move a sample; a carrier disabled during a stall, next in line or shown

Vector files
------------

The model writes the vector files of a case into ``tb/vectors/`` (``python3 model/make_vectors.py``). All numbers are hexadecimal, one record a line, without a prefix.

``CASE.cfg``
    Register writes that the bench sends over the ring, in order, after both resets and before the first stimulus cycle, each as ``AAA DDDD`` (address, data). Every write must be answered as accepted.

``CASE.stim``
    One 64-bit word a core cycle. The word of cycle k is applied to the inputs before edge k and sampled there. Bits 11:0 ``adc0_q``, 23:12 ``adc0_i``, 24 ``adc0_valid``, 36:25 ``adc1_q``, 48:37 ``adc1_i``, 49 ``adc1_valid``, 51:50 ``epoch_carrier``, 52 ``epoch_strobe``. Higher bits are zero. After the last word all inputs are held low.

``CASE.exp``
    The expected outputs, each as ``L C IIII QQQQ`` (lane, carrier, 16-bit I and Q). Lines of one lane and carrier are in the order in which that carrier's samples leave the block. The order between carriers is not checked.

``CASE.info``
    ``outputs N`` (the number of lines in ``CASE.exp``) and ``cycles N`` (the number of stimulus words), for the bench's own bookkeeping, and ``enable C M L`` lines: at stimulus cycle C the bench writes ``ENABLE`` = M over the ring, and the write must be answered before cycle L.

The first stimulus cycle is the first lane sample (*s* = 0) of both lanes, so the bench must not drive an ADC valid between reset and the end of the configuration. The demodulator is always ready in a vector case. The bench keeps the core clock running after the last stimulus word until every expected output has arrived, or the watchdog fires.

Cases: ``workload``, ``adc_early``, ``epoch_sweep``, ``drift``, ``rounding``, ``cadence_16``, ``cadence_4``, ``cadence_27`` and ``restart``. They are generated files: ``model/make_vectors.py`` rewrites them all, and CI checks that they equal what it writes.

Surviving mutants
-----------------

The sign-off mutants check draws 30 mutants from the whole design and 20 from its control logic. The bench catches 28 and 17. The five that survive were each read against the RTL, and none can be seen at the block's ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports never show it
   * - an output buffer's read enable stuck high (``rxfe_sram_2p_128x64``)
     - the extra reads return data that nothing uses, and a read of the word being written returns X that is never used either. Only the macro's pins show it. A checker bound into the output buffer macros, which followed their writes and reads against the rule in :doc:`specification` (Output), caught this mutant in ``test=segment`` and passed every run on the unmutated RTL. Sign-off's design check fails a bench that reaches inside the design (``bench/inside``), so the checker is not part of the bench and the mutant stays.
   * - an HB2 product-job bit inverted at its register (``rxfe_hb2``)
     - the register holds its value by feeding back its own output, so the inverted bit flips on every held edge, and the output job reads it exactly four edges after it loads, an even number of flips
   * - the HB2 output-job load condition inverted
     - the product job changes only at stage 8 and the output job is used only at stage 13, so loading it on every edge but stage 12 gives the same value at stage 13
   * - the HB2 fill update on idle edges instead of at the job
     - at least three idle edges follow each job and settle to the value the job would write, and the first job after a start or reset is a restart, which clears the count either way
   * - the elastic FIFO's same-edge arrival term stuck at 0
     - the term matters only if an HB2 word arrives on the edge that registers its slot decision, and the halfband latency (19 to 22 edges, at most three queued) with four edges between samples always leaves one edge spare; in ``test=cadence`` 22,036 lane 0 decisions saw the word one edge early and none on the same edge
