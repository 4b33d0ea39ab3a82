Release 1.4: 125 MHz speed grade
================================

The grade is release 1.2's design laid out again with ``clk`` at 8.0 ns, on release 1.2's outline and pins. Its
sources are release 1.2's as ``make eco-src`` gives them, copied to build/grade125/src, where the grade's own
patches (patches/grade125) are applied. Its settings live in flow/grade125/LEVEL and constraints/grade125/LEVEL,
which only the grade's stages read (``FLOW_VARIANT=grade125``, flow/grade125/run.tcl), and its layouts in
build/grade125/LEVEL.

Verdict: SIGNOFF PASS at ``demod_part_grade125`` and ``neiva_demod_grade125`` in the record and release runs, and in
one ``make signoff-grade125`` from a fresh clone of 5bb9b0c with every own check passing (the first release commit
of 1.4).
One clock target of the plan was left open here: two of the partition's SRAMs are clocked after the earliest of
their output registers (SRAM clock arrival, below). runs/r17_sram_clock.rst meets it, with the partition built
again from its ECO stage and both levels signed off again; release 1.4 is declared on those layouts.

Releases 1.2 and 1.3 unchanged
------------------------------

The grade's stages are the release's stage rules in a make of their own (flow/grade125.mk). The Makefile lists
flow/VARIANT/LEVEL/pins.tcl and constraints/VARIANT/LEVEL/func.sdc among a stage's inputs only when a variant is
set and the file exists, so neither the release's nor the compact derivative's stage inputs change.
``make release-stage-inputs`` writes every stamp of both again from the working tree and compares it with the last
build's. In a clone of 40e1cef (every grade file and all six patches in), with the build folder of the fresh-clone
``make signoff`` of 94b0ad3 for release 1.2 and that of the fresh-clone ``make signoff-compact`` of 94b0ad3 for
release 1.3 (runs/r15_compact.rst), the script printed::

    PASS: release stage inputs: 30 stamps unchanged
    PASS: release stage inputs: 26 stamps unchanged

In the work tree the release half also passes (31 stamps), and the compact half reports the compact partition's
7_groute, whose hook's comment was corrected in 94b0ad3 after that build folder was made. In a clone of 5bb9b0c,
with the grade top's tree and ECO settings in (below), the same two comparisons printed the same two PASS lines.

Outline and pins
----------------

The grade's floorplans set release 1.2's die (1,885.44 x 1,387.26 um for the partition, 3,830.40 x 3,065.58 um for
the top) and place every signal pin from a table written by ``scripts/footprint.py table`` from release 1.2's final
DEF (flow/grade125/LEVEL/pins.tcl). ``make grade125-footprint FOOTPRINT_STAGE=5_place`` compares each level's DEF
with release 1.2's::

    footprint: PASS: die 1885.440 x 1387.260 um and 152 signal pins equal in build/grade125/demod_part/5_place.footprint.def and build/eco/demod_part/final.def
    footprint: PASS: die 3830.400 x 3065.580 um and 190 signal pins equal in build/grade125/neiva_demod/5_place.footprint.def and build/eco/neiva_demod/final.def

Given the compact partition's 62% outline, the comparison fails (``make grade125-footprint-fails``: 153
differences). On the final layouts of both levels (the top's second run), ``make grade125-footprint`` passes in the
same way: the same die and 152 and 190 signal pins equal to release 1.2's final DEFs.

Placed trial
------------

``make grade125-trial`` placed both levels at 8.0 ns with release 1.2's sources and settings, copied into the
grade's files, and release 1.2's constraints with only the core period and the bounds of one core period changed.
Scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty are in; the clock is ideal. The top was placed on
the views of the placed partition. flow/grade125/trial.tcl times each placement at the slow corner after
placement repair, one path an endpoint, and sorts the paths into groups by their start and end.

The partition synthesized for 8.0 ns gave 852,993 um2 of cells after scan replacement, against release 1.2's
852,349 um2, so its floorplan utilization on release 1.2's core is 52.0%.

.. image:: img/grade125_trial_demod_part_place.png
   :width: 600

=====================  ==========  =======  =============  =============================================================================
group                  worst (ns)  failing  within 0.7 ns  worst path
=====================  ==========  =======  =============  =============================================================================
``part_id``            -0.004      1        18             ``part_id[0]`` to ``u_buffer.ready_beat_q``
lanes and multipliers  -0.202      5        88             ``peak_h`` through the multiplier bank's operand select to ``u_cmul.qq_q[0]``
ACS and phase loop     +0.092      0        110            ``u_acs.metric`` (rotated metric) to ``u_acs.path_metric_q``
other datapath         +0.088      0        5              ``u_freq.product_step_q`` to ``u_freq.mul_high_q``
control                +0.468      0        2              ``u_ring.windows_q`` counter
SRAM read              +0.514      0        0              ``u_smp_b.u_mem`` ``B_DOUT[0]`` to ``srch_a_i``
ports                  +0.698      0        0              ``scan_in[0]`` to ``u_ro.bm_dout_q``
=====================  ==========  =======  =============  =============================================================================

"Within 0.7 ns" counts the endpoints whose slack is less than 0.7 ns above the level's worst (-0.202 ns at the
partition, +0.086 ns at the top). Each register stage of the ACS and the phase loop, timed alone into its own
registers:

