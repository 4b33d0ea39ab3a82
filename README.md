# Neiva-DEMOD

Neiva-DEMOD is the GMSK burst synchronizer and soft demodulator bank of a satellite AIS gateway receiver, in
IHP SG13G2 at 115 MHz. Four identical hardened partitions (`demod_part`) each take one buffered burst window of
512 symbols, find the training sequence and start flag, estimate timing, Doppler and carrier phase, demodulate
the burst with an 8-state Viterbi detector and a decision-directed phase loop, and return NRZI-decoded soft bits.
The top (`neiva_demod`) queues candidate descriptors, streams samples to the partitions through a registered
chain, collects soft output in window order into a soft-output FIFO and closes an 8-bit register ring on its own
clock. The block has 18 SRAMs, four in each partition and two in the top, and a scripted clock H-tree.

![the block with its four partitions in place](runs/img/neiva_demod_block.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking (specification.rst), the
arithmetic (algorithm.rst), ports, registers and resets (interface.rst), size estimates, integration notes,
partition budgets, the H-tree, the hand-off views and the design-review table. Each release's notes, sign-off and
open points are in [doc/releases.rst](doc/releases.rst).

## Targets and measured results

Every figure is release 1.2's, measured on its declared layouts by the runs of runs/r18_status_copies.rst:
`signoff run --record` and then `--release` on `demod_part_eco` and `neiva_demod_eco`, and the own checks (`make
eco-own-checks`), whose flat timing reads each level's parasitics of its corner. Timing is at the slow corner
unless a corner is named. runs/signoff.csv now holds the figures of the `make signoff` run of
runs/r20_make_signoff.rst, which rebuilt release 1.2 as another layout (Releases, below).

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles; 3,714 at a partition's ports (first loaded beat to the last soft word) | top bench and partition bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition die area (goal) | at most 2,640,000 um2 | 1,885.44 x 1,387.26 um, 2,615,595 um2 | `signoff run`, placement |
| top die area (goal) | at most 11,850,000 um2 | 3,830.40 x 3,065.58 um, 11,742,398 um2 | `signoff run`, placement |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,413 synthesised; 46,368 logic cells in the final netlist and 61,146 placed | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,388 synthesised; 6,030 placed | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 1.249:1 | `signoff run`, placement |
| line and branch coverage of the bench | 90% each | partition 99.6% / 99.0% (its own bench); top 99.6% / 99.4% | `signoff run`, coverage |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20; top 28 of 30 and 15 of 20 | `signoff run`, mutants |
| setup and hold slack, every corner and mode | not negative | partition +0.038 / +0.052 ns; top +0.304 / +0.067 ns | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.089 / +0.288 ns (slow), +2.703 / +0.052 ns (fast), both modes, 84 of 84 judgements | `make eco-own-checks` |
| H-tree tap spread | at most 150 ps | 71 ps (slow), 48 ps (typ), 34 ps (fast) | `make eco-own-checks` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.407 ns (slow), 1.943 ns (fast) | `make eco-own-checks` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.394 / 0.338 / 0.524 ns | `make eco-own-checks` |
| mean latency difference of the levels | at most 0.15 ns | 0.027 ns (slow), 0.041 ns (typ), 0.032 ns (fast) | `make eco-own-checks` |
| latency window from the taps | at most 0.65 ns | 0.453 ns (slow), 0.291 ns (typ), 0.209 ns (fast) | `make eco-own-checks` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.158 ns (`s_axis_*` input hold, fast); the top's registers 3.890 ns from the `clk` pin at the slow corner (doc/integration.rst) | `make eco-own-checks` |
| hold and delay cells | under 10% of cell area | 1.78% (partition), 1.52% (top) | `make eco-own-checks` |
| static IR drop | 1.5% a level | 0.105% (partition), 0.106% (top) | `signoff run`, ir |
| power on the workload | none | 56.3 mW (partition), 234.2 mW (top) | `signoff run`, power |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | the top's 4,518 TopMetal2 shapes pass; the partition has none | `make eco-own-checks` |
| scan chains flush, in the planned order | every chain, both levels | every chain with 0 mismatches; chains 4 and 7 at 835 and 254 flops in the partition and 3,464 and 1,255 at the top (1,688 and 6,954 shift cycles) | `make eco-own-checks` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make eco-own-checks` |
| DRC, LVS, antennas, router | clean | partition DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas; top DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas | `signoff run` |

## Releases

| Release | What it is | Commit | Verdict | Record |
|---|---|---|---|---|
| 1.4 | 125 MHz speed grade of release 1.2 on its outline and pins (patches/grade125), with the partition's SRAM clock chains trimmed on routed arrivals | a5e0065; sizing rounds of the partition since 6af59b7 | SIGNOFF PASS at both grade levels (record and release runs) on a5e0065's layouts; SIGNOFF PASS at both in the record runs of `make signoff` at 6af59b7 on the layouts built since | [runs/r20_make_signoff.rst](runs/r20_make_signoff.rst), [runs/r18_status_copies.rst](runs/r18_status_copies.rst), [runs/r16_grade125.rst](runs/r16_grade125.rst) |
| 1.3 | compact derivative: release 1.2's design laid out again at 62% starting utilization | a5e0065 | SIGNOFF PASS at both compact levels (record and release runs) | [runs/r18_status_copies.rst](runs/r18_status_copies.rst), [runs/r15_compact.rst](runs/r15_compact.rst) |
| 1.2 | release 1.1's design with the settings reload fix, the status copies around resets and the window-time assertion mended, laid out from its sources | a5e0065 | SIGNOFF PASS at both levels (record and release runs) | [runs/r18_status_copies.rst](runs/r18_status_copies.rst) |
| 1.1 | release 1.0's layouts, with the partition's own bench and antenna areas in the abstracts | c3ca692 | SIGNOFF PASS at both levels with the release bars, and in one `make signoff` from a fresh clone | [runs/r13_release_1_1.rst](runs/r13_release_1_1.rst) |
| 1.0 | the first release build of both levels | 14df40b | not signed off: SIGNOFF FAIL on the partition's mutant score (24 of 30 against 26) and on the top's levels check with it | [runs/r12_release.rst](runs/r12_release.rst) |

Releases 1.2 to 1.4 were declared on the stage inputs of a5e0065. They were first declared at 273ad9d, 94b0ad3
and 9983920 (release 1.2 then an ECO on release 1.1's databases), and those layouts hold three faults that the sources now mend: status copies that a read could
find stale during and after a reset, a window-time assertion that stopped the simulation on a window with a legal
input gap, and timing views and flat timing at nominal parasitics at every corner (doc/releases.rst). The
functional ECO's rules and scripts that built the first release 1.2 (flow/func_eco.mk, flow/lib/func_eco*,
scripts/eco_netlist_patch.py) stay in the tree outside the build and CI, and run at 273ad9d. The commits after
a5e0065 add sign-off records, documents and check targets, and at 6af59b7 the grade partition's sizing rounds
(below), which change release 1.4's stage inputs from the partition's sizing stage on.

From an empty build folder, one `make signoff` at commit 6af59b7 (runs/r20_make_signoff.rst) gave SIGNOFF PASS at
seven of the eight configurations and passed every own check; release 1.1's top failed sign-off's slew limit on two pins (2.625 ns against 2.507 ns at an sg13g2_nor4_1). Its sizing stage now ends with
the drive ECO, as its partition's and release 1.2's top's do (commit 31e6156); rebuilt from that stage in the same
clone, it gave SIGNOFF PASS and its own checks passed. No run of all eight from an empty folder has been made at
31e6156.

That run's layouts are not all the recorded ones: the tree stage's `optimize_mirroring` (flow/lib/cts_repair.tcl) does not
repeat itself from the same database, so a build may part from a record there. In that run release 1.2's partition
came out at +0.097 / +0.081 ns against its declared +0.038 / +0.052 ns, and its top at +0.248 / +0.055 ns against
+0.304 / +0.067 ns, both with SIGNOFF PASS; release 1.3 repeated every recorded figure. Release 1.4's partition
sizing rounds now also repair slew and capacitance on their own extraction (commit 6af59b7), so its stage inputs
are no longer a5e0065's; its new layouts (partition +0.235 / +0.102 ns, top +0.092 / +0.069 ns) are signed off by
that run's `--record` runs, and no `--release` run has been made on them. runs/signoff.csv holds that run's figures
for all eight configurations, release 1.1's top's from its rebuild.

## What the checks leave out

`signoff run` prints a note wherever a check leaves something out or estimates it. The notes of the release 1.2
runs (runs/r18_status_copies.rst), for both levels unless a level is named, and what covers each instead:

| Check | What it leaves out | Covered instead by |
|---|---|---|
| rtl (`demod_part`) | not a full proof: 178 of 20,600 compare points, the ACS path metrics (`u_acs.metric`), rest on 20,000 random cycles | the bench on the synthesised and final netlists (gatesim) |
| equiv, rtl | compared with `scan_en` = 0 and `test_mode` = 0 only; `scan_out` not compared | `make scan-sim` on both final netlists |
| DRC, LVS | the SRAMs are black boxes (the kit's layouts); at the top each `demod_part` is a black box | the kit's SRAM views; the partition's own sign-off run |
| DRC | density is not checked, and no metal fill is inserted at either level | the chip's fill and DRC run (doc/integration.rst) |
| DRC (`demod_part`, release bars) | the kit's extra rules are not run in a release run of over 10,000 cells | the partition's record run, which ran them |
| crossings | structure only; `part_id` and the top's `scan_in` and `rst_n` entries are listed, not verified; the partition's own crossings are not seen from the top | the bench's reset and transfer runs; the partition's own crossings check |
| slack (`neiva_demod`) | the partitions are timed by their Liberty views | `make flat-timing` across both levels |
| constrained | `rst_n` and `ring_rst_n` are timed by `set_max_delay` alone | the reset removal and recovery checks of slack |
| power | no glitch power (activity from a run without delays); at the top each partition counts with its own run's figure | none |
| IR drop | static, with ideal supplies at the pin shapes | the chip's grid analysis |
| corners | the extraction rules are nominal; max and min RC are its capacitance times 1.12 and 0.88 | none |
| routing | the router's checker skips some LEF58_ENCLOSURE rules | DRC with the kit's deck |
| electrical | antenna diodes count as capacitance, not as fanout | none |
| antenna | the abstracts give gate and diffusion areas but no partial metal areas, so the wires inside a level are judged by that level's own check | each level's antenna check |

What is still open in each release is listed at the end of its section in doc/releases.rst.

## Using the repository

Tools that the project needs, all used where they are installed: `signoff`, Yosys with read_slang, OpenROAD and
OpenSTA (`sta`), KLayout (with its Python module in `$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy,
GNU make, the OpenROAD flow scripts' utilities in `$FLOW_HOME/util` (DEF to GDS, KLayout technology), and the
ihp-sg13g2 kit in `$PDK_ROOT`. `signoff` is the project's sign-off command, and only its SIGNOFF PASS verdict signs
the design off.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command, in three lanes side by side within 15 threads: `signoff run --only lock,design,bench,coverage,mutants` on both release levels; the model self-test, the RTL equivalence with the frozen modules, and for release 1.2 the patches applied, `signoff run --only lock,design,bench` on both release 1.2 configurations (their benches include the status and gap cases) and the handshake proof; `demod_part` placed at CI effort with its constraint, macro and supply checks in both modes, the floorplan check and the lane-register count, and `signoff run --early` on its placement and on the top's netlist with the partition's views from that placement; for release 1.3 `signoff run --only lock,design` on both compact configurations (their benches are release 1.2's), the compact partition placed at CI effort with its floorplan check, and `signoff run --early` on both compact levels in the same way; for release 1.4 the grade's patches applied, `signoff run --only lock,design,bench,coverage,mutants` on both grade configurations, the grade partition placed at CI effort with its floorplan check, and `signoff run --early` on both grade levels. Each part leaves its log and exit status in `build/ci`, and the logs of failed parts are printed |
| `make` or `make handoff` | release 1.2: both levels synthesized from `build/eco/src` and laid out in `build/eco/LEVEL` with the release's stage rules (an inner make, flow/eco.mk), and their hand-off views in `build/eco/handoff/LEVEL/`: GDS, abstract LEF, Liberty at slow, typical and fast (each from its corner's parasitics), netlists, SPEF per corner and SDC per mode (doc/handoff.rst) |
| `make eco-layouts`, `make eco-images` | the release 1.2 layouts alone, and their pictures |
| `make signoff` | every configuration whose figures runs/signoff.csv records, each from the committed sources in its own build folder, in one make of 4 jobs (`SIGNOFF_MAKE_JOBS`) with sign-off runs of 4 (`SIGNOFF_ALL_JOBS`): `make signoff-base` (`demod_part` and `neiva_demod`: release 1.1's design, the RTL of rtl/ without the patches, laid out in `build/LEVEL`), `make signoff-eco` (release 1.2), `make signoff-compact` (release 1.3) and `make signoff-grade125` (release 1.4). In each, `signoff run --record` on the partition while the top is built, then on the top, and the project's own checks on its layouts; the target prints the exit status of all twelve parts and fails if any failed. `make signoff SIGNOFF_RECORD=--release` runs sign-off with the release bars instead |
| `make signoff-eco` | everything `make` builds, `signoff run --record` on `demod_part_eco` (while the top is built) and then on `neiva_demod_eco`, and the project's own checks on the release 1.2 layouts (`make eco-own-checks`: scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan, lane registers, hold and delay cells); `SIGNOFF_RECORD=--release` as for `make signoff` |
| `make signoff-base` | both levels of release 1.1's design in `build/LEVEL` and their hand-off views in `build/handoff/LEVEL/`, `signoff run --record` on `demod_part` and then `neiva_demod`, and the own checks on those layouts (`make own-checks`) |
| `make compact`, `make handoff-compact` | release 1.3: both levels of the compact derivative in `build/compact/LEVEL` (synthesis of release 1.2's sources, then the release stages with the settings of flow/compact), and their hand-off views in `build/compact/handoff/LEVEL/` |
| `make signoff-compact` | everything `make compact` builds, `signoff run --record` on `demod_part_compact` and then `neiva_demod_compact`, and the own checks on the compact layouts (`make compact-own-checks`); `SIGNOFF_RECORD=--release` as for `make signoff` |
| `make compact-groute-trial` | the compact partition placed and routed globally, with the router's report, usage over capacity per layer in the lane and matched-filter region and a congestion and density map (`build/compact/demod_part/groute_trial/`) |
| `make compact-integration-timing` | the integration notes' clock, port and tolerance tables of the compact layouts, from their flat timing |
| `make grade125`, `make handoff-grade125` | release 1.4: both levels of the 125 MHz speed grade in `build/grade125/LEVEL` (release 1.2's sources with the patches of patches/grade125 applied in `build/grade125/src`, synthesized for 8.0 ns, on release 1.2's outline and pins, with the settings of flow/grade125 and constraints/grade125), and their hand-off views in `build/grade125/handoff/LEVEL/` |
| `make signoff-grade125` | everything `make grade125` builds, `signoff run --record` on `demod_part_grade125` and then `neiva_demod_grade125`, and the own checks on the grade layouts (`make grade125-own-checks`, which adds the static strap check, the SRAM clock check and the RTL proofs); `SIGNOFF_RECORD=--release` as for `make signoff` |
| `make grade125-trial` | both grade levels placed and timed at the slow corner by path group, with the ACS and phase-loop stages alone (`build/grade125/LEVEL/trial.rpt`) |
| `make grade125-equiv-rtl`, `make equiv-stream-in` | the grade's ACS and phase-loop modules and its stream-input logic proved equal to release 1.2's (each with a `-fails` target) |
| `make grade125-footprint` | the grade's outline and signal pins compared with release 1.2's final DEFs |
| `make grade125-integration-timing`, `make grade125-final-groups` | from the grade's flat timing, its integration tables (doc/integration_timing_grade125.inc) and partition port slack table (doc/budgets_slack_grade125.inc); the trial's path groups and each SRAM port's clock arrival against its output registers on the final databases of the grade and of release 1.2, on the extraction that equals sign-off's (`build/*/LEVEL/final_groups.rpt`; `make grade125-sram-clock` checks the grade's, and `make grade125-sram-clock-fails` must fail on release 1.2's) |
| `make release-stage-inputs` | `scripts/release_stage_inputs.sh` on the release 1.2 and the compact layouts |
| `scripts/release_stage_inputs.sh` | writes every release stage stamp again from the working tree and fails if any differs from the last release build's |
| `make eco-src` | the release RTL and benches copied to `build/eco/src` with the patches of eco/ applied in order (a patch that needs fuzz or offset fails): the settings reload fix, the status copies around resets and the window-time assertion, each with its bench cases |
| `make proof-settings`, `make proof-settings-fails`, `make settings-cex` | the settings handshake proof on the patched and the release 1.1 module, its failing case, and the counterexample table of tests/cases/settings_proof |
| `make eco-own-checks`, `make eco-integration-timing` | the project's own checks on the release 1.2 layouts, as `make signoff` runs them, and from their flat timing the integration notes' tables (doc/integration_timing.inc) and the partition port slack table (doc/budgets_slack.inc) |
| `make own-checks-fail`, `make eco-own-checks-fail` | each of the project's own checks refusing a bad input, on the layouts in `build/LEVEL` and on release 1.2's |
| `make place`, `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make size-LEVEL`, `make final-LEVEL` | the flow up to one stage in `build/LEVEL`, for the RTL of rtl/ without the patches (CI places the partition so); each stage reruns only when the content of its inputs changes, and release 1.2's inner make runs the same targets in `build/eco` |
| `make flat-timing` | timing across both levels in both modes, each corner with each level's parasitics of that corner, the clock-tree targets, the stream ports from the mean arrival at the top's registers and each partition port group in its four contexts |
| `make flat-excerpt`, `make budgets-slack`, `make integration-timing` | from the flat timing logs: a short excerpt for runs/, the partition port-group slack table of doc/budgets.rst and the clock latency, stream port slack and tolerance tables of doc/integration.rst (the last two with `FLAT_LAYOUTS` naming the layouts) |
| `make check-tm2-spacing` | TopMetal2 wide-line spacing (TM2.bR) on both GDS files |
| `make scan-sim` | shifts a pattern through every scan chain of both final netlists (Verilator) and checks the chain order |
| `make four-state` | four-state gate simulation (Icarus) of both synthesised levels: no control output of the top is unknown after reset |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-kept-registers`, `make check-hold-buffers`, `make equiv-rtl` | lane registers kept by synthesis, hold and delay cell share, RTL changes proved against the frozen modules |
| `make doc/htree_buffers.rst`, `make block-image` | the H-tree buffer table and the block picture |
| `make vectors` | regenerates `tests/cases/` and `rtl/demod_consts_pkg.sv` from the reference model |

From a clean clone with an empty home folder, `.ci/run` took 9 minutes 12 seconds and, in a second run, 9 minutes
36 seconds, while other OpenROAD runs shared the machine (one to four cores). With every release 1.3 addition in
(commit 005c331), it took 11 minutes 41 seconds while the partition sign-off runs of two fresh-clone runs
(runs/r15_compact.rst) shared the machine. With every release 1.4 addition in (commit 025d286), it took 19 minutes
57 seconds while the grade partition's detailed routing and ECO stage (8 threads) shared the machine, at
commit 326c46c 19 minutes 13 seconds beside a fresh-clone `make signoff-grade125` (its partition's sign-off run and
own checks) and the grade top's `--release` run, at commit 45ba45d 19 minutes 49 seconds with no other long run
on the machine, and at commit a4d1836 (the SRAM clock trim in) 19 minutes beside a fresh-clone `make
signoff-grade125` (its top's sign-off run). At commit ecbc833 (the layouts of runs/r18_status_copies.rst in) it
took 16 minutes 45 seconds beside the compact top's release run and the own checks' failing cases.

Build products go to `build/`, which may be a link to a cache folder. From an empty one, `make signoff` of all
eight configurations took 217 minutes on 15 cores at commit 6af59b7 (runs/r20_make_signoff.rst), and 194 minutes at
1f1a606 (runs/r19_make_signoff.rst); the four partitions reached their final databases in about an hour. At commit c6a4ead `.ci/run` took 20 minutes 36 seconds beside two sign-off
builds. At commit 6af59b7 it took 16 minutes 45 seconds beside `make signoff` of all eight
configurations, and at 31e6156 15 minutes beside release 1.1's top's sign-off run.
