Pass 3: new synthesis, mixer ring regions, stopped at global route
==================================================================

This pass starts from the synthesis with every flip-flop kept (commit f494697) and the register read split (580be06), with the floorplan's mixer ring regions of :doc:`place_4` and the tree stage of :doc:`cts_3` (commit 090a851). Thread counts were 6 up to placement and 8 for the tree and global route. The global route did not converge, so the pass stopped there, and no detailed route, final timing or sign-off run was made.

Synthesis
---------

::

    synthesis: 147541 cells, 139822 logic cells (buffers and ties aside), 21398 sequential, 20 macros
    synthesis: SLVT 37165 cells, 25.2% of all

Placement
---------

::

    [INFO RSZ-0034] Found 5978 slew violations.
    [INFO RSZ-0036] Found 509 capacitance violations.
    [INFO RSZ-0038] Inserted 21077 buffers in 5603 nets.
    place timing: setup WNS -99.6 ps TNS -7478.8 ps (slow), hold WNS -14.3 ps TNS -1587.3 ps (fast)

The worst endpoints are the top bits of lane 0's frequency accumulator inside the ring region (:doc:`place_4`).

Clock tree
----------

::

    cts: round 1 moved 40 clock gates and removed 2 idle buffers
    cts: round 2 moved 20 clock gates and removed 2 idle buffers
    cts timing: setup WNS -174.7 ps TNS -72984.3 ps (slow), hold WNS -59.4 ps TNS -51707.1 ps (fast)
    cts_repaired timing: setup WNS -193.3 ps TNS -7258.4 ps (slow), hold WNS -31.9 ps TNS -424.0 ps (fast)

Setup repair reached -74.7 ps, and legalizing the hold buffers then moved lane 0's HB2 product rows (``lane0.halfband.hb2.product_i.rows.sum[10]``, -193.3 ps), as it did in the first pass. The global-route stage repairs setup again after legalization for this reason.

The layout check on the tree stage's database (placement estimates, ``make check-layout DB=build/rxfe/5_cts.odb SPEF=``) reads the arrivals midway between early and late:

.. list-table::
   :header-rows: 1

   * - Group (``core_clk``)
     - Pins
     - Slow min / max (ps)
     - Slow spread (ps)
     - Fast spread (ps)
   * - registers
     - 20,270
     - 356.2 / 421.4
     - 65.1
     - 38.9
   * - macros
     - 38
     - 281.2 / 411.8
     - 130.6
     - 81.0
   * - all
     - 20,308
     - 281.2 / 421.4
     - 140.1
     - 81.0

The registers are now within 5 ps of the specification's 60 ps at the slow corner and within its 40 ps at the fast one, and the insertion is 421.4 ps against 450 ps. The macros are not. The step that hangs each macro beside a leaf buffer took the nearest buffer that drove anything other than tree buffers, and for ``lane0.halfband.g_history[0]`` that was a buffer of the clock-gate tree (``clknet_2_0_0_core_clk``), two levels below the root, so the macro came 111.7 ps ahead of the mean register, and the delay memory 59.2 ps ahead. The stage now takes only buffers that drive registers (commit 41a3c24). Run on this pass's placement up to the macro step, it left no macro more than 16.6 ps ahead of the mean register. That tree has not been repaired or routed.

Global route
------------

The first full route did not converge. Its extra iterations took two to three and a half minutes each, where the second pass needed 16 in all, and the stage was stopped in its 37th, before any repair. A separate route of the tree stage's database with three extra iterations (``global_route -allow_congestion``) gives the picture::

    M2   57.42%  overflow 71     M5   23.65%  overflow 167
    M3   45.24%  overflow 180    M6   33.69%  overflow 696
    M4   49.28%  overflow 343    M7    7.43%  overflow 126
    Total overflow 1583, 1,444,410 um (second pass: no overflow, 1,371,947 um)

Overflow by 20 um bin (x to the right, y upward, die um):

.. code-block:: text

    120     0    0    0    0    0    0   65    1    0
    100     0    0    0    0    0    0   99    7    0
     80     0    0    0    0    0    0  139   24    0
     60     0    0    0    0    2    0  212   64    0
     40     0    0    0    0  135  295  230  152   93
     20     0    0    0    0    0    8    6   33   17
      0     0    0    0    0    0    0    0    0    0
            0   20   40   60   80  100  120  140  160

The overflow lies in a band from x = 80 to 180 um just north of the ring regions, where the history macros start, and in the column beside and above the schedule macros. The ring registers were pulled against the regions' north edge (lane 0's median at y = 37.3 um in a region that ends at 38 um), towards the register block that holds their initial values, so their nets crowd the channels between the history macros. The regions cure the timing and cause the congestion, so they must move. Three trials of other region places are in :doc:`place_4`, and none routed better with good timing.

Not run in this pass: repair at global route, detailed route, final timing, the layout check on routed wires, scan shift and the sign-off run.
