First placement of the partition at LANES 8
===========================================

The flow took the LANES 8 partition (54,056 cells) through scan flop replacement, floorplan, power grid and
placement on an outline of the plan's width, 1,500 um, with the height solved for 52% utilization.

::

   floorplan: core 1496.2 x 1901.3 um, utilization 51.9% (cells 980498 um2, macros 496712 um2)
   wns max -0.100
   tns max -0.575
   Design area 1534244 um2 54% utilization.

Setup was within the 5% target (-0.43 ns) without any repair; the worst paths were in the path-metric
recursion and the search lanes. Two things were decided here. The outline was 1.27 times taller than wide,
which puts four copies far from the 1.25:1 die, so the outline is now solved from the die's aspect ratio
(run r03). The cell count was over the sign-off size bar of 51,000, which with the first synthesis
(r01_first_synthesis.rst) set LANES to 5.

Not checked in this run: hold, scan chains, the top level.
