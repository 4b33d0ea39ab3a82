Release 1.1: the partition signed off with its own bench
========================================================

Release 1.0 missed one bar, the partition's mutant score (24 of 30 against 26), and the top's levels check with it.
Two of the six survivors could not be reached through the top: a ring reset released one ``ring_clk`` cycle early
at the partition (the top node masks it), and a lane flag that is harmless from the all-ones start that the bench
got. The partition now has a testbench at its own ports, tb/demod_part_tb.sv, with runs from all zeros and from a
seeded random start, and it is the bench of the partition's sign-off. The RTL, the mutant draw and both layouts are
those of release 1.0.

Partition bench
---------------

Ten runs, 7.1 s of simulation together. ``FIGURE window_cycles`` is 3,714 (first loaded beat at ``smp_in`` to the
``soft_last`` word; the top's bench, which measures to TLAST at ``m_axis``, still prints 3,857).

.. list-table::
   :header-rows: 1

   * - Check (``signoff run --only lock,design,bench,coverage,mutants``, commit c3ca692)
     - Top's bench around the partition (release 1.0)
     - Partition bench
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 99.58% / 99.00%
   * - mutants, all / control
     - 24 of 30 / 18 of 20
     - 26 of 30 / 19 of 20

runs/r04_mutants.rst lists what caught each former survivor and why the four others remain.

While it was written the bench failed on the unmutated design in four places, each a statement of
doc/interface.rst that the frozen RTL does not meet at the partition's ports:

- ``idle`` is 1 during ``rst_n`` (the table gave 0). The top's ``STATUS`` reset value already reads the partitions'
  ``idle`` bits as 1.
- Beats offered in the first two cycles after ``rst_n`` release are dropped by the sample chain, which is reset
  through the partition's reset synchronizer. The top never offers one then, because ``s_axis_tready`` waits for
  the settings reload.
- A write frame whose byte 0 is at ``ring_in`` on the 3rd ``ring_clk`` edge after ``ring_rst_n`` release was taken
  (the notes said that bytes before the 4th edge write nothing). Frames at the 1st and 2nd edge write nothing, and
  the 4th edge, the specified first access, is taken.
- After a write during ``rst_n``, ``settings_valid`` rose with the reload of the value from before the write, and
  the window started then (79 ring cycles after the write) used that value. The written value followed in the next
  transfer.

The RTL is frozen, and none of the four changes what the block does at its own ports under the rules the top keeps,
except the last, which software can see: a setting written while the core is held in reset applies to windows
accepted 24 ring cycles or more after the release. The interface notes now state each behaviour as the design has
it, and the bench checks them so (a frame at the 3rd edge may be taken or not, a write during ``rst_n`` counts from
the release). A partition's ``WINDOWS`` register counts results sent, and the notes now say so; the bench checks it
exactly.

Antenna data in the abstracts
-----------------------------

``flow/lib/abstract_antenna.py`` adds each pin's gate and diffusion areas from the level's routed database to its
abstract LEF::

    abstract_antenna: 152 pins, 62 inputs with gate area 0.1092 to 2.9016 um2, 1 of them with diodes;
      90 outputs with diffusion area 1.4136 to 1.4136 um2
    abstract_antenna: 190 pins, 106 inputs with gate area 0.1092 to 1.4508 um2, 6 of them with diodes;
      84 outputs with diffusion area 1.4136 to 1.4136 um2

The top was rebuilt from its link stage, which reads the partition's views. Its layout came out equal to release
1.0's (``final.def`` and ``final.v`` have the same checksums), with the same 413 pin diodes and 14 repair diodes.
Sign-off's antenna check of the top no longer notes "not checked, for want of ANTENNAGATEAREA in the LEF: the
inputs of demod_part", and it passes.

To decide on the pin diodes, they were removed in a scratch copy of the top's sign-off database (every
``blockdiode_*`` instance destroyed, then ``check_antennas`` on the same LEFs)::

    nodiode: removed 413 block pin diodes
    [INFO ANT-0002] Found 76 net violations.
    [INFO ANT-0001] Found 78 pin violations.

    Net: chain_data\[124\]
      Pin:   u_part3/smp_in_data[28] (demod_part)
        Layer: Metal4
          Cumulative area ratio:  508.10
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The diodes stay: without them 76 nets into or out of the partitions break the rule once the partition pins carry
their gate areas.

