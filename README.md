# Neiva-DEMOD

Neiva-DEMOD is the GMSK burst synchronizer and soft demodulator bank of a satellite AIS gateway receiver, in
IHP SG13G2 at 115 MHz. Four identical hardened partitions (`demod_part`) each take one buffered burst window of
512 symbols, find the training sequence and start flag, estimate timing, Doppler and carrier phase, demodulate
the burst with an 8-state Viterbi detector and a decision-directed phase loop, and return NRZI-decoded soft bits.
The top (`neiva_demod`) queues candidate descriptors, streams samples to the partitions through a registered
chain, collects soft output in window order into a soft-output FIFO and closes an 8-bit register ring on its own
clock. The block has 18 SRAMs: four in each partition and two in the top.

![placed partition](runs/img/demod_part_place.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking (specification.rst), the
arithmetic (algorithm.rst), ports, registers and resets (interface.rst), size estimates, integration notes and the
design-review table.

## Status

Both levels are synthesised at full size (`LANES` = 5), scan-replaced, floorplanned, gridded and placed, and
the top-level bench passes all its runs on the RTL. The placement and bench figures below come from commit 564d871, the clock-tree figures from commit c143215 (run records in
[runs/](runs/runs.rst)).

The design is not signed off. The routed layouts, GDS and the full `signoff run` of either level do not exist
yet, and only the partition has a clock tree. Every check beyond the bench, the mutants, the early
constraint runs and placement is open, and signoff/pending lists the mutant shortfall with its figures.

## Targets and measured results

| Target | Limit | Measured | Where |
|---|---|---|---|
| window time, first beat to burst TLAST | at most 4,096 cycles | 3,857 cycles | bench, `+test=workload` |
| block rate, 115 MHz / `window_interval_cycles` | at least 112,000 bursts/s | 112,305 (1,024 cycles a window) | bench, `+test=workload` |
| partition cells (estimate) | about 17,000; sign-off bar 51,000 | 46,582 synthesised at LANES 5 | runs/r01_first_synthesis.rst |
| top cells (estimate) | about 12,000 | 3,191 synthesised | runs/r03_place_both_levels.rst |
| placed setup WNS, slow corner, partition | no worse than -0.43 ns | +0.109 ns | runs/r03_place_both_levels.rst |
| placed setup WNS, slow corner, top | no worse than -0.43 ns | +0.124 ns | runs/r03_place_both_levels.rst |
| hold WNS, both corners | not negative | -0.453 ns (partition), -0.604 ns (top), not repaired yet | runs/r03_place_both_levels.rst |
| die aspect ratio | about 1.25:1 | 3,829 x 3,066 um, 1.249:1 | floorplan check |
| partition utilization at floorplan | 52% | 52.0% | floorplan check |
| plain channels | at most 30 um | 29.76 um | floorplan check |
| sample chain, port to `u_part3` | at most 6 cycles | 6 cycles | RTL assertions in every bench run |
| decision to rotated branch metrics | at most 4 cycles | 4 cycles | RTL assertion |
| line and branch coverage of the bench | 90% each | 99.6% / 99.2% (top), 99.6% / 99.0% (partition) | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 80% / 76.7% of 30; control bar met | `signoff run --only mutants`, listed in signoff/pending |
| partition clock: insertion, skew, hold buffers | 5.1 ns, 0.5 ns, under 10% | 3.33 ns, 0.443 ns (slow) and 0.476 ns (fast), 1.13% | runs/r05_partition_clock_tree.rst, after the tree, before routing |
| H-tree tap spread, block skew | 150 ps, 0.8 ns | not built | |
| static IR drop | 1.5% a level | not built | |
| DRC, LVS, antennas, sign-off timing | clean | not built | |

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ihp-sg13g2 kit
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-test, bench, coverage and mutants on both levels through `signoff run --only lock,design,bench,coverage,mutants`, flow of `demod_part` to placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on both levels |
| `make place` | synthesis, scan flop replacement, floorplan, power grid and placement of both levels |
| `make views` | the partition abstract (LEF and Liberty, one corner a session) |
| `make vectors` | regenerates `tests/cases/` and `rtl/demod_consts_pkg.sv` from the reference model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-sim` | shifts a pattern through every scan chain of both placed netlists (Verilator) |
| `make four-state` | four-state gate simulation (Icarus) of both synthesised levels: no control output of the top is unknown after reset |
| `make check-floorplan-fails`, `make scan-sim-fails`, `make four-state-fails` | each shows its check failing on a bad input |

Build products go to `build/`, which may be a link to a cache folder.