==================================  ==========  =========================================================
stage                               worst (ns)  worst path
==================================  ==========  =========================================================
ACS recursion (metrics to metrics)  +0.162      ``u_acs.path_metric_q`` to ``u_acs.path_metric_q``
ACS, any start                      +0.092      ``u_acs.metric`` to ``u_acs.path_metric_q``
decision hold and best state        +0.386      ``u_acs.parity_q`` to ``u_acs.best_difference_q``
phase loop error                    +0.120      ``u_acs.path_metric_q`` to ``u_phase_loop.error_q``
phase loop filter                   +0.246      ``u_acs.select_valid_q`` to ``u_phase_loop.phase_q``
phase loop table                    +1.676      ``u_phase_loop.phase_q`` to ``u_phase_loop.sine_digit_q``
phase loop rotation                 +5.524      ``u_acs.metric`` to ``u_phase_loop.held_imag_q``
==================================  ==========  =========================================================

The top placed at +0.086 ns after repair, and every path within 0.7 ns of that is a stream port path:

.. image:: img/grade125_trial_neiva_demod_place.png
   :width: 600

============  ==========  =======  =============  ===========================================================
group         worst (ns)  failing  within 0.7 ns  worst path
============  ==========  =======  =============  ===========================================================
stream ports  +0.086      0        206            ``s_axis_tvalid`` to ``cand_wdata`` (candidate queue write)
control       +1.083      0        0              ``u_ring_node.nosync_q`` counter
============  ==========  =======  =============  ===========================================================

No path of the top's SRAM reads, partition hops or other groups came within 1.5 ns of the period.

What the trial shows:

- The multiplier bank's operand paths fail by 0.202 ns. The worst one runs from ``peak_h`` through the operand
  select and the Booth product into ``u_cmul.qq_q``, 7.58 ns of data path, 1.0 ns of it in two chains of eight
  ``sg13g2_buf_1`` that setup repair strung on a side branch. A pipeline stage between the operand select and the
  product takes the select out of that cycle.
- ``part_id`` fails by 0.004 ns through the sample-out tag comparison, a path that does not exist in the block,
  since the top ties the strap to a constant.
- The ACS recursion and the phase loop pass placed, at +0.092 to +0.246 ns. Release 1.2's partition lost 1.09 ns
  from placement to global route before repair (+0.109 to -0.979 ns) and its later repairs won back only that
  loss, so these 110 endpoints are the ones that routing will put below zero. They take the exactly equivalent
  rewrites of the plan.
- At the top the stream ports pass placed by 0.086 ns, with 206 endpoints within 0.7 ns of it. On release 1.2's
  routed layouts ``s_axis_*`` input setup had +0.471 ns and ``m_axis_tready`` +0.389 ns at 8.695 ns
  (doc/integration.rst), about -0.22 and -0.31 ns at 8.0 ns, so they take the output register slice and the late
  select on the input.
- The SRAM reads keep +0.514 ns placed with an ideal clock. Their margin after the tree depends on the SRAM clock
  pins arriving no later than their DOUT registers.

Flow and sign-off correlation
-----------------------------

On the compact partition the sizing stage's last extraction read -0.011 ns of setup slack where sign-off read
+0.135 ns on the same database (release 1.3's final.odb). We timed that one database in the flow's own sessions,
changing one thing at a time, and compared the worst paths with sign-off's report.

The parasitics were not the cause. Sign-off's typical SPEF has the same bytes as the flow's extraction apart from
its date line, and its slow and fast files differ only in their capacitance unit (1.12 and 0.88 pF), which are the
flow's own scale factors. The worst setup path was the same in both (``part_id[0]`` to
``u_buffer.beat_count_q_sg13g2_dfrbpq_1_Q_8``) with the same data delays and capture clock. Only its launch
differed. The port budgets start at the register nearest the mean clock arrival (``at_mean_arrival``), and that
register is picked when the SDC is read. The sizing stage read the SDC before it extracted, so it picked
``soft_data_sg13g2_dfrbpq_1_Q_17`` (3.1301 ns on the extracted wires), while sign-off, which reads its SPEF first,
picked ``u_search.g_lane[2].u_lane.minus_q_sg13g2_dfrbpq_1_Q_8`` (2.9838 ns). The 0.146 ns between them is the
whole gap. Only paths from and to the partition's ports move with it, so the hold slack of the fast corner, a
register path, agreed from the start.

======================================================================  ===============  ==============
flow session on the compact partition's final.odb                       slow setup (ns)  fast hold (ns)
======================================================================  ===============  ==============
sign-off (report.json)                                                  +0.1348          +0.0832
sizing stage as run: two corners, SDC read, then extraction scaled      -0.0114          +0.0832
same, with sign-off's SPEF files                                        -0.0114          +0.0832
same, SPEF read with ``-reduce``                                        -0.0114          +0.0832
same, capacitance not scaled                                            +0.1175          +0.0711
same, no derates                                                        +0.3943          +0.1520
same, ideal clocks                                                      +0.2735          +0.1667
one corner a session, SDC read after the SPEF (flow/lib/correlate.tcl)  +0.135           +0.083
two corners, SDC read after the SPEF                                    +0.1346          +0.0832
======================================================================  ===============  ==============

Unscaled capacitance lands within 50 ps only because two errors cancel: with the right register and no scaling
the slow setup reads +0.250 ns. flow/lib/correlate.tcl extracts and scales as the flow does, one corner a session,
and reads the SDC on the extracted wires; its figures equal sign-off's within 1 ps at both corners (slow hold
+0.323 and fast setup +1.816 ns too). It fails with ``correlate: FAIL`` for a missing database or build folder and
an unset or unknown corner. The grade's sizing stage (flow/grade125/size.tcl) now reads the SDC after its
extraction. flow/lib/eco.tcl and flow/lib/size.tcl, release 1.2 stage inputs, still read it first, and so does
the final timing report (flow/lib/report_timing.tcl), which also reads the nominal SPEF at every corner. In the
grade, part_id no longer starts a timed path, and the other partition ports have over 0.6 ns of placed slack.

