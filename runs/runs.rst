Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) with placement
parasitics and ideal clocks, 5% derates and 0.25 ns setup uncertainty; hold is the worse of the slow and fast
corners. Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - demod_part
     - synthesis, LANES 8 and 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 830,240 um2 of cells at LANES 8, 720,850 at LANES 5
   * - r02_partition_place_lanes8
     - demod_part
     - placement, LANES 8, no repair
     - -0.100
     - -0.575
     - not read
     - n/a
     - n/a
     - core 1,496 x 1,901 um, 53.9% placed
   * - r03_place_both_levels
     - demod_part
     - placement with setup repair, LANES 5
     - +0.109
     - 0
     - -0.453
     - n/a
     - n/a
     - core 1,885 x 1,387 um, 52.0% at floorplan, 54% placed
   * - r03_place_both_levels
     - neiva_demod
     - placement with setup repair, on the partition's placed views
     - +0.124
     - 0
     - -0.604
     - n/a
     - n/a
     - die 3,829 x 3,066 um (1.249:1)
   * - r04_mutants
     - both
     - mutants on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 (top) and 24 of 30 (partition) caught
   * - r05_partition_clock_tree
     - demod_part
     - clock tree, repair, global route
     - +0.04 (clk group; part_id paths -1.518 before their constraint was fixed)
     - n/a
     - +0.038
     - 0
     - n/a
     - 664 hold buffers, 1.13% of cell area
   * - r06_partition_route
     - demod_part
     - global route with repair, detailed route, ECO, GDS (commit c8f7764)
     - +0.100 (own extraction)
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 130 ECO cells (104 port buffers); flop clock spread 0.528 ns at slow
   * - r07_top_clock_and_route
     - neiva_demod
     - H-tree, trees below the taps, global and detailed route, ECO, GDS
     - -0.107 (sign-off)
     - n/a
     - +0.111 (flat, slow)
     - 0
     - 0
     - 15 trunk buffers, tap delay chain trimmed from 10 to 8 buffers
   * - r08_signoff
     - both
     - ``signoff run`` in full, both modes, and the project's own checks
     - +0.041 (partition)
     - n/a
     - -0.008 (partition, fast)
     - n/a
     - 0 (partition); top not finished
     - partition SIGNOFF FAIL; top without verdict (DRC running)
   * - r09_top_signoff
     - neiva_demod
     - ``signoff run`` in full twice on the first pass's top, both modes, the second with ``--record``
     - -0.107 (sign-off)
     - -0.109
     - +0.058
     - n/a
     - 0 (sign-off decks)
     - SIGNOFF FAIL: 24 passed, failed levels (the partition's run says FAIL), five open items
   * - r10_second_pass
     - both
     - synthesis to GDS again with the RTL, synthesis and ECO changes; ``signoff run`` in full on both levels
     - -0.007 (partition), -0.049 (top), sign-off
     - -0.010 (partition), -0.049 (top)
     - +0.086 (partition), +0.074 (top)
     - 0
     - 0 (sign-off decks, both levels)
     - partition SIGNOFF FAIL on the 7 ps setup miss alone, mutants open, and SIGNOFF OPEN with the miss listed; top SIGNOFF FAIL on levels alone (25 passed), four open items
   * - r11_closure (clean run)
     - both
     - ``make signoff`` from a fresh clone, commit 9b95e5f: both levels to GDS, own checks, the partition's sign-off;
       stopped in that DRC
     - +0.399 (flat, slow)
     - 0
     - +0.253 (flat, slow)
     - 0
     - partition: 8,800 Metal2 minimum-area errors in the router's check, 54,661 in DRC when stopped
     - every own check passed; partition sign-off failed crossings and routing
   * - r11_closure
     - demod_part
     - ECO with scaled extraction and 0.17 ns margin, two sizing rounds, GDS, ``signoff run --record``
     - +0.057 (sign-off)
     - 0
     - +0.107 (sign-off, fast)
     - 0
     - 0 (sign-off decks)
     - SIGNOFF OPEN: 28 passed, open mutants (24 of 30); 980,547 um2 of cells, 56.9%, 50.0 mW, IR 0.099%
   * - r11_closure
     - neiva_demod
     - top on the closure partition, ECO and two sizing rounds, GDS, ``signoff run --record``
     - +0.155 (own extraction); sign-off passes
     - 0
     - +0.091 (own extraction)
     - 0
     - router clean; sign-off DRC running at the record
     - every finished check passed, levels OPEN on the partition
   * - r12_release
     - demod_part
     - ``make signoff`` from a fresh clone of 14df40b to GDS, ``signoff run --release``
     - +0.057 (sign-off)
     - 0
     - +0.107 (sign-off, fast)
     - 0
     - 0 (sign-off decks, DRC 3 of 3, LVS)
     - SIGNOFF FAIL with the release bars on mutants alone (24 of 30); layout equal to r11_closure; 980,547 um2
       of cells, 50.0 mW, IR 0.099%
   * - r12_release
     - neiva_demod
     - same run, top from the partition's final views, ``signoff run --release``; flat timing of both levels
     - +0.203 (sign-off); +0.389 (flat)
     - 0
     - +0.066 (sign-off, fast); +0.067 (flat, fast)
     - 0
     - 0 (sign-off decks, DRC 3 of 3, LVS)
     - SIGNOFF FAIL with the release bars on levels alone (the partition not signed off), 30 passed; mutants
       27 of 30; 127,316 um2 of cells, die 11,742,398 um2, IR 0.102%; own checks all pass
   * - r13_release_1_1
     - demod_part
     - partition bench of its own, antenna areas in the abstract; ``signoff run --record``, then ``--release``, on the
       release 1.0 layout
     - +0.057 (sign-off)
     - 0
     - +0.107 (sign-off, fast)
     - 0
     - 0 (sign-off decks, DRC 3 of 3, LVS)
     - SIGNOFF PASS with the release bars, 30 passed; mutants 26 of 30 and 19 of 20; 57.9 mW on the partition's
       workload, IR 0.098%
   * - r13_release_1_1
     - neiva_demod
     - rebuilt from its link stage on the partition's new abstract (layout unchanged), ``signoff run --release``
     - +0.203 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off decks, DRC 3 of 3, LVS)
     - SIGNOFF PASS with the release bars, 31 passed, levels among them; antenna check covers the partition inputs;
       240.5 mW, IR 0.102%
   * - r14_settings_eco
     - demod_part
     - release 1.2 ECO on the release database: 10 cells added, 28 nets rerouted, nothing moved;
       ``signoff run --record`` (first FAIL on rtl under load, then with ``patience = 2``), then ``--release``
     - +0.056 (sign-off)
     - 0
     - +0.107 (sign-off, fast)
     - 0
     - 0 (sign-off decks, DRC 3 of 3, LVS)
     - SIGNOFF PASS in the record run (30 passed) and the release run (31 passed); mutants 26 of 30 and 19 of 20;
       57.9 mW, IR 0.098%
   * - r14_settings_eco
     - neiva_demod
     - release 1.2 ECO on the release database with the patched partition's views: 11 cells added, 30 nets
       rerouted, nothing moved; ``signoff run --record`` (first FAIL: the partition's report was missing), then
       ``--release``
     - +0.203 (sign-off)
     - 0
     - +0.065 (sign-off, fast)
     - 0
     - 0 (sign-off decks, DRC, LVS)
     - SIGNOFF PASS in the record run (31 passed) and the release run (32 passed, levels among them); mutants 28 of
       30 and 15 of 20; 240.5 mW, IR 0.102%
   * - r14_settings_eco (clean run)
     - both
     - ``make signoff`` from a fresh clone of 273ad9d with an empty build folder: both release levels to GDS, both
       ECOs, their sign-off with ``--record`` and the own checks on the ECO layouts
     - +0.056 (partition), +0.203 (top), sign-off; +0.388 (flat)
     - 0
     - +0.107 (partition), +0.065 (top), sign-off; +0.067 (flat, fast)
     - 0
     - 0 (sign-off decks at both levels)
     - SIGNOFF PASS at both ECO levels in one invocation, every own check passing, 237 minutes; ECO DEFs
       byte-identical to the record runs' layouts and the same figures in runs/signoff.csv
   * - r15_compact (trial)
     - demod_part
     - compact placement at 62% (place_density 0.72) and global route with no repair, adjustments 0.70 / 0.60 /
       0.15 / 0.15 after four other settings on the same placement
     - 0.000 (placement)
     - 0
     - n/a
     - 0
     - n/a
     - go: no overflow, Metal2 and Metal3 at 35.5 and 55.2 k/mm2 of demand against release 1.2's 41.0 and 66.3;
       3.26 m of global-route wire
   * - r15_compact (partition flow)
     - demod_part
     - compact partition through the tree, global route, detailed route, timing ECO and the first sizing round
     - -0.037 (extracted, after the first sizing round)
     - n/a
     - +0.089 (extracted)
     - 0
     - 0 (router)
     - stopped: the second sizing round ends with EST-0104 in the release sizing script, with and without the
       derivative's workarounds
   * - r15_compact (sizing, one round a session)
     - demod_part
     - the sizing stage in sessions of their own (flow/compact/size.tcl): three rounds from the timing ECO, final
       database, views
     - -0.011 (own extraction); +0.135 (sign-off ``--only slack``)
     - 0 (sign-off)
     - +0.083
     - 0
     - 0 (router)
     - stage ended after three rounds; a timing ECO after it was tried (RSZ-0074, DRT-1010) and left out since
       sign-off's slack passes
   * - r15_compact (partition sign-off)
     - demod_part
     - ``signoff run signoff/demod_part_compact.toml --record``, then ``--release``
     - +0.135 (sign-off)
     - 0
     - +0.083
     - 0
     - 0 (sign-off decks, with the kit's extra rules in the record run)
     - SIGNOFF PASS both: 29 passed (record), 30 passed (release, record 16 of 16); die 2,195,460 um2
   * - r15_compact (top, first builds)
     - neiva_demod
     - the top on the compact partition's views; two ``--record`` runs stopped at their first failure
     - +0.022 and +0.032 (own extraction after the timing ECO)
     - 0
     - +0.088 and +0.081
     - 0
     - 0 (router)
     - clocks failed (a register on a branch net, 171 ps of clock slew), then electrical (an SRAM data input at
       1.098 ns of slew); both fixed in the derivative's tree and sizing stages of the top
   * - r15_compact (top sign-off)
     - neiva_demod
     - the top rebuilt from its tree and sizing stages; ``signoff run signoff/neiva_demod_compact.toml --record``,
       then ``--release``; own checks on both compact levels
     - +0.120 (sign-off); +0.315 (flat, slow)
     - 0
     - +0.078 (sign-off); +0.040 (flat, fast, shift)
     - 0
     - 0 (sign-off decks, with the kit's extra rules)
     - SIGNOFF PASS both: 30 passed (record), 31 passed (release, record 19 of 19), levels among them; die
       9,959,162 um2 at 1.249:1; every own check passing
   * - r15_compact (fresh-clone run)
     - both
     - ``make signoff-compact`` from a fresh clone of 94b0ad3 with an empty build folder: both compact levels to
       GDS and hand-off views, their sign-off with ``--record`` and the own checks, 264 minutes
     - +0.135 (partition), +0.120 (top), sign-off; +0.315 (flat)
     - 0
     - +0.083 (partition), +0.078 (top), sign-off; +0.040 (flat, fast, shift)
     - 0
     - 0 (sign-off decks at both levels)
     - SIGNOFF PASS at both compact levels in one invocation, every own check passing; databases, netlists and DEFs
       byte-identical to the signed-off layouts and GDS equal shape by shape (scripts/same_layouts.py)
   * - r15_compact (release 1.2 clean run)
     - both
     - ``make signoff`` from a fresh clone of 94b0ad3 with an empty build folder, after the shared sizing recipe's
       change: both release levels to GDS, both ECOs, their sign-off with ``--record`` and the own checks, 286
       minutes at the lowest priority beside the run above
     - +0.056 (partition), +0.203 (top), sign-off
     - 0
     - +0.107 (partition), +0.065 (top), sign-off
     - 0
     - 0 (sign-off decks at both levels)
     - SIGNOFF PASS at both ECO levels, every own check passing; layouts equal to release 1.2's sign-off
       (scripts/same_layouts.py) and runs/signoff.csv unchanged
   * - r16_grade125 (placed trial)
     - both
     - placement at 8.0 ns with release 1.2's sources, settings and constraints (grade's files), after placement
       repair
     - -0.202 (partition: multiplier bank), +0.086 (top: stream ports)
     - -0.538 (partition), 0 (top)
     - n/a
     - n/a
     - n/a
     - partition 852,993 um2 of cells after scan replacement, 52.0% at the floorplan on release 1.2's core;
       outline and pins equal to release 1.2's
   * - r16_grade125 (placed gate)
     - both
     - placement at 8.0 ns with patches 0001 to 0006, after placement repair
     - +0.132 (partition), +0.394 (top)
     - 0
     - n/a
     - n/a
     - n/a
     - partition 870,976 um2 of cells after scan replacement (18,627 um2 added), 52.7% at the floorplan
   * - r16_grade125 (routed trial)
     - demod_part
     - patches 0001 to 0005 to the ECO stage (route0 database)
     - -0.101 (lane products), flow's extraction
     - n/a
     - n/a
     - 0
     - n/a
     - called for the lane operand stage (0006)
   * - r16_grade125 (partition)
     - demod_part
     - GDS and views with 0001 to 0006; ``signoff run --record`` then ``--release``
     - +0.225, sign-off
     - 0
     - +0.091 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 990,753 um2 of cells, 57.3%; SIGNOFF PASS in both runs
   * - r16_grade125 (top, first run)
     - neiva_demod
     - GDS; flat timing 82 of 84
     - +0.395 (top), flow's extraction; +0.208 (flat)
     - 0
     - +0.048 (top); +0.057 (flat, fast)
     - 0
     - n/a
     - the top's own skew 0.526 ns against 0.5 ns in the flat timing: the tree was balanced again
   * - r16_grade125 (top, second run)
     - neiva_demod
     - from the tree stage with the leaf window at 0.15 ns, and from the ECO stage with a 50% capacitance margin;
       GDS; flat timing 84 of 84
     - +0.402 (top), flow's extraction; +0.208 (flat)
     - 0
     - +0.056 (top); +0.047 (flat, fast)
     - 0
     - see the sign-off rows
     - the top's own skew 0.405 ns, block skew 0.427 ns (slow)
   * - r16_grade125 (top sign-off)
     - neiva_demod
     - ``signoff run --record`` then ``--release`` on the second top, with the grade partition's report
     - +0.402, sign-off
     - 0
     - +0.056 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 138,072 um2 of cells; SIGNOFF PASS in both runs; 1,024 cycles a window, 122,070 bursts/s
   * - r16_grade125 (fresh clone)
     - both
     - ``make signoff-grade125`` from a fresh clone of 5bb9b0c with an empty build folder: both grade levels to GDS,
       their sign-off with ``--record`` and the own checks, 200 minutes beside other runs
     - +0.225 (partition), +0.402 (top), sign-off; +0.208 (flat)
     - 0
     - +0.091 (partition), +0.056 (top), sign-off; +0.047 (flat, fast)
     - 0
     - 0 (sign-off decks at both levels)
     - SIGNOFF PASS at both grade levels, every own check passing; top database, netlists and GDS equal to the
       signed-off ones, the partition's netlists, DEF, views and GDS equal and its .odb file different in bytes
       (runs/r16_grade125.rst)
   * - r17_sram_clock (partition)
     - demod_part
     - from the ECO stage with the SRAM clock chains trimmed on routed arrivals (5 delay buffers out); GDS and
       views; ``signoff run --record`` then ``--release``
     - +0.172, sign-off
     - 0
     - +0.089 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 989,911 um2 of cells, 57.3%; SIGNOFF PASS in both runs; every SRAM port clocked 0.117 to 0.233 ns ahead of
       its earliest output register
   * - r17_sram_clock (top)
     - neiva_demod
     - from placement on the new partition views; GDS; flat timing 84 of 84; ``signoff run --record`` then
       ``--release``
     - +0.403, sign-off; +0.361 (flat)
     - 0
     - +0.084 (fast), sign-off; +0.079 (flat, fast)
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 140,502 um2 of cells; SIGNOFF PASS in both runs; 1,024 cycles a window, 122,070 bursts/s
   * - r17_sram_clock (fresh clone)
     - both
     - ``make signoff-grade125`` from a fresh clone of 9c5cdcf with an empty build folder: both grade levels to GDS,
       their sign-off with ``--record`` and the own checks, 204 minutes beside other runs
     - +0.172 (partition), +0.403 (top), sign-off; +0.361 (flat)
     - 0
     - +0.089 (partition), +0.084 (top), sign-off; +0.079 (flat, fast)
     - 0
     - 0 (sign-off decks at both levels)
     - SIGNOFF PASS at both grade levels, every own check passing; top database, netlists and GDS equal to the
       signed-off ones, the partition's netlists, DEF, views and GDS equal and its .odb file different in bytes
       (runs/r17_sram_clock.rst)
   * - r18_status_copies (release 1.2)
     - demod_part
     - from the mended sources (place density 0.65); GDS and views on corner parasitics; ``signoff run --record`` then ``--release``
     - +0.038, sign-off
     - 0
     - +0.052 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 975,456 um2 of cells, 56.7%; SIGNOFF PASS in both runs
   * - r18_status_copies (release 1.2)
     - neiva_demod
     - from the mended sources on the new views, sizing then the drive ECO (one buffer, one resize); flat timing 84 of 84 on corner parasitics; ``--record`` then ``--release``
     - +0.304, sign-off; +0.089 (flat)
     - 0
     - +0.067 (fast), sign-off; +0.052 (flat, fast)
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 128,225 um2 of cells; SIGNOFF PASS in both runs; 3,857 cycles a window
   * - r18_status_copies (compact)
     - demod_part
     - from the mended sources, sizing hook giving larger drives to SRAM input drivers (4 cells); ``--record`` then ``--release``
     - +0.179, sign-off
     - 0
     - +0.081 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 970,183 um2 of cells, 67.4%; SIGNOFF PASS in both runs
   * - r18_status_copies (compact)
     - neiva_demod
     - from placement on the new views; flat timing 84 of 84 on corner parasitics; ``--record`` then ``--release``
     - +0.169, sign-off; +0.169 (flat)
     - 0
     - +0.072 (fast), sign-off; +0.072 (flat, fast)
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 127,721 um2 of cells; SIGNOFF PASS in both runs; 3,857 cycles a window
   * - r18_status_copies (grade)
     - demod_part
     - from the mended sources with patches/grade125; SRAM clock chains trimmed (4 buffers out); ``--record`` then ``--release``
     - +0.205, sign-off
     - 0
     - +0.101 (fast), sign-off
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 1,000,144 um2 of cells, 57.7%; SIGNOFF PASS in both runs
   * - r18_status_copies (grade)
     - neiva_demod
     - placement hook freeing two fixed registers for legalization; flat timing 84 of 84 on corner parasitics; ``--record`` then ``--release``
     - +0.361, sign-off; +0.340 (flat)
     - 0
     - +0.062 (fast), sign-off; +0.062 (flat, fast)
     - 0
     - 0 (sign-off decks, 3 of 3)
     - 138,254 um2 of cells; SIGNOFF PASS in both runs; 1,024 cycles a window, 122,070 bursts/s
   * - r19_make_signoff (first run)
     - all eight configurations
     - ``make signoff`` from an empty build folder at 1f1a606, 194 min; releases 1.2 and 1.3 SIGNOFF PASS with the recorded figures
     - +0.038 / +0.304 (1.2), +0.179 / +0.169 (1.3), +0.032 grade partition, +0.157 release 1.1 partition
     - 0
     - +0.052 (1.2), +0.081 (1.3), +0.087 (grade partition), +0.100 (release 1.1 partition)
     - 0
     - 0 where DRC ran
     - SIGNOFF FAIL: grade partition electrical (302.8 fF), release 1.1 partition electrical (2 pins), both tops levels
   * - r19_make_signoff (second run)
     - demod_part (grade, release 1.1)
     - from the sizing stage with the drive ECO at c6a4ead
     - -0.013 (grade, ``scan_out[0]``), +0.132 (release 1.1)
     - -0.013 (grade)
     - +0.107 (grade), +0.099 (release 1.1)
     - 0
     - not run (release 1.1: sign-off started before the GDS was written)
     - SIGNOFF FAIL at both; the grade's drive ECO taken out again
   * - r20_make_signoff
     - all eight configurations
     - ``make signoff`` from an empty build folder at 6af59b7: final stage files one grouped target, grade partition sizing rounds repairing slew and capacitance; 217 min; release 1.1's top then rebuilt from its sizing stage with the drive ECO at 31e6156
     - +0.132 / +0.203 (release 1.1's design), +0.097 / +0.248 (1.2), +0.179 / +0.169 (1.3), +0.235 / +0.092 (1.4)
     - 0
     - +0.099 / +0.048 (release 1.1's design), +0.081 / +0.055 (1.2), +0.081 / +0.072 (1.3), +0.102 / +0.069 (1.4)
     - 0
     - 0 (sign-off decks, 3 of 3, at every level)
     - SIGNOFF PASS at 7 of 8 in the run (release 1.1's top FAIL electrical, slew 2.625 ns on 2 pins), then at the rebuilt release 1.1 top; own checks pass in all four configurations
