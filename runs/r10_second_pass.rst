Second pass: synthesis, RTL and ECO changes, both levels again to GDS and sign-off
==================================================================================

The first pass (runs/r08_signoff.rst, runs/r09_top_signoff.rst) left the partition at ``SIGNOFF FAIL`` on the
register-by-register RTL comparison, one hold path, two SRAM outputs over their capacitance limit and a
0.505 ns flop clock spread, and the top on one setup path and on gate-level runs stopped by a partition
assertion. This pass changed what those reports called for and took both levels from synthesis to GDS again
with ``make`` in fresh build folders: the partition from an empty folder to its views in 73 minutes, the top
in 14. Later layouts reran the ECO stage and what follows it. The layout pictures are
runs/img/demod_part_route_pass2.png and runs/img/neiva_demod_route_pass2.png.

.. image:: img/demod_part_route_pass2.png
   :width: 600

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Shown by
   * - Synthesis maps every register array word by word before ``synth`` (``memory_map`` after ``proc`` and
       ``flatten``) and keeps state encodings (``synth -nofsm``), both levels
     - rtl check of the first pass: 1,195 of 6,292 registers unmatched. The synthesis log showed
       "Widening base width of memory u_mf.sum_ii_q ... by factor 2": two words became one 36-bit register
       named after word 0, and the recoded state registers had no RTL partner
     - ``signoff run --only rtl`` with ``files.odb`` pointed at the synthesized partition (a scratch
       configuration, not committed): with ``-nofsm`` alone 254 registers still differed; with both changes
       7 of 7 items passed. On the final partition of this pass rtl passes, 7 of 7 (171 of 20,582 points rest
       on random runs)
   * - ``smp_chain.sv``: the assertion also waits for ``rst_n``
     - top gatesim of the first pass: every run stopped at the first clock edge, where the partition RTL's
       check flag came from a random start while the synchronized reset was low without having fallen
     - top gatesim of this pass: 22 of 22 runs pass
   * - ``cand_queue.sv``, ``dispatch.sv``: the window start selects between two space and free figures of the
       registered counts, in place of being added to the counts
     - top slack: ``s_axis_tvalid`` to the ``s_axis_tready`` register -0.107 ns; the path ran through a 9-bit
       add and compare in the candidate queue
     - Yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct`` and ``equiv_status -assert`` of each new
       module against the previous one passed, and a copy with one constant changed failed. Top bench 15 of 15.
       The ``s_axis_tready`` register no longer misses; the worst top path now runs from ``s_axis_tvalid``
       through the dispatch round robin (below)
   * - Partition clock leaf window 0.35 to 0.25 ns
     - flop clock spread 0.505 ns in flat timing (limit 0.5 ns)
     - 1,113 leaf buffers; flat timing: 0.383 ns in each partition (slow)
   * - ECO: an SRAM output whose farthest load lies over 150 um from the pin gets a buffer just outside the
       macro (both levels)
     - electrical: ``u_bm.u_mem/A_DOUT[11]`` at 72.97 fF (limit 64 fF) in this pass's first partition, and
       ``u_cand.u_mem/A_DOUT[44]`` at 66.78 fF in the top. Design-rule repair had buffered each net next to its
       loads, 216 um from the pin, and left the wire on the SRAM
     - electrical passes on both levels (32 outputs buffered in each)
   * - ECO design-rule margins 20%, partition hold margin 0.12 ns
     - two SRAM outputs at 65 and 67 fF and hold -0.008 ns in the first pass
     - partition hold +0.086 ns at sign-off
   * - ECO: a level may read the extraction with its capacitance scaled per corner as sign-off scales it (1.12
       slow, 0.88 fast, ``adjust_rc``); the top does, with a 0.10 ns setup margin
     - this pass's second top missed setup by 0.207 ns (``m_axis_tready`` to the ``m_axis_tlast`` register
       through a NOR4 that drove 77 fF) where its ECO had read +0.253 ns on the nominal extraction
     - the top's ECO read +0.086 ns; sign-off below
   * - Partition crossings: two settings bits that synthesis leaves without output net names are named in the
       qualified entry
     - crossings: "2 crossings with no [[crossing]] entry"
     - ``signoff run --only crossings``: 8 of 8

