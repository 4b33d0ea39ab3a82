Releases
========

Neiva-DEMOD is released as both levels, built by make from one commit and judged by ``signoff run`` with the
release bars. Release 1.2 is the signed-off design and the one that ``make`` builds. Release 1.3 lays the same
design out again on a smaller outline, and release 1.4 signs it off at 125 MHz on release 1.2's outline. Release
1.1 holds the layouts of release 1.0, and ``make signoff-release-1.1`` still rebuilds them. The README's targets
table gives release 1.2's figures.

Release 1.4: 125 MHz speed grade
--------------------------------

Release 1.4 is release 1.2's design signed off with ``clk`` at 8.0 ns, for integrators whose core clock runs at
125 MHz, on release 1.2's outline and pins at both levels (configurations ``demod_part_grade125`` and
``neiva_demod_grade125``; ``make grade125``, ``make handoff-grade125``, ``make signoff-grade125``). Its RTL is
release 1.2's sources from ``make eco-src`` with the patch series of patches/grade125 applied to a copy in
build/grade125/src: exactly equivalent rewrites of the ACS and the phase loop, the stream input's decisions
selected last, a two-entry output register slice, and one pipeline stage each in the multiplier bank and the
search lanes. Its settings are in flow/grade125 and constraints/grade125, and ``part_id`` is constrained there as
the static strap it is. Its partition's ECO stage shortens the tree builder's delay chains on the SRAM clock pins
on the routed arrivals, so that every SRAM is clocked no later than its output registers. The release commit is
9983920 (the layouts are those of 9c5cdcf, which a fresh clone built; 9983920 adds only the scan shift check's
model build from an empty folder); the records are runs/r16_grade125.rst (the trial, the RTL changes, the first grade layouts and their
sign-off) and runs/r17_sram_clock.rst (the layouts of the release).

Release 1.4 was first declared at 5bb9b0c, on layouts that left one clock target of the plan open: the grade
partition's ``u_bm`` and ``u_surv`` were clocked 0.199 and 0.066 ns after the earliest of their output registers.
The partition was then built again from its ECO stage with those chains trimmed, the top again from its placement
on the new views, and both signed off again; the figures below are those of the release.

Releases 1.2 and 1.3 are unchanged: every stage stamp of both is the one of their last builds (30 and 26 stamps,
``make release-stage-inputs``, at 9c5cdcf), and no shared stage script changed.

