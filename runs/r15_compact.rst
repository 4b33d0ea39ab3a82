Release 1.3: compact derivative
===============================

The derivative is release 1.2's design laid out again on a smaller outline, partition first. Its sources are
release 1.2's as ``make eco-src`` gives them, synthesized afresh with the release's synthesis script. Its settings
live in flow/compact/LEVEL, which only the derivative's stages read (``FLOW_VARIANT=compact``, flow/compact/run.tcl),
and its layouts in build/compact/LEVEL.

Release 1.2 unchanged
---------------------

The derivative's stages are the release's stage rules, run by a make of their own with ``BUILD_DIR=build/compact``
and ``FLOW_VARIANT=compact``. Under that variant a stage script that sources flow/LEVEL/NAME.tcl reads
flow/compact/LEVEL/NAME.tcl where it exists, and flow/compact/LEVEL/hooks/SCRIPT after flow/lib/common.tcl. The
Makefile lists those files among a stage's inputs only when the variant is set. No release setup, floorplan, grid,
clock, route or flow/lib file was edited.

``scripts/release_stage_inputs.sh`` writes every release stage stamp again from the working tree, with the stages'
results held as they are, and compares it with the stamp of the last release build (the one signed off in
runs/r14_settings_eco.rst). After the derivative's commits it printed::

    PASS: release stage inputs: 31 stamps unchanged

With one comment line appended to flow/demod_part/clock.tcl it printed ``FAIL: release stage inputs: 2 of 31 stamps
changed`` (6_cts and 7_groute), so the comparison sees a changed input.

The Makefile's sizing recipe is shared and did change: it takes its command from ``SIZE_COMMAND``, whose default is
the release's command, and touches its result. So ``make signoff`` ran once from a fresh clone of 94b0ad3 with an
empty build folder, at the lowest scheduling priority beside the derivative's fresh-clone run (below). In 286
minutes it gave::

    signoff: demod_part_eco exit status 0
    signoff: neiva_demod_eco exit status 0
    signoff: eco-own-checks exit status 0

(SIGNOFF PASS with ``--record``: 29 checks passed at the partition, 30 at the top, lock not applicable in a clone
with no locked folder beside it.) On the reports of release 1.2's sign-off, ``scripts/same_layouts.py`` printed::

    PASS: same layouts: 4 of 4 files equal to those of the sign-off run (demod_part_eco)
    PASS: same layouts: 5 of 5 files equal to those of the sign-off run (neiva_demod_eco)

The base and ECO databases and netlists have the same bytes and both ECO GDS files the same shapes; the ECO DEFs
of both levels and the base DEFs are byte-identical too. The record runs left runs/signoff.csv in the clone
unchanged, and every figure of both reports equals that of release 1.2's sign-off reports except the RTL
simulation's run time.

Outline
-------

The floorplan script solves the partition's outline from the cell and SRAM area, the 62% target, and a die of four
partitions behind two 30 um channels with the 290 um spine at 1.25:1. The spine is set in both levels' settings
(``die_spine`` in flow/compact/demod_part/setup.tcl, ``spine_height`` in flow/compact/neiva_demod/setup.tcl) before
the partition is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact
   * - cells after scan replacement, SRAMs (um2)
     - 852,848 and 496,712
     - 852,993 and 496,712
   * - core (um)
     - 1,881.6 x 1,379.7
     - 1,729.9 x 1,258.7
   * - starting utilization
     - 52.0%
     - 62.0%
   * - partition die (um)
     - 1,885.44 x 1,387.26
     - 1,733.76 x 1,266.30

The cell area differs by 145 um2 from release 1.2's, because this synthesis keeps the held settings and status
words' names (below). The floorplan check passes at 3_floorplan with the compact target, and fails the same
database against the release target::

    pass: utilization at the floorplan 62.0% (target 62% +-1.5)
    FAIL: utilization at the floorplan 62.0% (target 52% +-1.5)

