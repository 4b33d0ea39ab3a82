make signoff from an empty build folder, with the GDS order and the grade partition's sizing mended
===================================================================================================

This record follows runs/r19_make_signoff.rst, whose run from an empty build folder left release 1.1's design and
release 1.4 failing at the partition, and whose second run signed release 1.1's partition off before its new GDS
was written. It holds the changes of commit 6af59b7, the experiments behind them, and one ``make signoff`` of all
eight configurations from an empty build folder at that commit.

Verdict: every configuration signed off, in two steps. The run from an empty build folder at 6af59b7 gave SIGNOFF
PASS at seven of the eight configurations in their ``--record`` runs and passed every own check; release 1.1's
top failed sign-off's slew limit on two pins by 0.118 ns. With its sizing stage ended by the drive ECO (commit
31e6156) and built again from that stage in the same clone, it gave SIGNOFF PASS, and its own checks passed. A
run of all eight from an empty folder at 31e6156 has not been made.

Changes
-------

- The final stage's files (``final.odb``, ``final.def``, ``final.v``, ``final_pg.v``, ``final.sdc`` and
  ``final.spef``) are one grouped target of the stage's recipe (Makefile, ``back_end``). They were targets of a
  rule without a recipe behind ``final.odb``; when the final stage ran again, make did not count the DEF as
  remade, so the GDS, which is made from the DEF, was not made again in that make. A four-line makefile of the same
  shape kept its old GDS after the stage ran, and rebuilt it with the grouped target. In r19's second run the
  partition's sign-off started while the own checks' sub-make, which compared the dates afresh, was writing the
  new GDS, and found no file. From an empty folder every file is made once, so the first run of r19 did not
  show it.
