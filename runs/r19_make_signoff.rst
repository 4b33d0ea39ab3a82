make signoff from an empty build folder, for every recorded configuration
==========================================================================

``make signoff`` now signs off every configuration whose figures runs/signoff.csv records: release 1.1's design
(``demod_part``, ``neiva_demod``: the RTL of rtl/ without the patches, laid out in build/LEVEL), release 1.2
(``*_eco``), release 1.3 (``*_compact``) and release 1.4 (``*_grade125``), each built from the committed sources in
its own build folder, in one make of four jobs. This record holds one such run from an empty build folder and the
second run of two configurations that it left failing.

Verdict: not yet signed off at every configuration. In the run from an empty build folder (commit 1f1a606),
releases 1.2 and 1.3 gave SIGNOFF PASS at both levels with every figure equal to runs/signoff.csv, and their own
checks passed. Release 1.1's design and release 1.4 failed sign-off's electrical check at the partition by under
1% (below), and each top's levels check failed behind its partition. The second run, from the partitions' sizing
stage with the drive ECO (commit c6a4ead), did not sign either off (`Second run`_), and the grade's part of that
change was taken out again.

Changes
-------

- ``update_stamp`` (Makefile) writes each stamp through a temporary file of its own (``mktemp``) and renames it.
  Several makes write the same stamp when configurations run side by side, the shared sources' stamp
  ``build/eco/src/applied.stamp`` among them; with one ``.new`` file for all of them, one make's ``mv`` found the
  file gone.
- In release 1.2's rules (flow/eco.mk) the top's inner make waits for the partition's hand-off, so that no two
  inner makes walk the partition's stamps at once.
- ``make signoff`` runs ``signoff-base`` (new), ``signoff-eco`` (what ``make signoff`` ran before),
  ``signoff-compact`` and ``signoff-grade125`` in one make of ``SIGNOFF_MAKE_JOBS`` = 4 jobs, with sign-off runs of
  ``SIGNOFF_ALL_JOBS`` = 4, and prints the exit status of all twelve parts. signoff/demod_part.toml has patience 2,
  as the other partition configurations have.
- scripts/scan_shift_sim.py starts Verilator without the caller's ``MAKEFLAGS`` and, for a level with partitions,
  with one build job. Verilator's makefile for the hierarchical build names the partition's wrapper and its
  makefile as two targets of one rule, so a parallel make can verilate the partition twice at once; the link then
  missed ``Vdemod_part``'s symbols.
- The sizing stage of release 1.1's partition (Makefile, in the outer make only) ends with the drive ECO of release
  1.2's top (flow/eco/drive_eco.tcl). The stage inputs of releases 1.2, 1.3 and 1.4 do not change. (The same
  ending for the grade partition, in c6a4ead, was taken out after the second run below.)

First run: make signoff from an empty build folder
--------------------------------------------------

A clone of 1f1a606 outside the working tree, with an empty ``build`` folder, ran ``make signoff``. It ended after
194 minutes 2 seconds with exit status 2 and printed::

    signoff: demod_part exit status 1
    signoff: neiva_demod exit status 1
    signoff: own-checks exit status 2
    signoff: demod_part_eco exit status 0
    signoff: neiva_demod_eco exit status 0
    signoff: eco-own-checks exit status 0
    signoff: demod_part_compact exit status 0
    signoff: neiva_demod_compact exit status 0
    signoff: compact-own-checks exit status 0
    signoff: demod_part_grade125 exit status 1
    signoff: neiva_demod_grade125 exit status 1
    signoff: grade125-own-checks exit status 0

The four partitions reached routing 10 minutes in and their final databases about an hour in. The clone has no
locked folder beside it, so the lock check was not applicable in these runs (it passes in the working tree).

.. list-table:: Sign-off in the first run (``--record``, 4 jobs)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ns)
     - Against runs/signoff.csv
   * - ``demod_part``
     - FAIL: electrical (27 passed)
     - +0.157 / +0.100
     - release 1.1's record (+0.057 / +0.107) is of release 1.1's layouts at c3ca692
   * - ``neiva_demod``
     - FAIL: levels, behind the partition (28 passed)
     - +0.145 / +0.065
     - as above (+0.203 / +0.066)
   * - ``demod_part_eco``
     - PASS, 28 passed
     - +0.038 / +0.052
     - every figure equal
   * - ``neiva_demod_eco``
     - PASS, 29 passed
     - +0.304 / +0.067
     - every figure equal
   * - ``demod_part_compact``
     - PASS, 28 passed
     - +0.179 / +0.081
     - every figure equal
   * - ``neiva_demod_compact``
     - PASS, 29 passed
     - +0.169 / +0.072
     - every figure equal
   * - ``demod_part_grade125``
     - FAIL: electrical (27 passed)
     - +0.032 / +0.087
     - recorded +0.205 / +0.101; cell area 1,000,103 against 1,000,144 um2
   * - ``neiva_demod_grade125``
     - FAIL: levels, behind the partition (28 passed)
     - +0.473 / +0.075
     - recorded +0.361 / +0.062

