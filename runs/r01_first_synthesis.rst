First synthesis and the choice of LANES
=======================================

We synthesised the complete partition with Yosys (read_slang, the flow's own script, slow-corner Liberty, SRAMs as
black boxes) before fixing the outline, once flat as the flow does and once with the hierarchy kept for the
per-unit count. The counts are logic cells without the four SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Flops
     - Cell area (um2)
   * - flat, flow script
     - 8
     - 54,056
     - 6,976
     - 830,240
   * - flat, flow script
     - 5
     - 46,532
     - 6,103
     - 720,850
   * - hierarchy kept
     - 8
     - 59,447
     - 7,378
     - n/a
   * - hierarchy kept
     - 5
     - 49,819
     - 6,355
     - 767,379

Each lane costs about 2,500 cells and 320 flops (3,000 cells with the hierarchy kept), so the partition without
lanes is about 34,000 cells. The specification's estimate was 34,850 cells at LANES 8
(doc/estimates.rst), and the plan's 17,000 cells cannot be reached at any accepted lane count.

The largest departures from the estimate, per unit at LANES 8 with the hierarchy kept:

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
     - Synthesis (cells / flops)
     - Cause
   * - ``corr_lane`` x 8
     - 12,200
     - 24,022 / 2,552
     - four 22-bit accumulators split in halves with registered carries, products registered
   * - ``matched_filter``
     - 2,800
     - 5,991 / 1,017
     - the adder trees are pipelined, about 1,000 flops
   * - ``sync_search``
     - 1,800
     - 4,781 / 1,087
     - result capture of every lane and a two-stage compare
   * - ``freq_est``
     - 1,300
     - 3,384 / 413
     - 20-bit CORDIC with registered operands
   * - ``viterbi_acs``
     - 1,600
     - 3,720 / 359
     - fast path-metric compares of the recursion

Choice: ``LANES`` = 5, the accepted value nearest 17,000 cells (46,532 flat). It is also under the sign-off size
bar of 1.5 times the planned 34,000 cells (51,000), which LANES 8 (54,056) is not. At LANES 5 the bench gives
``FIGURE window_cycles 3857`` against 4,096 and ``FIGURE window_interval_cycles 1024`` (signoff bench run of
``signoff/demod_part.toml``).

Not done: no attempt was made to trade pipeline flops for depth; the outline is sized from the LANES 5 cell
area. The partition outline of the plan (about 1,500 x 1,080 um) no longer holds; the floorplan uses about
1,790 x 1,310 um so that the die stays near 1.25:1.
