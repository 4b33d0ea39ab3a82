Clock tree and global route of the partition
============================================

The partition's tree is built from its ``clk`` pin (``make cts-demod_part``) with buf_4 and buf_8 leaves, a buf_16
root, clusters of at most 8 sinks (the kit's fanout limit) and 100 um buffer distance. Timing repair runs in its
own session after the tree, with the SDC read once ``::clock_tree_built`` is set so that port budgets follow the
tree. ``make groute-demod_part`` then gives the congestion. Detailed routing was not started.

Four runs decided the stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold slow / fast (ns)
     - Skew slow / fast (ns)
     - Hold buffers
   * - 1
     - tree and repair in one session
     - -0.257 / -0.151 in a fresh session
     - 0.691 / 0.596
     - 785
   * - 2
     - repair in its own session
     - +0.071 / +0.041
     - 0.659 / 0.568
     - 791
   * - 3
     - leaf buffers for 38 flop groups hung on branch buffers
     - +0.080 / +0.041
     - 0.628 / 0.567
     - 793
   * - 4
     - leaf balance in two passes
     - +0.042 / +0.038
     - 0.443 / 0.476
     - 664

In run 1 the repair saw hold met, but fresh one-corner sessions showed misses on ``smp_in_*`` to ``smp_out_*``
("-0.26 slack (VIOLATED)"), because the tree session had read the SDC before the tree existed. The skew of runs
1 to 3 came from ungated branches ending about 0.2 ns before the gated ones, and from flops hung directly on
level-6 branch buffers.

Figures of run 4 (latency from the ``clk`` pin, midway between early and late arrival, with derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` to flops, min / max / mean
     - 2.867 / 3.309 / 3.054 ns
     - 1.309 / 1.785 / 1.499 ns
   * - ``clk`` to SRAM clock pins, min / max
     - 3.159 / 3.333 ns
     - 1.591 / 1.670 ns
   * - ``ring_clk`` to flops
     - 0.631 to 0.654 ns
     - 0.290 to 0.306 ns
   * - hold worst
     - +0.042 ns
     - +0.038 ns
   * - hold buffers
     - 664 cells, 1.13% of cell area
     -
   * - global route overflow
     - 0 on every layer (Metal2 53.5%, Metal3 51.4%, Metal4 and Metal5 7.8%)
     -

Setup at the slow corner missed by -1.518 ns on four paths from the ``part_id`` strap into ring-domain flops,
which fell under the 8.695 ns bound of the ``clk`` to ``ring_clk`` crossings. The strap is constant, so its
paths into the ring domain now have their own bound of one ring period, with the reason in
constraints/demod_part/func.sdc. The worst ``clk`` path was +0.04 ns after the tree; with global-route
parasitics it is -0.90 ns (``u_search.g_lane[1].ref_sel_q`` to a lane-3 multiplier), not yet repaired.

Not checked: clock-pin slew, timing repair at global route, detailed routing. The insertion delay of 3.33 ns is
within the 5.1 ns limit and the project's 3.3 ns target is missed by 0.03 ns.