The electrical items that failed, at the slow corner in both modes::

    demod_part           slew         u_bm.u_mem/A_DIN[55] 0.5955 ns (at most 0.5952)
    demod_part           capacitance  u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_22/Q 300.4 fF (at most 300)
    demod_part_grade125  capacitance  u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1/Q 302.8 fF (at most 300)

Own checks: releases 1.2, 1.3 and 1.4 passed every one, flat timing 84 of 84 judgements each. On release 1.1's
design every own check passed (flat timing 84 of 84, worst slow setup +0.145 ns, worst fast hold +0.065 ns; hold
and delay cells 1.77% and 1.45%; tap spread 73 ps) except the scan shift of the top, whose Verilator link stopped
on undefined ``Vdemod_part`` symbols. With the mended script the same target passed alone (``make scan-sim``,
every chain 0 mismatches, 170 s for the top), and ``make scan-sim-fails`` still failed as it must.

The grade partition does not repeat the layout recorded in runs/r18_status_copies.rst, though its stage inputs
are those of a5e0065 and releases 1.2 and 1.3 repeated theirs exactly on this machine. Its ECO stage read the
u_bm and u_surv clock chain at +0.140 ns at the latest pin (+0.130 ns in the record) and took out the same four
buffers; the sizing stage then ended at +0.030 / +0.087 ns as the flow reads it. The wire length is 2,652,560 um
against 2,652,420 um. Where the two builds first part was not traced.

Nothing in this run printed ``ls: cannot access 'build'``; no recipe or script of the repository runs ``ls`` on
the build folder.

Second run
----------

In the same clone at c6a4ead, ``make signoff-base`` and ``make signoff-grade125`` ran side by side from the
partitions' sizing stage, the drive ECO ending it.

- Grade partition: the drive ECO found the pin that sign-off had failed and gave three drivers a larger drive::

      drive: u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1 sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
      drive: u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_21 sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
      drive: test_enable_sg13g2_or2_1_X sg13g2_or2_1 to sg13g2_or2_2
      drive: extraction 2, 0 slew and capacitance violations, worst setup slack 0.023 ns, hold slack 0.107 ns

  Sign-off then passed electrical but failed slack::

      output_setup/func/slow_1p08V_125C  -0.012597 ns (at least 0), u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_31/Q to scan_out[0]; 1 of 90 endpoints miss

  Hold +0.107 ns. The top (rebuilt on the new views) failed only levels, behind the partition, at +0.317 / +0.080
  ns, and the grade's own checks passed. The drive ECO judges setup on its own extraction (+0.023 ns), which
  reads the port budgets' reference before the parasitics; the grade's sizing rounds read them after, as
  sign-off does (runs/r16_grade125.rst). This ending was taken out of the grade's rules again, so release 1.4's
  stage inputs stay those of a5e0065, which gave the first run's electrical miss.
- Release 1.1's partition: the drive ECO gave three drivers a larger drive (``bm_wdata_sg13g2_and2_1_X_24`` to
  ``sg13g2_and2_2``, ``u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_22`` and ``_Q_19`` to ``sg13g2_sdfrbpq_2``) and its second
  extraction had 0 violations at +0.153 / +0.099 ns. Sign-off passed electrical and slack (+0.132 / +0.099 ns) but
  errored in DRC and LVS: ``files.gds: there is no file build/demod_part/final.gds``. The log shows the partition's
  sign-off run and the own checks started before ``scripts/gds.sh demod_part`` wrote the new GDS; the make rules
  behind that order (the final stage's DEF, netlist and SPEF are listed as targets without a recipe) were not
  traced. The top's sign-off had not ended when the session ran out of time.

What is open
------------

- ``make signoff`` from an empty build folder does not pass: release 1.1's design and release 1.4 fail at the
  partition (first run: electrical, 300.4 fF and 0.5955 ns against 300 fF and 0.5952 ns; 302.8 fF against 300 fF)
  and each top's levels check behind it. Releases 1.2 and 1.3 pass with their recorded figures.
- The grade partition built from an empty folder is not the recorded one (setup +0.032 ns against +0.205 ns);
  the first stage at which they part was not found.
- With the drive ECO, the grade partition missed setup at ``scan_out[0]`` by 0.013 ns.
- In the second run, release 1.1's partition was signed off before its new GDS was written. A run from an empty
  folder (the first run) did not show this order; a run from a changed stage did.
- runs/signoff.csv keeps the committed figures: the rows that these failing runs wrote are not committed.
