Releases 1.2 to 1.4: status copies around resets, the window-time assertion, and corner parasitics
==================================================================================================

Three faults lay in the sources and scripts that releases 1.2, 1.3 and 1.4 are built from: the status copies
that the ring reads during and after a reset could be stale, the partition's window-time assertion stopped the
simulation on a window with a legal input gap, and the flat timing and the partition's Liberty views read nominal
parasitics at every corner. This run mends the sources, lays out all six configurations again from them, and signs
each off again.

Verdict: SIGNOFF PASS at all six configurations in a ``--record`` run and then a ``--release`` run:
``demod_part_eco`` and ``neiva_demod_eco`` (release 1.2), ``demod_part_compact`` and ``neiva_demod_compact``
(release 1.3), ``demod_part_grade125`` and ``neiva_demod_grade125`` (release 1.4). The flat timing of each
release on its corners' parasitics passes 84 of 84 judgements, and every own check passes (the compact top's scan
shift in a run of its own, below). Releases 1.2 to 1.4 are declared on these layouts, the stage inputs of a5e0065.
No fresh-clone build of them was run.

Sources
-------

The release RTL and benches stay as they are; the mends are patches in eco/, applied by ``make eco-src`` to the
copy in build/eco/src from which release 1.2 is built, and which releases 1.3 and 1.4 take as their sources.

- eco/status_copies_rtl.patch: in every node's ``status_transfer`` (the top's and each partition's), the ``clk``
  side (request, holding register and acknowledge synchronizer) is reset by ``ring_rst_n`` through a two-flop
  reset synchronizer on ``clk`` (``u_core_handshake_reset``, bypassed by ``test_mode``) instead of by ``rst_n``.
  During ``rst_n`` the transfers go on and carry the reset values; after ``ring_rst_n`` both sides start cleared,
  so the first copy is taken after the release.
- eco/window_time_rtl.patch: ``window_seq``'s window-time count goes on from its gap-free value (1,025) at the end
  of a load, so the assertion counts only what the 4,096-cycle budget covers. No other assertion counts cycles
  across a window's load.
- eco/status_copies_tb.patch and eco/window_time_tb.patch add ``+test=status_core`` (case A of the fault: reads
  during ``rst_n``), ``status_ring`` (case B: reads after ``ring_rst_n``) and ``window_gap`` (a 1,600-cycle gap
  before beat 1,022), and ``status_gap``, which runs the three in turn. The design files list ``+test=status_gap
  +seed=8``, since the design check allows 12 bench runs.

Each new case fails on the sources before the mends and passes after them, for each of 25 seeds (top bench,
Verilator). Before the mends, ``status_core`` read the values from before the reset during ``rst_n``,
``status_ring`` read a stale ``BURSTS`` count after ``ring_rst_n``, and ``window_gap`` stopped on the window-time
assertion in ``u_part0`` about 4,181 cycles after the first beat. After them, the first refreshed ``BURSTS`` read
after ``ring_rst_n`` had byte 1 on the 6th ``ring_clk`` edge after the release, for every seed. The window time of
the gap-free workload is unchanged: 3,714 cycles at a partition's ports, 3,857 at the top (3,719 and 3,863 in the
grade).

Weaknesses of the new cases, listed and not mended: ``window_gap`` fails before the mend only through the RTL
assertion, which stops Verilator before any ``BENCH FAIL`` line; ``status_ring`` checks only the top's
``BURSTS``, and its 600-ring-cycle hold lets two bursts leave, not three as in the fault's case B.

Corner parasitics
-----------------

flow/lib/corner_spef.tcl writes each level's final extraction three times, ``final.slow.spef``,
``final.typ.spef`` and ``final.fast.spef``, with the capacitance times 1.12, 1.0 and 0.88 as sign-off takes it.
The Liberty views (flow/lib/abstract.tcl, one corner a session), the flat timing (flow/lib/flat_timing.tcl) and
the routed timing reports read the file of their corner. So the top's tap-latency trim, which reads the slow
view's latency, the top's sign-off, which times the partitions by their views, and the flat timing below are all
at sign-off's RC.

On the release 1.2 top's final database, the slow-corner slew report on ``final.slow.spef`` gave the same worst
pins and values as sign-off's electrical check (2.530 ns on the no-sync drop net against sign-off's 2.53 ns;
below).

