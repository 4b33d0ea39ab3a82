Release 1.4: SRAM clock arrival in the grade partition
======================================================

The first grade layouts (runs/r16_grade125.rst) were signed off at both levels with one clock target of the plan
unmet: the plan clocks each SRAM pin no later than the registers that take its outputs, since the read paths keep
only about 0.26 ns at 8.0 ns, and in the grade partition ``u_bm``'s clock pin came 0.199 ns and ``u_surv``'s
0.066 ns after the earliest of their output registers. This run takes delay buffers out of the SRAMs' clock chains
in the partition's ECO stage, on the routed arrivals, builds the partition again from that stage and the top on
its new views, and signs both off again.

Verdict: SIGNOFF PASS at ``demod_part_grade125`` and ``neiva_demod_grade125`` in the record and release runs, and in
one ``make signoff-grade125`` from a fresh clone of 9c5cdcf with every own check passing. Every SRAM port of both
levels is clocked no later than its earliest output register, so no target of the grade is open. Release 1.4 is
declared on these layouts (doc/releases.rst).

Cause and fix
-------------

The partition's tree builder meets the registers' latency at each SRAM clock pin with a chain of delay buffers
that feeds SRAM clock pins only. ``u_bm`` and ``u_surv`` share one chain of nine sg13g2_buf_16
(``delaybuf_0_clk`` to ``delaybuf_8_clk``, about 0.10 ns each), ``u_smp_a`` has one of 15 and ``u_smp_b`` one of
17. The tree stage cannot steer them: its placement estimate read the four pins 0.088, 0.096, 0.190 and 0.271 ns
after their earliest output registers, where the final extraction read +0.199, +0.066, -0.093 and -0.034 ns
(runs/r16_grade125.rst, What is open).

flow/grade125/demod_part/hooks/eco.tcl acts in the partition's ECO stage, on the routed extraction that the stage
reads (the one scaled per corner as sign-off scales it), before the fillers go and the repairs start. For each
SRAM port it finds the clock pin's arrival and the earliest arrival among the registers that take its outputs (a
register counts when it loads a DOUT pin straight or through at most two cells; flow/grade125/sram_registers.tcl,
shared with flow/grade125/sram_clock.tcl), and the chain of ``delaybuf_*`` buffers above the pin whose output
nets feed SRAM clock pins or the next buffer of the chain only. A chain whose latest pin comes later than its
earliest output register less a margin loses as many whole buffers as bring that pin the margin ahead; the
chain's last buffer, next to the pins, stays, and the ECO's reroute routes the shortened chain.

The margin is one buffer's delay, 0.10 ns. The stage's reading and the final one differed on the first grade
partition: this stage read ``u_bm`` 0.143 ns late where the final extraction read 0.199 ns (its earliest output
register was 0.094 ns earlier at final), ``u_surv`` 0.071 ns (0.066), ``u_smp_a`` -0.056 ns (-0.093) and
``u_smp_b`` -0.014 ns (-0.034). A first run of the stage with a margin of 0.05 ns took two buffers out of the
``u_bm`` chain, which by those differences would have left ``u_bm`` at about 0 ns at final; it was stopped in the
stage's repair and run again with 0.10 ns.

Partition from its ECO stage
----------------------------

``make grade125-demod_part`` ran the partition from the ECO stage (the stages before it were unchanged), in 25
minutes. The stage printed::

    eco: routed worst setup slack -0.548 ns, hold slack -0.064 ns
    eco: SRAM clock u_bm.u_mem/A_CLK 3.115 ns, output registers 2.972 to 3.168 ns (96), pin minus earliest +0.143 ns, 9 delay buffers above it
    eco: SRAM clock u_smp_a.u_mem/B_CLK 3.133 ns, output registers 3.188 to 3.233 ns (32), pin minus earliest -0.056 ns, 15 delay buffers above it
    eco: SRAM clock u_smp_b.u_mem/B_CLK 3.051 ns, output registers 3.065 to 3.191 ns (32), pin minus earliest -0.014 ns, 17 delay buffers above it
    eco: SRAM clock u_surv.u_mem/A_CLK 3.115 ns, output registers 3.044 to 3.058 ns (16), pin minus earliest +0.071 ns, 9 delay buffers above it
    eco: SRAM clock chain delaybuf_8_clk to delaybuf_0_clk (9 buffers, 0.101 ns each) for u_bm.u_mem/A_CLK, u_surv.u_mem/A_CLK: +0.143 ns at the latest pin, 3 removed (delaybuf_7_clk, delaybuf_6_clk, delaybuf_5_clk)
    eco: SRAM clock chain delaybuf_27_clk to delaybuf_13_clk (15 buffers, 0.102 ns each) for u_smp_a.u_mem/B_CLK: -0.056 ns at the latest pin, 1 removed (delaybuf_26_clk)
    eco: SRAM clock chain delaybuf_44_clk to delaybuf_28_clk (17 buffers, 0.100 ns each) for u_smp_b.u_mem/B_CLK: -0.014 ns at the latest pin, 1 removed (delaybuf_43_clk)
    eco: 5 SRAM clock delay buffers removed
    eco: 46 chained rebuffer cells removed
    eco: 0 SRAM outputs buffered at the pin
    eco: 236 cells added
    eco: rerouted worst setup slack 0.126 ns, hold slack 0.086 ns