Sign-off
--------

All runs on the release 1.0 layouts in one build folder, signoff 1.6d, four jobs each.

``demod_part`` record run (``signoff run --record``, 01:50 to 03:01, beside the clean run below): **SIGNOFF PASS**,
29 checks passed. It ran the kit's extra DRC rules as well. New figures: ``bench_window_cycles`` 3,714 and
``power_mw`` 57.89 on the partition's workload (50.01 from the top's bench around ``u_part0``);
``bench_cycles`` and ``bench_window_interval_cycles`` are no longer printed at this level.

``neiva_demod`` record run (``signoff run --record --only power,levels,goals,antenna``): power 240.45 mW (each
partition counts with its own run's 57.89 mW), levels and antenna passed. Its goals check errored, because the
``--only`` list left out the runs that measure its figures; the release run below judges them.

``demod_part`` release run (``signoff run --release``, 03:02 to 03:35): **SIGNOFF PASS**, 30 checks passed: bench
(10 runs), coverage 99.58% / 99.00%, mutants 26 of 30 (86.7%) and 19 of 20 (95%), gatesim 20 of 20 on the
synthesised and final netlists from three random starts and all ones, setup +0.057 ns (slow) and hold +0.107 ns
(fast), power 57.89 mW, IR drop 0.098% (1.17 mV), DRC 3 of 3 and LVS, record within 2%.

``neiva_demod`` release run (``signoff run --release``, 03:03 to 04:07): **SIGNOFF PASS**, 31 checks passed,
levels among them (the partition's record run says PASS). The figures are release 1.0's apart from power: bench
(15 of 15), coverage 99.6% / 99.3%, mutants 27 of 30 and 15 of 20, gatesim 22 of 22, setup +0.203 ns (slow) and
hold +0.066 ns (fast), power 240.5 mW, IR drop 0.102% (1.22 mV), antenna with no note, DRC 3 of 3 (3,516 s) and LVS
(2,444 s) with the partitions and SRAMs as black boxes, goals (die 11,742,398 um2, 112,305 bursts/s) and record
within 2%.

Both verdicts with the release bars::

    SIGNOFF PASS demod_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS neiva_demod: 31 passed; not applicable: frozen, rebuilt, faults

Clean run
---------

``make signoff`` in one invocation, from a fresh clone of c3ca692 with an empty build folder, started at 01:48
(``signoff run --record``, eight jobs, beside the runs above):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``demod_part`` to GDS and views
     - 01:48 to 03:19
     - ``final.def`` and the abstract LEF with its antenna areas equal to the build above
   * - ``neiva_demod`` to GDS and views
     - 03:19 to 03:46
     - ``final.def`` equal to release 1.0's
   * - own checks
     - to 04:04
     - all pass: flat timing 84 of 84 judgements (slow setup +0.389 ns, fast hold +0.067 ns, tap spread 67 ps,
       insertion 4.223 ns), scan shift on every chain in the planned order, four-state 0 of 1,313 samples
       unknown, TopMetal2 spacing, floorplan at both levels, lane registers 10, hold and delay cells 1.89% and
       1.46%
   * - ``demod_part`` sign-off
     - 03:20 to 04:38
     - SIGNOFF PASS, 29 passed (the record check is not applicable in a record run)
   * - ``neiva_demod`` sign-off
     - 04:38 to 05:28
     - SIGNOFF PASS, 30 passed, levels among them

The figures that the clean run wrote to its clone's runs/signoff.csv equal the committed records line for line.
The last lines of the invocation::

    SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS neiva_demod: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: demod_part exit status 0
    signoff: neiva_demod exit status 0
    signoff: own-checks exit status 0

Pictures
--------

Both layouts equal release 1.0's, so runs/img/demod_part_route_release.png, runs/img/neiva_demod_route_release.png
and runs/img/neiva_demod_block.png show them.

Open items
----------

None for sign-off. What the checks leave out is listed in the README with what covers it instead. The four mutant
survivors are listed in runs/r04_mutants.rst. The four corrections to the interface notes above are listed in the
README's release note, since one of them can be seen by software.