Partition layouts
-----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO settings
     - Sign-off
   * - 2a, from an empty build folder
     - nominal extraction, setup margin 0, hold 0.12 ns, margins 20%
     - run stopped during DRC once 2b was built. Until then bench, equiv, gatesim (22 of 22), ir, lvs, rtl and
       hold passed (the rtl and hold rows of signoff/pending then had nothing under them); crossings failed on
       two settings bits without names in the entry (8 of 8 with the entry change, on the same netlist), and
       electrical at 72.97 fF
   * - 2b, 2a's routed database through the ECO with SRAM output buffers
     - as 2a
     - ``SIGNOFF FAIL``: 26 passed, failed slack (setup -0.007 ns, 2 endpoints), open mutants. Kept
   * - 2c
     - as 2b with setup margin 0.10 ns
     - stopped during its reroute: the repair had read the -0.007 ns path at +0.115 ns and left it alone
   * - 2d, 2b's routed database through the ECO with corner-scaled extraction
     - scaled extraction, setup margin 0.10 ns
     - ``signoff run --only slack,electrical,clocks``: setup -0.074 ns at
       ``u_bm.u_mem/A_DOUT[5]`` to ``u_ro.bm_dout_q`` (4 endpoints), electrical and clocks passed. Not kept:
       the partition's settings stay those of 2b

In 2d the ECO read +0.067 ns before repair, repaired 11 endpoints to its margin and then routed the block
afresh. The SRAM read path that missed afterwards runs from a 6.8 ns clock-to-output through four repair
buffers to a register 200 um away: the register that should sit at the pin edge (design review DR-10) was
placed beside the logic that reads it. Each full reroute moves such paths by tens of picoseconds, so the
ECO does not converge on them; placing the SRAM output registers at the pins is the fix for the next pass.

Partition 2b, sign-off figures (runs/signoff.csv): 46,444 logic cells (synthesis 46,489), 62,739 placed,
988,333 um2 of cells at 57.2% utilization, setup -0.007 ns, hold +0.086 ns, 49.5 mW at the workload
(20.7 mW in the clock), clock skew 0.406 ns as sign-off measures it, IR drop 0.108% (1.29 mV), 2.61 m of wire;
DRC 3 of 3 in 5,346 s, LVS 12 of 12.

Top layouts
-----------