The antenna rounds are left out of the excerpt. The sizing stage's one round read +0.169 / +0.089 ns and kept the
ECO stage's database. On the final database, ``make grade125-sram-clock`` (flow/grade125/sram_clock.tcl on the
extraction that equals sign-off's, then scripts/check_sram_clock.py) gives, with the first grade partition's
figures in brackets:

===================  ===================  ==============================  ====================================
SRAM port            clock pin (ns)       output registers (ns)           pin minus earliest register (ns)
===================  ===================  ==============================  ====================================
``u_bm`` A           2.771 (3.078)        2.887 to 3.146, 96              -0.117 (+0.199)
``u_surv`` A         2.771 (3.078)        3.004 to 3.013, 16              -0.233 (+0.066)
``u_smp_a`` B        2.974 (3.068)        3.164 to 3.188, 32              -0.190 (-0.093)
``u_smp_b`` B        2.913 (3.011)        3.044 to 3.169, 32              -0.131 (-0.034)
===================  ===================  ==============================  ====================================

::

    PASS: sram clock: build/grade125/demod_part/final_groups.rpt: 4 of 4 SRAM ports clocked no later than their earliest output register
    PASS: sram clock: build/grade125/neiva_demod/final_groups.rpt: 2 of 2 SRAM ports clocked no later than their earliest output register

At the top, ``u_cand``'s and ``u_softq``'s clock pins come 1.050 and 1.275 ns ahead of their output registers.
The check fails on release 1.2's layouts (``make grade125-sram-clock-fails``, below).

