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
partition budgets, the H-tree, the hand-off views and the design-review table.

## Targets and measured results

Every figure is release 1.2's, measured on the ECO layouts by its runs (runs/r14_settings_eco.rst):
`signoff run --record` and then `--release` on `demod_part_eco` and `neiva_demod_eco`, whose record runs wrote
their figures to runs/signoff.csv, and the own checks of `make signoff` from a fresh clone. The RTL is the one
frozen at 1a33447 with the settings reload patch, and timing is the slow corner unless a corner is named. Figures
marked "in release 1.1" were not recorded again for release 1.2. The ECO keeps the release outline and placement
and adds its cells in free sites, so the die rows give release 1.1's outline (`[frozen]` passes, and the die areas
in runs/signoff.csv are unchanged), and the placed cell counts are release 1.1's, before the 10 cells that the ECO
adds to the partition and the 11 it adds to the top. Of the flat timing on the ECO layouts, the record gives the
worst slack, the tap spread and the block skew and states that all 84 judgements pass, so the other clock and
stream port figures are those of the release 1.1 layouts, measured when they were release 1.0's
(runs/r12_release.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles; 3,714 at a partition's ports (first loaded beat to the last soft word) | top bench and partition bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition die area (goal) | at most 2,640,000 um2 | 1,885.44 x 1,387.26 um, 2,615,595 um2 in release 1.1 | `signoff run`, placement |
| top die area (goal) | at most 11,850,000 um2 | 3,830.40 x 3,065.58 um, 11,742,398 um2 in release 1.1 | `signoff run`, placement |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,458 synthesised; 46,403 logic cells in the final netlist and 61,697 placed in release 1.1, before the ECO's 10 | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,389 synthesised; 5,968 placed in release 1.1, before the ECO's 11 | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 1.249:1 in release 1.1 | `signoff run`, placement |
| line and branch coverage of the bench | 90% each | partition 99.6% / 99.0% (its own bench); top 99.6% / 99.4% | `signoff run`, coverage |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20; top 28 of 30 and 15 of 20 | `signoff run`, mutants |
| setup and hold slack, every corner and mode | not negative | partition +0.056 / +0.107 ns; top +0.203 / +0.065 ns | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.388 / +0.164 ns (slow), +2.600 / +0.067 ns (fast), both modes, 84 of 84 judgements | `make eco-own-checks` |
| H-tree tap spread | at most 150 ps | 67 ps; 46 ps (typ) and 35 ps (fast) in release 1.1 | `make eco-own-checks` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.223 ns (slow) and 1.937 ns (fast) in release 1.1 | `make eco-own-checks` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.385 / 0.383 ns in release 1.1; 0.537 ns across the block | `make eco-own-checks` |
| mean latency difference of the levels | at most 0.15 ns | 0.040 ns (slow), 0.061 ns (typ) and 0.056 ns (fast) in release 1.1 | `make eco-own-checks` |
| latency window from the taps | at most 0.65 ns | 0.470 ns (slow), 0.305 ns (typ) and 0.225 ns (fast) in release 1.1 | `make eco-own-checks` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.142 ns (`s_axis_*` input hold, fast) and the top's registers 3.717 ns from the `clk` pin at the slow corner, in release 1.1 (doc/integration.rst) | `make eco-own-checks` |
| hold and delay cells | under 10% of cell area | 1.89% (partition), 1.47% (top) | `make eco-own-checks` |
| static IR drop | 1.5% a level | 0.098% (partition); 0.102% (top) | `signoff run`, ir |
| power on the workload | none | 57.9 mW (partition), 240.5 mW (top) | `signoff run`, power |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | the top's 4,516 TopMetal2 shapes pass; the partition has none | `make eco-own-checks` |
| scan chains flush, in the planned order | every chain, both levels | every chain with 0 mismatches; chains 4 and 7 at 836 and 254 flops in the partition and 3,470 and 1,255 at the top (1,688 and 6,956 shift cycles) | `make eco-scan-sim` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make eco-own-checks` |
| DRC, LVS, antennas, router | clean | partition DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas; top DRC 3 of 3, LVS, routing, antennas | `signoff run` |

## Status

Release 1.2 is signed off (runs/r14_settings_eco.rst). `signoff run --record` and then `signoff run --release` give
SIGNOFF PASS on both ECO configurations:

- `demod_part_eco`: 31 checks passed in the release run and 30 in the record run, which ran DRC 3 of 3 with the
  kit's extra rules. Frozen and goals pass with 10 cells added, none removed or moved, and 28 nets rerouted.
- `neiva_demod_eco`: 32 checks passed, levels among them. Frozen and goals pass with 11 cells added, none removed
  or moved, and 30 nets rerouted.

One `make signoff` from a fresh clone of 273ad9d with an empty build folder gave SIGNOFF PASS at both ECO levels in
one invocation, with every own check passing, and built layouts equal to those of the runs above; so did one from a
fresh clone of 94b0ad3, after release 1.3's changes (runs/r15_compact.rst).

Release 1.3, the compact derivative, is declared at commit 94b0ad3: `signoff run --record` and then `--release`
give SIGNOFF PASS at both compact levels, and one `make signoff-compact` from a fresh clone of 94b0ad3 with an
empty build folder gave SIGNOFF PASS at both in one invocation, with every own check passing (its section below).

Release 1.1 stays signed off as its note below says, and `make signoff-release-1.1` still rebuilds and signs off
its layouts.

## Release 1.3: compact derivative

Release 1.3 is release 1.2's design laid out again at 62% starting utilization, for integrators with less room:
the same RTL (release 1.2's sources from `make eco-src`), benches, ports, clocks, modes and port budgets, a new
synthesis and a new layout of both levels in `build/compact/LEVEL` (`make compact`, `make handoff-compact`,
`make signoff-compact`). Its settings are in flow/compact and its configurations are `demod_part_compact` and
`neiva_demod_compact`. Release 1.2 is unchanged: no release setting, stage script or configuration changed, and
every release stage's stamp is the one of its sign-off (`scripts/release_stage_inputs.sh`, 31 of 31), so `make`
and `make signoff` rebuild and sign off release 1.2 as before. The one shared change is the Makefile's sizing
recipe, which takes its command from `SIZE_COMMAND` (default: the release's) and touches its result. After it, one
`make signoff` from a fresh clone of 94b0ad3 with an empty build folder gave SIGNOFF PASS at both ECO levels with
every own check passing, and built release 1.2's databases, netlists and DEFs byte for byte and its GDS shape for
shape as signed off (`scripts/same_layouts.py`), with every sign-off figure equal to runs/signoff.csv. The record
is runs/r15_compact.rst.

<img src="runs/img/compact_block.png" width="480" alt="the compact block with its four partitions, from its GDS">

Status: release 1.3 is declared at commit 94b0ad3, from run r15_compact (runs/r15_compact.rst).

- `signoff run --record` gave SIGNOFF PASS on `demod_part_compact` (29 checks passed, DRC 3 of 3 with the kit's
  extra rules) and on `neiva_demod_compact` (30 passed, levels among them, DRC 3 of 3 with the extra rules), and
  `signoff run --release` gave SIGNOFF PASS on both (30 passed, record 16 of 16; 31 passed, record 19 of 19,
  levels among them). Every own check passes on the compact layouts (`make compact-own-checks`).
- One `make signoff-compact` from a fresh clone of 94b0ad3 with an empty build folder gave SIGNOFF PASS at
  `demod_part_compact` and `neiva_demod_compact` in one invocation, with every own check passing, in 264 minutes
  on this machine beside other runs. Its databases, netlists and DEFs are byte-identical to those of the runs
  above, and its GDS files have the same shapes (`scripts/same_layouts.py`; a GDS holds the date of its writing).

| Target | Limit | Measured | Where |
|---|---|---|---|
| partition starting utilization | 62% | 62.0% (cells 852,993 um2, SRAMs 496,712 um2); 67.2% at sign-off | `make check-floorplan` in the compact make; `signoff run` |
| partition die area (goal) | at most 2,215,000 um2 | 1,733.76 x 1,266.30 um, 2,195,460 um2 | `signoff run`, goals |
| top die area (goal), aspect | at most 10,050,000 um2, about 1.25:1 | 3,527.04 x 2,823.66 um, 9,959,162 um2; aspect 1.249:1, channels 29.76 um | `signoff run`, goals; floorplan check |
| global route of the placed partition | no overflow | no overflow; Metal2 and Metal3 demand 35.5 and 55.2 k/mm2 (release 1.2: 41.0 and 66.3) | `make compact-groute-trial` |
| setup and hold slack, every corner and mode | not negative | partition +0.135 / +0.083 ns; top +0.120 / +0.078 ns | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.315 / +0.313 ns (slow), +2.645 / +0.071 ns (fast), +0.040 ns hold in mode shift (fast); 84 of 84 judgements | `make compact-own-checks` |
| H-tree tap spread | at most 150 ps | 70 ps (slow), 51 ps (typ), 39 ps (fast) | `make compact-own-checks` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.109 ns (slow), 1.962 ns (fast) | `make compact-own-checks` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.374 / 0.212 / 0.470 ns (slow) | `make compact-own-checks` |
| mean latency difference of the levels; latency window | at most 0.15 ns; at most 0.65 ns | 0.116 ns; 0.400 ns (slow) | `make compact-own-checks` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.143 ns (`s_axis_*` input hold, fast); the top's registers 3.519 ns from the `clk` pin at the slow corner (doc/integration.rst) | `make compact-own-checks` |
| hold and delay cells | under 10% of cell area | 1.82% (partition), 1.32% (top) | `make compact-own-checks` |
| static IR drop | 1.5% a level | 0.098% (partition); 0.112% (top) | `signoff run`, ir |
| power on the workload | none | 55.1 mW (partition), 229.3 mW (top) | `signoff run`, power |
| scan chains flush; no unknown control output after reset; TM2.bR | as release 1.2 | every chain with 0 mismatches (6,944 shift cycles); 0 of 1,313 samples; 3,926 TopMetal2 shapes pass | `make compact-own-checks` |
| DRC, LVS, antennas, router | clean | partition DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas; top DRC 3 of 3 with the kit's extra rules, LVS, routing, antennas | `signoff run` |
| coverage, mutants | as release 1.2 | partition 99.6% / 99.0%, 26 of 30 and 19 of 20; top 99.6% / 99.4%, 28 of 30 and 15 of 20 | `signoff run` |

The window time, block rate, cell estimates and bench figures are release 1.2's: the RTL and benches are the same,
and the compact partition's bench window is 3,714 cycles as in release 1.2.

Open in release 1.3 (runs/r15_compact.rst, What is open): the partition's own extraction reads -0.011 ns of setup
where sign-off reads +0.135 ns, and its sizing stage ends after three rounds with that figure; the release sizing
script stops with EST-0104 when a repair follows the detailed router in the same session, so the derivative runs a
round a session, and the OpenROAD fault is not reported upstream; how much of the partition's setup the balanced
gated branch gave was not measured on its own.

## Release 1.2

Release 1.2 is the content of commit 273ad9d, with the commits after it up to the one that carries this note,
which add sign-off records and documents only. Its figures come from runs/r14_settings_eco.rst, and its layouts
from `make` (`make handoff` gives its views in `build/eco/handoff/LEVEL/`).

Release 1.1 holds a fault that software can see: a register written while `rst_n` is held low reaches the `clk`
copy only in the transfer after the reload, so the first windows after the release can use the old `BURST_BITS`,
`SYNC_THRESHOLD` or `PART_ENABLE`. Release 1.2 fixes it as an ECO on both signed-off databases, and release 1.1
behaves as its note below says.

- The fix (eco/settings_reload_rtl.patch): either reset clears the settings handshake on both sides, and each side
  leaves that reset through a two-flop reset synchronizer of its own clock, so the reload carries every write
  taken before the release and `settings_valid` falls only at a reset. Each ring node gains four scan flops and
  four gates; no port of either level changes. `settings_valid` rises at most 16 ring cycles after the later
  release (doc/interface.rst, Reload time).
- The proof of the handshake (`make proof-settings`, formal/): free clock ratio and phase, resets at any step,
  either resolution of every first synchronizer stage. It passes on the patched module and fails on release 1.1.
- The benches (eco/settings_reload_tb.patch) add the failing cases; each fails on release 1.1 and passes patched.
- The ECO (`make func-eco-LEVEL`) patches each level's release database: new cells in free sites beside the node,
  no release cell moved, only the changed nets routed while every other net keeps its wires.
- The release RTL, benches and flow are unchanged, so `make signoff-release-1.1` still rebuilds and signs off the
  release 1.1 layouts.

At the ports: no port of either level is added, removed or moved, and the pins, outline and placement of both
release databases are kept (`[frozen]` passes). What changes is behaviour at the ring: a register written while
`rst_n` is held low now applies to the first window accepted after the release, `settings_valid` falls only when a
reset is asserted, and it rises at most 16 ring cycles after the later release (14 derived). Release
1.1 behaves as its note below says: such a write reaches the `clk` copy in the transfer after the reload, 24 ring
cycles or more after the release.

Open in release 1.2 (runs/r14_settings_eco.rst, What is open): the no-op ECO holds slack to within 1 ps of the
release rather than to its rounded value; the bench never saw a frame at the 3rd `ring_clk` edge after
`ring_rst_n` go untaken, so that branch of its check is unexercised; and the ECO traces clock and test tree pins to
their source only at the top.

| Target | Limit | Measured on the ECO layouts | Where |
|---|---|---|---|
| `settings_valid` after a reset | at most 16 ring cycles (derived: 14) | longest 8.3 ring cycles in the partition bench | doc/interface.rst, Reload time; partition bench |
| handshake proof | holds on the patch, fails on release 1.1 | every property proved (abc pdr, 8 s); release 1.1 fails at step 39 | `make proof-settings` |
| cells added, removed, moved (goals) | 10, 0, 0 (partition); 11, 0, 0 (top) | 10, 0, 0; 11, 0, 0 | `signoff run`, frozen and goals |
| nets rerouted (goal) | 28 (partition), 30 (top) | 28; 30 | `signoff run`, frozen and goals |

## Release 1.1

Release 1.1 is the content of commit c3ca692, with the commits after it up to the one that carries this note,
which add sign-off records and documents only. Its figures come from runs/r13_release_1_1.rst. Against release
1.0 it changes:

- the partition's sign-off bench: tb/demod_part_tb.sv drives `demod_part` at its own ports, from all zeros and
  from seeded random starts, and lifts the mutant score to 26 of 30 (the top's bench still runs all four
  partitions where they stand);
- the abstract LEF of each level, whose pins now carry gate and diffusion areas from the routed database
  (flow/lib/abstract_antenna.py); the top was rebuilt from the stage that reads the partition's views, and its
  layout is unchanged;
- four statements of the interface notes (doc/interface.rst, Resets and Sample chain), which now give the frozen
  design's behaviour at a partition's ports: `idle` is 1 during `rst_n`, beats in the two cycles after `rst_n`
  release are dropped, a frame at the 3rd `ring_clk` edge after `ring_rst_n` release may be taken, and a ring
  write during `rst_n` reaches the `clk` copy in the transfer after the reload, so it applies to windows accepted
  24 ring cycles or more after the release. Only the last can be seen at the block's ports; software that
  writes settings while holding the core in reset must allow for it.

Release 1.1 is signed off: `signoff run --release` gives SIGNOFF PASS at both levels (runs/r13_release_1_1.rst).
`demod_part` passed 30 checks with its own bench (mutants 26 of 30 and 19 of 20, coverage 99.6% / 99.0%, gatesim on
the synthesised and final netlists, DRC 3 of 3 and LVS, setup +0.057 ns and hold +0.107 ns), and `neiva_demod` 31,
levels among them, with the top's antenna check covering the wires into the partitions. One `make signoff` from a
fresh clone of c3ca692 (the target is now `make signoff-release-1.1`) with an empty build folder gave SIGNOFF PASS
at both levels in one invocation, with every own check passing, and wrote the same figures as the committed
records.

Release 1.1's figures follow, with timing at the slow corner unless a corner is named and the own checks' full
figures in runs/r12_release.rst, since its layouts are release 1.0's.

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles; 3,714 at a partition's ports (first loaded beat to the last soft word) | top bench and partition bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition die area (goal) | at most 2,640,000 um2 | 1,885.44 x 1,387.26 um, 2,615,595 um2 | `signoff run`, placement |
| top die area (goal) | at most 11,850,000 um2 | 3,830.40 x 3,065.58 um, 11,742,398 um2 | `signoff run`, placement |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,448 synthesised, 46,403 logic cells in the final netlist (61,697 placed) | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,379 synthesised, 5,968 placed | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 1.249:1 | `signoff run`, placement |
| line and branch coverage of the bench | 90% each | partition 99.6% / 99.0% (its own bench); top 99.6% / 99.3% | `signoff run`, coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% / 95% (26 of 30, 19 of 20); top 90% / 75% (27 of 30, 15 of 20) | `signoff run`, mutants, in CI |
| setup and hold slack, every corner and mode | not negative | partition +0.057 / +0.107 ns; top +0.203 / +0.066 ns | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.389 / +0.165 ns (slow), +2.600 / +0.067 ns (fast), both modes | `make flat-timing` |
| H-tree tap spread | at most 150 ps | 67 ps (slow), 46 ps (typ), 35 ps (fast) | `make flat-timing` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.223 ns (slow), 1.937 ns (fast) | `make flat-timing` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.385 / 0.383 / 0.537 ns | `make flat-timing` |
| mean latency difference of the levels | at most 0.15 ns | 0.040 ns (slow), 0.061 ns (typ), 0.056 ns (fast) | `make flat-timing` |
| latency window from the taps | at most 0.65 ns | 0.470 ns (slow), 0.305 ns (typ), 0.225 ns (fast) | `make flat-timing` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.142 ns (`s_axis_*` input hold, fast); the top's registers 3.717 ns from the `clk` pin at the slow corner (doc/integration.rst) | `make flat-timing` |
| hold and delay cells | under 10% of cell area | 1.89% (partition), 1.46% (top) | `make check-hold-buffers` |
| static IR drop | 1.5% a level | 0.098% (partition); 0.102% (top) | `signoff run`, ir |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | no TopMetal2 line over 5 um wide; passes | `make check-tm2-spacing` |
| scan chains flush, in the planned order | every chain, both levels | 8 chains each; the top's run from `scan_in` through `u_part0` to `u_part3` and the top segment (1,686 and 6,944 shift cycles) | `make scan-sim` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make four-state` |
| DRC, LVS, antennas, router | clean | partition DRC 3 of 3, LVS, routing, antennas; top DRC 3 of 3, LVS, routing, antennas with the partition inputs judged by their gate areas | `signoff run` |

Release 1.0 (commit 14df40b, runs/r12_release.rst) had the same layouts and was not signed off, on the partition's
mutant score alone.

## What the checks leave out

`signoff run` prints a note wherever a check leaves something out or estimates it. The notes of the release 1.2
runs (runs/r14_settings_eco.rst), which are those of release 1.1 with the figures of the patched netlists, for both
levels unless a level is named, and what covers each instead:

| Check | What it leaves out | Covered instead by |
|---|---|---|
| rtl (`demod_part`) | not a full proof: 178 of 20,594 compare points (170 of 20,582 in release 1.1), the ACS path metrics (`u_acs.metric`), rest on 20,000 random cycles | the bench on the synthesised and final netlists (gatesim) |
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

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command, which alone
signs the design off), Yosys with read_slang, OpenROAD and OpenSTA (`sta`), KLayout (with its Python module in
`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the OpenROAD flow scripts' utilities in
`$FLOW_HOME/util` (DEF to GDS, KLayout technology), and the ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command, in three lanes side by side within 15 threads: `signoff run --only lock,design,bench,coverage,mutants` on both release levels; the model self-test, the RTL equivalence with the frozen modules, and for release 1.2 the patches applied, `signoff run --only lock,design,bench` on both ECO configurations and the handshake proof; `demod_part` placed at CI effort with its constraint, macro and supply checks in both modes, the floorplan check and the lane-register count, and `signoff run --early` on its placement and on the top's netlist with the partition's views from that placement; for release 1.3 `signoff run --only lock,design` on both compact configurations (their benches are release 1.2's), the compact partition placed at CI effort with its floorplan check, and `signoff run --early` on both compact levels in the same way. Each part leaves its log and exit status in `build/ci`, and the logs of failed parts are printed |
| `make` or `make handoff` | every stage of both release levels, the release 1.2 ECO of each and its hand-off views in `build/eco/handoff/LEVEL/`: GDS, abstract LEF, Liberty at slow, typical and fast, netlists, SPEF per corner and SDC per mode (doc/handoff.rst); `make handoff-release-1.1` gives the release 1.1 views in `build/handoff/LEVEL/` |
| `make signoff` | everything `make` builds, `signoff run --record` on `demod_part_eco` (while the top is patched) and then on `neiva_demod_eco`, and the project's own checks on the ECO layouts (scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan, lane registers, hold and delay cells); `make signoff SIGNOFF_RECORD=--release` runs sign-off with the release bars instead, and `make signoff-release-1.1` does the same for the release 1.1 configurations and layouts |
| `make compact`, `make handoff-compact` | release 1.3: both levels of the compact derivative in `build/compact/LEVEL` (synthesis of release 1.2's sources, then the release stages with the settings of flow/compact), and their hand-off views in `build/compact/handoff/LEVEL/` |
| `make signoff-compact` | everything `make compact` builds, `signoff run --record` on `demod_part_compact` and then `neiva_demod_compact`, and the own checks on the compact layouts (`make compact-own-checks`); `SIGNOFF_RECORD=--release` as for `make signoff` |
| `make compact-groute-trial` | the compact partition placed and routed globally, with the router's report, usage over capacity per layer in the lane and matched-filter region and a congestion and density map (`build/compact/demod_part/groute_trial/`) |
| `make compact-integration-timing` | the integration notes' clock, port and tolerance tables of the compact layouts, from their flat timing |
| `scripts/release_stage_inputs.sh` | writes every release stage stamp again from the working tree and fails if any differs from the last release build's |
| `make eco-src`, `make eco-synth` | the release RTL and benches copied to `build/eco/src` with the patches of eco/ applied (a patch that needs fuzz or offset fails), the copy synthesized, and each level's equivalence reference (the release synthesis with the same patch, scripts/eco_netlist_patch.py) |
| `make proof-settings`, `make proof-settings-fails`, `make settings-cex` | the settings handshake proof on the patched and the release 1.1 module, its failing case, and the counterexample table of tests/cases/settings_proof |
| `make func-eco-LEVEL`, `make eco-gds-LEVEL`, `make eco-views-LEVEL`, `make eco-image-LEVEL` | the ECO of a level on its release database with its figures against the release, its GDS, views and picture |
| `make eco-noop-demod_part`, `make eco-noop-demod_part-fails` | the routing method proved as a no-op ECO on the release partition, and its checks refusing bad inputs |
| `make eco-scan-sim`, `make eco-scan-fails` | scan shift on the ECO layouts with their chain reports, and the refused bad inputs |
| `make eco-own-checks` | the project's own checks on the ECO layouts, as `make signoff` runs them |
| `make own-checks-fail` | each of the project's own checks refusing a bad input |
| `make place`, `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make size-LEVEL`, `make final-LEVEL` | the flow up to one stage; each stage reruns only when the content of its inputs changes |
| `make flat-timing` | timing across both levels in both modes with each level's SPEF, the clock-tree targets, the stream ports from the mean arrival at the top's registers and each partition port group in its four contexts |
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
(runs/r15_compact.rst) shared the machine.

Build products go to `build/`, which may be a link to a cache folder. In the release 1.2 clean run, from an empty
build folder and beside four sign-off runs at `-j 4`, `make signoff` took 237 minutes: 98 for the release partition
to its final database, 11 for its ECO, the release top and its ECO by 2 hours 9 minutes in, then 81 minutes for the
partition's sign-off (with the kit's extra DRC rules, which a release run leaves out; it ran while the top was
patched and checked) and 43 for the top's. At `-j 4` beside that run, the record runs took 79 minutes (partition)
and 70 (top), the release runs 42 and 48.
