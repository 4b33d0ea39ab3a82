Releases
========

Neiva-DEMOD is released as both levels, built by make from one commit and judged by ``signoff run`` with the
release bars. Release 1.2 is the signed-off design and the one that ``make`` builds. Release 1.3 lays the same
design out again on a smaller outline, and release 1.4 signs it off at 125 MHz on release 1.2's outline. All three
are built from the same sources (``make eco-src``), which hold the settings reload fix, the status copies around
resets and the window-time assertion mended, and all three are timed on each corner's parasitics. Release 1.1
holds the layouts of release 1.0, rebuilt from its commit. The README's targets table gives release 1.2's
figures.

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
on the routed arrivals, so that every SRAM is clocked no later than its output registers. The release is the
stage inputs of a5e0065 (README, Releases); the records are runs/r16_grade125.rst (the trial and the RTL
changes), runs/r17_sram_clock.rst (the SRAM clock trim) and runs/r18_status_copies.rst (the layouts of the
release, from the mended sources).

``signoff run --record`` and then ``--release`` gave SIGNOFF PASS at both grade levels: partition +0.205 ns setup
and +0.101 ns hold, top +0.361 ns and +0.062 ns, DRC 3 of 3 at both, goals 3 of 3 at the top with 1,024 cycles a
window (122,070 bursts/s at 125 MHz). The release runs passed 30 checks at the partition (record 16 of 16) and 31 at the top (record 19 of 19, levels among them). Every SRAM port is clocked 0.104 to 0.225 ns ahead of its
earliest output register in the partition and over 1 ns ahead at the top. The flat timing of both levels in all
four partition contexts, on each corner's parasitics, passes 84 of 84 judgements (+0.340 ns setup at the slow
corner, +0.062 ns hold at the fast corner, the top's own skew 0.327 ns, the block skew 0.465 ns), and every own
check passes on the grade layouts. No fresh-clone build of these layouts has been run.

What the grade changes at the ports is in the interface specification (125 MHz speed grade): every output beat
leaves one cycle later, through the register slice, and a first beat that waits for a free partition or record
can be taken later than in release 1.2. The integration notes (125 MHz speed grade) give its clock figures,
stream-port slacks and tolerances, and the partition budgets (doc/budgets.rst, Speed grade) were derived for 8.0
ns and stay at 5.5 ns.

.. list-table:: Release 1.4 against release 1.2 (sign-off figures of runs/r18_status_copies.rst)
   :header-rows: 1

   * - Figure
     - release 1.2 (8.695 ns)
     - release 1.4 (8.0 ns)
   * - setup / hold slack, partition
     - +0.038 / +0.052 ns
     - +0.205 / +0.101 ns
   * - setup / hold slack, top
     - +0.304 / +0.067 ns
     - +0.361 / +0.062 ns
   * - cell area, partition / top
     - 975,456 / 128,225 um2
     - 1,000,144 / 138,254 um2
   * - power on the workload, partition / top
     - 56.3 / 234.2 mW
     - 64.8 / 270.7 mW
   * - static IR drop, partition / top
     - 0.105% / 0.106%
     - 0.093% / 0.091%
   * - block rate (1,024 cycles a window)
     - 112,305 bursts/s
     - 122,070 bursts/s

.. image:: ../runs/img/r18_grade_block.png
   :width: 480px
   :alt: the speed grade's block with its four partitions, from its GDS

Release 1.4's layouts as the tree now builds them: since commit 6af59b7 each sizing round of the grade partition
also counts the slew and capacitance violations of its own extraction and gives their drivers a larger drive
(flow/grade125/demod_part/hooks/size.tcl), since a grade partition built from an empty folder had failed sign-off's
electrical check on one register output (302.8 fF against 300 fF; runs/r19_make_signoff.rst). One ``make signoff``
from an empty build folder at 6af59b7 gave SIGNOFF PASS at both grade levels in its ``--record`` runs (partition
+0.235 / +0.102 ns, top +0.092 / +0.069 ns) and every grade own check passed (runs/r20_make_signoff.rst); the
figures above are those of the layouts declared at a5e0065 (runs/r18_status_copies.rst), and no ``--release``
run has been made on the new ones. What is open in release 1.4: the tree stage's ``optimize_mirroring`` does not
repeat itself from the same database, so a build from an empty folder need not repeat a recorded layout. The source items of release 1.2 below are open too.

Release 1.3: compact derivative
-------------------------------

