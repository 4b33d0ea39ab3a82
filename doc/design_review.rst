Design review
=============

The plan was reviewed against the requirements before design work. Each finding was shown with a failing case,
and the plan was fixed. A second reading of the plan gave five more cases (R2-1 to R2-5), and a reading of the
closure decisions after the second pass three more (C-1 to C-3). A reading of the release 1.2 plan for the
settings reload fix (B-1, found by the release 1.1 partition bench) gave six more (E-1 to E-6), whose status is
that of the ECO layouts, signed off as release 1.2 (runs/r14_settings_eco.rst). A reading of the plan for the compact
derivative of release 1.3 gave four more (D-1 to D-4), whose status is that of the compact layouts
(runs/r15_compact.rst). A reading of the plan for the 125 MHz speed grade of release 1.4 gave five more (G-1 to
G-5), whose status is that of the grade's runs (runs/r16_grade125.rst, runs/r17_sram_clock.rst). Bench runs
are named by their ``+test`` argument.
The status column gives the state after the release 1.1 sign-off (runs/r13_release_1_1.rst), on the layouts of
the release run (runs/r12_release.rst), with the top's bench at 15 of 15 items passed and the partition's own
bench (tb/demod_part_tb.sv) at 14 of 14. Releases 1.2 to 1.4 were later laid out again from sources with the
status copies and the window-time assertion mended and timed on each corner's parasitics
(runs/r18_status_copies.rst); the E, D and G rows give the status measured on their earlier layouts, and the new
layouts' figures are in that record and in doc/releases.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Nothing recorded a burst's partition, length or sync flag. After ``burst_bits`` went from 256 to 416 with a
       burst in the soft FIFO, TLAST came 40 words late and every later burst had the wrong descriptor, and a
       no-sync window let a later window overtake.
     - high
     - An 8-entry record FIFO holds partition, sync flag and word count for each window in flight. ``axis_out``
       frames from it, and a partition takes ``burst_bits`` at window start.
     - ``+test=settings``, ``+test=nosync``, ``+test=backpressure``
     - passes in the bench
   * - DR-2
     - At +4.5 kHz a symbol turns 168.75 degrees, and at 6 dB SNR about 2% of band-edge bursts read near -4.8 kHz.
       An inverted NRZI start level gives a 4.8 kHz error at any Doppler.
     - high
     - A second pass at the found timing with a two-sample lag, against both polarities, picks polarity and alias
       (unambiguous to +-9.6 kHz). The search itself must also cover both polarities, because against the
       nominal pattern alone an inverted burst reached only about 1/64 of its peak magnitude.
     - ``+test=doppler``
     - passes in the bench
   * - DR-3
     - Windows k and k + 4 start at least 4,096 cycles apart whatever the partitions do, so the first throughput
       figure had no margin and one idle input cycle a window failed it.
     - medium
     - ``window_cycles`` is measured from a window's first accepted beat to its burst's TLAST, and
       ``window_interval_cycles`` gives the block rate. ``axis_in`` accepts back-to-back windows.
     - ``+test=workload``, RTL assertion on idle input cycles
     - passes: ``window_cycles`` 3,857, ``window_interval_cycles`` 1,024
   * - DR-4
     - Hypotheses 0 to 3 read samples -4 to -1, which the 9-bit address wrapped to word 511 of the previous window
       (or X after reset).
     - medium
     - Samples before the window read as zero, in the model and the RTL.
     - ``+test=span``, four-state run
     - ``+test=span`` passes; the four-state run (``make four-state``) passes
   * - DR-5
     - After a core reset alone the ``clk`` copies were at their defaults while the ring kept the written values,
       and windows went to a disabled partition. A reset on the capture edge could load a mix of old and new bits.
     - high
     - Holding registers are cleared only by their own domain's reset, every node reloads its settings after
       either reset, and TREADY stays low until the reload is acknowledged.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both`` in both benches, and
       ``+test=reset_release`` in the partition's
     - passes in both benches
   * - DR-6
     - A confident 0 with reliability 200 was sent as +200 and read as -56.
     - medium
     - The soft-bit magnitude saturates at 127 and -128 is never sent.
     - ``+test=saturate``
     - passes in the bench
   * - DR-7
     - With every partition busy, the registered TREADY still took the beat after TLAST, and it waited over 1,000
       cycles in the top.
     - medium
     - TREADY is computed one cycle ahead, so a first beat is taken only when it can go to a partition at once.
     - ``+test=backpressure``, RTL assertions on the chain
     - passes in the bench
   * - DR-8
     - With 0.15 ns tap spread and 0.25 ns of half skew in each level, only 0.15 ns was left for the difference of
       the levels' mean latencies, which nothing set or measured.
     - medium
     - The top's tree is built to the partition's clock-pin-to-register latency, the 0.8 ns is shared as 0.15 +
       0.15 + 0.5, and hold between the levels includes the latency difference.
     - flat timing script (``make flat-timing``)
     - measured on the release layouts: the top's flops 2.486 ns below their tap and the partitions' 2.526 ns, a
       difference of 0.040 ns (slow), 0.061 ns (typical), 0.056 ns (fast); the delay chain below the top's tap is
       trimmed against the partition views' latency in the ECO stage (runs/r12_release.rst)
   * - DR-9
     - About 72 general 8x8 multipliers and 2,500 scan flops could put the partition at 25,000 to 30,000 cells and
       1.78 mm2.
     - medium
     - One multiplier bank serves the differential products and the de-rotation, the specification carries a
       per-unit estimate, and LANES is set from the first synthesis.
     - first synthesis
     - measured: 54,056 cells at LANES 8, LANES set to 5 (46,532 cells), see runs/r01_first_synthesis.rst
   * - DR-10
     - The 2P 512x32 takes up to 6.86 ns from clock to DOUT at the slow corner, and input hold is about 1 ns there.
     - medium
     - Every DOUT goes straight into a register at the pin edge, and hold is repaired at both corners.
     - placement
     - every register that takes an SRAM output is fixed beside its pin by the floorplan script (the farthest
       28.7 um away in the partition) and the SRAM read paths have 0.955 to 1.134 ns of setup slack in the closure
       partition and 3.243 ns or more in the top, against -0.074 ns in one ECO variant of the second pass; hold and
       the 64 fF output limit hold at sign-off (runs/r11_closure.rst)
   * - R2-1
     - The stream output budget of 4.3 ns leaves 4.40 ns from the ``clk`` pin, which an insertion delay near the
       5.1 ns limit uses up before any data path.
     - high
     - Port budgets count from the mean clock arrival at the top's own registers, as sign-off measures them, and
       the integration notes publish that latency with the neighbours' tolerance (C-3). The flat timing script
       judges the ports from that reference and reports them from the ``clk`` pin for information.
     - flat timing script (``make flat-timing``)
     - measured on the release layouts: insertion delay 4.223 ns (slow), within the 5.1 ns limit; every stream
       port meets its budget from the mean arrival at the top's registers. From the ``clk`` pin, for information,
       the outputs would miss setup by 2.305 ns (``m_axis_*``) and 1.358 ns (``s_axis_tready``) at the slow corner
       (runs/r12_release.rst)
   * - R2-2
     - With the output stalled and short bursts or no-sync windows, more than 8 windows could be in flight while
       the queue still had room, and the record FIFO overflowed.
     - high
     - A free record entry is a condition for accepting a window's first beat.
     - ``+test=backpressure`` (long stall with no-sync windows and with ``burst_bits`` = 64)
     - passes in the bench
   * - R2-3
     - Soft bits followed the NRZI levels, so the decoder received line levels in place of data.
     - high
     - Soft bits are NRZI-decoded, with the flag's last symbol as the first reference and the smaller of the two
       symbols' reliabilities as magnitude, in the model and the RTL.
     - ``+test=saturate``, ``+test=workload``
     - passes in the bench
   * - R2-4
     - The top could not tell when a partition's settings had been reloaded after a reset, so it could send a
       window to a partition still on its defaults.
     - medium
     - Each partition has a registered ``settings_valid`` port, and TREADY stays low for a first beat until the
       top and all four partitions are valid.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``, ``+test=settings``; at a partition's
       ports, the same runs of the partition's bench
     - passes in both benches
   * - R2-5
     - Equal mean latencies in the two levels still allow one register early in one level and another late in the
       other, beyond 0.8 ns.
     - medium
     - Every register of both levels lies within one 0.65 ns window of latency from its tap at each corner,
       leaving 0.15 ns for the tap spread.
     - flat timing script (``make flat-timing``)
     - measured on the release layouts: 0.470 ns window (slow), 0.305 ns (typical), 0.225 ns (fast), with tap
       spreads of 67, 46 and 35 ps (runs/r12_release.rst)
   * - C-1
     - Lanes 0 and 4 of the timing search compute the same reference select, and Yosys ``opt_merge`` merged their
       ``ref_sel_q`` registers (6 flops for 5 lanes), so one register drove the sample multiplexers of two lanes
       (-0.007 ns at sign-off of the second pass).
     - high
     - ``ref_sel_q`` carries a keep attribute, and synthesis keeps every register whose output the RTL marks so.
       The change was proved equal to the frozen module.
     - ``make check-kept-registers`` (10 flops) and its failing case (6 flops without the attribute),
       ``make equiv-rtl``
     - measured: 10 ``ref_sel_q`` flops in the closure netlist against 6 before; setup holds at sign-off of the
       closure partition (runs/r11_closure.rst) and of the release run's, the same layout (runs/r12_release.rst)
   * - C-2
     - The ECO rerouted the whole block after its repair and its slack moved by 0.15 to 0.17 ns at sign-off. The
       incremental global route of this OpenROAD leaves diagonal guides on a routed database (DRT-1010).
     - high
     - The ECO times the extraction scaled as sign-off scales it, with a 0.17 ns setup margin, and keeps the full
       reroute. A sizing stage (``10_size``) extracts the rerouted layout again and resizes failing paths, rerouting
       after each round. Each routed layout is written before it is extracted, since extraction drops the router's
       patches, and ``adjust_rc`` is set back to 1 after each scaled extraction.
     - ECO and ``10_size`` logs against sign-off (runs/r11_closure.rst, runs/r12_release.rst)
     - measured (runs/r11_closure.rst): the full reroute moved the slack by 0.17 ns (partition) and 0.44 ns (top)
       against the repair's reading; two sizing rounds brought the partition to +0.057 ns and the top to +0.155 ns,
       and sign-off measured the partition at +0.057 ns setup and +0.107 ns hold, and passed the top's slack. In
       the release run (runs/r12_release.rst) the reroute moved the top by 0.40 ns, two sizing rounds read
       +0.190 ns, and sign-off measured +0.203 ns setup and +0.066 ns hold
   * - C-3
     - The integration notes gave the 4.3 ns insertion delay to the latest flop as the clock latency, while the
       port budgets count from the mean arrival at the top's own registers, about 0.5 ns earlier.
     - medium
     - The integration notes publish the mean arrival at the top's own registers from the ``clk`` pin at each
       corner, with the neighbours' tolerance, and the flat timing script judges the ports from that reference.
     - ``make flat-timing``, doc/integration.rst
     - measured on the release layouts: 3.717, 2.401 and 1.687 ns at the slow, typical and fast corners, published
       with the tolerances in doc/integration.rst; every stream port meets its budget from that reference (the
       least margin is +0.142 ns, ``s_axis_*`` input hold at the fast corner; runs/r12_release.rst)
   * - B-1
     - Found by the partition bench of release 1.1 (runs/r13_release_1_1.rst). With ``rst_n`` alone, the ring side
       saw ``loaded`` fall and started the reload with the master copy of that moment. A write that landed while
       the request waited for the core was not carried: ``settings_valid`` rose with the old value, and the write
       followed in a second transfer.
     - high
     - Release 1.2 patch (eco/settings_reload_rtl.patch): either reset clears the handshake on both sides, and
       each side leaves that reset through a reset synchronizer of its own clock, so the reload starts after both
       releases and carries every write taken before them.
     - proof ``make proof-settings``, ``+test=reset_release`` and ``+test=reset_core`` of the partition bench
       (writes in each phase of the reload), ``+test=reset_core`` of the top bench
     - proof holds on the patched module and fails on 1.1; the bench cases fail on 1.1 and pass patched
       (runs/r14_settings_eco.rst)
   * - E-1
     - No routing method kept the other nets' wires: incremental global route gave DRT-1010 on a routed database,
       and the detailed router moves neighbours and clock trunks. A full reroute had moved paths by 0.17 to
       0.44 ns in closure.
     - high
     - Only the changed nets are routed, in a scratch session from the DEF in which every other net is held as
       special wiring, and their wiring is spliced into the patched DEF. A held net that the router must cross is
       released into the next round.
     - no-op ECO ``make eco-noop-demod_part`` and its failing cases ``make eco-noop-demod_part-fails``, the
       ECO's frozen and slack figures
     - no-op: 51 nets rerouted, no other net changed, slack within 0.14 ps; partition ECO: 28 nets rerouted,
       setup 0.0567 to 0.0561 ns (runs/r14_settings_eco.rst)
   * - E-2
     - With both resets low and ``ring_rst_n`` released first, the reload of the defaults waited for the core, a
       write of ``BURST_BITS`` = 100 landed, and ``settings_valid`` rose with 256. Clearing ``ring_loaded`` on a
       core reset alone fails the same way.
     - high
     - As B-1: the ring side's handshake stays in reset until ``rst_n`` is released too, so no transfer can start
       before the release.
     - ``+test=reset_both`` of the partition bench (a write on ring edges 3 to 8 after the ring release), the
       proof's counterexample on 1.1 (tests/cases/settings_proof/release_1_1_cex.txt) is this case
     - fails on 1.1, passes patched
   * - E-3
     - A rule that sets ``ring_loaded`` only at a completion with no write pending lets back-to-back broadcast
       frames hold ``settings_valid`` low.
     - medium
     - The reload is one transfer, and ``ring_loaded`` is set by its completion whatever writes follow.
     - proof (at most one transfer before ``ring_loaded`` rises), ``+test=reset_release`` of the partition bench
       (broadcast frames back to back through a reload), the bench's 16-ring-cycle check
     - holds; the bench check fails on a copy with the no-write-pending rule
   * - E-4
     - A write during ``rst_n`` followed by a ``ring_rst_n`` pulse while ``rst_n`` stays low returns the master
       copy to the defaults, which the wording "every write before the release" contradicted.
     - medium
     - The interface notes state that the copy equals the master copy when ``settings_valid`` rises, which holds
       every write after the last ``ring_rst_n`` release.
     - ``+test=reset_both`` of the partition bench, the proof's first property
     - passes
   * - E-5
     - The frozen table could not pass as described: swept gates show as removed cells and a new scan flop in the
       clock tree.
     - medium
     - The ECO configurations keep pins, outline and placement with a start at the release database, and set
       goals on cells added, removed and moved and on nets rerouted. The patch left no gate dead, so nothing was
       swept and no ``except`` entry was needed.
     - ``frozen`` and ``goals`` of signoff/demod_part_eco.toml and signoff/neiva_demod_eco.toml
     - frozen and goals pass at both levels in the record and release runs and the fresh-clone ``make signoff``:
       partition 10 cells added, top 11, none removed or moved, 28 and 30 nets rerouted (runs/r14_settings_eco.rst)
   * - E-6
     - A 4-cycle ``rst_n`` with a transfer in flight could end before the ring side saw ``loaded`` fall, so the
       core took the waiting request and ``settings_valid`` rose, then fell when the ring side answered.
     - high
     - The ring side no longer learns of a core reset through ``loaded``: the reset itself clears its handshake.
       The proof models free clock ratios and phases, resets at any step and either resolution of every first
       synchronizer stage.
     - proof, ``+test=reset_core`` of the partition bench (a second 4-cycle ``rst_n`` in each ring cycle of the
       reload, with and without a write)
     - proof holds; the bench case fails on 1.1 and passes patched
   * - D-1
     - At 62% the padded cells over the rows outside the SRAM keep-outs exceed the release's placement density of
       0.62, so the placer raises its target to the uniform density and every bin, the lanes included, is as full
       as the average.
     - high
     - The placement density comes from the placer's own padded figure for the outline (0.707, with its pin
       allowance) and stands just above it at 0.72; padding stays one site a side. The density map and the placed
       picture are read before routing.
     - compact placement and its density map (``make compact-groute-trial``)
     - placer takes 0.72 as set; density in the lane and matched-filter region 54.2% against 55.4% over the core,
       worst 30 um bin 91% (runs/r15_compact.rst)
   * - D-2
     - A grid change over the logic frees no track: the partition's Metal5 is only in the SRAM grid, and the
       pressure is on Metal2 and Metal3.
     - high
     - The grid is kept. A placed and globally routed trial is the go or no-go, and the layer adjustments are set
       from its per-layer reading, with 58% named as the fallback.
     - ``make compact-groute-trial``, its congestion map and the release placement's trial for comparison
     - go at 62%: no overflow; at 0.70 / 0.60 / 0.15 / 0.15 Metal2 and Metal3 carry 35.5 and 55.2 k/mm2 of demand
       against release 1.2's 41.0 and 66.3; the full partition then routed clean in nine iterations and passed
       sign-off's routing and DRC (runs/r15_compact.rst)
   * - D-3
     - Derivative settings written into the release's per-block or flow/lib files change the release stages'
       stamps, so release 1.2 would rebuild with other settings and its ECO start would move.
     - high
     - The derivative's settings and behaviour are in flow/compact, read only under ``FLOW_VARIANT=compact``; the
       Makefile adds them to a stage's inputs only then. The floorplan check reads each variant's target.
     - ``scripts/release_stage_inputs.sh``, ``check-floorplan`` on both variants
     - 31 of 31 release stamps unchanged after the derivative's commits; the comparison fails with a release
       setting changed; the floorplan check fails the compact floorplan against the release target. The Makefile's
       sizing recipe now reads its command from ``SIZE_COMMAND`` (default: the release command) and touches its
       result; no release stage input changed, and one ``make signoff`` from a fresh clone of 94b0ad3 gave SIGNOFF
       PASS at both ECO levels with release 1.2's databases, netlists and DEFs byte-identical and its GDS equal
       shape by shape (``scripts/same_layouts.py``, runs/r15_compact.rst)
   * - D-4
     - A spine lowered at the top after the partition is solved breaks the 1.25:1 die (1.29:1 at 200 um).
     - medium
     - The spine is fixed at 290 um in both levels' settings before the partition's outline is solved.
     - the floorplan check's aspect figure on the compact top
     - met at the floorplan and placement of the compact top (``check-floorplan`` in the compact make): die
       3,527.04 x 2,823.66 um, aspect 1.249:1, channels 29.76 um west and centre, spine 290 um in both levels'
       compact settings (runs/r15_compact.rst)
   * - G-1
     - The ACS recursion, not the SRAM read, is the path nearest 8.0 ns: the first placement of release 1.2 read
       -0.100 ns at 8.695 ns with the recursion and the lanes worst, and a partition admitted at -0.40 ns placed
       would end near -0.45 ns, since release 1.2 went from +0.109 ns placed to -0.979 ns at global route and
       signed off at +0.056 ns.
     - high
     - A placed trial at 8.0 ns times each recursion and phase-loop stage alone first; only exactly equivalent
       rewrites of the ACS and the phase loop are allowed; the full flow starts only at non-negative placed slack
       after placement repair; a target missed after three attempts stays open with its figure.
     - ``make grade125-trial`` (flow/grade125/trial.tcl); the placed gate at both levels
     - trial with release 1.2's sources: partition -0.202 ns (multiplier bank), ACS recursion alone +0.162 ns, ACS
       and phase loop +0.092 to +0.246 ns; top +0.086 ns (stream ports). ACS and phase loop rewritten (0001,
       0002, proved equal to release 1.2's); placed gate met at +0.132 ns (partition, with 0001 to 0006) and
       +0.394 ns (top). Signed off at 8.0 ns: partition +0.225 / +0.091 ns, top +0.402 / +0.056 ns (SIGNOFF PASS,
       record and release runs); on the final partition the ACS recursion alone keeps +0.429 ns and its worst
       stage (decision hold and best state) +0.251 ns (runs/r16_grade125.rst). Signed off again with the
       partition's SRAM clock chains trimmed: partition +0.172 / +0.089 ns, top +0.403 / +0.084 ns; the ACS
       recursion alone +0.413 ns and decision hold and best state +0.200 ns (runs/r17_sram_clock.rst)
   * - G-2
     - The stream-port fixes named by the plan are already in the measured design: ``m_axis_tready`` reaches only
       local registers and has 3.756 ns from port to setup against 3.45 ns at 8.0 ns; on ``s_axis_*`` the failing
       endpoints sit behind the window-start logic.
     - high
     - A two-entry register slice at the east edge, so that ``m_axis_tready`` reaches only the slice's read side;
       the input decisions computed from registers for each value of ``s_axis_tvalid`` and ``s_axis_tlast`` and
       selected last, with the TREADY look-ahead kept.
     - ``make equiv-stream-in`` (and its failing case); the top bench's back-pressure and back-to-back runs; flat
       timing of the stream ports at 8.0 ns
     - input change proved equivalent to release 1.2's top (3,366 compare points, 109 registers); top bench 15 of
       15 with the patches; ``m_axis_tready`` reaches 4 flops; flat timing of the final grade layouts at the
       slow corner: ``s_axis`` inputs +0.551 ns and ``m_axis_tready`` +1.282 ns of setup (runs/r16_grade125.rst),
       +0.561 and +1.332 ns on the layouts with the SRAM clock chains trimmed (runs/r17_sram_clock.rst)
   * - G-3
     - 125 MHz / 1,025 = 121,951 bursts/s misses the goal of 122,000, and the bench's own bound (1,026 cycles)
       would pass it; a stream-in fix that registers the accepted beat first costs that cycle.
     - high
     - Window starts stay back to back through every change, the ``no_idle_between_windows`` assertion stays, and
       the goal in the grade's limits judges the interval.
     - ``+test=workload`` with sign-off's goals check on ``neiva_demod_grade125``
     - top bench with the stream-port patches: 1,024 cycles a window; sign-off's goals check on
       ``neiva_demod_grade125`` passes with 122,070 bursts/s at 125 MHz (record and release runs)
   * - G-4
     - The plan understated the room for added cells: at 53.5% of the 2,596,040 um2 core, less the SRAMs and
       release 1.2's cells, 39,811 um2 is left, not 3% of the cells.
     - low
     - The plan states about 39,800 um2 at the floorplan.
     - the floorplan check on the grade partition
     - trial synthesis at 8.0 ns: 852,993 um2 of cells, 52.0% on release 1.2's core; with the six patches 870,976
       um2 (18,627 um2 added) and 52.7%, and the floorplan check passes on the grade partition at the floorplan
       and after placement (54.0%), in CI and in the own checks
   * - G-5
     - Grade patches in eco/ would change releases 1.2 and 1.3, since the Makefile applies every patch there and
       release 1.3 is synthesized from that copy.
     - low
     - The grade's patches live in patches/grade125 and are applied after ``make eco-src`` to a copy in
       build/grade125/src; its settings are read only under ``FLOW_VARIANT=grade125``.
     - ``make release-stage-inputs``
     - with all six patches and every grade file in, 30 release and 26 compact stamps unchanged against the
       fresh-clone builds of 94b0ad3 (``make release-stage-inputs``), again with the grade's tree and ECO
       settings in (5bb9b0c), and again with the partition's SRAM clock trim and the top's view inputs in
       (9c5cdcf, runs/r17_sram_clock.rst); no shared stage script changed
