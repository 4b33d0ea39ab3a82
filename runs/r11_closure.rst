Closure pass: lane registers, SRAM output registers, round robin, scan order, ECO extraction
============================================================================================

The second pass (runs/r10_second_pass.rst) left both levels a few tens of picoseconds short of setup, the top's
equivalence and RTL comparison open on rewired partition scan pins, and the mutant scores under 85%. This pass
fixed each miss at its cause and ran ``make signoff`` once from a fresh clone with an empty build folder.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Shown by
   * - ``sync_search.sv``: ``ref_sel_q`` carries a keep attribute, and synthesis keeps every register whose output
       the RTL marks so (``setattr -set keep`` on the cell after ``proc``)
     - partition setup -0.007 ns from ``u_search.g_lane[0].ref_sel_q`` into lane 4: lanes 0 and 4 compute the
       same select, and ``opt_merge`` left one register for both (6 ``ref_sel_q`` flops for 5 lanes)
     - ``make check-kept-registers``: 10 flops; ``make check-kept-registers-fails``: 6 flops from the same RTL
       without the attribute. ``make equiv-rtl``: equal to the frozen module (6,828 equivalence cells proved)
   * - ``dispatch.sv``: the round robin runs on the registers for both cases, and the window start selects
       between the two results
     - top setup -0.049 ns, ``s_axis_tvalid`` through the window start and two 4-way searches to ``start_part``
     - ``make equiv-rtl``: equal to the frozen module (105 equivalence cells); ``make equiv-rtl-fails``: a copy
       that masks the wrong partition fails (3 unproven)
   * - Floorplan: every register whose D takes an SRAM output is fixed in the nearest free row outside the
       keep-out beside its pin, two sites apart, before global placement
     - partition layout 2d: ``u_bm.u_mem/A_DOUT[5]`` to ``u_ro.bm_dout_q``, -0.074 ns, with the register 200 um
       from the pin
     - partition: 96, 32, 32 and 16 registers at ``u_bm``, ``u_smp_a``, ``u_smp_b`` and ``u_surv``, the
       farthest 28.7 um from its pin; top: 48 at ``u_cand`` and 32 at ``u_softq``. Picture:
       runs/img/demod_part_sram_registers.png
   * - Top scan chains run from ``scan_in[i]`` through ``u_part0`` to ``u_part3`` as the RTL links them, then
       through the top's own segment to ``scan_out[i]``
     - equiv and rtl of the top compared the partitions' ``scan_in`` pins, which stitching rewired
     - ``make scan-sim`` checks the order of every chain; equiv and rtl pass at the top (below)
   * - ECO: extraction scaled per corner as sign-off scales it at both levels, setup margin 0.17 ns, chained
       rebuffer cells removed before the repair, and a sizing-only round after the reroute when the extracted
       slack is negative
     - the second pass's ECO read +0.115 ns where sign-off measured -0.007 ns, and a chain of 13 rebuffer cells
       stood on a lane product at global route (-0.328 ns)
     - below
   * - Stage ``10_size``: sizing rounds with a 0.15 ns margin until the extracted slack holds, up to three
     - the ECO's check after its reroute (see below)
     - on this pass's partition one extraction, +0.213 ns setup and +0.103 ns hold, and no change
   * - Flat timing: stream ports judged from the mean clock arrival at the top's own registers, both modes, the
       ports from the ``clk`` pin for information only; port-group slack in each of the four partition
       contexts
     - design review R2-1 and C-3
     - ``make flat-timing`` (below)
   * - Own checks: hold and delay cells on each level's final layout (``make check-hold-buffers``), lane
       registers, RTL equivalence with the frozen modules
     - closure review
     - each with its failing case in ``make own-checks-fail``
   * - Bench: the mixed run ends with six windows in capture mode (``test_mode`` 1, ``scan_en`` 0)
     - top mutants 25 of 30
     - top mutants 27 of 30

The ECO's check after its reroute
---------------------------------

