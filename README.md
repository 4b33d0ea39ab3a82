# Neiva-DEMOD

Neiva-DEMOD is the GMSK burst synchronizer and soft demodulator bank of a satellite AIS gateway receiver, in
IHP SG13G2 at 115 MHz. Four identical hardened partitions (`demod_part`) each take one buffered burst window of
512 symbols, find the training sequence and start flag, estimate timing, Doppler and carrier phase, demodulate
the burst with an 8-state Viterbi detector and a decision-directed phase loop, and return NRZI-decoded soft bits.
The top (`neiva_demod`) queues candidate descriptors, streams samples to the partitions through a registered
chain, collects soft output in window order into a soft-output FIFO and closes an 8-bit register ring on its own
clock. The block has 18 SRAMs: four in each partition and two in the top.

![placed partition](runs/img/PARTITION_PNG)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking (specification.rst), the
arithmetic (algorithm.rst), ports, registers and resets (interface.rst), size estimates, integration notes and the
design-review table.

## Status

FIGURES_STATUS

The design is not signed off. The routed layouts, GDS and the full `signoff run` of either level do not exist
yet; every check beyond the bench, the early constraint runs and placement is open.

## Targets and measured results

FIGURES_TABLE

## Using the repository

Tools that the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ihp-sg13g2 kit
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-test, bench on both levels through `signoff run --only lock,design,bench`, flow of `demod_part` to placement with its constraint, macro and supply checks, the floorplan check, and `signoff run --early` on both levels |
| `make place` | synthesis, scan flop replacement, floorplan, power grid and placement of both levels |
| `make views` | the partition abstract (LEF and Liberty, one corner a session) |
| `make vectors` | regenerates `tests/cases/` and `rtl/demod_consts_pkg.sv` from the reference model |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Build products go to `build/`, which may be a link to a cache folder.