RTL changes
-----------

The patch series in patches/grade125 is applied in order to a copy of release 1.2's sources. Each patch answers a
group of the trial or of the routed trial below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - patch
     - change
     - called for by
   * - 0001
     - ACS: decision from the carry-save rows of the difference, zero test beside the final adder, no negated metric, both parity classes compared
     - ACS and phase loop, 110 endpoints within 0.7 ns
   * - 0002
     - phase loop: the loop filter as one five-term sum
     - phase loop filter +0.246 ns, error +0.120 ns
   * - 0003
     - stream input: decisions computed for each value of ``s_axis_tvalid`` and ``s_axis_tlast`` and selected last
     - top stream ports, 206 endpoints within 0.7 ns
   * - 0004
     - stream output: two-entry register slice
     - ``m_axis_tready`` (release 1.2: +0.389 ns at 8.695 ns)
   * - 0005
     - multiplier bank: selected operands registered before the products (149 flops)
     - ``peak_h`` to ``u_cmul.qq_q``, -0.202 ns
   * - 0006
     - search lanes: the selected bank product registered before each lane's multipliers, on the lanes' gated clock
       (89 flops net)
     - routed trial: ``prod_q`` to ``u_search.g_lane[1].u_lane.qq_q``, -0.101 ns

0001 and 0002 are exactly equivalent rewrites. ``make grade125-equiv-rtl`` proves ``viterbi_acs`` (1,987 compare
points) and ``phase_loop`` (739) equal to release 1.2's modules with Yosys, and fails when the tie takes the +1
predecessor. 0003 keeps every register and next-state function, and ``make equiv-stream-in`` proves the patched
top equal to release 1.2's with the partitions, SRAMs and clock gate as black boxes (3,366 compare points, 109
registers each), and fails with a wrong dispatch register. 0004 adds one cycle of output latency and releases a
burst's record two cycles after its TLAST transfer (doc/interface.rst). 0005 makes a bank result leave three
cycles after its operands are selected, three cycles a window, and 0006 two more (doc/specification.rst). 0005
was compared with release 1.2's bank behind one input register over 1,000,000 random cycles with extreme operands
(0 mismatches, and over 2 million against a wrong reference); 0006 ran in lockstep with the search of 0005 over
132 random trials (peak, magnitude, sync flag and the eight frequency-pass correlations equal, one and two cycles
later), and a select one stage early failed. Neither has a formal proof: a Yosys proof of 0005 ran 30 minutes
without an answer and was stopped.

Standalone timing of the changed modules (Yosys at ``abc -D 8000`` with the slow Liberty, OpenSTA at 8.0 ns, no
wires, after a fanout repair; data arrival in ns) before and after:

============================  ======  =====
stage                         before  after
============================  ======  =====
ACS recursion                 4.771   4.490
decision hold and best state  4.430   3.659
phase loop error              4.551   3.782
loop filter                   4.825   4.349
``peak_h`` to bank products   6.804   4.393
============================  ======  =====

At the top, ``s_axis_tvalid`` reaches the TREADY register through 3 levels of logic instead of 7 and the queue
count through 5 instead of 12, and ``m_axis_tready`` reaches 4 flops instead of 67. The benches with the patches:

=================================  ============  ======================  ===============
run                                partition     top                     window interval
=================================  ============  ======================  ===============
release 1.2                        3,714 cycles  3,857 cycles            1,024
0001 and 0002 (partition bench)    14 of 14      n/a                     n/a
0003 and 0004 (top bench)          n/a           15 of 15, 3,858 cycles  1,024
0005 (partition bench, top bench)  14 of 14      15 of 15, 3,860 cycles  1,024
0001 to 0005                       14 of 14      15 of 15, 3,861 cycles  1,024
0001 to 0006                       14 of 14      15 of 15, 3,863 cycles  1,024
=================================  ============  ======================  ===============

Cell area added before placement: about 2,800 um2 by 0001 and 0002, 9,500 um2 by 0005 and 5,100 to 5,400 um2 by
0006 (at the scan flop's 63.5 um2), and 6,100 um2 at the top by 0004. In standalone timing of the search with the
bank, the worst lane product path goes from +1.792 to +3.075 ns of slack with 0006, and the lanes' accumulators
(+2.431 ns, unchanged) become their worst.

Placed gate
-----------

``make grade125-trial`` with patches 0001 to 0005 and the static ``part_id`` placed both levels again. After
placement repair the partition read +0.020 ns and the top +0.394 ns at the slow corner, so the gate was met at
both levels. The routed trial below then showed the lane products failing after routing, and with 0006 the
partition was placed once more, at +0.132 ns, before its full flow started. The top's RTL did not change after
0004, so its gate stands at +0.394 ns.

.. image:: img/grade125_gate_demod_part_place.png
   :width: 600

==============================  ========================  =================  =================
group or stage                  trial, release 1.2's RTL  with 0001 to 0005  with 0001 to 0006
==============================  ========================  =================  =================
partition worst                 -0.202                    +0.020             +0.132
lanes and multipliers           -0.202 (bank)             +0.020 (lane)      +0.490 (lane)
ACS and phase loop              +0.092                    +0.088 (rotation)  +0.189 (rotation)
ACS recursion                   +0.162                    +0.406             +0.265
decision hold and best state    +0.386                    +1.284             +0.512
phase loop error                +0.120                    +1.240             +0.892
phase loop filter               +0.246                    +1.072             +0.828
phase loop table                +1.676                    +1.960             +1.491
other datapath                  +0.088                    +0.267             +0.132
SRAM read                       +0.514                    +0.514             +0.514
``part_id``                     -0.004                    no path            no path
top worst                       +0.086                    +0.394             n/a
top stream ports within 0.7 ns  206 endpoints             49 endpoints       n/a
==============================  ========================  =================  =================

With 0006 the partition's floorplan utilization is 52.7% (870,976 um2 of cells, 18,627 um2 more than release 1.2's
852,349 um2, within the 39,800 um2 of room). The placed figures move by a few tenths from run to run, since the
placer's timing-driven passes and repair differ with the netlist (the ACS recursion read +0.406 and then +0.265
ns with the same ACS RTL). The nearest paths with 0006 are the phase loop's rotation (``cosine_digit_q`` into
``rotated_imag``) and the frequency pass's input (``pol_inv`` into ``u_freq.x_q``).