Release 1.3 is release 1.2's design laid out again at 62% starting utilization, for integrators with less room:
the same RTL (release 1.2's sources from ``make eco-src``), benches, ports, clocks, modes and port budgets, a new
synthesis and a new layout of both levels in ``build/compact/LEVEL`` (``make compact``, ``make handoff-compact``,
``make signoff-compact``). Its settings are in flow/compact and its configurations are ``demod_part_compact`` and
``neiva_demod_compact``. The release is the stage inputs of a5e0065 (README, Releases); the records are
runs/r15_compact.rst (the outline and the flow settings) and runs/r18_status_copies.rst (the layouts of the
release, from the mended sources).

.. image:: ../runs/img/r18_compact_block.png
   :width: 480px
   :alt: the compact block with its four partitions, from its GDS

Sign-off
~~~~~~~~

- ``signoff run --record`` gave SIGNOFF PASS on ``demod_part_compact`` (29 checks passed, DRC 3 of 3 with the
  kit's extra rules) and on ``neiva_demod_compact`` (30 passed, levels among them, DRC 3 of 3).
- ``signoff run --release`` gave SIGNOFF PASS on both (30 passed, record 16 of 16; 31 passed, record 19 of 19, levels among
  them).
- Every own check passes on the compact layouts (``make compact-own-checks``); the top's scan shift passed in a
  run of its own after two Verilator build stops under load (runs/r18_status_copies.rst, Other own checks).
- No fresh-clone build of these layouts has been run.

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
     - 62.0% (cells 852,933 um2, SRAMs 496,712 um2); 67.4% at sign-off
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
     - no overflow; Metal2 and Metal3 demand 35.5 and 55.2 k/mm2 (release 1.2: 41.0 and 66.3), on the earlier compact netlist (runs/r15_compact.rst); not run again
     - ``make compact-groute-trial``
   * - setup and hold slack, every corner and mode
     - not negative
     - partition +0.179 / +0.081 ns; top +0.169 / +0.072 ns
     - ``signoff run``, slack
   * - flat setup and hold across both levels, all four partition contexts
     - not negative
     - +0.169 / +0.266 ns (slow), +2.723 / +0.072 ns (fast), +0.073 ns hold in mode shift (fast); 84 of 84
       judgements
     - ``make compact-own-checks``
   * - H-tree tap spread
     - at most 150 ps
     - 69 ps (slow), 43 ps (typ), 29 ps (fast)
     - ``make compact-own-checks``
   * - insertion delay, ``clk`` pin to any flop
     - at most 5.1 ns
     - 4.087 ns (slow), 1.822 ns (fast)
     - ``make compact-own-checks``
   * - skew inside a partition / the top's tree / across the block
     - 0.5 / 0.5 / 0.8 ns
     - 0.381 / 0.328 / 0.386 ns (slow)
     - ``make compact-own-checks``
   * - mean latency difference of the levels; latency window
     - at most 0.15 ns; at most 0.65 ns
     - 0.027 ns; 0.437 ns (slow)
     - ``make compact-own-checks``
   * - stream ports from the mean arrival at the top's registers
     - not negative
     - least margin +0.133 ns (``s_axis_*`` input hold, fast); the top's registers 3.711 ns from the ``clk`` pin at
       the slow corner (doc/integration.rst)
     - ``make compact-own-checks``
   * - hold and delay cells
     - under 10% of cell area
     - 1.90% (partition), 1.29% (top)
     - ``make compact-own-checks``
   * - static IR drop
     - 1.5% a level
     - 0.099% (partition); 0.103% (top)
     - ``signoff run``, ir
   * - power on the workload
     - none
     - 55.0 mW (partition), 228.8 mW (top)
     - ``signoff run``, power
   * - scan chains flush; no unknown control output after reset; TM2.bR
     - as release 1.2
     - every chain with 0 mismatches (6,954 shift cycles); 0 of 1,313 samples; 3,962 TopMetal2 shapes pass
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

What is open in release 1.3 (runs/r15_compact.rst and runs/r18_status_copies.rst, What is open), besides the
source items of release 1.2 below:

- The top's scan shift check stopped twice in its Verilator build under load (a header read cut short, then an
  undefined symbol at the link) and passed in a third run; the cause was not found.
- The release sizing script stops with EST-0104 when a repair follows the detailed router in the same session, so
  the derivative runs a round a session, and the OpenROAD fault is not reported upstream.
- How much of the partition's setup the balanced gated branch gave was not measured on its own.

Release 1.2
-----------

Release 1.2 is release 1.1's design with three mends of its sources, laid out from them: the stage inputs of
commit a5e0065, with the commits after it up to the one that added this note to the README, which add sign-off
records, documents and check targets only. ``make`` synthesizes both levels from build/eco/src (``make eco-src``:
the release RTL and benches with the patches of eco/ applied) and lays them out in build/eco/LEVEL with the
release's stage rules and settings, in an inner make (flow/eco.mk); ``make handoff`` gives the views in
``build/eco/handoff/LEVEL/``. The record is runs/r18_status_copies.rst.

The mends, each with bench cases that fail on the sources before it and pass after it:

- Settings reload (eco/settings_reload_rtl.patch). In release 1.1 a register written while ``rst_n`` is held low
  reaches the ``clk`` copy only in the transfer after the reload, so the first windows after the release can use
  the old ``BURST_BITS``, ``SYNC_THRESHOLD`` or ``PART_ENABLE``. Now either reset clears the settings handshake on
  both sides, and each side leaves that reset through a two-flop reset synchronizer of its own clock, so the
  reload carries every write taken before the release and ``settings_valid`` falls only at a reset and rises at
  most 16 ring cycles after the later release (doc/interface.rst, Reload time). ``make proof-settings`` proves the
  handshake for a free clock ratio and phase, resets at any step and either resolution of every first
  synchronizer stage, and fails on release 1.1's module.
- Status copies around resets (eco/status_copies_rtl.patch). In every node the ``clk`` side of the status
  handshake is reset by ``ring_rst_n``, through a reset synchronizer on ``clk``, instead of by ``rst_n``. During
  ``rst_n`` the copies go on and carry the reset values; after ``ring_rst_n`` the ring copies read 0 until the
  first copy taken after the release, at most 16 ring cycles later (doc/interface.rst, Resets).
- Window-time assertion (eco/window_time_rtl.patch). The partition's window-time count goes on from its gap-free
  value at the end of a load, so a window whose beats have a gap no longer stops the simulation; the budget of
  4,096 cycles stands for windows whose beats come without gaps.

The timing views of the partition are written from its parasitics of their corner, one corner a session, and the
flat timing of each corner reads each level's parasitics of that corner (flow/lib/corner_spef.tcl: the extraction
times 1.12, 1.0 and 0.88, as sign-off takes it).

