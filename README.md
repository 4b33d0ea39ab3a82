# Neiva-DEMOD

Neiva-DEMOD is the GMSK burst synchronizer and soft demodulator bank of a satellite AIS gateway receiver, in
IHP SG13G2 at 115 MHz. Four identical hardened partitions (`demod_part`) each take one buffered burst window of
512 symbols, find the training sequence and start flag, estimate timing, Doppler and carrier phase, demodulate
the burst with an 8-state Viterbi detector and a decision-directed phase loop, and return NRZI-decoded soft bits.
The top (`neiva_demod`) queues candidate descriptors, streams samples to the partitions through a registered
chain, collects soft output in window order into a soft-output FIFO and closes an 8-bit register ring on its own
clock. The block has 18 SRAMs: four in each partition and two in the top.

![routed partition](runs/img/demod_part_route_pass2.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking (specification.rst), the
arithmetic (algorithm.rst), ports, registers and resets (interface.rst), size estimates, integration notes and the
design-review table.

## Status

Both levels are routed and have GDS, from a second pass through synthesis, layout and sign-off
([runs/r10_second_pass.rst](runs/r10_second_pass.rst)). `signoff run` has run in full on both levels in both
modes (func and shift). Neither level is signed off:

- `demod_part`: SIGNOFF FAIL, 26 checks passed (DRC, LVS, rtl, equiv, gatesim 22 of 22, crossings, electrical,
  IR drop 0.11%, antennas, routing among them); one setup path misses by 0.007 ns at the slow corner, and the
  mutant score (80%, bar 85%) is open. A second run on the same layout, with the setup miss in
  signoff/pending, ended SIGNOFF OPEN: 27 passed, open slack and mutants.
- `neiva_demod`: SIGNOFF FAIL, 25 checks passed (DRC and LVS, which take the partition as a black box behind
  its own clean DRC and LVS, gatesim 22 of 22, electrical, IR drop 0.10%, crossings, antennas, routing among
  them); failed only levels, because the partition's run says FAIL; open: one setup path at -0.049 ns
  (`s_axis_tvalid` to the `start_part` register through the dispatch round robin), the mutant score (83.3%) and
  the two 'tool:' rows.

Every miss stands in signoff/pending with its figure. The first pass's records are runs/r08_signoff.rst and
runs/r09_top_signoff.rst.

Two rows of signoff/pending start with 'tool:' (tried again with signoff 1.6d). The sign-off command's
`[[inserted]]` list takes only a level's own ports, so at the top its equiv and rtl checks compare the
partitions' `scan_in` pins, which scan stitching rewires after synthesis, against the synthesized ties.
`make scan-sim` stands in for them: every chain of the final top netlist shifts through all four partitions.
Figures below name the run that made them; run records are in [runs/](runs/runs.rst).

RTL freeze: the RTL of both levels is frozen at commit fd20525, the last of the three RTL changes of the
second pass (runs/r10_second_pass.rst). The layouts and sign-off runs of that pass are built from it, and any
later RTL change needs a new pass through synthesis, layout and sign-off.

## Targets and measured results

Bench figures come from the RTL at the freeze commit. Layout figures come from the second pass
(runs/r10_second_pass.rst): the partition's layout 2b and the top built on it, with the scripts of the commit
that adds that record. Timing is the slow corner unless a corner is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles | bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,489 synthesised, 46,444 logic cells in the final netlist | `signoff run`, size |
| top cells (estimate) | about 12,000 | 3,333 synthesised, 3,330 logic cells in the final netlist | `signoff run`, size |
| die aspect ratio | about 1.25:1 | 3,829 x 3,066 um, 1.249:1 | floorplan check |
| plain channels | at most 30 um | 29.76 um | floorplan check |
| line and branch coverage of the bench | 90% each | 99.6% / 99.2% (top), 99.6% / 99.0% (partition) | `signoff run --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (partition), 83.3% (top); control bar met | listed in signoff/pending |
| H-tree tap spread | at most 150 ps | 78 ps (slow), 47 ps (fast), 59 ps (typ) | `make flat-timing` |
| insertion delay, `clk` pin to any flop | at most 5.1 ns | 4.294 ns (slow), 1.993 ns (fast) | `make flat-timing` |
| skew inside a partition | at most 0.5 ns | 0.383 ns (slow), 0.152 ns (fast) | `make flat-timing` |
| skew inside the top's tree | at most 0.5 ns | 0.353 ns (slow) | `make flat-timing` |
| skew across the block | at most 0.8 ns | 0.554 ns (slow) | `make flat-timing` |
| mean latency difference of the levels | at most 0.15 ns | 0.084 ns (slow), 0.072 ns (fast), 0.087 ns (typ) | `make flat-timing` |
| latency window from the taps | at most 0.65 ns | 0.476 ns (slow) | `make flat-timing` |
| hold buffers | under 10% of cell area | 1.18% (partition), 1.43% (top), tree stage | `6_cts.log` of each level |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um for 50 um | no line over 5 um wide; passes | `make check-tm2-spacing` |
| scan chains flush | every chain, both levels | 8 chains each, both final netlists (1,684 and 6,936 shift cycles) | `make scan-sim` |
| no unknown control output after reset | none | 0 of 1,313 samples | `make four-state` |
| static IR drop | 1.5% a level | 0.108% (partition), 0.0995% (top) | `signoff run` |
| setup and hold slack, every corner and mode | not negative | partition -0.007 / +0.086 ns (setup miss), top -0.049 / +0.074 ns (setup miss) | `signoff run`, listed in signoff/pending |
| DRC, LVS, antennas, router | clean | clean on both levels (the top's decks take the partition as a black box once its own run has passed DRC and LVS) | `signoff run` |

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenSTA (`sta`), KLayout (with its Python module in `$PYTHON_EXE`), Verilator, Icarus
Verilog, Python 3 with NumPy, GNU make, the OpenROAD flow scripts' utilities in `$FLOW_HOME/util` (DEF to GDS, KLayout
technology), and the ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-test, bench, coverage and mutants on both levels through `signoff run --only lock,design,bench,coverage,mutants`, flow of `demod_part` to placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on both levels |
| `make` | every stage of both levels and the hand-off views: GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC in `build/LEVEL/` and `build/LEVEL/views/` |
| `make signoff` | everything `make` builds, `signoff run` on `demod_part` and then on `neiva_demod`, and the project's own checks (scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan) |
| `make own-checks-fail` | each of the project's own checks refusing a bad input |
| `make place`, `make cts-LEVEL`, `make groute-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | the flow up to one stage; each stage reruns only when the content of its inputs changes |
| `make flat-timing` | timing across both levels with each level's SPEF, the clock-tree targets and the stream ports from the `clk` pin |
| `make check-tm2-spacing` | TopMetal2 wide-line spacing (TM2.bR) on both GDS files |
| `make scan-sim` | shifts a pattern through every scan chain of both final netlists (Verilator) |
| `make four-state` | four-state gate simulation (Icarus) of both synthesised levels: no control output of the top is unknown after reset |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make vectors` | regenerates `tests/cases/` and `rtl/demod_consts_pkg.sv` from the reference model |

Build products go to `build/`, which may be a link to a cache folder. In the second pass `make` built the
partition from an empty build folder to its views (73 minutes) and the top on it (16 minutes); the kept
layouts then reran the ECO stage and what follows it with the committed settings. `make signoff` has not yet run
from a clean checkout in one go. The partition's detailed routing takes about 20 minutes on 8 threads, its ECO
as long again, and its sign-off run 90 minutes, most of it in DRC; the top's sign-off run takes about an hour.