Routed trial
------------

Before the patches were ready, the partition with release 1.2's RTL and the static ``part_id`` ran on through
the tree, global and detailed routing and the ECO stage, with the grade's settings (the compact derivative's gated
branch balance among them). Global routing read -0.782 ns before its repair and -0.030 ns after it, with only
``peak_h`` to the bank products failing. After detailed routing the ECO stage's extraction read -0.551 ns, and its
repair, with 114 chained rebuffer cells removed and 329 cells added, ended at -0.101 ns setup and +0.071 ns hold.
flow/grade125/trial.tcl on that database with the extracted parasitics (``TRIAL_SPEF``, the slow SPEF of
flow/lib/correlate.tcl):

=====================  ==========  =======  ================================================
group or stage         worst (ns)  failing  worst path
=====================  ==========  =======  ================================================
lanes and multipliers  -0.101      2        ``prod_q`` to ``u_search.g_lane[1].u_lane.qq_q``
ACS and phase loop     +0.105      0        ``u_acs.metric`` to ``u_acs.path_metric_q``
ports                  +0.183      0        ``scan_in[0]`` to ``u_ro.bm_dout_q``
SRAM read              +0.269      0        ``u_smp_a.u_mem`` ``B_DOUT[18]`` to its register
ACS recursion          +0.513      0
phase loop rotation    +0.535      0
phase loop filter      +0.507      0
phase loop error       +0.617      0
=====================  ==========  =======  ================================================

So on the routed layout the lane products, which 0005 leaves as they are, are the paths that fail, with 87
endpoints within 0.7 ns of the worst. The SRAM reads keep +0.269 ns, the figure the plan derived. The lanes take
a pipeline stage of their own (0006).

Partition flow
--------------

With 0001 to 0006 the partition ran through every stage of the grade's flow (``make grade125-demod_part``), with
the compact derivative's gated-branch balance, global-route hook and sizing one round a session, and the SDC read
after the extraction in the sizing stage.

.. image:: img/grade125_demod_part_final.png
   :width: 600

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - result
   * - tree
     - gate branches balanced within 0.1 ns of the register tree (3.237 ns); 664 hold buffers, 1.12% of the cell area
   * - global route, before repair
     - -0.670 ns, TNS -39.4 ns
   * - global route, after repair
     - -0.062 ns (lane reference operand ``ref_i_q`` to ``qq_q``; the phase loop's rotation at -0.04 ns); no overflow, 23.1% of capacity used
   * - detailed route
     - antennas repaired in two rounds (3 nets, then 0)
   * - ECO stage
     - -0.548 ns as routed; 46 chained rebuffer cells removed, 278 cells added; +0.182 ns setup and +0.085 ns hold after its reroute
   * - sizing stage, round 1
     - +0.225 ns setup, +0.091 ns hold on the extracted wires, so no sizing round ran


Sign-off's timing of the same database (``signoff run --record``, timing/func) reads +0.2253 ns of setup at the
slow corner and +0.0905 ns of hold at the fast corner, so the flow's last figures agree with sign-off's within
1 ps, now on the grade's own layout.

At global route the phase loop's rotation (``sine_digit_q`` into ``rotated_real``) read -0.04 ns, so a rewrite of
its products was tried before the partition's result was known: the negated Booth rows' +1 terms of both products
folded into one extra row (nine rows in place of 17 addends) with one carry-save tree and one adder for bits 15:7.
In standalone timing it gained 0.66 ns after timing repair, for about 3,500 um2, but the Yosys proof against
release 1.2's module ran 30 minutes without an answer, and only a simulation of 2,000,000 vectors compared it
(0 mismatches; 623,487 with one carry dropped). With no proof it is not an exactly equivalent rewrite by the
grade's rule, and the routed partition met timing without it, so it was not applied.

Top flow, first run
-------------------

The top ran on the views of the routed grade partition (``make grade125-neiva_demod``), with the compact
derivative's tree and sizing hooks. Its H-tree set the tap delay at 8 buffers, with the top's registers at 3.825
ns and the partitions' at 3.863 ns from the clock pin at the tree stage, and 85 hold buffers (1.04% of the cell
area). Placement, the tree stage and global routing ended with no negative slack after repair. The ECO stage read
+0.317 ns setup and +0.025 ns hold as routed, took two delay buffers out below the top's tap (its registers were
2.889 ns below the tap on the routed wires against the partitions' 2.634 ns), added 131 cells and ended at +0.250
/ +0.036 ns.