- Each sizing round of the grade partition (flow/grade125/demod_part/hooks/size.tcl) first counts the slew and
  capacitance violations of its own extraction, with the SDC read on the extracted wires. With any, every driver
  of a pin over its limit or within 10% of it gets a larger drive of its cell, or a buffer beside it where its cell
  has none (the procedures of flow/lib/drive_repair.tcl), the layout is routed again, and the next round judges
  slew, capacitance, setup and hold on a new extraction. The last of the four sessions repairs nothing. The grade
  partition's stage inputs change from its sizing stage on, and so do the grade top's from placement on (it is
  built on the partition's views); no other configuration's stage inputs change.

Where the grade partition's builds part
---------------------------------------

r19 found that the grade partition built from an empty folder is not the layout recorded in
runs/r18_status_copies.rst, though its stage inputs are the same. That build's databases were still on this
machine. Each of its stages from placement to the ECO stage was run again in a folder of its own, from that
build's own input database, at the same thread counts (4; 8 for detailed routing and the ECO stage):

.. list-table:: One stage run again from the same input (grade partition)
   :header-rows: 1

   * - Stage
     - Log (times left out)
     - Database
   * - ``5_place``
     - equal
     - byte-equal
   * - ``6_1_tree`` (tree session)
     - equal
     - byte-equal
   * - ``6_cts`` (repair session)
     - equal up to ``optimize_mirroring``: 22,707 cells mirrored in both, wire length after it 2,398,674.7 um
       against 2,398,676.2 um
     - differs
   * - ``7_groute``
     - equal
     - byte-equal
   * - ``8_route``
     - equal
     - byte-equal
   * - ``9_eco``
     - equal
     - byte-equal

So the tree stage's repair session does not repeat itself: ``optimize_mirroring`` (flow/lib/cts_repair.tcl)
mirrors the same number of cells with a different result from the same database. What it depends on inside
OpenROAD was not traced. Every stage after it then starts from another database, so a build from an empty folder
may give another layout than the recorded one, more or less often: in r19's run releases 1.2 and 1.3 repeated
their records exactly and the grade partition did not. The step was left in the flow, since taking it out changes
every configuration's layout; the sign-off of each configuration has to hold for whatever layout its build gives,
and the sizing stages judge each on its own extraction.

On r19's grade ECO stage result, the new sizing rounds gave (build/grade125/demod_part/10_size.log)::

    size: 10_size_1 extracted, 1 slew and capacitance violations
    size: test_enable_sg13g2_or2_1_X sg13g2_or2_1 to sg13g2_or2_2
    size: u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1 sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    size: u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_21 sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    size: round 1 repaired slew and capacitance on 3 drivers, wrote 10_size_1
    size: 10_size_2 extracted, 0 slew and capacitance violations
    size: round 2, 10_size_1 extracted, worst setup slack -0.013 ns, hold slack 0.107 ns
    size: 10_size_3 extracted, 0 slew and capacitance violations
    size: round 3, 10_size_2 extracted, worst setup slack 0.235 ns, hold slack 0.102 ns
    size: stage result 10_size_2

Round 2 is the miss that the drive ECO left in r19 (``scan_out[0]``, -0.013 ns); its setup repair cleared it.
``signoff run --only parasitics,electrical,slack,corners`` on that layout passed all four (electrical 19 of 19,
setup +0.235 ns, hold +0.102 ns), so the rounds' extraction and sign-off's agreed to the picosecond there.

Release 1.1's partition from r19's second run (the drive ECO ending its sizing stage), with its GDS written anew,
gave SIGNOFF PASS with ``signoff run`` (29 passed; not applicable: lock, frozen, rebuilt, levels, faults).

The run from an empty build folder
----------------------------------

A clone of 6af59b7 outside the working tree, with no ``build`` folder, ran ``make signoff`` (4 make jobs, sign-off
runs of 4 cores) from 04:50. It printed::

    signoff: demod_part exit status 0
    signoff: neiva_demod exit status 1
    signoff: own-checks exit status 0
    signoff: demod_part_eco exit status 0
    signoff: neiva_demod_eco exit status 0
    signoff: eco-own-checks exit status 0
    signoff: demod_part_compact exit status 0
    signoff: neiva_demod_compact exit status 0
    signoff: compact-own-checks exit status 0
    signoff: demod_part_grade125 exit status 0
    signoff: neiva_demod_grade125 exit status 0
    signoff: grade125-own-checks exit status 0

It took 217 minutes 21 seconds and exited with status 2. In its first hour the experiments above and a
``.ci/run`` shared the machine. The clone has no locked folder beside it, so the lock check was not applicable (it passes in the
working tree).

.. list-table:: Sign-off in the run (``--record``, 4 jobs)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ns), worst path
     - Against the committed runs/signoff.csv before this run
   * - ``demod_part`` (release 1.1's design)
     - PASS, 28 passed
     - +0.132 / +0.099; ``part_id[1]`` to ``u_buffer.beat_count_q``
     - release 1.1's record (+0.057 / +0.107) is of release 1.1's layouts at c3ca692; r19: FAIL electrical at
       +0.157 / +0.100
   * - ``neiva_demod`` (release 1.1's design)
     - FAIL: electrical (28 passed)
     - +0.216 / +0.053
     - release 1.1's record (+0.203 / +0.066) is of release 1.1's layouts at c3ca692; r19: FAIL levels at
       +0.145 / +0.065
   * - ``demod_part_eco``
     - PASS, 28 passed
     - +0.097 / +0.081; ``prod_q_..._Q_7`` to lane 1's ``qi_q``
     - recorded +0.038 / +0.052; cell area 975,371 against 975,456 um2; another layout (below)
   * - ``neiva_demod_eco``
     - PASS, 29 passed
     - +0.248 / +0.055; ``s_axis_tlast`` to the candidate queue's ``record_error_q``
     - recorded +0.304 / +0.067; built on the new partition views
   * - ``demod_part_compact``
     - PASS, 28 passed
     - +0.179 / +0.081
     - every figure equal
   * - ``neiva_demod_compact``
     - PASS, 29 passed
     - +0.169 / +0.072
     - every figure equal
   * - ``demod_part_grade125``
     - PASS, 28 passed
     - +0.235 / +0.102; ``peak_h_..._Q_6`` to ``iv_i_..._Q_5``
     - recorded +0.205 / +0.101 (the layout before the new sizing rounds)
   * - ``neiva_demod_grade125``
     - PASS, 29 passed
     - +0.092 / +0.069; ``s_axis_tlast`` to the ring node's ``frame_errors_q``
     - recorded +0.361 / +0.062; built on the new partition views

The grade partition's sizing rounds in this run printed the same lines as on r19's ECO stage result (above): the
build repeated r19's grade partition up to its sizing stage. Release 1.2's partition did not repeat r19's run,
which had given its recorded figures. The wire length after the tree stage's ``optimize_mirroring``, from each
build's ``6_cts.log``, against r19's first run, with placement equal in every partition:

.. list-table:: Wire length after ``optimize_mirroring`` in the tree stage (um)
   :header-rows: 1

   * - Level
     - r19, first run
     - this run
   * - ``demod_part_eco``
     - 2,369,119.8
     - 2,369,116.0
   * - ``demod_part_compact``
     - 2,275,623.8
     - 2,275,623.8
   * - ``demod_part_grade125``
     - 2,398,676.2
     - 2,398,676.2 (the single-stage rerun above: 2,398,674.7)
   * - ``demod_part`` (release 1.1's design)
     - 2,295,688.2
     - 2,295,688.2

The tops are built on their partitions' views, so a top whose partition changed differs from placement on.

Own checks (scan shift, four-state run, flat timing, TopMetal2 spacing, floorplan, lane registers, hold and delay
cells; for the grade also the static strap, SRAM clock and RTL proofs) passed in all four configurations. Flat
timing of both levels, 84 judgements each, all passed:

.. list-table:: Flat timing in the run (ns)
   :header-rows: 1

   * - Figure
     - Release 1.1's design
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup / hold, slow
     - +0.153 / +0.252 (top rebuilt: +0.153 / +0.248)
     - +0.148 / +0.265
     - +0.169 / +0.266
     - +0.092 / +0.265
   * - setup / hold, fast
     - +2.780 / +0.053 (top rebuilt: +2.787 / +0.048)
     - +2.721 / +0.055
     - +2.723 / +0.072
     - +2.425 / +0.069
   * - hold and delay cells, partition / top
     - 1.77% / 1.44%
     - 1.78% / 1.25%
     - 1.90% / 1.29%
     - 1.95% / 1.20%

.. image:: img/r20_grade_demod_part_final.png
   :width: 600

The grade partition of this run, routed (``make grade125-images``).

.. image:: img/r20_grade_block.png
   :width: 600

The grade block of this run, from the top's GDS.

.. image:: img/r20_demod_part_final.png
   :width: 600

Release 1.1's design: the partition of this run, routed.

runs/signoff.csv holds the figures that this run's ``--record`` runs wrote, for all eight configurations, with
``neiva_demod``'s from the rebuilt top (Release 1.1's top, below). The
figures of the declared layouts of releases 1.2 and 1.4 stay in runs/r18_status_copies.rst.

Release 1.1's top
-----------------

Release 1.1's design is laid out by this tree's stage rules; its partition's sizing stage has ended with the drive
ECO since c6a4ead, its top's had not. In this run the top failed sign-off's electrical check at the slow corner,
in both modes, and passed every other check::

    slew/func/slow_1p08V_125C  2 pins over; worst m_axis_tlast_sg13g2_dfrbpq_1_Q_D_sg13g2_mux2_1_X_A1_sg13g2_and3_1_X/B 2.625 ns (at most 2.507)

The two pins are the output of an ``sg13g2_nor4_1`` in the ``m_axis_tlast`` logic and the ``sg13g2_and3_1`` input
that it drives. Its sizing rounds had read -0.211 and then +0.143 ns of setup and judged no slew. The release 1.2
top failed the same way at an ``sg13g2_nand3b_1`` and has ended its sizing stage with the drive ECO since a5e0065
(runs/r18_status_copies.rst). From commit 31e6156 the sizing stage of release 1.1's top ends with it too
(Makefile, drive ECO of release 1.1's design); no other configuration's stage inputs change. In the same clone,
the top was built again from its sizing stage and signed off:

    drive: m_axis_tlast_sg13g2_dfrbpq_1_Q_D_sg13g2_mux2_1_X_A1_sg13g2_and3_1_X_B_sg13g2_nor4_1_Y sg13g2_nor4_1 to sg13g2_nor4_2
    drive: extraction 2, 0 slew and capacitance violations, worst setup slack 0.131 ns, hold slack 0.048 ns

``signoff run signoff/neiva_demod.toml --record`` on the new top gave SIGNOFF PASS (29 passed; not applicable:
lock, frozen, rebuilt, faults, record), setup +0.203 ns (``s_axis_tvalid`` to the candidate queue's
``record_error_q``) and hold +0.048 ns (fast corner, the ring node's status hold register to
``u_dispatch.busy_q``), and ``make own-checks`` on both levels passed (flat timing slow setup +0.153 ns, fast hold
+0.048 ns; hold and delay cells 1.44% at the top). runs/signoff.csv holds this run's figures for ``neiva_demod``.
The make took 15 minutes to the hand-off views, the sign-off run 22 minutes.

What was not run
----------------

- ``signoff run --release`` on the layouts of this run.
- ``make signoff`` from an empty folder at 31e6156; release 1.1's top was rebuilt from its sizing stage only.
- A second run from an empty folder, and so no count of how often a build repeats a record.
- The kit's stricter antenna deck on the tops' GDS.

What is open
------------

- The tree stage's repair session does not repeat itself (``optimize_mirroring``), so ``make signoff`` from an
  empty folder need not give the recorded layouts; in this run release 1.2's partition and its top came out as
  other layouts than the declared ones, each with SIGNOFF PASS. What inside OpenROAD makes the step vary was not
  traced.
- Release 1.4's partition now has the new sizing rounds, so its stage inputs are no longer a5e0065's; its new
  layout is signed off by this run's ``--record`` runs only.