No port of either level is added, removed or moved, and the outline and pin positions are release 1.1's
(``make grade125-footprint`` compares them for the grade). What changes at the ports is behaviour at the ring, as
above. The layouts are new: the partition's placement density is 0.65 (0.62 in release 1.1), and the top's sizing
stage ends with a drive ECO that mends the slew and capacitance violations of its extraction (flow/eco/drive_eco.tcl).

Sign-off
~~~~~~~~

``signoff run --record`` and then ``signoff run --release`` give SIGNOFF PASS on both configurations
(runs/r18_status_copies.rst):

- ``demod_part_eco``: 29 checks passed in the record run, with DRC 3 of 3 with the kit's extra rules, and 30 in the
  release run (record 16 of 16).
- ``neiva_demod_eco``: 30 checks passed in the record run, levels among them. 31 in the release run (record 19 of 19, levels among them).

Every own check passes on these layouts (``make eco-own-checks``), and the flat timing of both levels in all four
partition contexts passes 84 of 84 judgements. The README's targets table gives the figures. No fresh-clone build
of these layouts has been run.

Release 1.2 was first declared at 273ad9d, as an ECO on release 1.1's databases with the settings reload fix
alone (runs/r14_settings_eco.rst); that functional ECO's rules (flow/func_eco.mk) and scripts stay in the tree,
outside the build and CI, and run at 273ad9d.

Open
~~~~

What is open in release 1.2 (runs/r18_status_copies.rst, What is open):

- A status copy taken in the ``clk`` cycle in which ``rst_n`` asserts can hold some bits from before the reset,
  since the counters clear asynchronously; the next copy, at most 16 ring cycles later, replaces it
  (doc/interface.rst, Resets). No bench case reads that copy.
- ``+test=window_gap`` fails on the unmended sources only through the RTL assertion, which stops Verilator before
  any ``BENCH FAIL`` line, and ``+test=status_ring`` checks only the top's ``BURSTS`` after a 600-ring-cycle
  ``ring_rst_n`` during which two bursts leave.
- The bench never saw a frame at the 3rd ``ring_clk`` edge after ``ring_rst_n`` go untaken, so that branch of its
  check is unexercised.
- A build from an empty folder need not repeat these layouts: the tree stage's ``optimize_mirroring`` does not
  repeat itself from the same database. ``make signoff`` from an empty folder at 1f1a606 repeated every recorded
  figure (runs/r19_make_signoff.rst); at 6af59b7 it built another partition layout (+0.097 / +0.081 ns) and top
  (+0.248 / +0.055 ns), both with SIGNOFF PASS in their ``--record`` runs (runs/r20_make_signoff.rst).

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
``make signoff`` from a fresh clone of c3ca692 with an empty build folder gave SIGNOFF PASS at both levels in one
invocation, with every own check passing, and wrote the same figures as the committed records. Release 1.1 stays
signed off; its layouts are rebuilt and signed off by ``make signoff`` in a clone of c3ca692, since the release
partition's placement density has changed since. In this tree, ``make signoff-base`` (part of ``make signoff``)
lays release 1.1's design out with the current stage rules in build/LEVEL as the configurations ``demod_part``
and ``neiva_demod``. From an empty build folder at 1f1a606 it failed sign-off's electrical check at the partition
on two pins and the top's levels check behind it (runs/r19_make_signoff.rst); the partition's sizing stage now
ends with the drive ECO, and at 6af59b7 the partition gave SIGNOFF PASS (+0.132 / +0.099 ns) in one ``make signoff``
from an empty build folder, while the top failed sign-off's slew limit on two pins (2.625 ns against 2.507 ns);
the top's sizing stage now ends with the drive ECO as well (commit 31e6156), and rebuilt from that stage it gave
SIGNOFF PASS (+0.203 / +0.048 ns) (runs/r20_make_signoff.rst). runs/signoff.csv holds that
run's figures for these two configurations; release 1.1's own are in runs/r13_release_1_1.rst.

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