The first sizing stage gave no result. Its hook, carried from the compact top, counts and repairs slew and
capacitance after the extraction, but the grade's sizing script reads the SDC only after that extraction, so the
hook worked without constraints and the count went 5, 5, 2 and 3 over the four sessions. With the SDC read in the
hook before the count (d279618), round 1 repaired 5 violations and round 2 read none, with +0.395 ns of setup and
+0.048 ns of hold, and the stage ended there.

Partition sign-off
------------------

``signoff run signoff/demod_part_grade125.toml --record`` on the routed grade partition (8 jobs, 73 minutes beside
the top's flow)::

    SIGNOFF PASS demod_part_grade125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC passed 3 of 3 with the kit's extra rules (4,356 s), and the record run wrote its 14 figures to
runs/signoff.csv. Its main figures against release 1.2's partition (demod_part_eco in runs/signoff.csv):

========================  ==================  ==================
figure                    release 1.2         grade
========================  ==================  ==================
period                    8.695 ns            8.0 ns
setup slack, slow corner  +0.056 ns           +0.225 ns
hold slack, fast corner   +0.107 ns           +0.091 ns
setup slack, fast corner  n/a                 +1.479 ns
synthesised cells         46,458              47,408
cell area                 n/a                 990,753 um2
die area                  2,615,595 um2       2,615,595 um2
wire length               2,905,960 um        2,653,236 um
power on the workload     57.9 mW             63.2 mW
IR drop                   0.098%              0.103%
clock skew                n/a                 0.354 ns
window cycles (bench)     3,714               3,719
mutants caught            26 of 30, 19 of 20  26 of 30, 19 of 20
line and branch coverage  99.6% / 99.0%       99.6% / 99.0%
========================  ==================  ==================

The mutant survivors are release 1.2's four (4, 7, 16 and 24) and one in control (96, ``u_seq.mf_hold_q[3]``
stuck at 0). The rtl check's proof leaves 178 of 21,308 compare points, the rotated metrics ``u_acs.rotated_*``, on
20,000 random cycles, as release 1.2's left the ACS path metrics.

