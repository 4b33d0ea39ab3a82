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

Layout and sign-off figures come from the closure layouts (runs/r11_closure.rst), built with the scripts of commit
103c551 (the flow scripts are unchanged since); bench figures from the RTL frozen at 1a33447. Timing is the slow corner unless a corner is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles | bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition die area (goal) | at most 2,640,000 um2 | 1,885.44 x 1,387.26 um, 2,615,577 um2 | `signoff run`, figures |
| top die area (goal) | at most 11,850,000 um2 | 3,829 x 3,066 um, within the goal (floorplan check) | `signoff run`, figures |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,448 synthesised, 46,403 logic cells in the final netlist (61,697 placed) | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,333 synthesised in the second pass; the top's RTL changed only in the dispatch round robin | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 3,829 x 3,066 um, 1.249:1 | floorplan check |
| line and branch coverage of the bench | 90% each | passes at both levels (3 of 3 items each) | `signoff run`, coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (partition), 90% (top) | `signoff run`, mutants |
| setup and hold slack, every corner and mode | not negative | partition +0.057 / +0.107 ns; top passes (39 of 39 items), +0.155 / +0.091 ns in its last extraction | `signoff run`, slack |
| flat setup and hold across both levels, all four partition contexts | not negative | +0.410 / +0.243 ns (slow), +2.612 / +0.089 ns (fast), both modes | `make flat-timing` |
| H-tree tap spread | at most 150 ps | 76 ps (slow), 57 ps (typ), 45 ps (fast) | `make flat-timing` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.241 ns (slow), 1.952 ns (fast) | `make flat-timing` |
| skew inside a partition / the top's tree / across the block | 0.5 / 0.5 / 0.8 ns | 0.385 / 0.323 / 0.520 ns | `make flat-timing` |
| mean latency difference of the levels | at most 0.15 ns | 0.039 ns (slow), 0.060 ns (typ), 0.055 ns (fast) | `make flat-timing` |
| latency window from the taps | at most 0.65 ns | 0.444 ns (slow), 0.285 ns (typ), 0.210 ns (fast) | `make flat-timing` |
| stream ports from the mean arrival at the top's registers | not negative | least margin +0.121 ns (`s_axis_*` input hold, fast); 3.726 ns from the `clk` pin at the slow corner (doc/integration.rst) | `make flat-timing` |
| hold and delay cells | under 10% of cell area | 1.89% (partition), 1.46% (top) | `make check-hold-buffers` |
| static IR drop | 1.5% a level | 0.099% (partition); the top passes | `signoff run`, ir |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | no TopMetal2 line over 5 um wide; passes | `make check-tm2-spacing` |
| scan chains flush, in the planned order | every chain, both levels | 8 chains each; the top's run from `scan_in` through `u_part0` to `u_part3` and the top segment (1,686 and 6,944 shift cycles) | `make scan-sim` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make four-state` |
| DRC, LVS, antennas, router | clean | partition clean (DRC 3 of 3, LVS 12 of 12, routing, antennas); top routing and antennas clean, its DRC and LVS still running at this record | `signoff run` |

## Status

The RTL is frozen at commit 1a33447; the two RTL changes after the second pass freeze (fd20525), one register for
each search lane and the dispatch round robin, are proved equal to the frozen modules (`make equiv-rtl`). Both
levels are routed from that RTL with the closure flow (runs/r11_closure.rst), and `signoff run --record` ran in
full on each level in both modes:

- `demod_part`: SIGNOFF OPEN, 28 checks passed (DRC 3 of 3, LVS, rtl 7 of 7, equiv, gatesim 22 of 22,
  crossings, routing, slack 39 of 39 with setup +0.057 ns and hold +0.107 ns, electrical, IR drop 0.099%, the
  die-area goal among them); open only the mutant score, 24 of 30 (80%, bar 85%), listed in signoff/pending with
  its six survivors.
- `neiva_demod`: every check that finished before this record passed: equiv and rtl (6 of 6 each, with the
  partitions' scan pins as in the RTL), crossings, routing, slack (39 of 39), electrical, IR drop, gatesim 22 of 22,
  mutants 27 of 30, bench, coverage and the rest; its DRC and LVS were still running when the record was written.
  Its levels check was run again once the partition's run had ended and reads OPEN, because the partition's
  mutant score is listed there. The top cannot be signed off before the partition is.

Every item that still fails stands in signoff/pending with its figure. The project's own checks pass on the
closure layouts: flat timing across both levels with all four partition contexts (84 of 84 judgements over three
corners and both modes), scan shift in the planned chain order, four-state, TopMetal2 spacing, floorplan, lane
registers and the hold and delay cell share.

`make signoff` ran once from a fresh clone with an empty build folder (commit 9b95e5f). It built both levels and
passed every own check, and the partition's sign-off run then showed two faults that the closure flow has since
fixed (minimum-area errors from an extraction that dropped the router's patches, and two renamed settings bits in
the crossing entries); it was stopped in the partition's DRC. The closure layouts were then built stage by stage
from that run's routed partition, so `make signoff` has not yet given its verdict in one go.

## Release 1.0

Release 1.0 is not declared yet. The hand-off views, integration notes, partition budgets, H-tree notes and the
flat timing excerpt (runs/r11_flat_excerpt.rst) are in place; the release run (`signoff run --release` on both
levels) has not run on the closure layouts, and the items under Status stay open.

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command, which alone
signs the design off), Yosys with read_slang, OpenROAD and OpenSTA (`sta`), KLayout (with its Python module in
`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the OpenROAD flow scripts' utilities in
`$FLOW_HOME/util` (DEF to GDS, KLayout technology), and the ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-test, bench, coverage and mutants on both levels through `signoff run --only lock,design,bench,coverage,mutants`, flow of `demod_part` to placement with its constraint, macro and supply checks, the floorplan check, the lane-register count, the RTL equivalence with the frozen modules, and `signoff run --early` on both levels |
| `make` or `make handoff` | every stage of both levels and the hand-off views in `build/handoff/LEVEL/`: GDS, abstract LEF, Liberty at slow, typical and fast, netlists, SPEF per corner and SDC per mode (doc/handoff.rst) |
| `make signoff` | everything `make` builds, `signoff run --record` on `demod_part` (while the top is built) and then on `neiva_demod`, and the project's own checks (scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan, lane registers, hold and delay cells) |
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

Build products go to `build/`, which may be a link to a cache folder. From an empty build folder the partition
takes about 75 minutes to its views (detailed routing 20 minutes on 8 threads, the ECO about 40, the sizing
rounds 20), the top about 25, the partition's sign-off run about 90 minutes, most of it in DRC, and the top's
about an hour.