``signoff run --record`` and then ``--release`` gave SIGNOFF PASS at both grade levels: partition +0.172 ns setup
and +0.089 ns hold, top +0.403 ns and +0.084 ns, DRC 3 of 3 at both, goals 3 of 3 at the top with 1,024 cycles a
window (122,070 bursts/s at 125 MHz). Every SRAM port is clocked 0.117 to 0.233 ns ahead of its earliest output
register in the partition and over 1 ns ahead at the top. The flat timing of both levels in all four partition
contexts passes 84 of 84 judgements (+0.361 ns setup at the slow corner, +0.079 ns hold at the fast corner, the
top's own skew 0.355 ns, the block skew 0.523 ns), and every own check passes on the grade layouts.

One ``make signoff-grade125`` from a fresh clone of 9c5cdcf with an empty build folder gave SIGNOFF PASS at both
grade levels with every own check passing, in 204 minutes, and the clone's runs/signoff.csv equals the committed
one. It built the top's database, netlist and GDS as signed off, and the partition's netlists, DEF, views and GDS
(shape for shape) as signed off; the partition's database file differs in bytes from the tree stage on, as on the
first grade layouts, and the clone's sign-off figures equal the work tree's (runs/r17_sram_clock.rst, One make
signoff-grade125 from a fresh clone).

What the grade changes at the ports is in the interface specification (125 MHz speed grade): every output beat
leaves one cycle later, through the register slice, and a first beat that waits for a free partition or record
can be taken later than in release 1.2. The
integration notes (125 MHz speed grade) give its clock figures, stream-port slacks and tolerances, and the
partition budgets (doc/budgets.rst, Speed grade) were derived again for 8.0 ns and stay at 5.5 ns.

.. list-table:: Release 1.4 against release 1.2 (sign-off figures; runs/r17_sram_clock.rst has the full table)
   :header-rows: 1

   * - Figure
     - release 1.2 (8.695 ns)
     - release 1.4 (8.0 ns)
   * - setup / hold slack, partition
     - +0.056 / +0.107 ns
     - +0.172 / +0.089 ns
   * - setup / hold slack, top
     - +0.203 / +0.065 ns
     - +0.403 / +0.084 ns
   * - cell area, partition / top
     - 980,846 / 127,630 um2
     - 989,911 / 140,502 um2
   * - power on the workload, partition / top
     - 57.9 / 240.5 mW
     - 63.1 / 264.6 mW
   * - static IR drop, partition / top
     - 0.098% / 0.102%
     - 0.089% / 0.100%
   * - block rate (1,024 cycles a window)
     - 112,305 bursts/s
     - 122,070 bursts/s

.. image:: ../runs/img/r17_block.png
   :width: 480px
   :alt: the speed grade's block with its four partitions, from its GDS

Release 1.3: compact derivative
-------------------------------

Release 1.3 is release 1.2's design laid out again at 62% starting utilization, for integrators with less room:
the same RTL (release 1.2's sources from ``make eco-src``), benches, ports, clocks, modes and port budgets, a new
synthesis and a new layout of both levels in ``build/compact/LEVEL`` (``make compact``, ``make handoff-compact``,
``make signoff-compact``). Its settings are in flow/compact and its configurations are ``demod_part_compact`` and
``neiva_demod_compact``.

Release 1.2 is unchanged. No release setting, stage script or configuration changed, and every release stage's
stamp is the one of its sign-off (``scripts/release_stage_inputs.sh``, 31 of 31), so ``make`` and ``make
signoff`` rebuild and sign off release 1.2 as before. The one shared change is the Makefile's sizing recipe, which
takes its command from ``SIZE_COMMAND`` (default: the release's) and touches its result. After it, one ``make
signoff`` from a fresh clone of 94b0ad3 with an empty build folder gave SIGNOFF PASS at both ECO levels with every
own check passing, and built release 1.2's databases, netlists and DEFs byte for byte and its GDS shape for shape
as signed off (``scripts/same_layouts.py``), with every sign-off figure equal to runs/signoff.csv. The record is
runs/r15_compact.rst.

.. image:: ../runs/img/compact_block.png
   :width: 480px
   :alt: the compact block with its four partitions, from its GDS

Sign-off
~~~~~~~~

Release 1.3 is declared at commit 94b0ad3, from run r15_compact (runs/r15_compact.rst).

- ``signoff run --record`` gave SIGNOFF PASS on ``demod_part_compact`` (29 checks passed, DRC 3 of 3 with the
  kit's extra rules) and on ``neiva_demod_compact`` (30 passed, levels among them, DRC 3 of 3 with the extra
  rules), and ``signoff run --release`` gave SIGNOFF PASS on both (30 passed, record 16 of 16; 31 passed, record
  19 of 19, levels among them). Every own check passes on the compact layouts (``make compact-own-checks``).
- One ``make signoff-compact`` from a fresh clone of 94b0ad3 with an empty build folder gave SIGNOFF PASS at
  ``demod_part_compact`` and ``neiva_demod_compact`` in one invocation, with every own check passing, in 264
  minutes on this machine beside other runs. Its databases, netlists and DEFs are byte-identical to those of the
  runs above, and its GDS files have the same shapes (``scripts/same_layouts.py``; a GDS holds the date of its
  writing).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - Target
     - Limit
     - Measured
     - Where
   * - partition starting utilization
     - 62%
     - 62.0% (cells 852,993 um2, SRAMs 496,712 um2); 67.2% at sign-off
     - ``make check-floorplan`` in the compact make; ``signoff run``
   * - partition die area (goal)
     - at most 2,215,000 um2
     - 1,733.76 x 1,266.30 um, 2,195,460 um2
     - ``signoff run``, goals
   * - top die area (goal), aspect
     - at most 10,050,000 um2, about 1.25:1
     - 3,527.04 x 2,823.66 um, 9,959,162 um2; aspect 1.249:1, channels 29.76 um
     - ``signoff run``, goals; floorplan check
   * - global route of the placed partition
     - no overflow
     - no overflow; Metal2 and Metal3 demand 35.5 and 55.2 k/mm2 (release 1.2: 41.0 and 66.3)
     - ``make compact-groute-trial``
   * - setup and hold slack, every corner and mode
     - not negative
     - partition +0.135 / +0.083 ns; top +0.120 / +0.078 ns
     - ``signoff run``, slack
   * - flat setup and hold across both levels, all four partition contexts
     - not negative
     - +0.315 / +0.313 ns (slow), +2.645 / +0.071 ns (fast), +0.040 ns hold in mode shift (fast); 84 of 84
       judgements
     - ``make compact-own-checks``
   * - H-tree tap spread
     - at most 150 ps
     - 70 ps (slow), 51 ps (typ), 39 ps (fast)
     - ``make compact-own-checks``
   * - insertion delay, ``clk`` pin to any flop
     - at most 5.1 ns
     - 4.109 ns (slow), 1.962 ns (fast)
     - ``make compact-own-checks``
   * - skew inside a partition / the top's tree / across the block
     - 0.5 / 0.5 / 0.8 ns
     - 0.374 / 0.212 / 0.470 ns (slow)
     - ``make compact-own-checks``
   * - mean latency difference of the levels; latency window
     - at most 0.15 ns; at most 0.65 ns
     - 0.116 ns; 0.400 ns (slow)
     - ``make compact-own-checks``
   * - stream ports from the mean arrival at the top's registers
     - not negative
     - least margin +0.143 ns (``s_axis_*`` input hold, fast); the top's registers 3.519 ns from the ``clk`` pin at
       the slow corner (doc/integration.rst)
     - ``make compact-own-checks``
   * - hold and delay cells
     - under 10% of cell area
     - 1.82% (partition), 1.32% (top)
     - ``make compact-own-checks``
   * - static IR drop
     - 1.5% a level
     - 0.098% (partition); 0.112% (top)
     - ``signoff run``, ir
   * - power on the workload
     - none
     - 55.1 mW (partition), 229.3 mW (top)
     - ``signoff run``, power
   * - scan chains flush; no unknown control output after reset; TM2.bR
     - as release 1.2
     - every chain with 0 mismatches (6,944 shift cycles); 0 of 1,313 samples; 3,926 TopMetal2 shapes pass
     - ``make compact-own-checks``
   * - DRC, LVS, antennas, router
     - clean
     - partition DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas; top DRC 3 of 3 with the kit's extra
       rules, LVS, routing, antennas
     - ``signoff run``
   * - coverage, mutants
     - as release 1.2
     - partition 99.6% / 99.0%, 26 of 30 and 19 of 20; top 99.6% / 99.4%, 28 of 30 and 15 of 20
     - ``signoff run``

The window time, block rate, cell estimates and bench figures are release 1.2's. The RTL and benches are the same,
and the compact partition's bench window is 3,714 cycles as in release 1.2.

Open
~~~~

What is open in release 1.3 (runs/r15_compact.rst, What is open):

- The partition's own extraction reads -0.011 ns of setup where sign-off reads +0.135 ns, and its sizing stage
  ends after three rounds with that figure.
- The release sizing script stops with EST-0104 when a repair follows the detailed router in the same session, so
  the derivative runs a round a session, and the OpenROAD fault is not reported upstream.
- How much of the partition's setup the balanced gated branch gave was not measured on its own.

Release 1.2
-----------

Release 1.2 is the content of commit 273ad9d, with the commits after it up to the one that added this note to the
README, which add sign-off records and documents only. Its figures come from runs/r14_settings_eco.rst, and its
layouts from ``make`` (``make handoff`` gives its views in ``build/eco/handoff/LEVEL/``).

Release 1.1 holds a fault that software can see. A register written while ``rst_n`` is held low reaches the
``clk`` copy only in the transfer after the reload, so the first windows after the release can use the old
``BURST_BITS``, ``SYNC_THRESHOLD`` or ``PART_ENABLE``. Release 1.2 fixes it as an ECO on both signed-off
databases, and release 1.1 behaves as its section below says.

- The fix (eco/settings_reload_rtl.patch): either reset clears the settings handshake on both sides, and each side
  leaves that reset through a two-flop reset synchronizer of its own clock, so the reload carries every write
  taken before the release and ``settings_valid`` falls only at a reset. Each ring node gains four scan flops and
  four gates. No port of either level changes. ``settings_valid`` rises at most 16 ring cycles after the later
  release (doc/interface.rst, Reload time).
- The proof of the handshake (``make proof-settings``, formal/) covers a free clock ratio and phase, resets at any
  step and either resolution of every first synchronizer stage. It passes on the patched module and fails on
  release 1.1.
- The benches (eco/settings_reload_tb.patch) add the failing cases. Each fails on release 1.1 and passes patched.
- The ECO (``make func-eco-LEVEL``) patches each level's release database with new cells in free sites beside the
  node. No release cell is moved, and only the changed nets are routed while every other net keeps its wires.
- The release RTL, benches and flow are unchanged, so ``make signoff-release-1.1`` still rebuilds and signs off
  the release 1.1 layouts.

At the ports, no port of either level is added, removed or moved, and the pins, outline and placement of both
release databases are kept (``[frozen]`` passes). What changes is behaviour at the ring. A register written while
``rst_n`` is held low now applies to the first window accepted after the release, ``settings_valid`` falls only
when a reset is asserted, and it rises at most 16 ring cycles after the later release (14 derived). Release 1.1
behaves as its section below says. Such a write reaches the ``clk`` copy in the transfer after the reload, 24 ring
cycles or more after the release.

Settings reload targets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Target
     - Limit
     - Measured on the ECO layouts
     - Where
   * - ``settings_valid`` after a reset
     - at most 16 ring cycles (derived: 14)
     - longest 8.3 ring cycles in the partition bench
     - doc/interface.rst, Reload time; partition bench
   * - handshake proof
     - holds on the patch, fails on release 1.1
     - every property proved (abc pdr, 8 s); release 1.1 fails at step 39
     - ``make proof-settings``
   * - cells added, removed, moved (goals)
     - 10, 0, 0 (partition); 11, 0, 0 (top)
     - 10, 0, 0; 11, 0, 0
     - ``signoff run``, frozen and goals
   * - nets rerouted (goal)
     - 28 (partition), 30 (top)
     - 28; 30
     - ``signoff run``, frozen and goals

Sign-off
~~~~~~~~

Release 1.2 is signed off (runs/r14_settings_eco.rst). ``signoff run --record`` and then ``signoff run --release``
give SIGNOFF PASS on both ECO configurations:

- ``demod_part_eco``: 31 checks passed in the release run and 30 in the record run, which ran DRC 3 of 3 with the
  kit's extra rules. Frozen and goals pass with 10 cells added, none removed or moved, and 28 nets rerouted.
- ``neiva_demod_eco``: 32 checks passed, levels among them. Frozen and goals pass with 11 cells added, none
  removed or moved, and 30 nets rerouted.

One ``make signoff`` from a fresh clone of 273ad9d with an empty build folder gave SIGNOFF PASS at both ECO levels
in one invocation, with every own check passing, and built layouts equal to those of the runs above. So did one
from a fresh clone of 94b0ad3, after release 1.3's changes (runs/r15_compact.rst).

In that release 1.2 clean run, from an empty build folder and beside four sign-off runs at ``-j 4``, ``make
signoff`` took 237 minutes. The release partition took 98 minutes to its final database and 11 for its ECO, and
the release top and its ECO were done by 2 hours 9 minutes in. Then the partition's sign-off took 81 minutes (with
the kit's extra DRC rules, which a release run leaves out; it ran while the top was patched and checked) and the
top's 43. At ``-j 4`` beside that run, the record runs took 79 minutes (partition) and 70 (top), the release runs
42 and 48.

Figures of the targets table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's targets table is release 1.2's, measured on the ECO layouts by its runs
(runs/r14_settings_eco.rst): ``signoff run --record`` and then ``--release`` on ``demod_part_eco`` and
``neiva_demod_eco``, whose record runs wrote their figures to runs/signoff.csv, and the own checks of ``make
signoff`` from a fresh clone. The RTL is the one frozen at 1a33447 with the settings reload patch, and timing is
the slow corner unless a corner is named. Figures marked "in release 1.1" were not recorded again for release 1.2.

The ECO keeps the release outline and placement and adds its cells in free sites. The die rows therefore give
release 1.1's outline (``[frozen]`` passes, and the die areas in runs/signoff.csv are unchanged), and the placed
cell counts are release 1.1's, before the 10 cells that the ECO adds to the partition and the 11 it adds to the
top. Of the flat timing on the ECO layouts, the record gives the worst slack, the tap spread and the block skew and
states that all 84 judgements pass. The other clock and stream port figures are those of the release 1.1 layouts,
measured when they were release 1.0's (runs/r12_release.rst).

Open
~~~~

What is open in release 1.2 (runs/r14_settings_eco.rst, What is open):

- The no-op ECO holds slack to within 1 ps of the release rather than to its rounded value.
- The bench never saw a frame at the 3rd ``ring_clk`` edge after ``ring_rst_n`` go untaken, so that branch of its
  check is unexercised.
- The ECO traces clock and test tree pins to their source only at the top.

Release 1.1
-----------

Release 1.1 is the content of commit c3ca692, with the commits after it up to the one that added this note to the
README, which add sign-off records and documents only. Its figures come from runs/r13_release_1_1.rst. Against
release 1.0 it changes:

- the partition's sign-off bench: tb/demod_part_tb.sv drives ``demod_part`` at its own ports, from all zeros and
  from seeded random starts, and lifts the mutant score to 26 of 30 (the top's bench still runs all four
  partitions where they stand);
- the abstract LEF of each level, whose pins now carry gate and diffusion areas from the routed database
  (flow/lib/abstract_antenna.py), for which the top was rebuilt from the stage that reads the partition's views,
  with its layout unchanged;
- four statements of the interface notes (doc/interface.rst, Resets and Sample chain), which now give the frozen
  design's behaviour at a partition's ports: ``idle`` is 1 during ``rst_n``, beats in the two cycles after
  ``rst_n`` release are dropped, a frame at the 3rd ``ring_clk`` edge after ``ring_rst_n`` release may be taken,
  and a ring write during ``rst_n`` reaches the ``clk`` copy in the transfer after the reload, so it applies to
  windows accepted 24 ring cycles or more after the release.

Only the last can be seen at the block's ports. Software that writes settings while holding the core in reset
must allow for it.

Release 1.1 is signed off. ``signoff run --release`` gives SIGNOFF PASS at both levels (runs/r13_release_1_1.rst).
``demod_part`` passed 30 checks with its own bench (mutants 26 of 30 and 19 of 20, coverage 99.6% / 99.0%,
gatesim on the synthesised and final netlists, DRC 3 of 3 and LVS, setup +0.057 ns and hold +0.107 ns), and
``neiva_demod`` 31, levels among them, with the top's antenna check covering the wires into the partitions. One
``make signoff`` from a fresh clone of c3ca692 (the target is now ``make signoff-release-1.1``) with an empty
build folder gave SIGNOFF PASS at both levels in one invocation, with every own check passing, and wrote the same
figures as the committed records. Release 1.1 stays signed off, and ``make signoff-release-1.1`` still rebuilds
and signs off its layouts.

Release 1.1's figures follow, with timing at the slow corner unless a corner is named. The own checks' full
figures are in runs/r12_release.rst, since its layouts are release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - Target
     - Limit
     - Measured
     - Where
   * - window time, first beat to burst TLAST
     - at most 4,096 cycles
     - 3,857 cycles; 3,714 at a partition's ports (first loaded beat to the last soft word)
     - top bench and partition bench, ``+test=workload``
   * - block rate, 115 MHz / ``window_interval_cycles``
     - at least 112,000 bursts/s
     - 112,305 (1,024 cycles a window)
     - bench, ``+test=workload``
   * - partition die area (goal)
     - at most 2,640,000 um2
     - 1,885.44 x 1,387.26 um, 2,615,595 um2
     - ``signoff run``, placement
   * - top die area (goal)
     - at most 11,850,000 um2
     - 3,830.40 x 3,065.58 um, 11,742,398 um2
     - ``signoff run``, placement
   * - partition cells (estimate)
     - about 17,000; sign-off bar 51,000
     - 46,448 synthesised, 46,403 logic cells in the final netlist (61,697 placed)
     - ``signoff run``, size
   * - top cells (estimate)
     - about 12,000
     - 3,379 synthesised, 5,968 placed
     - ``signoff run``, size
   * - die aspect ratio
     - about 1.25:1
     - 1.249:1
     - ``signoff run``, placement
   * - line and branch coverage of the bench
     - 90% each
     - partition 99.6% / 99.0% (its own bench); top 99.6% / 99.3%
     - ``signoff run``, coverage, in CI
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - partition 86.7% / 95% (26 of 30, 19 of 20); top 90% / 75% (27 of 30, 15 of 20)
     - ``signoff run``, mutants, in CI
   * - setup and hold slack, every corner and mode
     - not negative
     - partition +0.057 / +0.107 ns; top +0.203 / +0.066 ns
     - ``signoff run``, slack
   * - flat setup and hold across both levels, all four partition contexts
     - not negative
     - +0.389 / +0.165 ns (slow), +2.600 / +0.067 ns (fast), both modes
     - ``make flat-timing``
   * - H-tree tap spread
     - at most 150 ps
     - 67 ps (slow), 46 ps (typ), 35 ps (fast)
     - ``make flat-timing``
   * - insertion delay, ``clk`` pin to any flop
     - at most 5.1 ns
     - 4.223 ns (slow), 1.937 ns (fast)
     - ``make flat-timing``
   * - skew inside a partition / the top's tree / across the block
     - 0.5 / 0.5 / 0.8 ns
     - 0.385 / 0.383 / 0.537 ns
     - ``make flat-timing``
   * - mean latency difference of the levels
     - at most 0.15 ns
     - 0.040 ns (slow), 0.061 ns (typ), 0.056 ns (fast)
     - ``make flat-timing``
   * - latency window from the taps
     - at most 0.65 ns
     - 0.470 ns (slow), 0.305 ns (typ), 0.225 ns (fast)
     - ``make flat-timing``
   * - stream ports from the mean arrival at the top's registers
     - not negative
     - least margin +0.142 ns (``s_axis_*`` input hold, fast); the top's registers 3.717 ns from the ``clk`` pin at
       the slow corner (doc/integration.rst)
     - ``make flat-timing``
   * - hold and delay cells
     - under 10% of cell area
     - 1.89% (partition), 1.46% (top)
     - ``make check-hold-buffers``
   * - static IR drop
     - 1.5% a level
     - 0.098% (partition); 0.102% (top)
     - ``signoff run``, ir
   * - TopMetal2 wide-line spacing (TM2.bR)
     - 5 um beside lines over 5 um for 50 um
     - no TopMetal2 line over 5 um wide; passes
     - ``make check-tm2-spacing``
   * - scan chains flush, in the planned order
     - every chain, both levels
     - 8 chains each; the top's run from ``scan_in`` through ``u_part0`` to ``u_part3`` and the top segment (1,686
       and 6,944 shift cycles)
     - ``make scan-sim``
   * - no unknown control output after reset
     - none
     - 0 of 1,313 samples
     - ``make four-state``
   * - DRC, LVS, antennas, router
     - clean
     - partition DRC 3 of 3, LVS, routing, antennas; top DRC 3 of 3, LVS, routing, antennas with the partition
       inputs judged by their gate areas
     - ``signoff run``

Release 1.0
-----------

Release 1.0 (commit 14df40b, runs/r12_release.rst) had the same layouts and was not signed off, on the partition's
mutant score alone.