Release 1.2 laid out from its sources
-------------------------------------

Release 1.2 was an ECO on release 1.1's databases. The status copies mend changes the reset of 90 to 140
``hold_q`` flops at each node, which the functional ECO could not give a reset tree, so release 1.2 is now
synthesized and laid out from its sources with the release's stage rules and settings, in a make of its own
(flow/eco.mk: ``make eco-layouts``, build/eco/LEVEL). The functional ECO's rules (flow/func_eco.mk) and scripts
stay in the tree outside the build and CI; they run at 273ad9d.

The release partition's ``place_density`` went from 0.62 to 0.65 (flow/demod_part/setup.tcl): at 0.62 the global
placer spread the new netlist until the legalized wire length was 3.50e6 um (2.50e6 um for the release 1.1
netlist), and global route overflowed at -4.48 ns. At 0.65 it placed at 2.23e6 um with no overflow and +0.07 ns
after repair at global route.

The stage results, from the logs:

.. list-table::
   :header-rows: 1

   * - Level
     - ECO stage, routed then rerouted (setup / hold, ns)
     - Sizing stage
   * - partition
     - +0.183 / -0.070, then -0.057 / +0.083
     - two rounds; +0.038 / +0.052
   * - top
     - -0.147 / +0.046, then -1.132 / +0.053
     - three rounds (-1.132, -0.004, +0.272 setup); then the drive ECO: +0.241 / +0.067

Drive ECO of the top
~~~~~~~~~~~~~~~~~~~~

The first ``signoff run --record`` on the release 1.2 top failed its electrical check at the slow corner, in both
modes, on 7 pins::

    FAIL  electrical   17 of 19 items passed, 51 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst nosync_drop_sg13g2_nor2_1_Y_A_sg13g2_nand3b_1_A_N_Y_sg13g2_o21ai_1_A2_1/A2 2.53 ns (at most 2.507), ...

The five loads and the output of an ``sg13g2_nand3b_1`` on the no-sync drop logic (0.17 pF of wire; the cell has
no larger drive in the library), and ``u_softq.u_mem/A_DIN[1]`` at 0.608 ns against 0.595 ns, driven by a
drive-1 buffer. The release's sizing stage judges setup and hold only. In the inner make, the top's sizing stage
now ends with flow/eco/drive_eco.tcl in a session of its own (flow/eco/size_drive.sh): it extracts the sized
layout as sign-off scales it, gives each driver of a pin over its limit or within 10% of it a larger drive, or a
buffer beside it for all its loads where the cell has none, routes again and extracts again. The stage printed::

    drive: extraction 1, 7 slew and capacitance violations, worst setup slack 0.272 ns, hold slack 0.066 ns
    drive: nosync_drop_sg13g2_nor2_1_Y_A_sg13g2_nand3b_1_A_N (sg13g2_nand3b_1) has no larger drive; sg13g2_buf_2 drive_buffer_1_1 inserted for its 5 loads
    drive: load_slew3346 sg13g2_buf_1 to sg13g2_buf_2
    drive: repair 1 gave 2 drivers a larger drive, wrote 10_size
    drive: extraction 2, 0 slew and capacitance violations, worst setup slack 0.241 ns, hold slack 0.067 ns
    drive: stage result 10_size

