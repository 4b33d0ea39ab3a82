Placement of both levels at LANES 5
===================================

The partition at LANES 5 was placed on an outline whose width is solved so that four copies, the 30 um
channels and the spine give a 1.25:1 die at 52% utilization. Setup repair (repair_timing) now runs after
detailed placement, and the partition's views are written one corner a session without a driving cell on the
clock. The top was then synthesised with the partition as a black box and placed on those views.

.. image:: img/demod_part_place.png
   :width: 45%

.. image:: img/neiva_demod_place.png
   :width: 45%

Report lines (flow/lib/report_timing.tcl, one corner a session)::

   timing: demod_part 5_place at slow: setup worst 0.109 ns, tns 0.000 ns; hold worst -0.453 ns, tns -10.363 ns
   timing: demod_part 5_place at fast: setup worst 1.667 ns, tns 0.000 ns; hold worst -0.189 ns, tns -4.264 ns
   timing: neiva_demod 5_place at slow: setup worst 0.124 ns, tns 0.000 ns; hold worst -0.604 ns, tns -14.316 ns
   timing: neiva_demod 5_place at fast: setup worst 2.353 ns, tns 0.000 ns; hold worst -0.246 ns, tns -6.289 ns

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - demod_part
     - LANES 8, 1,496 x 1,901 um, WNS -0.100 ns
     - LANES 5, 1,885 x 1,387 um, WNS +0.109 ns
   * - neiva_demod
     - WNS -4.05 ns (burst-end increment of a 32-bit counter taken from ``m_axis_tready``), then -0.474 ns
     - WNS +0.124 ns with flop enables kept as mux cells and placement density 0.80

The slow-corner read paths from the SRAMs, with ideal clocks, have these slacks: sample buffer A 1.08 ns,
sample buffer B 0.98 ns, branch-metric SRAM 0.30 ns, survivor SRAM 1.51 ns. Every hold miss is on an SRAM data
input (the branch-metric SRAM in the partition and the soft FIFO in the top), which the plan expects and which
is repaired after the clock tree.

The worst top paths start at ``s_axis_tvalid`` and ``m_axis_tready`` and end in the dispatch choice and the
counters, because framing, dispatch and counting take their enables from the ports in the same cycle.
Registering the accepted beat first would leave more margin; the RTL is unchanged for now.

Not done: clock trees, hold repair, routing; the views are pre-clock-tree estimates.