The path groups of the final partition (``make grade125-final-groups``, the trial's groups at the slow corner on
the extraction that equals sign-off's), against the first grade partition:

=====================  ================  ================  ===========================================================
group or stage         first (ns)        now (ns)          worst path now
=====================  ================  ================  ===========================================================
SRAM read              +0.225            +0.356            ``u_smp_b.u_mem`` ``B_DOUT[0]`` to ``srch_a_i``
ACS and phase loop     +0.251            +0.200            ``u_acs.path_metric_q`` to ``u_acs.best_difference_q``
ports                  +0.230            +0.172            ``u_ro.bm_dout_q[31]`` to ``scan_out[0]``
lanes and multipliers  +0.596            +0.541            ``u_cmul.b_q_q[3]`` to ``u_cmul.iq_q[3]``
datapath               +0.593            +0.571            ``u_freq.product_step_q`` to ``u_freq.mul_low_q``
control                +0.481            +0.470            ``u_ring.windows_q`` counter
ACS recursion          +0.429            +0.413            ``u_acs.path_metric_q`` to ``u_acs.path_metric_q``
=====================  ================  ================  ===========================================================

The read from ``u_bm`` (``A_DOUT`` to ``u_acs.bm_dout_q[47]``), the first partition's worst path, gained 0.316 ns
(+0.541 ns); the SRAM reads' worst is now ``u_smp_b``'s at +0.356 ns. The partition's worst path moved to the
scan output port: ``u_ro.bm_dout_q[31]`` to ``scan_out[0]`` at +0.172 ns, whose data path runs through one
``sg13g2_buf_1`` wire buffer (``wire20778``) that drives 0.19 pF at 1.19 ns slew (0.17 pF and 1.09 ns in the
first partition, +0.230 ns): its launch clock came 0.024 ns earlier and its data path 0.084 ns slower, in the
wire buffer and the output buffer after it. That is the ECO stage's repair and reroute coming out differently on
a net that no SRAM clock touches. The ACS group's 0.051 ns was not traced. Neither group is negative, and
neither path was repaired further.

Top on the new views
--------------------

The top's link ran again on the new partition views, but its netlist and tree came out the same and no later
stage ran: the release's stage rules list the partition's views only at the link, and the tree its latency file,
so the top's placement, global route, ECO and sizing would have stayed those made on the old views while a fresh
clone builds them on the new ones. flow/grade125.mk now lists the views among the inputs of the grade top's
placement, tree, global route, ECO and sizing stages (9c5cdcf); only the grade's inner make reads those lines, so
the release's and the compact derivative's stamps stay as they are (Releases 1.2 and 1.3 unchanged, below).

``make grade125`` then built the top from its placement, in 30 minutes. The placement on the new views came out
different (its design area after repair 4 um2 smaller), and with it the tree: the leaf balance found its latest
register group at 3.238 ns (3.125 ns on the first grade top) and gave 114 leaf buffers in its first pass and 9 in
its second, 123 in all against 16, since more groups now lay over the 0.15 ns window ahead of the latest (135,917
um2 of standard cells after the tree stage, 133,402 um2 before). The tap then took 7 delay buffers (8 before), with
the top's registers at 3.818 ns against the partitions' 3.864 ns, and one register on a ring-clock branch net got a
leaf buffer (two before). The top's own skew in the flat timing fell from 0.405 to 0.355 ns (below). The ECO stage
read +0.267 / +0.043 ns as routed, took two delay buffers out below the tap (2.893 ns against 2.634 ns), added 150
cells and ended at +0.195 / +0.066 ns; the sizing rounds found 12 and then 0 slew and capacitance violations and
ended at +0.402 / +0.084 ns.

.. image:: img/r17_demod_part_final.png
   :width: 600

The grade partition at final (``make grade125``).

.. image:: img/r17_neiva_demod_final.png
   :width: 600

The grade top at final.

.. image:: img/r17_block.png
   :width: 600

The block with its four partitions (``build/grade125/neiva_demod/block.png``).

Flat timing and own checks
--------------------------

``make grade125-own-checks`` on these layouts (it now includes ``grade125-sram-clock``) ran to exit 0 in 29
minutes, beside both partition sign-off runs, the top's record run and the fresh-clone build. Its first run had
stopped in the scan shift check: the top's hierarchical model linked objects left in its build folder by the
earlier netlist, split into other files, beside the new ones (an undefined
``Vdemod_part___024root___ctor_var_reset_3``). scripts/scan_shift_sim.py now builds the model from an empty folder
whenever a source changes; in an empty build folder, as in CI and a fresh clone, that changes nothing. Then:

- Flat timing of both levels in all four partition contexts, three corners and both modes: 84 of 84 judgements.
  Slow corner, mode ``func``: setup +0.361 ns (+0.208 ns on the first grade layouts), hold +0.331 ns; fast corner
  hold +0.079 ns (+0.047 ns). Tap spread 65 ps, insertion delay 4.279 ns, skew 0.355 ns in the top and 0.340 ns
  in each partition, block skew 0.523 ns (0.427 ns), mean latency difference 0.076 ns (0.025 ns), latency window
  0.458 ns; ``s_axis`` inputs +0.561 ns and ``m_axis_tready`` +1.332 ns of setup from the top registers' mean
  latency. The excerpt with every run's figures is runs/r17_flat_excerpt.rst (scripts/flat_excerpt.py), and
  ``make grade125-integration-timing`` wrote the integration and port slack tables again
  (doc/integration_timing_grade125.inc, doc/budgets_slack_grade125.inc).
- Scan shift through every chain of both final netlists, 0 mismatches (1,754 and 7,242 shift cycles); the
  four-state run, 0 unknown of 1,313 samples; TM2.bR; floorplan and scan targets at both levels; 80 lane
  registers; hold and delay cells 1.96% (partition) and 1.15% (top); the static strap in both modes; the SRAM
  clock check at both levels; the stream-input proof and the ACS and phase-loop equivalence.
- Outside the own checks, ``make grade125-footprint`` on both final layouts: the same die (1,885.44 x 1,387.26
  um and 3,830.40 x 3,065.58 um) and 152 and 190 signal pins equal to release 1.2's final DEFs.

The block skew and the mean latency difference grew because the top's tree came out with 7 delay buffers below
its tap, not 8: with the added leaf buffers its registers reached 3.818 ns at 7 (3.736 ns before), within 0.05 ns
of the partitions' 3.864 ns, and the ECO stage's trim then took two out, as before. Both stay inside their limits
(0.8 and 0.15 ns).

The failing cases run on these layouts: ``make grade125-sram-clock-fails`` (the check on release 1.2's layouts,
after ``make grade125-final-groups`` measured them again)::

    FAIL: sram clock: build/eco/demod_part/final_groups.rpt: 2 of 4 SRAM ports clocked after their earliest output register: u_bm.u_mem A_CLK +0.157 ns; u_surv.u_mem A_CLK +0.148 ns

and ``flat-timing-fails`` and ``grade125-static-strap-fails`` (inner make of the grade), which failed as they
must: the flat timing with a 1 ps tap spread limit and a 1.0 ns port slack margin (``FAIL: typ tap spread 0.044 ns
> 0.001 ns`` and four stream-port lines), and the strap check with ``u_part0``'s first ``part_id`` bit driven from
``s_axis_tvalid`` (no driving cell, and 23 timed paths through it in mode ``func``). The other own checks' failing
cases were not run again on these layouts.

Sign-off
--------

Both levels were signed off again on these layouts, record run first, then release run:

- ``signoff run signoff/demod_part_grade125.toml -j 8 --record --out build/signoff/demod_part_grade125`` (73
  minutes, DRC with the kit's extra rules 4,400 s, beside the top's build and the fresh-clone run)::

      SIGNOFF PASS demod_part_grade125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  slack 39 of 39 (+0.172 ns setup at the slow corner, equal to the flow's correlated figure to 1 ps, +0.089 ns
  hold at the fast corner), bench 14 of 14, gatesim 20 of 20, coverage, mutants, ``rtl`` 7 of 7, LVS 12 of 12,
  DRC 3 of 3, clocks 16 of 16, power 63.1 mW. Its 16 figures were written to runs/signoff.csv.
- ``signoff run signoff/demod_part_grade125.toml -j 4 --release --out build/signoff/demod_part_grade125.release``
  (35 minutes)::

      SIGNOFF PASS demod_part_grade125: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with the record check 16 of 16.
- ``signoff run signoff/neiva_demod_grade125.toml -j 8 --record --out build/signoff/neiva_demod_grade125``, with the
  partition's record report in place (54 minutes, DRC with the kit's extra rules 3,256 s)::

      SIGNOFF PASS neiva_demod_grade125: 30 passed; not applicable: frozen, rebuilt, faults, record

  levels (the partition's report says PASS), slack 39 of 39 (+0.403 ns setup at the slow corner, +0.084 ns hold at
  the fast corner), goals 3 of 3 (1,024 cycles a window, 122,070 bursts/s at 125 MHz against at least 122,000),
  bench 15 of 15, gatesim 22 of 22, coverage, mutants, ``rtl`` 6 of 6, LVS 12 of 12, DRC 3 of 3, power 264.6 mW.
  Its 17 figures were written to runs/signoff.csv.
