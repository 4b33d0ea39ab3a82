Release run: ``make signoff`` from a fresh clone, sign-off with the release bars
=================================================================================

This run gives the figures of release 1.0. It built both levels from the committed sources of commit 14df40b in a
fresh clone with an empty build folder, ran the project's own checks, and ran ``signoff run --release`` (signoff
1.6d) on both levels. Commits after 14df40b change only documents, records, the pending list's wording and the
scripts that write the documents' tables; no stage input of either level differs, so ``make signoff`` at the
release commit rebuilds these layouts.

How it ran
----------

1. ``make signoff SIGNOFF_RECORD="--record --release"``, started at 19:04. It built the partition from RTL to
   its views and GDS (final at 20:53). The partition's sign-off stopped at once with ``SIGNOFF ERROR: CI and
   releases compare figures with the record; write it in a run of your own``: the two options cannot be given
   together. The invocation was stopped at 20:58, in the top's detailed route.
2. ``make signoff SIGNOFF_RECORD=--release`` in the same clone, started at 20:58. Every partition stage's stamp
   was equal, so nothing of the partition ran again; the top was built from its detailed route (the first
   stage whose output was missing) to GDS by 21:14. The partition's sign-off ran from 20:58 to 21:17 while the
   top was built, the own checks from 21:15 to 21:27, and the top's sign-off from 21:17 (results below).
3. The top's figures in runs/signoff.csv were still those of the second pass (setup -0.049 ns), which a release
   run compares against. ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,
   exceptions,goals`` on the top's clean layout (21:32, own output folder) wrote them, and they were committed
   (dfaef33). The clone was moved forward to that commit at 21:40, while the top's release run was in progress;
   the commits in between change documents, records, the pending list's wording and the table scripts only.

``make signoff`` has therefore built every stage of both levels in one clean build folder and run every own check
in one invocation, but the sign-off runs that give the verdicts below came from the second invocation.

Layout stages
-------------

The partition came out equal to the closure layouts (runs/r11_closure.rst) to the picosecond at every stage
that prints a figure. The top differs a little, because the closure top was built on partition views written
before the partition's sizing stage.

.. list-table::
   :header-rows: 1

   * - Step (worst slack, setup at the slow corner / hold at the fast corner, extraction scaled as sign-off
       scales it)
     - ``demod_part``
     - ``neiva_demod``
   * - global route overflow
     - 0
     - 0
   * - ECO, routed layout before repair
     - +0.043 / -0.051 ns
     - -0.084 / +0.066 ns
   * - ECO repair (0.17 ns setup margin)
     - 110 chained rebuffer cells removed, 262 cells added
     - two delay buffers trimmed below the top's tap (top registers 2.856 ns below the tap, partitions 2.584 ns),
       5 cells upsized to +0.176 ns, 2 hold buffers, 106 cells added
   * - ECO, after the full reroute
     - -0.130 / +0.107 ns
     - -0.225 / +0.054 ns
   * - ``10_size`` round 1 (0.15 ns margin, sizing only)
     - 4 cells upsized, read +0.133 ns after them
     - 15 cells upsized, read +0.201 ns after them
   * - ``10_size`` round 2, after its reroute
     - +0.057 / +0.107 ns
     - +0.190 / +0.066 ns
   * - sign-off, slow setup / fast hold
     - +0.057 / +0.107 ns
     - +0.203 / +0.066 ns

The full reroute moved the top's slack by 0.40 ns against the repair's reading (0.44 ns in the closure pass) and
the partition's by 0.17 ns; the sizing rounds' readings lay within 0.013 ns of sign-off's.

Sign-off
--------

``demod_part`` (``signoff run --release -j 8``, 20:58 to 21:17): **SIGNOFF FAIL**, on the mutant score alone,
which the release bars fail although signoff/pending lists it. Every other check passed: lock, design, bench
(15 of 15), coverage (99.6% of lines, 99.2% of branches), gatesim (22 of 22), size, equiv, rtl, structure,
crossings (177 crossings), placement, macros, grid, routing (no router violation), antenna, power (50.0 mW), IR
drop 0.099% (1.18 mV), DRC (3 of 3 items, 1,087 s), LVS (1,082 s), corners, parasitics, slack (39 of 39; setup
+0.057 ns slow, hold +0.107 ns fast), clocks, electrical, sdc, constrained, exceptions, goals (die 2,615,595 um2
against 2,640,000) and record (the figures within 2% of runs/signoff.csv). Mutants: 24 of 30 (80%, bar 85%),
control 18 of 20; the survivors are those of runs/r04_mutants.rst. Without the release bars this is the closure
run's SIGNOFF OPEN.

``neiva_demod`` (``signoff run --release -j 8``, 21:17 to 22:04): **SIGNOFF FAIL**, on levels alone, which
fails because ``demod_part`` is not signed off. The other 30 checks passed: lock, design, bench (15 of 15),
coverage (99.6% of lines, 99.3% of branches), mutants (27 of 30, 90%; control 15 of 20, 75%), gatesim (22 of 22),
size (3,379 cells synthesised), equiv, rtl, structure, crossings (171), placement (die 3,830.40 x 3,065.58 um,
11,742,398 um2 against the 11,850,000 goal; 5,968 cells placed), macros, grid, routing (no router violation),
antenna, power (208.9 mW, of which 200.3 mW in the partitions' and SRAMs' views), IR drop 0.102% (1.22 mV), DRC
(3 of 3 items, 2,772 s), LVS (1,742 s), corners, parasitics, slack (setup +0.203 ns slow, hold +0.066 ns fast),
clocks, electrical, sdc, constrained, exceptions, goals and record (against the figures written in step 3).
Its DRC and LVS read the partitions as black boxes, which the partition's own run checks.

Own checks
----------

All passed (``make signoff``'s own-checks status 0):

- flat timing, 84 of 84 judgements over three corners and both modes, all four partition contexts: worst setup
  +0.389 / +1.775 / +2.600 ns and hold +0.165 / +0.115 / +0.067 ns (slow / typical / fast, mode func); tap
  spread 67, 46 and 35 ps; insertion delay 4.223, 2.740 and 1.937 ns; skew 0.385 ns in each partition, 0.383 ns
  in the top and 0.537 ns across the block (slow); mean latency difference 0.040 ns; latency window 0.470,
  0.305 and 0.225 ns; the top's registers 3.717, 2.401 and 1.687 ns from the ``clk`` pin. Excerpt:
  runs/r12_flat_excerpt.rst; the tables of doc/integration.rst, doc/budgets.rst and doc/htree.rst are written
  from this run.
- scan shift: every chain of both levels flushes; the top's chains run from ``scan_in`` through ``u_part0`` to
  ``u_part3`` and the top segment (123 or 124 top flops on chains 0 to 6, 237 on chain 7).
- four-state: 1,313 samples after reset, none unknown.
- TopMetal2 wide-line spacing, floorplan and scan targets at both levels, lane registers (10), hold and delay
  cells 1.89% (partition) and 1.46% (top).

Pictures
--------

- runs/img/demod_part_route_release.png: the routed partition.
- runs/img/neiva_demod_route_release.png: the routed top, the partitions as hatched boxes.
- runs/img/neiva_demod_block.png: the whole block from its GDS with the partitions' layouts in place (the README's
  picture).

Open items
----------

- ``demod_part`` mutants, 24 of 30 against 85% (signoff/pending, runs/r04_mutants.rst). With the release bars it
  fails both levels' verdicts, the top's through its levels check.