On the partition the ECO read +0.043 ns setup and -0.051 ns hold on its first extraction, removed 110 chained
rebuffer cells, added 262 cells and routed the block afresh. Its second extraction then read -0.551 ns on a lane
product, its sizing round resized 19 cells to +0.001 ns, and its third extraction read -0.122 ns. A fresh
session on the same database (stage ``10_size``) read +0.213 ns setup and +0.103 ns hold. The parasitic files
show the cause:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Nominal (pF)
     - Slow file (pF)
     - Fast file (pF)
   * - ECO, first (before repair)
     - 434.1
     - 486.2 (1.12)
     - 382.0 (0.88)
   * - ECO, after the first reroute
     - 434.6
     - 553.1 (1.27)
     - 434.6 (1.00)
   * - ECO, after its sizing round
     - 435.4
     - 554.1 (1.27)
     - 435.4 (1.00)
   * - ``10_size``, fresh session
     - 435.4
     - 487.6 (1.12)
     - 383.1 (0.88)

``adjust_rc`` scales from the factor of its last call, and a new extraction keeps that factor. After the fast
corner's 0.88, the next extraction's slow copy took 1.12 / 0.88 = 1.27 times the capacitance and its fast copy
1.0. The ECO's second and third readings were therefore too pessimistic at the slow corner, and its sizing round
resized 19 cells that did not need it. ``extract_corners`` now sets the factor back to 1 after the scaled copies
are read.