- ``signoff run signoff/neiva_demod_grade125.toml -j 8 --release --out build/signoff/neiva_demod_grade125.release``
  (44 minutes, beside the fresh-clone run)::

      SIGNOFF PASS neiva_demod_grade125: 31 passed; not applicable: frozen, rebuilt, faults

  with the record check 19 of 19 and levels 1 of 1.

Releases 1.2 and 1.3 unchanged
------------------------------

In a clone of 9c5cdcf with the build folder of the fresh-clone ``make signoff`` of 94b0ad3 for release 1.2, and
that of the fresh-clone ``make signoff-compact`` of 94b0ad3 for release 1.3, ``scripts/release_stage_inputs.sh``
printed::

    PASS: release stage inputs: 30 stamps unchanged
    PASS: release stage inputs: 26 stamps unchanged

The grade's new files are read by the grade's stages alone. scripts/scan_shift_sim.py, which the own checks of
every release run, now builds its model from an empty folder (Flat timing and own checks, above); it is no stage
input.

Before and after
----------------

Sign-off figures of both levels from the record runs' reports (scripts/signoff_compare.py): release 1.2
(build/signoff/demod_part_eco and build/signoff/neiva_demod_eco of the ``make signoff`` run in
runs/r14_settings_eco.rst), the first grade layouts (the fresh-clone record run of 5bb9b0c for the partition and
the work tree's record run for the top, runs/r16_grade125.rst; the two partition reports had equal figures) and
these layouts. Release 1.2 is timed at 8.695 ns and the grade at 8.0 ns. TNS is 0 in every mode and corner of all
six, since no slack is negative.

.. include:: r17_compare_demod_part.inc

.. include:: r17_compare_neiva_demod.inc

The other figures, from the flat timing at the slow corner, the path groups on the final databases (``make
grade125-final-groups``), the hold cell check and the benches:

================================================  ======================  ======================  ======================
figure                                            release 1.2 (8.695 ns)  first grade layouts     SRAM clocks trimmed
================================================  ======================  ======================  ======================
SRAM clock pin minus earliest output register     +0.157 ns (``u_bm``)    +0.199 ns (``u_bm``)    -0.117 ns (``u_bm``)
SRAM read, partition, worst setup                 +0.954 ns               +0.225 ns               +0.356 ns
SRAM read, top                                    above +1.5 ns           above +1.5 ns           above +1.5 ns
``s_axis`` inputs from the top registers' mean    +0.470 ns               +0.551 ns               +0.561 ns
``m_axis_tready`` from the top registers' mean    +0.388 ns               +1.282 ns               +1.332 ns
flat worst setup / hold, slow corner              +0.388 / +0.164 ns      +0.208 / +0.256 ns      +0.361 / +0.331 ns
flat worst hold, fast corner                      +0.067 ns               +0.047 ns               +0.079 ns
tap spread                                        67 ps                   71 ps                   65 ps
insertion delay                                   4.223 ns                4.289 ns                4.279 ns
skew in a partition / the top / the block         0.386 / 0.411 / 0.537   0.342 / 0.405 / 0.427   0.340 / 0.355 / 0.523
mean latency difference / latency window          0.039 / 0.470 ns        0.025 / 0.405 ns        0.076 / 0.458 ns
hold and delay cells, partition / top             1.89% / 1.47%           2.02% / 1.19%           1.96% / 1.15%
window cycles, partition bench / top bench        3,714 / 3,857           3,719 / 3,863           3,719 / 3,863
window interval, block rate                       1,024, 112,305 /s       1,024, 122,070 /s       1,024, 122,070 /s
================================================  ======================  ======================  ======================

Run time: the partition from its ECO stage took 25 minutes and the top from its placement 30 minutes; the fresh
clone's ``make signoff-grade125`` is below.

One make signoff-grade125 from a fresh clone
--------------------------------------------

``make signoff-grade125`` ran once, in one invocation, in a fresh clone of 9c5cdcf with an empty build folder and
the default ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``, at a lower priority beside the work tree's sign-off
runs, own checks and one ``.ci/run``. (A first clone of d0621b3 was stopped in the partition's tree stage after
about 18 minutes, when the top's missing view inputs were found, and the clone was made again after 9c5cdcf.) It ended after
203 minutes 38 seconds with::

    SIGNOFF PASS demod_part_grade125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS neiva_demod_grade125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: demod_part_grade125 exit status 0
    signoff: neiva_demod_grade125 exit status 0
    signoff: grade125-own-checks exit status 0

(lock is not applicable in a clone with no locked folder beside it, and record since it records.) Its own checks
passed with the same flat timing summary as the work tree's (84 of 84), and its runs/signoff.csv after both record
runs equals the committed one. 9983920 and the later commits change only scripts/scan_shift_sim.py's model build
(from an empty folder, which an empty build folder has anyway) and records.

``scripts/same_layouts.py`` on the work tree's record reports: the top's database, netlist and GDS equal those that
sign-off read (4 of 4, the GDS shape for shape). For the partition, as on the first grade layouts, the netlist and
the GDS (shape for shape) are equal and ``final.odb`` differs in bytes, so the script fails there: the databases
are byte-equal up to 6_1_tree.odb and differ from 6_cts.odb on (9 bytes there), while final.def, final.v,
final_pg.v, final.sdc, the Liberty views at the three corners and final.spef apart from its date line are
byte-equal. The layouts that were signed off are therefore the ones that the clone builds, though the partition's
database file is not byte for byte the same.

What was not run
----------------

- The failing cases of the own checks other than ``grade125-sram-clock-fails``, ``flat-timing-fails`` and
  ``grade125-static-strap-fails`` were not run again on these layouts.
- The ACS group's loss of 0.051 ns against the first grade partition (+0.251 to +0.200 ns) was not traced.
- No formal proof covers patches 0005 and 0006 (the bank and lane operand stages), as in runs/r16_grade125.rst.

What is open
------------

- No target of the grade is open.
- The release's stage rules list the partition's views only at the top's link and its tree (the latency file), so
  in releases 1.1 to 1.3 a partition rebuilt with new views and an unchanged LEF would leave the top's placement,
  route, ECO and sizing as they were. Only the grade lists them (Top on the new views); the releases keep their
  stage inputs, as G-5 asks, and their layouts were each built from an empty folder in one run.
- The partition's worst path, the scan output ``scan_out[0]`` at +0.172 ns, runs through one ``sg13g2_buf_1``
  wire buffer at 1.19 ns slew, and ``scan_in[2]`` reaches ``u_acs.bm_dout_q[63]`` at +0.199 ns through one
  ``sg13g2_buf_1`` hold buffer at 0.93 ns slew. Both pass the port budget of 5.5 ns, and neither was sized up,
  since no repair works on positive slack.
