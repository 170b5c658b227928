RTL repairs: ring answers across resets, restart flush, start window, reset assertion
=====================================================================================

Five faults were found by working cases through the RTL after the sixth pass (R12 to R16 in the design review). Four needed RTL changes, which with one correction below are in the RTL frozen at commit 049996a, and one a constraint change. For each we wrote the test first on the earlier RTL and saw it fail, then ran it on the repaired RTL.

Ring answers across a reset
---------------------------

The ring node cleared its count of open requests with the crossing reset. A read of 0x020 sent before a core reset, and a read of ID sent after it but before the first read's slot, left as ``read 020 ... accepted`` with data 0x5258 and ``read 000 ... not accepted``, the answers swapped. A ring reset did the same. The node now keeps its count of open requests, and the number of them to refuse, through a reset of either domain, and counts requests and slots that arrive while it is in reset, through a valid register that has no reset. Only both resets together clear the record, as at power-up, since gate-level simulation starts from random states. The bench test ``reset_answers`` (runs ``resets`` and ``segment``) covers the case with a core reset and with a ring reset, a write as the second request read back afterwards, a request sent during a core reset, a slot lost in a ring reset and both resets together. It failed with 20 errors on the earlier RTL and passes now.

We then tried twelve hand mutants of the record on scratch copies. The bench as first written caught eight. With reads on the first three ring edges after a release, a burst of 56 reads that fills the request FIFO, and a reset right after such a burst, it catches eleven. The twelfth, a refused slot without its crossing-reset term, only differs for a slot on the second edge after a reset falls, which the interface lets go either way. The release-edge reads also found a fault of the repair itself: when both resets were released together, a read on the first edge after the release fell in the last cycle of the record's clear and was not counted, so its slot took the next read's answer (``read 000 (request a8000000, response ea000017) accepted, expected not accepted``). The clear now counts a request on that edge as one to refuse (commit 049996a).

Restart flush
-------------

With the streams stalled, ENABLE written with some bits clear and set again on the next ring edge made a restarted carrier deliver an output of its old run, which was still in the resampler pipeline when the buffer reopened. A second path showed in a start, stop and restart a few samples apart: the short run's first HB2 word could still be in flight and be taken as the new run's word 0. A stop or start now cancels the carrier's jobs in the resampler pipeline, and a run takes HB2 words only from its first sample that gives an HB2 output (phase c + 4), by which every earlier word is in. No flop was added, and the output buffer's closing logic (four flops a lane) went. The vector case ``flush`` (runs ``enable,quick_restart,flush`` and ``stream,flush``, three passes each) checks every restarted carrier bit for bit against the model's run from each possible start sample. On the earlier RTL it failed in both lanes (``lane 0 carrier 2: its first output after the restart is fc59fe9b, which no run from lane samples 949 to 965 gives``) at every seed tried, 1 to 10.

Start window for epoch loads
----------------------------

The mixer took its start context on *t(s*\ :sub:`0`\ *)* + 1 + c and the resampler on *t(s*\ :sub:`0`\ *)* + 2, each with its own rule for a load on or before its start, so a load between the two edges reached one loop only for carriers 0, 2 and 3. Both loops now lose every load up to *t(s*\ :sub:`0`\ *)* + 1 + max(1, c). The model took the same rule first, with model tests that fail under the old rule. The vector case ``epoch_start`` lands a strobe 1 to 5 edges after each carrier's sample 0 in both lanes. It failed on the earlier RTL (``lane 0 carrier 0 output 3 is 0011 0017, expected 0012 0014``) and passes now. No earlier vector case had a load in a start window, so none changed.

Reset assertion
---------------

The reset synchronizers asserted through an asynchronous clear, so a reset port falling in a commit cycle could reach the segment staging words and the schedule's memory write on different core edges. The synchronizers now sample each port on the D input of their first flop, so every internal reset is a flop output and asserts on one clock edge, the third after the port falls. No zero-delay simulation can show the race, so ``scripts/reset_check.py`` checks the structure in Yosys with ``test_mode`` low: no flop with an asynchronous clear or set, and each reset port into synchronizer first stages only. It fails on the earlier synchronizer (``tests/cases/reset_check_bad``, 16 reset paths) and passes on the RTL. The bench's reset checks now expect ``demN_valid`` and ``ring_out_valid`` low from the third edge after a port falls, as the interface states. The flow then found the four first stages unconstrained, so the reset ports got an input delay under their existing bound.

scan_en
-------

Both SDCs held ``scan_en`` by case analysis, so its path to the scan flops was timed in no mode. The shift SDC now times it as data with 3 ns of input delay against each shift clock, bounded by the 10 ns period. On the placed database of the RTL before the repairs it read +4,108.6 ps of setup and +16.6 ps (core chains) and +77.6 ps (ring chain) of hold, on estimated wires with ideal clocks, and on the eighth pass's placed database +4,111.5 ps of setup and +45.0 ps and +105.4 ps of hold (:doc:`pass_8`). A first form, with one input delay against ``core_clk``, left the ring chain's hold unchecked, because the crossing's hold exception between the clocks takes precedence over a minimum delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier RTL
     - Repaired RTL (commit 049996a)
   * - bench, 12 runs
     - ``resets``, ``segment``, ``enable``, ``stream`` and ``epoch_sweep`` runs fail on the new tests
     - all pass
   * - coverage, lines and branches
     - 99.5% and 99.5%
     - 99.8% and 99.8%
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20, the same four survivors
   * - four-state reset simulation
     - pass
     - pass
   * - reset structure check
     - fails (16 reset paths)
     - pass

Sign-off's gate-level simulation ran on the eighth pass's synthesized netlist of the frozen RTL (``signoff run signoff/rxfe.toml --only gatesim``): all twelve runs pass from three random starts and from all ones, so the ring node's record is cleared by the power-up reset as intended. Its final-netlist half could not run, since no final database exists, so the group reads ERROR. Not run on the repaired RTL: equivalence and every layout group, which wait for its layout (:doc:`pass_8`). The start window was tested only for carriers enabled while the ADC is idle.