Both strips and the pin gap keep their places: the branch-metric and survivor SRAMs on the north edge, the sample
SRAMs on the south edge, pins east of the survivor SRAM, and 176 SRAM output registers fixed at the pins.

Synthesis
---------

In release 1.2 two held settings bits lost their output names in synthesis, and the partition's crossing list named
them by paths through eight cells. flow/compact/synth.tcl runs the release's synthesis script with one addition: a
keep attribute on the held words ``u_settings.hold_q`` and ``u_status.hold_q`` of each level. Every held register
is then named after its word (``u_ring.u_settings.hold_q_sg13g2_dfrbpq_1_Q_5``, or through its output inverter where
the bit is stored inverted), and the compact configurations name the crossings ``u_ring.u_settings.hold_q*`` and
``u_ring.u_status.hold_q*``. The partition's cell area rises from 721,252 to 721,747 um2 in the synthesis report.

Placement density
-----------------

Global placement pads every cell by one site on each side and adds an allowance for pin density. Its own report
gives the figures of both outlines:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact
   * - movable area, padded, with pin allowance (um2)
     - 1,134,309
     - 1,134,758
   * - free area, core less fixed instances (um2)
     - 2,023,936
     - 1,605,412
   * - uniform density
     - 0.560
     - 0.707
   * - place_density
     - 0.62
     - 0.72

At the release's 0.62 the placer stops with ``Target density 0.7000 is too low for the available free area.
Automatically adjusting to uniform density 0.7100`` (seen with a first setting of 0.70), so every bin is as full as
the average. The compact target is 0.72, just above the uniform figure, so that the setting is the one used; the
timing-driven passes then raise it to 0.769 and 0.745 as repair adds buffers (release 1.2: 0.664 and 0.641).

The density map of the placed partition (first panel of the maps below, bins of about 30 um, cell area over the
free area of the bin) is even: 54.2% in the lane and matched-filter region against 55.4% over the core, worst bin
91%. Release 1.2's placement gives 44.6% and 44.1%, worst bin 84%. The placed picture
(runs/img/compact_demod_part_place.png) shows the rows filled evenly between the strips.

Global-route trial
------------------

``make compact-groute-trial`` routes the placed partition globally with the derivative's layer adjustments and no
repair (flow/compact/groute_trial.tcl), and writes the router's report, the usage over capacity of every grid cell
on Metal2 to Metal5 and in the region that holds the middle 90% of the search lanes' and matched filter's cells,
and a map (scripts/congestion_map.py). The same script run on release 1.2's placement with its own settings gives
the comparison. The grid is as in release 1.2, with Metal5 only over the SRAMs.

Usage below is the router's demand over its resource after the adjustments, and demand per mm2 of die.

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - wire (m)
     - overflow
   * - release 1.2 placement, adjustments 0.65 / 0.5 / 0.15 / 0.15
     - 57.5%, 41.0 k/mm2
     - 52.9%, 66.3 k/mm2
     - 10.9%
     - 7.1%
     - 3.73
     - 0
   * - compact, density 0.71, 0.65 / 0.5 / 0.15 / 0.15
     - 58.4%, 39.9 k/mm2
     - 56.1%, 67.0 k/mm2
     - 9.0%
     - 11.7%
     - 3.28
     - 0
   * - compact, density 0.71, 0.65 / 0.55 / 0.15 / 0.15
     - 57.8%, 39.5 k/mm2
     - 58.9%, 61.7 k/mm2
     - 9.3%
     - 14.2%
     - 3.29
     - 0
   * - compact, density 0.71, 0.70 / 0.60 / 0.15 / 0.15
     - 62.7%, 35.7 k/mm2
     - 62.3%, 56.1 k/mm2
     - 11.6%
     - 17.0%
     - 3.30
     - 0
   * - compact, density 0.71, 0.75 / 0.65 / 0.15 / 0.15
     - 69.8%, 29.4 k/mm2
     - 66.9%, 50.4 k/mm2
     - 15.2%
     - 20.0%
     - 3.32
     - 0
   * - compact, density 0.71, 0.65 / 0.50 / 0.05 / 0.05
     - 58.1%, 39.7 k/mm2
     - 55.5%, 66.3 k/mm2
     - 7.9%
     - 10.5%
     - n/a
     - 0
   * - compact, density 0.72, 0.70 / 0.60 / 0.15 / 0.15 (chosen)
     - 62.3%, 35.5 k/mm2
     - 61.3%, 55.2 k/mm2
     - 11.1%
     - 16.8%
     - 3.26
     - 0

