Top sign-off of the first pass, complete
========================================

``signoff run signoff/neiva_demod.toml -j 10`` (signoff 1.6d) ran twice in full on the top of the first pass,
the layout of runs/r07_top_clock_and_route.rst with the partition of runs/r06_partition_route.rst, in both
modes (func and shift). Neither run changed the layout. The layout picture is runs/img/neiva_demod_route.png.

Run 1 (54 minutes) ended ``SIGNOFF FAIL`` with lvs, levels and record failed:

- DRC passed (3 of 3 decks, 3,260 s). With the partition's own run showing DRC and LVS clean on the same GDS,
  signoff 1.6d takes the partition as a black box ("passed in .../demod_part/report.json"), so the top's decks
  read the top's own shapes and the partitions' outlines; the pass before had read the partition flat and had
  not finished in 50 minutes.
- LVS passed its 12 items; it failed only on the pending row ``neiva_demod:lvs:inside/demod_part``, under which
  nothing failed any more. The row was removed.
- record: runs/signoff.csv had no row for the top yet.

Run 2, with ``--record`` and the row removed (57 minutes), ended ``SIGNOFF FAIL neiva_demod``: 24 passed
(lock, size, structure, crossings, design, parasitics, placement, electrical, antenna, grid, constrained,
clocks, sdc, exceptions, bench, corners, macros, coverage, power, routing, ir, lvs, drc, goals); failed only
levels, because the partition's own run says FAIL; open (each under its row in signoff/pending) slack, gatesim,
equiv, rtl and mutants. Its 17 figures are in runs/signoff.csv: setup -0.107 ns and hold +0.058 ns, 127,899 um2
of the top's own cells on 11.74 mm2 of die, 199.3 mW (the four partitions at 47.6 mW each from their own run),
0.95 m of the top's wire.

The two 'tool:' rows were tried again with signoff 1.6d. ``[[inserted]]`` still takes only the level's own
ports: with ``u_part*/scan_in*`` added to its ports, equiv stopped at once ("matches no port of the final
netlist"), so both rows stand, with make scan-sim in their place.

Excerpts (run 2)::

    OPEN  slack        38 of 39 items passed, 30 s
            fail setup/func/slow_1p08V_125C: -0.10698 ns (at least 0), s_axis_tvalid to
            s_axis_tready_sg13g2_dfrbpq_1_Q/D; 2 of 2543 endpoints miss, by 0.1092 ns in all
    OPEN  gatesim      0 of 22 items passed, 272 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  lvs          12 of 12 items passed, 2061 s
    PASS  drc          3 of 3 items passed, 3405 s
            note: black boxes, not checked inside: demod_part (passed in .../signoff/demod_part/report.json)
            note: density was not checked
    FAIL  levels       0 of 1 items passed, 0 s
            fail demod_part: build/signoff/demod_part/report.json says FAIL
    SIGNOFF FAIL neiva_demod (not signed off): 24 passed; failed: levels; open: mutants, gatesim, equiv, rtl,
    slack; not applicable: frozen, rebuilt, faults, record