A top built on partition 2a stopped in its ECO stage, because the ECO script was edited while the run read
it. Three tops were then built on partition 2b, each checked with ``signoff run --only
slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - Top
     - ECO settings
     - Result
   * - first
     - nominal extraction, setup margin 0.02 ns (the first pass's settings)
     - setup -0.207 ns, ``m_axis_tready`` to the ``m_axis_tlast`` register; the ECO had read +0.253 ns
   * - second
     - corner-scaled extraction, setup margin 0.05 ns
     - setup -0.005 ns (``s_axis_tvalid`` to ``start_part``), ``u_cand.u_mem/A_DOUT[44]`` at 66.78 fF
   * - third, kept
     - corner-scaled extraction, setup margin 0.10 ns, SRAM output buffers
     - setup -0.049 ns on one endpoint, ``s_axis_tvalid`` to the ``start_part`` register through the window
       start and the dispatch round robin; electrical and clocks pass

The kept top's ECO read +0.086 ns before repair, trimmed two delay buffers below the top's tap and added 144
cells. The round robin takes the window start into its free mask and last-partition inputs, so
``s_axis_tvalid`` reaches ``start_part`` through two 4-way priority searches; choosing between the two results
of the registers is the RTL change for the next pass, as this pass did for the space and free figures.

Sign-off
--------

``signoff run`` (signoff 1.6d, ``-j 8`` and ``-j 10``, ``--record``) ran in full on partition 2b and on the kept
top, in both modes.

- ``demod_part``: ``SIGNOFF FAIL``, 26 passed (lock, design, size, structure, bench, crossings, equiv,
  placement, grid, parasitics, electrical, coverage, antenna, corners, constrained, clocks, sdc, exceptions,
  routing, macros, power, gatesim 22 of 22, ir, lvs, rtl, drc); failed slack (setup -0.007 ns, 2 endpoints, no
  row in signoff/pending then); open mutants (24 of 30, unchanged). 90 minutes.
- ``neiva_demod``: ``SIGNOFF FAIL``, 25 passed (lock, size, structure, crossings, placement, antenna, grid,
  parasitics, electrical, bench, corners, design, clocks, constrained, exceptions, sdc, coverage, gatesim 22 of
  22, macros, power, routing, ir, lvs, drc, goals); failed levels, because the partition's run says FAIL; open
  slack (setup -0.049 ns, one endpoint), equiv and rtl (the two 'tool:' rows) and mutants (25 of 30, one more
  proved equivalent). 63 minutes. Figures in runs/signoff.csv: 3,333 synthesized cells, 128,287 um2 of the
  top's own cells, hold +0.074 ns, 206.7 mW with the partitions' own figures, IR drop 0.0995% (1.19 mV), 0.94 m
  of the top's wire; 189,106 cells over both levels.

A second run on partition 2b, with the setup miss listed in signoff/pending (``-j 6``, into a folder of its own
so that the top's run kept reading the first), ended ``SIGNOFF OPEN demod_part``: 27 passed, open slack and
mutants, in 89 minutes (DRC 5,351 s). The top's run had read the first partition run and failed levels on it.

Own checks
----------

Run on the kept layouts with the commands of ``make own-checks``, called directly because the partition's
ECO stamp no longer matched ``flow/lib/eco.tcl`` (the top's guarded change came after the partition's ECO) and
make would have rebuilt it. The four-state run and the floorplan check had passed on the same synthesized
netlists and placements earlier in the pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``flow/lib/flat_timing.tcl``, both levels' SPEF)
     - slow: tap spread 0.078 ns, insertion 4.294 ns, skew 0.353 ns (top) and 0.383 ns (each partition),
       block skew 0.554 ns, mean latency difference 0.084 ns, window 0.476 ns, hold +0.232 ns, setup
       -0.031 ns (``s_axis_tvalid`` to ``start_part``, the one failing item). Fast and typical pass every
       target (tap spread 47 and 59 ps, mean latency difference 0.072 and 0.087 ns, windows 0.245 and
       0.322 ns). Stream ports from the ``clk`` pin at the slow corner: outputs -2.064 ns (``m_axis_*``) and
       -0.587 ns (``s_axis_tready``), inputs' hold -3.104 ns and -2.871 ns
   * - scan shift (``scripts/scan_shift_sim.py``)
     - passes on both final netlists: 1,684 shift cycles (partition), 6,936 (top, through all four partitions)
   * - TopMetal2 spacing (``scripts/check_tm2_spacing.py``)
     - passes: 4,507 TopMetal2 shapes at the top, none over 5 um wide; none in the partition
   * - four-state run
     - passes: 1,313 samples after reset, no control output unknown
   * - floorplan check
     - passes at the floorplan and after placement on both levels

CI (``.ci/run`` on a clean clone of the code of this pass, empty HOME) passed in 1,894 s on a loaded machine.

Excerpts
--------

::

    PASS  rtl          7 of 7 items passed, 1435 s
            note: not a full proof: 171 of 20582 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 1030 s
    PASS  lvs          12 of 12 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 5346 s
    FAIL  slack        38 of 39 items passed, 319 s
            fail setup/func/slow_1p08V_125C: -0.007359 ns (at least 0), u_search.g_lane[0].ref_sel_q_..._Q/Q to
            u_search.g_lane[4].u_lane.qq_q_..._Q_9/D; 2 of 12454 endpoints miss, by 0.009934 ns in all
    SIGNOFF FAIL demod_part (not signed off): 26 passed; failed: slack; open: mutants; not applicable: frozen,
    rebuilt, levels, goals, faults, record

    OPEN  slack        38 of 39 items passed, 141 s
            fail setup/func/slow_1p08V_125C: -0.049457 ns (at least 0), s_axis_tvalid to
            start_part_sg13g2_dfrbpq_1_Q_1/D; 1 of 2543 endpoints miss, by 0.04946 ns in all
    PASS  gatesim      22 of 22 items passed, 374 s
    PASS  lvs          12 of 12 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 3778 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail demod_part: build/signoff/demod_part/report.json says FAIL
    SIGNOFF FAIL neiva_demod (not signed off): 25 passed; failed: levels; open: mutants, equiv, rtl, slack;
    not applicable: frozen, rebuilt, faults, record

    flat: slow mean latency below the taps: top 2.479 ns, partitions 2.563 ns, difference 0.084 ns
    FAIL: slow flat setup slack -0.031 ns