With the release's adjustments the compact placement routes without overflow, but Metal3 carries more demand per
mm2 than in release 1.2, and Metal4 and Metal5 little. Freeing the upper layers (0.05) moved nothing; holding back
more of Metal2 and Metal3 moved their load up. At 0.70 and 0.60 Metal2 and Metal3 carry 13% and 17% less demand
per mm2 than release 1.2, for 0.3% more wire; 0.75 and 0.65 would fill three quarters of what is left on them.
The derivative routes with 0.70, 0.60, 0.15 and 0.15 (flow/compact/demod_part/route.tcl).

In the region the grid cells are filled to 91.7% (Metal2) and 88.1% (Metal3) of their capacity, counting the held
back share, against 92.6% and 89.5% over the core; no grid cell is over capacity on any layer. Decision: the 62%
outline goes on to the full run; the 58% fallback is not needed.

.. figure:: img/compact_groute_trial.png

   Compact trial at the chosen settings. Panels from the left: placement density, then usage over capacity on
   Metal2, Metal3, Metal4 and Metal5 (blue empty, green half, yellow three quarters, red full, magenta over;
   grey and the SRAMs' red blocks have no capacity). The white box is the lane and matched-filter region.

.. figure:: img/compact_groute_trial_release.png

   The same trial on release 1.2's placement and settings.

Clock: the gated branches
-------------------------

Release 1.2's worst path (+0.056 ns) launches from a register-tree flop (``prod_q_sg13g2_dfrbpq_1_Q_16``) at
3.163 ns and is captured behind the lane clock gate at 2.680 ns: 0.48 ns, of which the arrivals differ by 0.21 ns
in the final extraction and the rest is the 5% OCV on two branches that part at the clock pin. We measured the
mean flop arrival behind each clock gate against the register tree's on release 1.2's databases (slow corner):

.. list-table::
   :header-rows: 1

   * - Clock gate
     - flops
     - tree stage (ns)
     - final extraction (ns)
   * - register tree
     - 4,456
     - 3.175
     - 2.971
   * - ``u_cg_det``
     - 537
     - 3.166
     - 2.862
   * - ``u_cg_lane``
     - 1,392
     - 3.186
     - 2.888
   * - ``u_cg_mf``
     - 1,288
     - 3.201
     - 2.783
   * - ``u_cg_ro``
     - 237
     - 3.090
     - 2.779
   * - ``u_cg_tb``
     - 112
     - 3.169
     - 2.843

Level at the tree stage, the gated flops come 0.08 to 0.19 ns ahead of the register tree once extracted. The
derivative's tree stage (flow/compact/demod_part/hooks/cts.tcl) puts buffers ahead of each clock gate until its
flops' mean arrival is within 0.05 ns of 0.10 ns after the register tree's. Tried on release 1.2's tree database
it added seven buffers and left the gates 0.05 to 0.14 ns after the register tree.

Partition flow
--------------

The partition was built with ``make compact-demod_part`` at the settings above. Each stage's first result is
given here with what stopped it, where something did.

- Tree stage. The leaf balance added 863 leaf buffers; the gated branch balance four buffers ahead of the clock
  gates, leaving the gated flops' means 0.07 to 0.11 ns after the register tree's 3.126 ns. The repair after the
  tree added 612 hold buffers (1.05% of the cell area) and left setup at -0.042 ns (TNS -0.142 ns) with placement
  parasitics.
- Global route, first attempt. No overflow (Metal2 64.0%, Metal3 63.8%, Metal4 12.7%, Metal5 18.3%), setup
  -0.586 ns (TNS -14.2 ns) before its repair, against -0.979 ns (TNS -50.4 ns) in release 1.2. The worst paths
  start again at the product registers (``prod_q_sg13g2_dfrbpq_1_Q_14``, drive 1) and end at lane operand
  registers behind the lane clock gate. The stage stopped at its placement check (DPL-0033, padding).
- Two attempts to give such launch flops the drive-2 twin inside the global-route stage, by a master swap in the
  incremental route and by ``replace_cell`` before it, each stopped the setup repair with EST-0104 (inconsistent
  parasitics state). The swap was moved to the sizing stage on the routed database
  (flow/compact/demod_part/hooks/size.tcl), which reads extracted parasitics.
- The padding failure. Freeing the antenna diodes changed nothing (none was fixed). A listing of every pair
  closer than the padding that involves a fixed cell showed its cause: the setup repair had sized the SRAM output
  register ``srch_a_i_sg13g2_dfrbpq_1_Q_8``, fixed at its pin by the floorplan, to ``sg13g2_sdfrbpq_2``, which
  left 0.48 um to its fixed neighbour ``..._Q_9``. The stage now frees such fixed cells for one legalization before
  the check and fixes them again (flow/compact/demod_part/hooks/groute.tcl; its comment still names the antenna
  diodes, which were the first suspect). After its repair the stage ends at setup 0.000 ns with global-route
  parasitics (release 1.2: -0.328 ns).
- Detailed route: clean in the ninth iteration (10,973 violations after the first, 1,316 after the second; release
  1.2 11,050 and 1,486), then two antenna rounds (5 nets, then none).
- Timing ECO stage (release script): extracted setup -0.025 ns and hold -0.045 ns before it, 39 chained rebuffer
  cells removed, 228 cells added; after its reroute setup -1.329 ns and hold +0.093 ns. The worst paths
  (``peak_h_sg13g2_dfrbpq_1_Q_6`` into the multiplier bank's ``u_cmul.qq_q`` registers) run through a drive-1
  fanout buffer (``fanout22385``) that drives 294 fF with a 1.85 ns slew. Release 1.2 came out of the same stage at
  -0.130 ns.
- Sizing stage, release script: its first round took setup from -1.329 to -0.037 ns (hold +0.089 ns). Its second
  round, the first repair in a session that has run the detailed router, stopped with EST-0104 (inconsistent
  parasitics state). Release 1.2 met timing after one round and never ran a second. It stopped the same way with
  a launch-flop swap in place (five flops swapped in the first round, the same -0.037 ns after it) and with a
  global-route estimate and the round's extraction read back before the repair. The release sizing script, run by
  hand in a fresh OpenROAD session from the first round's database, repaired without error.
- Sizing stage, one round a session. The derivative's sizing stage (flow/compact/size.tcl, run by
  flow/compact/size_rounds.sh through ``SIZE_COMMAND``; release 1.2's recipe and stamp inputs are unchanged) runs
  each round of the release script in an OpenROAD session of its own. From 9_eco it took 70 minutes on 8 threads:

  .. list-table::
     :header-rows: 1

     * - Session
       - Database extracted
       - Setup (ns)
       - Hold (ns)
       - Repair
     * - 1
       - 9_eco
       - -1.329
       - +0.093
       - 13 cells sized up
     * - 2
       - 10_size_1
       - -0.037
       - +0.089
       - 4 cells sized up
     * - 3
       - 10_size_2
       - -0.005
       - +0.088
       - 4 cells sized up (predicted +0.030 ns)
     * - 4
       - 10_size_3
       - -0.011
       - +0.083
       - none; the stage ends with 10_size_3

  Slack here is the stage's own extraction, slow corner with the capacitance scaled by 1.12 as sign-off scales it.
  The worst paths run from the ``part_id`` inputs (input budget 5.50 ns after the clock) through the sample-out
  tag comparison into ``u_buffer.beat_count_q``; their gates (``sg13g2_nand3_1``, ``sg13g2_xnor2_1``) have no
  larger size, and each round's full reroute moved the result by up to 0.04 ns from the repair's prediction.
- Sign-off's slack check on the final database from 10_size_3 (``signoff run signoff/demod_part_compact.toml
  --only slack``): 39 of 39 items passed, setup +0.135 ns and hold +0.083 ns. The own extraction reads setup
  0.146 ns lower than sign-off on this layout.
- A timing ECO after sizing was tried and is not in the flow. An incremental round (global route
  ``-start_incremental``, repair with buffering) stopped with RSZ-0074 (no tree from the global routes for the
  first net it changed); a resize-only repair found no move on those paths; the detailed router could not read
  the routed database back (DRT-1010, non-orthogonal wires on 23 nets at the SRAM pins), so only changed nets
  cannot be routed on it; and a repair with buffering after a full global route stopped with RSZ-0074 again. Since
  sign-off's slack passes, the partition goes on from the sizing stage's result.

Top flow
--------

The top was built with ``make compact-neiva_demod`` on the compact partition's views from the sizing stage's
result, with the release's top settings and the spine at 290 um (flow/compact/neiva_demod/setup.tcl). The first
build, from synthesis to GDS, took about 55 minutes; two sign-off failures (below) each sent it back, to the tree
stage and to the sizing stage. The figures are those of the final build unless a build is named.

- Synthesis: 3,387 cells (release 1.2: 3,389 at sign-off, whose synthesis drops the kept names).
- Floorplan: die 3,527.04 x 2,823.66 um (9,959,162 um2), core 3,523.2 x 2,816.1 um. The floorplan check passes at
  the floorplan and at placement: die aspect 1.249:1, channels 29.76 um west and centre, the four partition
  orientations and the pin sides, 1,107 of 1,107 scan flops on the eight chains (D-4).
- Tree: the H-tree trunk of 14 buffers; nine tap delay buffers bring the top's registers to 3.637 ns against the
  partitions' registers at 3.682 ns from the compact partition's latency view; two registers on branch nets given
  leaf buffers (below); 97 hold buffers (1.28% of the standard-cell area; first build 100).
- Global route: 413 antenna diodes at the partitions' pins, no overflow, no setup violation after its repair.
- Detailed route (first build): 2,880 violations after the first iteration, 0 after the fifth; antenna rounds 4,
  1, 0 nets.
- Timing ECO (release script): first build, routed setup +0.121 ns and hold +0.066 ns before it, 113 cells added
  (22 input and 84 output port buffers, 1 slew buffer, 8 hold buffers within the hold margin, 2 buffers removed, 2
  cells sized up), after its reroute +0.022 / +0.088 ns; final build +0.032 / +0.081 ns after its reroute.
- Sizing stage (final build): the first session found one slew violation in its extraction, repaired it and routed
  again; the second read setup +0.120 ns and hold +0.078 ns with no slew or capacitance violation, and the stage
  ended with that layout.

Pictures: runs/img/compact_neiva_demod_final.png (routed top) and runs/img/compact_block.png (the block from its
GDS, partitions included).

.. image:: img/compact_block.png
   :width: 600

First top sign-off attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first ``--record`` run on the top above failed ``clocks``: 171 ps of clock slew at
  ``cand_wdata_sg13g2_dfrbpq_1_Q_6/CLK`` (typical corner, at most 150 ps). The tree builder had hung that register
  straight on a branch net (``clknet_4_5_0_clktap_top_net_regs``, a buf_8 with 218 fF of wire over 1.3 mm that
  feeds six leaf buffers), and one ring_clk register likewise; the release's leaf balance moves only register
  groups that arrive early. The run was stopped. The derivative's top tree stage now gives every register on a
  net that feeds two clock buffers or more a leaf buffer of its own (flow/compact/neiva_demod/hooks/cts.tcl): two
  nets, 0 left. The top was built again from the tree stage: 97 hold buffers (1.28%), timing ECO to setup
  +0.032 ns and hold +0.081 ns, sizing met in its first session.
- The ``--record`` run on that layout failed ``electrical``: ``u_softq.u_mem/A_DIN[18]`` at 1.098 ns of slew (slow
  corner, at most 0.5952 ns from the SRAM's Liberty), driven by a drive-1 wire buffer (``wire3251``) over 690 um.
  The sizing stage judges setup and hold only, so a violation left after the timing ECO's reroute passed it. The
  run was stopped. In the derivative's top sizing stage (flow/compact/neiva_demod/hooks/size.tcl) a round whose
  extraction shows slew or capacitance violations repairs them with the timing ECO's margins (20%), routes again
  and leaves the judgement to the next session.

Own checks on the compact layouts
---------------------------------

``make compact-own-checks`` (the release's own checks in the compact make, on build/compact) passed every check on
the final layouts of both levels (it had passed on the first top build too):

- Flat timing of both levels (the top's netlist with four copies of the partition's, each with its own extraction):
  84 of 84 judgements in both modes at the three corners. Slow corner, mode func: setup +0.315 ns, hold +0.313 ns,
  tap spread 70 ps, insertion delay 4.109 ns, skew 0.212 ns in the top and 0.374 ns in each partition, 0.470 ns
  across the block, mean latency difference of the levels 0.116 ns, latency window 0.400 ns. Fast corner: hold
  +0.071 ns (func) and +0.040 ns (shift), tap spread 39 ps, insertion 1.962 ns. Typical: tap spread 51 ps,
  insertion 2.734 ns. Every partition port path has positive slack: setup 4.184 ns at least (slow, scan ports),
  hold 0.180 ns at least (fast, ``smp_in``); the chain hops between partitions hold in mode shift at the fast
  corner.
- Scan shift through every chain of both netlists (6,944 shift cycles, 0 mismatches), in the planned order.
- Four-state run: 1,313 samples after reset, no unknown control output.
- TM2.bR on the top's GDS: 3,926 TopMetal2 shapes, none wider than 5 um.
- Floorplan and scan targets at the floorplan and placement of both levels.
- Kept registers: 10 lane reference-select flops in the partition's netlist.
- Hold cells: 1.82% of the partition's standard-cell area and 1.32% of the top's (limit 10%).

``make compact-integration-timing`` wrote doc/integration_timing_compact.inc from that run, which the integration
notes include in their section for the derivative.

Sign-off of the compact partition
---------------------------------

``signoff run signoff/demod_part_compact.toml --record`` on the partition's final database and GDS (from the sizing
stage's 10_size_3) gave SIGNOFF PASS in 70 minutes on 6 jobs: 29 checks passed; not applicable: frozen and rebuilt
(none configured), levels (no hardened block inside), faults (none listed), record (14 figures written to
runs/signoff.csv). Among them: slack 39 of 39 (setup +0.135 ns, hold +0.083 ns), clocks 16 of 16, electrical,
DRC 3 of 3 with the kit's extra rules (862 KLayout rules, 4,208 s; the SRAMs are the kit's black boxes and density
was not checked), LVS, routing, antenna, IR 0.093% (VDD) and 0.098% (VSS), power 55.1 mW on the workload, goals
(die area 2,195,460 um2, at most 2,215,000), bench 14 of 14, gatesim 20 of 20, coverage 99.6% of lines and 99.0%
of branches, mutants 26 of 30 and 19 of 20 in control, ``rtl`` 7 of 7 (6,620 of 6,798 registers' next states
proved, the rest on random runs), equiv and crossings 9 of 9 with the held words named by register.

``signoff run signoff/demod_part_compact.toml --release`` on the same files then gave SIGNOFF PASS (30 passed,
record 16 of 16: every figure equal to the record run's; not applicable: frozen, rebuilt, levels, faults), in
32 minutes beside the top's runs.

The sign-off figures of both partitions, from their record runs' reports (release 1.2:
build/signoff/demod_part_eco of the ``make signoff`` run in runs/r14_settings_eco.rst, whose figures equal its rows
in runs/signoff.csv), are in runs/r15_compare_demod_part.inc, written by scripts/signoff_compare.py. TNS is 0 in
every mode and corner of both, since no slack is negative.

.. include:: r15_compare_demod_part.inc

Sign-off of the compact top
---------------------------

``signoff run signoff/neiva_demod_compact.toml --record`` on the final top (after the two fixes above) gave SIGNOFF
PASS in 52 minutes on 10 jobs: 30 checks passed; not applicable: frozen and rebuilt (none configured), faults
(none listed), record (17 figures written to runs/signoff.csv). Among them: levels ("build/signoff/
demod_part_compact/report.json says PASS"), slack 39 of 39 (setup +0.120 ns, hold +0.078 ns), clocks 16 of 16,
electrical 19 of 19, DRC 3 of 3 with the kit's extra rules (2,953 s; the partitions and SRAMs are black boxes),
LVS, routing, antenna, IR 0.112% (VDD) and 0.104% (VSS), power 229.3 mW on the workload, goals 3 of 3 (die area
9,959,162 um2, at most 10,050,000; window 3,857 cycles; 112,305 bursts/s), bench 15 of 15, gatesim 22 of 22,
coverage 99.6% of lines and 99.4% of branches, mutants 28 of 30 and 15 of 20 in control, ``rtl`` 6 of 6 (1,107 of
1,107 registers proved), equiv and crossings 10 of 10.

``signoff run signoff/neiva_demod_compact.toml --release`` on the same files then gave SIGNOFF PASS in 54 minutes on
10 jobs, beside the fresh-clone run below: 31 checks passed, record 19 of 19 (every figure equal to the record
run's) and levels among them; not applicable: frozen, rebuilt, faults. DRC took 3,220 s of it.

Both tops' sign-off figures, from their record runs' reports (release 1.2: build/signoff/neiva_demod_eco of the
``make signoff`` run in runs/r14_settings_eco.rst, whose figures equal its rows in runs/signoff.csv), are in
runs/r15_compare_neiva_demod.inc, written by scripts/signoff_compare.py. TNS is 0 everywhere.

.. include:: r15_compare_neiva_demod.inc

One make signoff-compact from a fresh clone
-------------------------------------------

``make signoff-compact`` ran once, in one invocation, in a fresh clone of 94b0ad3 with an empty build folder (a
link to an empty cache folder), with the default ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``. It shared
the machine with the top's ``--release`` run above (10 jobs, first 54 minutes), a clean ``make signoff`` of
release 1.2 at the lowest priority (below) and one ``.ci/run``. It ended after 264 minutes with::

    signoff: demod_part_compact exit status 0
    signoff: neiva_demod_compact exit status 0
    signoff: compact-own-checks exit status 0

- Partition, from synthesis to its GDS, 144 minutes: synthesis and link 2, scan, floorplan and grid under 1,
  placement 9, tree 5, global route with its repair 8, detailed route with antenna rounds 25, timing ECO 24,
  sizing 71 (three rounds, the same slacks as in the stage-by-stage build: -0.037, -0.005, -0.011 ns own
  extraction), final database and GDS 1; its views 1.
- Top, from synthesis to its GDS, 22 minutes; hand-off views 2.
- ``signoff run signoff/demod_part_compact.toml --record``: SIGNOFF PASS, 28 passed (lock is not applicable in a
  clone with no locked folder beside it; record, since it records), 70 minutes, beside the top's build.
- ``signoff run signoff/neiva_demod_compact.toml --record``: SIGNOFF PASS, 29 passed, levels among them, 55 minutes.
- The own checks (``make compact-own-checks``): every check passed, with the same flat timing summary as the
  stage-by-stage build (build/compact/flat/summary.txt compared line by line).

The layouts are those signed off above. ``scripts/same_layouts.py`` compares the files that a sign-off report lists
as read (by their SHA-256 in the report) with the rebuilt ones, and a GDS whose bytes differ shape by shape with
KLayout's LayoutDiff against the file that run read. On the record reports of the stage-by-stage layouts it
printed::

    PASS: same layouts: 3 of 3 files equal to those of the sign-off run (demod_part_compact)
    PASS: same layouts: 4 of 4 files equal to those of the sign-off run (neiva_demod_compact)

Netlists and databases have the same bytes, and each GDS has the same shapes (its header holds the date of its
writing). The DEFs of both levels are byte-identical too. The script failed, as it should, on a folder where the
partition's GDS was another layout's and its database was missing (``FAIL: same layouts: 2 of 4 files differ``).
The record runs rewrote runs/signoff.csv in the clone with the same content: every figure of both reports equals
that of the stage-by-stage record runs, except the RTL simulation's run time.

Before and after, from the own checks and the runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - starting utilization of the partition
     - 52% (its floorplan target)
     - 62.0% (floorplan check)
   * - global-route overflow, partition and top
     - 0 and 0
     - 0 and 0
   * - flat setup / hold, slow; hold, fast (func / shift)
     - +0.388 / +0.164 ns; +0.067 ns (func)
     - +0.315 / +0.313 ns; +0.071 / +0.040 ns
   * - tap spread slow / typ / fast
     - 67 / 46 / 35 ps
     - 70 / 51 / 39 ps
   * - insertion delay slow / fast
     - 4.223 / 1.937 ns
     - 4.109 / 1.962 ns
   * - skew in a partition / the top / across the block (slow)
     - 0.385 / 0.383 / 0.537 ns
     - 0.374 / 0.212 / 0.470 ns
   * - hold and delay cells, partition / top
     - 1.89% / 1.47%
     - 1.82% / 1.32%
   * - flow run time
     - partition to its final database 98 minutes, top and ECOs to 2 hours 9 minutes (fresh-clone run,
       runs/r14_settings_eco.rst)
     - ``make signoff-compact`` from a fresh clone: 264 minutes in all; partition to its GDS 144 (sizing 71), top
       22, partition sign-off 70 beside the top's build, top sign-off 55 (above)

Release 1.2's flat, tap, insertion and skew figures are those the README gives for it (some from release 1.1's
layouts, as it says there); release 1.3's are from ``make compact-own-checks`` on the final layouts.

What is open
------------

- The partition's own extraction reads -0.011 ns of setup where sign-off reads +0.135 ns (above); the sizing stage
  judges by its own extraction and ends after three rounds with that figure.
- The comment of flow/compact/demod_part/hooks/groute.tcl named the antenna diodes as the cause of the padding
  failure, where the listing showed a fixed register resized by the setup repair (above). Commit 94b0ad3 corrected
  the comment and named the hook's congestion report after the legalization; the sign-off runs above read the
  layouts built before that edit; the fresh-clone run above was made after it and rebuilt the same layouts.
- The release sizing script stops with EST-0104 on the compact partition when a repair follows the detailed router
  in the same session; the derivative runs a round a session instead, and the OpenROAD fault itself is not
  reported here.
- The gated branch balance and the launch-flop upsizing: sign-off's worst setup path of the compact partition
  (slow corner, +0.135 ns) runs from ``part_id[0]`` into ``u_buffer.beat_count_q``, not from a register-tree flop
  into a lane's operand registers as in release 1.2 (+0.056 ns), so the launch-flop upsizing was not put in. How
  much of that the balance gave was not measured on its own.