``signoff run signoff/demod_part_grade125.toml --release --out build/signoff/demod_part_grade125.release`` on the
same files (4 jobs, 29 minutes beside the top's flow and a fresh-clone build) then gave::

    SIGNOFF PASS demod_part_grade125: 30 passed; not applicable: frozen, rebuilt, levels, faults

with record 16 of 16 (every figure equal to the record run's) and DRC 3 of 3.

Flat timing, first run
----------------------

``make flat-timing`` in the grade's make, on the final netlists and SPEF of both levels in all four partition
contexts, three corners and both modes, gave 82 passing judgements and 2 failures:

============  ================  ===============
corner, mode  worst setup (ns)  worst hold (ns)
============  ================  ===============
slow, func    +0.208            +0.233
typ, func     +1.939            +0.127
fast, func    +2.559            +0.057
slow, shift   +6.752            +0.279
typ, shift    +7.224            +0.148
fast, shift   +7.498            +0.057
============  ================  ===============

At the slow corner the stream ports, timed from the mean arrival at the top's registers, have +0.607 ns
(``s_axis`` inputs) and +1.294 ns (``m_axis_tready``) of setup against about -0.22 and -0.31 ns that release 1.2's
layouts would give at 8.0 ns. The tap spread is 66 ps, the insertion delay 4.304 ns, the block skew 0.618 ns, the
partitions' skew 0.342 ns, the mean latency difference 35 ps and the latency window 0.551 ns, all within their
targets. The skew of the top's own tree is 0.526 ns (registers from 3.481 to 4.007 ns) against the 0.5 ns target,
in both modes at the slow corner, so the top's tree must be balanced again (below).

``make grade125-static-strap`` on the same netlists: every ``part_id`` pin tied and no timed path through them in
either mode, and the check fails with one bit driven from ``s_axis_tvalid``.

Top tree balanced again
-----------------------

The early end of the top's own tree was the candidate queue's head descriptor, 48 registers behind the queue's
head clock gate (``u_cand_queue.u_head_gate``) on eight leaf nets, at 3.481 to 3.488 ns; the next registers came
at 3.706 ns and the latest, in the ring node's counters, at 4.007 ns (the flat timing's mid arrivals). The leaf
balance of the tree stage (flow/lib/cts.tcl) gives a leaf buffer to each register group more than a window (0.35
ns at the top) ahead of the latest, judged on the stage's estimate, which takes every clock net at TopMetal2. The group means of that
estimate and of the routed database, compared net by net on the first top, show the error:

======================================  ===================  ===================  =========
groups                                  estimate (ns)        routed (ns)          added
======================================  ===================  ===================  =========
8 leaf nets behind the head gate        3.605 to 3.610       3.656 to 3.668       0.05
115 free leaf nets                      3.796 to 3.932       3.893 to 4.207       0.08 to 0.28
======================================  ===================  ===================  =========

(late arrivals at the slow corner, from a session that loaded each database with the stage's own settings.) At
the estimate the head groups were 0.32 ns ahead of the latest, inside the window; routed they were 0.55 ns ahead.
The grade's clock settings (flow/grade125/neiva_demod/clock.tcl, d618336) read the release's and narrow the window
to 0.15 ns, so that the routed spread is at most the window plus the 0.23 ns by which the estimate's error
differed (its comment gives the least addition as 0.09 ns, where the table's 0.084 ns rounds to 0.08). The tree stage then gave the eight head groups two leaf buffers each (16 in all, in two passes) and no
other group one; the tap delay stayed at 8 buffers, with the top's registers at 3.835 ns against the partitions'
3.863 ns.

From the tree on, the top was built again (``make grade125-neiva_demod``). The ECO stage read +0.423 ns and
+0.028 ns as routed, again took two delay buffers out below the tap (2.898 ns against 2.634 ns), added 128 cells
and ended at +0.104 / +0.087 ns. The sizing stage then ended without a result after four sessions, with 2, 2, 1
and 2 capacitance violations: each round's ``repair_design`` put wire buffers (``sg13g2_buf_1``, limit 0.30 pF) on the
candidate queue's two-pin nets of about 1,500 um along the spine, and the reroute brought them to 0.38 and 0.39 pF. The grade's ECO settings (flow/grade125/neiva_demod/eco.tcl, 5bb9b0c) read the release's and
widen the capacitance margin from 20% to 50%. Run again from the ECO stage, that margin did not keep the wire
buffers under their limit: the ECO stage (+0.193 / +0.076 ns, 146 cells added) left 11 violations, nine of them
wire buffers of ``sg13g2_buf_1`` on such nets at 0.31 to 0.42 pF. The sizing rounds repaired them (11, then 2,
then none), and round 3 read +0.402 ns of setup and +0.056 ns of hold on the extracted wires of 10_size_2, the
stage's result. The margin's comment in eco.tcl states what it was meant to do; what it did is this paragraph.
The fresh-clone run below builds the same stages from the same files.

.. image:: img/grade125_block.png
   :width: 600

Flat timing, second run
-----------------------

``make grade125-own-checks`` ran the flat timing on the final netlists and SPEF of both levels, all four partition
contexts, three corners and both modes: 84 of 84 judgements pass.

============  ================  ===============
corner, mode  worst setup (ns)  worst hold (ns)
============  ================  ===============
slow, func    +0.208            +0.256
typ, func     +1.906            +0.138
fast, func    +2.554            +0.047
slow, shift   +6.744            +0.256
typ, shift    +7.219            +0.138
fast, shift   +7.496            +0.047
============  ================  ===============

The top's own skew is now 0.405 ns at the slow corner (registers from 3.658 to 4.064 ns), 0.259 ns at typical and
0.198 ns at fast. At the slow corner the tap spread is 71 ps, the insertion delay 4.289 ns, the block skew 0.427
ns (0.618 ns in the first run), the partitions' skew 0.342 ns, the mean latency difference 25 ps and the latency
window 0.405 ns. The stream ports, from the mean arrival at the top's registers, have +0.551 ns (``s_axis``
inputs) and +1.282 ns (``m_axis_tready``) of setup. The worst setup path of the flat design is a partition's
SRAM read (``u_part0/u_bm.u_mem`` to ``u_acs.bm_dout_q``, +0.208 ns at the slow corner, as in the first run); the
worst hold, +0.047 ns at the fast corner, is inside the top (``u_ring_node.u_status.hold_q`` to
``u_ring_node.frame_errors_q``), and the worst through a partition port is ``u_part3``'s ring port at +0.165 ns.

The integration notes' tables for the grade (doc/integration_timing_grade125.inc) and the partition ports' slack
table (doc/budgets_slack_grade125.inc) were written from this run by ``make grade125-integration-timing``, and its
excerpt with every run's clock, slack and port figures is runs/r16_flat_excerpt.rst (scripts/flat_excerpt.py).

Partition port budgets at 8.0 ns
--------------------------------

With 5.5 ns outside, a partition port path keeps 8.0 - 0.25 - 5.5 = 2.25 ns inside. The grade partition's own
timing at the slow corner (its final database on the extraction that equals sign-off's) and the flat timing of
the chain hops give the split:

- Inside the partition, the worst port paths have 0.44 ns (``smp_out_*``), 0.46 ns (``smp_in_*``), 0.23 ns (scan
  outputs), 0.49 ns (scan inputs), 0.55 ns (``idle``), 0.87 ns (``settings_valid``), 1.05 ns (``soft_ready``) and
  1.31 ns (``soft_*``) of their 2.25 ns, so a hop's launching side uses about 1.81 ns and its capturing side
  about 1.79 ns.
- The flat timing's worst sample-chain hop (``u_part1`` to ``u_part2``) has +3.604 ns at the slow corner, so it
  uses 7.75 - 3.604 = 4.15 ns of the cycle, and the top's wire with the offset between the two taps about
  4.15 - 1.81 - 1.79 = 0.55 ns.
- An outside budget B holds on both sides when B covers the other partition's side and the top's wire
  (1.81 + 0.55 = 2.36 ns) and leaves this side its own (7.75 - 1.81 = 5.94 ns). Any B from 2.36 to 5.94 ns does.

The release's 5.5 ns lies in that range, the grade partition was closed and signed off against it, and the flat
timing has 3.6 ns and more of setup on every partition port group at the slow corner and 0.165 ns and more of hold
at the fast corner (doc/budgets_slack_grade125.inc). The budgets therefore stay at 5.5 ns in mode ``func`` and
20 ns in mode ``shift`` (doc/budgets.rst, Speed grade).

Top sign-off
------------

``signoff run signoff/neiva_demod_grade125.toml --record`` on the final top (6 jobs, 49 minutes beside the own
checks and a fresh-clone build), with the grade partition's record report in place::

    SIGNOFF PASS neiva_demod_grade125: 30 passed; not applicable: frozen, rebuilt, faults, record

Among the 30: levels (the partition's report says PASS), slack 39 of 39 (+0.402 ns setup at the slow corner, +0.056
ns hold at the fast corner), clocks 16 of 16, electrical 19 of 19, DRC 3 of 3 with the kit's extra rules
(2,935 s), LVS 12 of 12, routing, antenna, IR, power 263.9 mW on the workload, goals 3 of 3 (die area 11,742,398
um2; 1,024 cycles a window, 122,070 bursts/s at 125 MHz against at least 122,000), bench 15 of 15, gatesim 22 of
22, coverage, mutants, ``rtl`` 6 of 6, equiv and crossings 10 of 10. Its 17 figures were written to
runs/signoff.csv.

``signoff run signoff/neiva_demod_grade125.toml --release --out build/signoff/neiva_demod_grade125.release`` on the
same files (6 jobs, 53 minutes beside the fresh-clone run and CI) then gave::

    SIGNOFF PASS neiva_demod_grade125: 31 passed; not applicable: frozen, rebuilt, faults

with record 19 of 19 (every figure equal to the record run's), levels, goals 3 of 3 and DRC 3 of 3 (3,150 s).

Own checks
----------

``make grade125-own-checks`` on the grade's layouts (the hand-off views built first), every part passing:

- ``scan-sim``: every chain of both levels flushed with 0 mismatches (partition chains of 868 and 869 flops and
  254 on ``ring_clk``; top chains of 3,608 to 3,613 flops and 1,255).
- ``four-state``: 1,313 samples after reset, 0 unknown.
- ``flat-timing``: 84 of 84 (above).
- ``check-tm2-spacing``: the top's 4,569 TopMetal2 shapes pass TM2.bR; the partition has none.
- ``check-floorplan``: floorplan and scan targets met at the floorplan and after placement at both levels (the
  partition's setting 0.52, 54.0% after placement).
- ``check-kept-registers``: the 80 lane operand registers ``u_search.g_lane[*].d_[iq]_q`` in the partition's
  netlist.
- ``check-hold-buffers``: hold and delay cells 2.02% of the partition's cell area (1,221 cells) and 1.19% of the
  top's (101 cells).
- ``grade125-static-strap``: 8 ``part_id`` pins tied and no timed path through them, modes ``func`` and ``shift``.
- ``equiv-stream-in`` (109 registers in each design) and ``grade125-equiv-rtl`` (``viterbi_acs`` and
  ``phase_loop`` against release 1.2's): EQUIV PASS.

On the same final layouts ``flat-timing-fails`` (tap spread limit at 1 ps and 1 ns asked at the stream ports:
the typical run fails on both) and ``grade125-static-strap-fails`` (one ``part_id`` bit of ``u_part0`` driven
from ``s_axis_tvalid``: no tie cell, and 23 timed paths through it in mode ``func``) failed as they must. The
other checks' failing cases (``make own-checks-fail``, ``equiv-stream-in-fails``, ``grade125-equiv-rtl-fails``)
ran when each check was written and were not run again on these layouts.

SRAM clock arrival
------------------

The plan asks that each SRAM clock pin arrive no later than the registers that take its outputs, since the read
paths keep only about 0.26 ns at 8.0 ns. ``make grade125-final-groups`` measures it at the slow corner on each
level's final database (flow/grade125/sram_clock.tcl: late arrivals, on the extraction that equals sign-off's; a
register counts when it loads a DOUT pin straight or through at most two cells). In the partition:

===================  ===================  ==============================  ====================================
SRAM port            clock pin (ns)       output registers (ns)           pin minus earliest register (ns)
===================  ===================  ==============================  ====================================
``u_bm`` A           3.078 (3.072)        2.878 to 3.169, 96              +0.199 (+0.157)
``u_surv`` A         3.078 (3.071)        3.011 to 3.020, 16              +0.066 (+0.148)
``u_smp_a`` B        3.068 (3.023)        3.161 to 3.185, 32              -0.093 (-0.037)
``u_smp_b`` B        3.011 (3.097)        3.044 to 3.172, 32              -0.034 (-0.068)
===================  ===================  ==============================  ====================================

(release 1.2's partition in brackets.) The target is missed at ``u_bm`` and ``u_surv``, by 0.199 ns and 0.066 ns:
both SRAMs hang on the partition's tree where some of their output registers are clocked earlier, as in release
1.2. The cost shows in the partition's worst path, the read from ``u_bm`` (``A_DOUT[46]`` to
``u_acs.bm_dout_q[47]``) at +0.225 ns, which sign-off and the flat timing (+0.208 ns in ``u_part0``) pass. At the
top, ``u_cand``'s and ``u_softq``'s clock pins arrive 1.035 and 1.190 ns ahead of their output registers (0.793 and
1.030 ns in release 1.2). The partition's tree was not
built again for it, because that would take the partition, both sign-offs and the top through the whole flow
again; it stays open for the grade (What is open, below).

Before and after
----------------

Sign-off figures of both levels, from the record runs' reports (release 1.2: build/signoff/demod_part_eco and
build/signoff/neiva_demod_eco of the ``make signoff`` run in runs/r14_settings_eco.rst, whose figures equal its
rows in runs/signoff.csv), written by scripts/signoff_compare.py. Release 1.2 is timed at 8.695 ns and the grade
at 8.0 ns. TNS is 0 in every mode and corner of all four, since no slack is negative.

.. include:: r16_compare_demod_part.inc

.. include:: r16_compare_neiva_demod.inc

The other figures, from the flat timing of each release's layouts at the slow corner (release 1.2:
build/eco/flat of ``make eco-own-checks``), the path groups on the final databases (``make grade125-final-groups``:
the trial's groups on the extraction that equals sign-off's, release 1.2's layouts at their own period), the hold
cell check and the benches:

================================================  ======================  ======================
figure                                            release 1.2 (8.695 ns)  grade (8.0 ns)
================================================  ======================  ======================
SRAM read, partition, worst setup                 +0.954 ns               +0.225 ns
SRAM read, top                                    above +1.5 ns           above +1.5 ns
``s_axis`` inputs from the top registers' mean    +0.470 ns               +0.551 ns
``m_axis_tready`` from the top registers' mean    +0.388 ns               +1.282 ns
flat worst setup / hold, slow corner              +0.388 / +0.164 ns      +0.208 / +0.256 ns
flat worst hold, fast corner                      +0.067 ns               +0.047 ns
tap spread                                        67 ps                   71 ps
insertion delay                                   4.223 ns                4.289 ns
skew in a partition / the top / the block         0.386 / 0.411 / 0.537   0.342 / 0.405 / 0.427
mean latency difference / latency window          0.039 / 0.470 ns        0.025 / 0.405 ns
hold and delay cells, partition / top             1.89% / 1.47%           2.02% / 1.19%
window cycles, partition bench / top bench        3,714 / 3,857           3,719 / 3,863
window interval, block rate                       1,024, 112,305 /s       1,024, 122,070 /s
================================================  ======================  ======================

Run time: one ``make signoff-grade125`` from an empty build folder took 200 minutes (below), against 237 minutes for
release 1.2's clean ``make signoff`` (doc/releases.rst, Release 1.2) and 264 minutes for release 1.3's
``make signoff-compact`` (runs/r15_compact.rst), each beside other runs.

One make signoff-grade125 from a fresh clone
--------------------------------------------

``make signoff-grade125`` ran once, in one invocation, in a fresh clone of 5bb9b0c with an empty build folder and
the default ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``, at a lower priority beside the work tree's top
flow, both ``--release`` runs and the top's record run, the own checks and one ``.ci/run``. (A first clone of
d618336 was stopped in the partition's placement when the top's sizing stage failed in the work tree, and the
clone was made again after 5bb9b0c.) It ended after 200 minutes 37 seconds with::

    SIGNOFF PASS demod_part_grade125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS neiva_demod_grade125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: demod_part_grade125 exit status 0
    signoff: neiva_demod_grade125 exit status 0
    signoff: grade125-own-checks exit status 0

(lock is not applicable in a clone with no locked folder beside it, and record since it records.) The own checks
passed with the flat timing at 84 of 84 judgements, and the clone's runs/signoff.csv after both record runs equals
the committed one. Its top went through the same tree, ECO and sizing rounds as the work tree's (16 leaf buffers;
11, 2 and no violations; +0.402 / +0.056 ns).

``scripts/same_layouts.py`` on the work tree's record reports: the top's database, netlist and GDS equal those that
sign-off read (4 of 4, the GDS shape for shape). For the partition the netlist and the GDS (shape for shape) are
equal, but ``final.odb`` differs in bytes, so the script fails there. The partition's databases are byte-equal up
to placement and differ from the tree stage on (at 6_cts.odb in 9 bytes, inside the records of three tree delay
buffers, ``delaybuf_56_clk`` to ``delaybuf_58_clk``, whose locations, cells and placement status read through
OpenDB are equal in both). Everything written from them is byte-equal: final.def, final.v, final_pg.v and final.sdc of both levels, the
partition's Liberty views at the three corners and final.spef apart from its date line. The clone's sign-off runs, which
read its own final.odb, gave the same figures as the work tree's. The layouts that were signed off are therefore
the ones that the clone builds, though the partition's database file is not byte for byte the same.

What was not run
----------------

- The failing cases of the own checks other than ``flat-timing-fails`` and ``grade125-static-strap-fails`` were
  not run again on the final layouts (they ran when each check was written).
- No formal proof covers patches 0005 and 0006 (the bank and lane operand stages); they are checked by the
  benches, a random comparison and a lockstep run (RTL changes, above).
- The rotation rewrite was not applied (Partition flow, above).
- The ECO stage's 50% capacitance margin did not do what it was set for (Top tree balanced again); the sizing
  rounds repaired what it left.

What is open
------------

- The clock plan's SRAM target is missed in the grade partition: ``u_bm``'s clock pin arrives 0.199 ns and
  ``u_surv``'s 0.066 ns after the earliest of their output registers (SRAM clock arrival, above). Timing passes
  with it (+0.225 ns at sign-off). Both SRAMs hang on one chain of nine delay buffers (``delaybuf_0_clk`` to
  ``delaybuf_8_clk``, sg13g2_buf_16) that the tree builder put in to meet the registers' latency, and the one
  output register traced (``u_acs.bm_dout_q[47]``, on the worst path) is clocked behind the detection clock gate
  (``u_cg_det``). The tree stage's own estimate cannot steer a fix: on the same partition it read the four SRAM
  pins 0.088 ns (``u_bm``), 0.096 ns (``u_surv``), 0.190 ns (``u_smp_a``) and 0.271 ns (``u_smp_b``) after their
  earliest output registers, against +0.199, +0.066, -0.093 and -0.034 ns routed (a copy of
  flow/grade125/sram_clock.tcl that loads 6_1_tree with placement parasitics, run once and not committed). A fix
  would take buffers out of that chain on the routed arrivals, in the ECO stage as the top's tap trim does; about
  three (0.1 ns each) would bring ``u_bm`` 0.1 ns ahead. Not tried here: it rebuilds the partition from its ECO
  stage and both levels' sign-off. That was done afterwards (runs/r17_sram_clock.rst), and the target is met
  there.