Extraction also drops the router's patches from the wires (sign-off's routing check says so). The ECO saved its
database after that extraction, and sign-off of that layout found 8,800 Metal2, 715 Metal3 and 278 Metal4
minimum-area errors in the router's check and 48,376 M2.d, 4,705 M3.d and 1,580 M4.d errors in DRC, with three
spacing errors beside them. The ECO and the sizing stage now write each routed database before they extract it,
and the sizing rounds moved from the ECO to stage ``10_size``, which runs in a session of its own. Its first
version stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` at the first cell swap, because the router
of a session that reads a routed database has no grid until it has run once; a global route now comes first.

ECO and sizing against sign-off
-------------------------------

Each figure is the worst slack at the slow corner (setup) and the fast corner (hold) with the extraction scaled
per corner as sign-off scales it. The repair of the ECO works to a 0.17 ns setup margin on the nets it reads from
the extraction; the nets it changes carry no wires until the reroute.

.. list-table::
   :header-rows: 1

   * - Step
     - ``demod_part``
     - ``neiva_demod``
   * - ECO, routed layout before repair
     - +0.043 / -0.051 ns
     - -0.084 / +0.066 ns
   * - ECO repair
     - 110 chained rebuffer cells removed, 262 cells added
     - two delay buffers trimmed below the top's tap, 106 cells added
   * - ECO, after the full reroute
     - -0.130 / +0.107 ns
     - -0.270 / +0.053 ns
   * - ``10_size`` round 1 (0.15 ns margin, sizing only)
     - 4 cells upsized, read +0.133 ns after them
     - 17 cells upsized, read +0.196 ns after them
   * - ``10_size`` round 2, after its reroute
     - +0.057 / +0.107 ns
     - +0.155 / +0.091 ns
   * - sign-off
     - +0.057 / +0.107 ns
     - passes, 39 of 39 items

The full reroute costs 0.17 to 0.44 ns against what the repair read, more than any margin the repair can keep
without overbuilding. Sizing in place after the reroute changes no net, and its own reroute moved the slack by 0.076 ns
(partition) and 0.041 ns (top).

Clean run
---------

``make signoff`` ran from a fresh clone of commit 9b95e5f with an empty build folder (started 13:54). It built
the partition from RTL to its views, the top on it, and ran the project's own checks, all of which passed (flat
timing 84 of 84 judgements over three corners and both modes, scan shift with the new chain order, four-state,
TopMetal2 spacing, floorplan, lane registers, hold cells 1.89% and 1.46%). The partition's sign-off run passed
26 checks, among them slack (39 of 39), gatesim (22 of 22), rtl (7 of 7), lvs, ir and bench, and failed
crossings (the two unnamed settings bits had new names) and routing (the minimum-area errors above); DRC was
still running when the run was stopped at 16:28 with 54,661 minimum-area and 3 spacing errors found, so that the
machine could build the corrected layouts. The top's sign-off run of that clone did not start. The partition
layout of the clean run is the same as the one first built in the working folder, stage by stage.

The corrected layouts were built in the working folder from the clean run's routed partition (stage 8) with the
ECO and sizing scripts of this record. To save half an hour, the top was built from its link stage on a copy of
the partition's views written before the partition's sizing stage: the abstract is the same file, and the
partition latency that the top's tree is trimmed to was 2.5840 ns there against 2.5841 ns in the final views.
Sign-off and flat timing of the top read the final partition views and layout. Sign-off of both
started from those files (below). ``make signoff`` has therefore still not given a sign-off verdict in one go;
the stages that changed since the clean run are the ECO, the new sizing stage and the crossing entries.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_part``
     - ``neiva_demod``
   * - die
     - 1,885.44 x 1,387.26 um (2,615,577 um2)
     - 3,829 x 3,066 um
   * - SRAM output registers fixed at the pins
     - 176, the farthest 28.7 um from its pin
     - 80
   * - global route overflow
     - 0
     - 0
   * - worst SRAM read path (slow, scaled extraction)
     - +0.955 ns (``u_smp_a``), was -0.074 ns in layout 2d
     - +3.243 ns (``u_cand``)
   * - ``u_cand`` output register to ``m_axis_tuser`` (slow)
     - n/a
     - +1.498 ns, so no separate output register is needed
   * - flat timing, slow / typical / fast
     - setup +0.410 / +1.792 / +2.612 ns, hold +0.243 / +0.159 / +0.089 ns
     - same run

Flat timing of the closure layouts (``make flat-timing``, all four partition contexts, both modes): tap spread 76,
57 and 45 ps; insertion delay 4.241, 2.757 and 1.952 ns; skew 0.385 ns in each partition, 0.323 ns in the top
and 0.520 ns across the block (slow); mean latency difference 0.039 ns; latency window 0.444 ns; the top's
registers 3.726 ns from the ``clk`` pin at the slow corner. Every judgement passes in both modes. The excerpt is
runs/r11_flat_excerpt.rst.

Sign-off
--------

``signoff run --record`` (signoff 1.6d, ``-j 8`` on the partition, ``-j 6`` on the top) ran in full on both
closure layouts, both modes, started together at 16:49.

- ``demod_part``: ``SIGNOFF OPEN``, 28 passed, open mutants (24 of 30, listed). Setup +0.057 ns (slow), hold
  +0.107 ns (fast), the 10_size stage's reading to the picosecond; DRC 3 of 3 in 4,823 s, LVS 12 of 12, routing
  6 of 6, crossings 8 of 8, rtl 7 of 7, gatesim 22 of 22, IR drop 0.099% (1.18 mV), 50.0 mW, 46,403 logic cells
  (46,448 synthesised), 61,697 placed, 980,547 um2 of cells at 56.9%, die 2,615,595 um2 (goal 2,640,000).
- ``neiva_demod``: every check that had finished when this record was written passed, among them equiv and rtl
  (6 of 6 each), crossings 9 of 9, slack 39 of 39, electrical, routing, ir, gatesim 22 of 22, mutants (27 of
  30) and bench; DRC and LVS were still running. Its levels check ran while the partition's run had no report, and
  ``signoff run --only levels`` afterwards reads OPEN, since the partition's open item is listed.
- The top's DRC and LVS were run again on the same layouts with ``signoff run --only drc,lvs -j 6`` (own output
  folder), started at 19:20 on the next day: LVS 12 of 12 items passed in 2,358 s and DRC 3 of 3 in 3,988 s
  (verdict PARTIAL, as for every ``--only`` run). With these, every check of the top has passed on the closure
  layouts except levels, which stays open on the partition's mutant score.

Not done: ``signoff run --release`` on the closure layouts, and a verdict of ``make signoff`` in one go.
