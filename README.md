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

Every figure comes from the release run (runs/r12_release.rst): `make signoff` from a fresh clone of commit
14df40b with an empty build folder, and `signoff run --release` on both levels. The RTL is the one frozen at
1a33447. Timing is the slow corner unless a corner is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles | bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition die area (goal) | at most 2,640,000 um2 | 1,885.44 x 1,387.26 um, 2,615,595 um2 | `signoff run`, placement |
| top die area (goal) | at most 11,850,000 um2 | 3,830.40 x 3,065.58 um, 11,742,398 um2 | `signoff run`, placement |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,448 synthesised, 46,403 logic cells in the final netlist (61,697 placed) | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,379 synthesised, 5,968 placed | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 1.249:1 | `signoff run`, placement |
| line and branch coverage of the bench | 90% each | partition 99.6% / 99.2%; the top passes | `signoff run`, coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | partition 80% / 90% (open); top 90% / 75% (27 of 30, 15 of 20) | `signoff run`, mutants |
| setup and hold slack, every corner and mode | not negative | partition +0.057 / +0.107 ns; top +0.203 / +0.066 ns | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.389 / +0.165 ns (slow), +2.600 / +0.067 ns (fast), both modes | `make flat-timing` |
| H-tree tap spread | at most 150 ps | 67 ps (slow), 46 ps (typ), 35 ps (fast) | `make flat-timing` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.223 ns (slow), 1.937 ns (fast) | `make flat-timing` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.385 / 0.383 / 0.537 ns | `make flat-timing` |
| mean latency difference of the levels | at most 0.15 ns | 0.040 ns (slow), 0.061 ns (typ), 0.056 ns (fast) | `make flat-timing` |
| latency window from the taps | at most 0.65 ns | 0.470 ns (slow), 0.305 ns (typ), 0.225 ns (fast) | `make flat-timing` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.142 ns (`s_axis_*` input hold, fast); the top's registers 3.717 ns from the `clk` pin at the slow corner (doc/integration.rst) | `make flat-timing` |
| hold and delay cells | under 10% of cell area | 1.89% (partition), 1.46% (top) | `make check-hold-buffers` |
| static IR drop | 1.5% a level | 0.099% (partition); 0.102% (top) | `signoff run`, ir |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | no TopMetal2 line over 5 um wide; passes | `make check-tm2-spacing` |
| scan chains flush, in the planned order | every chain, both levels | 8 chains each; the top's run from `scan_in` through `u_part0` to `u_part3` and the top segment (1,686 and 6,944 shift cycles) | `make scan-sim` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make four-state` |
| DRC, LVS, antennas, router | clean | partition DRC 3 of 3, LVS, routing, antennas; top DRC 3 of 3, LVS, routing, antennas | `signoff run` |

## Status

Not signed off: the partition's mutant score is open. Both levels are routed to GDS from the frozen RTL by `make signoff`
from a fresh clone with an empty build folder (in two invocations, see below), and every check of `signoff run` passes at both levels except that score and what depends
on it:

- `demod_part`: every check passed except mutants, 24 of 30 (80%, bar 85%; control 18 of 20). Without the
  release bars the verdict is SIGNOFF OPEN, as in the closure run; with them it is SIGNOFF FAIL, since the
  release bars fail a listed item too. The six survivors and why no test reaches them are in
  runs/r04_mutants.rst and signoff/pending.
- `neiva_demod`: 30 checks passed, DRC and LVS among them (the partitions as black boxes, signed off by their
  own run), slack, equiv and rtl, crossings, gatesim, mutants (27 of 30) and IR drop 0.102%; levels fails
  because the partition is not signed off, so the top's verdict is SIGNOFF FAIL with the release bars; without them its
  levels check read OPEN in the closure pass.

The project's own checks all pass on the release layouts: flat timing across both levels with all four partition
contexts (84 of 84 judgements over three corners and both modes), scan shift in the planned chain order,
four-state, TopMetal2 spacing, floorplan, lane registers and the hold and delay cell share.

`make signoff` ran in two invocations in that clone: the first asked signoff for `--record` with `--release`,
which it refuses, after the partition had been built; the second, with `--release` alone, rebuilt nothing of the
partition and carried on from the top's detailed route (runs/r12_release.rst). A plain `make signoff` runs
`signoff run --record`, and `make signoff SIGNOFF_RECORD=--release` the release run.

## Release 1.0

Release 1.0 is the content of commit 14df40b, with the commits after it up to the one that carries this note.
Those change documents, records (among them the top's figures in runs/signoff.csv, written from the release
layouts), the pending list's wording, the script and make targets that write the
documents' timing tables (scripts/flat_excerpt.py, flow/flat.mk) and the list of `make own-checks-fail`; none
changes an input of any layout stage. Its figures come from the
release run, runs/r12_release.rst, and `make signoff` from a clean checkout reproduces them.

Release 1.0 is not signed off. `signoff run --release` gives SIGNOFF FAIL at both levels, on one open item:

| Open item | Figure | Where |
|---|---|---|
| `demod_part` mutants | 24 of 30 caught (80%, bar 85%); control 18 of 20 | signoff/pending, runs/r04_mutants.rst |
| `neiva_demod` levels | fails while the partition is not signed off | runs/r12_release.rst |

The hand-off views are built by `make handoff` (doc/handoff.rst); the integration notes (doc/integration.rst), the
partition budgets (doc/budgets.rst), the H-tree notes (doc/htree.rst) and the flat timing excerpt
(runs/r12_flat_excerpt.rst) carry the release run's figures.

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command, which alone
signs the design off), Yosys with read_slang, OpenROAD and OpenSTA (`sta`), KLayout (with its Python module in
`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the OpenROAD flow scripts' utilities in
`$FLOW_HOME/util` (DEF to GDS, KLayout technology), and the ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-test, bench, coverage and mutants on both levels through `signoff run --only lock,design,bench,coverage,mutants`, flow of `demod_part` to placement with its constraint, macro and supply checks, the floorplan check, the lane-register count, the RTL equivalence with the frozen modules, and `signoff run --early` on both levels |
| `make` or `make handoff` | every stage of both levels and the hand-off views in `build/handoff/LEVEL/`: GDS, abstract LEF, Liberty at slow, typical and fast, netlists, SPEF per corner and SDC per mode (doc/handoff.rst) |
| `make signoff` | everything `make` builds, `signoff run --record` on `demod_part` (while the top is built) and then on `neiva_demod`, and the project's own checks (scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan, lane registers, hold and delay cells); `make signoff SIGNOFF_RECORD=--release` runs sign-off with the release bars instead |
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

Build products go to `build/`, which may be a link to a cache folder. In the release run, from an empty build
folder, the partition took 110 minutes to its GDS and views (detailed routing about 20 minutes on 8 threads, the
ECO about 40, the sizing rounds 20), the top about 25 (16 from its detailed route), the partition's sign-off run
19 minutes (DRC 18) and the top's 47 (DRC 46); under load from other runs the partition's DRC has taken 80
minutes.