The same script had first stopped on a copy of the sized database with ``drive: no drive of sg13g2_nand3b_1 at
least 2.0 times``, which is why it inserts a buffer there. The report parser (flow/lib/drive_repair.tcl,
``limit_check_pins``) was seen to stop on an unparsed line (``drive: unparsed line in the max_slew report: 'u_y/A
0.595 garbage'``) and on an empty report (``drive: no max_slew report``), and to parse a good one.

.. image:: img/r18_eco_demod_part_final.png
   :width: 600

The release 1.2 partition at final (``make eco-layouts``).

.. image:: img/r18_eco_block.png
   :width: 600

The release 1.2 block with its four partitions in place, from the top's GDS.

Release 1.3 (compact)
---------------------

The compact layouts are built from the mended sources by ``make compact``. The partition's first sign-off run on
them failed its electrical check on four SRAM pins of ``u_bm``: ``A_BM[60]`` to ``A_BM[62]``, driven by a drive-1
wire buffer (``wire22430``) 860 um away at 0.98 ns, and ``A_DIN[57]`` at 0.615 ns, against 0.595 ns. A sizing hook
that ran ``repair_design`` on global-route parasitics each round, as the compact top's does, did not settle: four
sessions found 4, 1, 2 and 2 violations on their extractions, the last two on ``A_DIN[57]`` and ``A_DIN[55]``
(0.615 and 0.597 ns), each driven by an ``sg13g2_and2_1`` about 250 um away, which the global-route estimate
judged within the limit.

flow/compact/demod_part/hooks/size.tcl now reads the extracted slew and capacitance report and gives each driver
of a pin over its limit or within 10% of it a larger drive, as the release 1.2 top's drive ECO does. Its first
round raised ``wire22430`` to ``sg13g2_buf_4`` and three ``sg13g2_and2_1`` (``A_DIN[55]``, ``[57]``, ``[58]``) to
``sg13g2_and2_2``; the second session's extraction had no violation, and the stage ended at +0.179 / +0.081 ns.
The compact top's stages from placement on now list the partition's views among their inputs, as the grade's do,
and the top was built again on the new views; its sizing stage found no violation and kept the ECO stage's result
(+0.198 / +0.072 ns).

Release 1.4 (125 MHz grade)
---------------------------

The grade is built from the mended sources with its patch series (``make grade125``). The partition's ECO stage
trimmed its SRAM clock chains on the routed arrivals::

    eco: SRAM clock chain delaybuf_7_clk to delaybuf_0_clk (8 buffers, 0.102 ns each) for u_bm.u_mem/A_CLK, u_surv.u_mem/A_CLK: +0.130 ns at the latest pin, 3 removed (delaybuf_6_clk, delaybuf_5_clk, delaybuf_4_clk)
    eco: SRAM clock chain delaybuf_43_clk to delaybuf_27_clk (17 buffers, 0.100 ns each) for u_smp_b.u_mem/B_CLK: -0.029 ns at the latest pin, 1 removed (delaybuf_42_clk)
    eco: 4 SRAM clock delay buffers removed

and its sizing stage ended at +0.205 / +0.101 ns. The top's placement then stopped on its padding check
(DPL-0033): the setup repair had upsized ``u_axis_out.soft_dout_q_..._Q_17``, an SRAM output register fixed at
its pin by the floorplan, to ``sg13g2_sdfrbpq_2``, which grew to 0.48 um from its fixed neighbour ``Q_18``. A debug
copy of the stage printed both cells' boxes before the check. flow/grade125/neiva_demod/hooks/place.tcl frees the
fixed cells of any pair closer than the padding for one legalization and fixes them again, as the grade
partition's global-route hook does; it freed those two and the top placed. Its sizing rounds found 8, 1 and 0
slew and capacitance violations and ended at +0.361 / +0.062 ns.

.. image:: img/r18_grade_block.png
   :width: 600

The grade block, from the top's GDS.

Flat timing on corner parasitics
--------------------------------

The own checks of each release (``make eco-own-checks``, ``make compact-own-checks``, ``make
grade125-own-checks``) run the flat timing of both levels in all four partition contexts, at each corner on that
corner's parasitics of each level:

.. list-table:: Flat timing of both levels, on each corner's parasitics (ns; both modes, 84 judgements each)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (compact)
     - Release 1.4 (grade)
   * - judgements passed
     - 84 of 84
     - 84 of 84
     - 84 of 84
   * - setup / hold, slow
     - +0.089 / +0.288
     - +0.169 / +0.266
     - +0.340 / +0.278
   * - setup / hold, fast
     - +2.703 / +0.052
     - +2.723 / +0.072
     - +2.552 / +0.062
   * - tap spread, slow / typ / fast
     - 0.071 / 0.048 / 0.034
     - 0.069 / 0.043 / 0.029
     - 0.074 / 0.050 / 0.036
   * - insertion delay, slow / fast
     - 4.407 / 1.943
     - 4.087 / 1.822
     - 4.342 / 1.927
   * - skew in ``u_part0`` / the top / the block, slow
     - 0.394 / 0.338 / 0.524
     - 0.381 / 0.328 / 0.386
     - 0.396 / 0.327 / 0.465
   * - mean latency difference of the levels, slow / typ / fast
     - 0.027 / 0.041 / 0.032
     - 0.027 / 0.011 / 0.016
     - 0.038 / 0.046 / 0.034
   * - latency window, slow / typ / fast
     - 0.453 / 0.291 / 0.209
     - 0.437 / 0.240 / 0.172
     - 0.396 / 0.260 / 0.198
   * - top registers from the ``clk`` pin, slow / typ / fast
     - 3.890 / 2.464 / 1.697
     - 3.711 / 2.356 / 1.620
     - 3.840 / 2.429 / 1.669
   * - least stream port margin
     - +0.158 (``s_axis_*`` input hold, fast)
     - +0.133 (``s_axis_*`` input hold, fast)
     - +0.102 (``s_axis_*`` input hold, fast)

The earlier layouts' fast-corner flat hold margins, 0.040 to 0.079 ns, were read on nominal parasitics. On the
new layouts and the fast corner's parasitics they are +0.052, +0.072 and +0.062 ns, the same in mode shift except
the compact layouts' (+0.073 ns).

``make flat-timing-fails`` (typical corner with a 0.001 ns tap spread limit and a 1.0 ns port slack floor) was
seen to fail on the release 1.2 layouts with the two expected ``FAIL`` lines. The integration tables
(doc/integration_timing.inc, doc/integration_timing_compact.inc, doc/integration_timing_grade125.inc) and the
partition port slack tables (doc/budgets_slack.inc, doc/budgets_slack_grade125.inc) were written again from these
runs by ``make eco-integration-timing``, ``make compact-integration-timing`` and ``make
grade125-integration-timing``.

Other own checks
----------------

Each release's own checks ran on its new layouts:

- ``make eco-own-checks``: exit 0. Scan shift on both final netlists (every chain with 0 mismatches; 1,688 and
  6,954 shift cycles), four-state run (0 unknown of 1,313 samples), flat timing 84 of 84, TopMetal2 spacing (4,518
  shapes at the top), floorplan and scan targets at 3_floorplan and 5_place of both levels, the 10 lane registers
  kept, hold and delay cells 1.78% (partition) and 1.52% (top).
- ``make grade125-own-checks``: exit 0. The same checks (hold and delay cells 1.95% and 1.09%, 4,598 TopMetal2
  shapes), the static strap check in both modes (8 ``part_id`` pins tied, no timed path through them), the SRAM
  clock check (every SRAM port clocked 0.104 to 0.225 ns ahead of its earliest output register in the partition,
  1.043 and 1.156 ns at the top) and the grade's RTL proofs (``viterbi_acs``, ``phase_loop`` and the stream input
  equal to release 1.2's).
- ``make compact-own-checks``: every check passed (hold and delay cells 1.90% and 1.29%, 3,962 TopMetal2 shapes,
  flat timing 84 of 84) except the top's scan shift, whose Verilator build stopped twice under load: first on a
  header that the compiler read cut short (``unterminated #ifndef`` in ``Vdemod_part___024root.h``, complete when
  read afterwards), then, in a run of ``scan-sim`` alone, on an undefined symbol at the link
  (``Vdemod_part___024root___ctor_var_reset_3``), though the script builds in an emptied folder. A third run of
  ``scan-sim`` alone passed: every chain with 0 mismatches, 6,954 shift cycles. The cause of the two build stops
  was not found.

``make eco-own-checks-fail`` (new: ``own-checks-fail`` in release 1.2's inner make) exited 0: each own check
refused its bad input on the release 1.2 layouts (scan shift, four-state run, flat timing, TopMetal2 spacing,
floorplan, lane registers, RTL equivalence, hold cells, block picture, flat excerpt). Its lane-register case first
stopped there, since it wrote its copy of the RTL under the sources' own paths, which in the inner make lie in
build/eco/src; it now writes the copy by file name, and synthesis without the keep attribute gave 6 lane registers
against 10, as the case expects.

``make grade125-footprint`` passed on both levels against the new release 1.2 DEFs (the top: die 3,830.400 x
3,065.580 um and 190 signal pins equal). ``make grade125-sram-clock-fails`` needed a new expectation: on the new
release 1.2 partition only ``u_surv`` is clocked after its earliest output register (+0.129 ns; ``u_bm`` -0.009 ns,
where the earlier release 1.2 layouts had both late), and the check fails on that one port as the target now
expects. Release 1.2 has no SRAM clock target; its SRAM reads are judged by sign-off's slack.

Sign-off
--------

.. list-table:: Sign-off runs (``-j 3`` to ``-j 6``, beside other runs)
   :header-rows: 1

   * - Configuration
     - ``--record``
     - ``--release``
     - setup / hold (ns)
     - power, IR drop
     - coverage; mutants
   * - ``demod_part_eco``
     - PASS, 29 passed, DRC 3 of 3 with the extra rules
     - PASS, 30 passed, record 16 of 16
     - +0.038 / +0.052
     - 56.3 mW, 0.105%
     - 99.6% / 99.0%; 26 of 30, 19 of 20
   * - ``neiva_demod_eco``
     - PASS, 30 passed, levels and goals 3 of 3 among them
     - PASS, 31 passed, record 19 of 19
     - +0.304 / +0.067
     - 234.2 mW, 0.106%
     - 99.6% / 99.4%; 28 of 30, 15 of 20
   * - ``demod_part_compact``
     - PASS, 29 passed, DRC 3 of 3 with the extra rules
     - PASS, 30 passed, record 16 of 16
     - +0.179 / +0.081
     - 55.0 mW, 0.099%
     - 99.6% / 99.0%; 26 of 30, 19 of 20
   * - ``neiva_demod_compact``
     - PASS, 30 passed, levels and goals 3 of 3 among them
     - PASS, 31 passed, record 19 of 19
     - +0.169 / +0.072
     - 228.8 mW, 0.103%
     - 99.6% / 99.4%; 28 of 30, 15 of 20
   * - ``demod_part_grade125``
     - PASS, 29 passed, DRC 3 of 3 with the extra rules
     - PASS, 30 passed, record 16 of 16
     - +0.205 / +0.101
     - 64.8 mW, 0.093%
     - 99.6% / 99.0%; 26 of 30, 19 of 20
   * - ``neiva_demod_grade125``
     - PASS, 30 passed, levels and goals 3 of 3 among them
     - PASS, 31 passed, record 19 of 19
     - +0.361 / +0.062
     - 270.7 mW, 0.091%
     - 99.7% / 99.4%; 27 of 30, 15 of 20

The first ``--record`` run of ``neiva_demod_eco`` failed electrical (above, Drive ECO of the top) and was stopped;
its figures were written again by the second. The record runs wrote runs/signoff.csv, and each release run
compared its figures with it. The bench window is 3,714 cycles at the partitions (3,719 in the grade) and 3,857 at
the release and compact tops (3,863 in the grade), 1,024 cycles a window (112,305 bursts/s at 115 MHz, 122,070 at
125 MHz).

What was not run
----------------

- No fresh-clone ``make signoff``, ``make signoff-compact`` or ``make signoff-grade125`` of these layouts, and so no
  comparison of rebuilt layouts with the signed-off ones.
- ``make compact-groute-trial`` and ``make grade125-trial`` on the new netlists.
- Nothing else of the release flows. ``make release-stage-inputs`` (release 1.2 and compact) at 90591f5, and
  ``scripts/release_stage_inputs.sh`` run by hand with the grade's inner make at 78e22b7, each printed ``PASS:
  release stage inputs: 26 stamps unchanged``, so the commits after a5e0065 changed no stage input of the six
  layouts.
- The kit's stricter antenna deck on the tops' GDS.

What is open
------------

- A status copy taken in the ``clk`` cycle in which ``rst_n`` asserts can hold some bits from before the reset,
  since the counters clear asynchronously; the next copy, at most 16 ring cycles later, replaces it
  (doc/interface.rst, Resets). No bench case reads that copy.
- The weaknesses of the new bench cases (Sources, above).
- The compact top's scan shift build stopped twice under load; the cause was not found.
- The release 1.2 top's ECO stage read -1.132 ns of setup after its reroute, from -0.147 ns as routed, and its
  sizing rounds took it back to +0.272 ns. The swing was not traced.
