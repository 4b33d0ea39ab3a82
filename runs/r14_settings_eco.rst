Release 1.2: settings reload fix as a functional ECO
====================================================

The partition bench of release 1.1 showed that a register written while ``rst_n`` is held low reached the ``clk``
copy only in the transfer after the reload (runs/r13_release_1_1.rst). The fix is an ECO on both signed-off
databases. The release RTL, benches and flow stay as they are, so ``make`` still rebuilds the release 1.1 layouts,
and the patches in eco/ are applied to a copy (``make eco-src``).

The fix
-------

The completion of any transfer set ``ring_loaded``, even one whose data predated a write, and each side learned of
the other's reset only through ``loaded`` and ``ring_loaded``. A first attempt kept that structure and marked each
transfer that started with ``loaded`` seen at 0. The proof below failed it in 2 s: after a short ``rst_n`` the
ring side took the core's acknowledge from before the reset as the answer to a new request, and ``settings_valid``
rose and fell again. With the clock ratio free, a pulse on ``loaded`` can be missed altogether, so no rule on the
existing flags closes the case.

In the patch, either reset clears the handshake registers of both sides, and each side leaves that reset through
a two-flop reset synchronizer of its own clock (``u_ring_handshake_reset``, ``u_core_handshake_reset``), bypassed
by ``test_mode``. The master copy and ``hold_q`` keep ``ring_rst_n`` and ``copy_q`` keeps ``rst_n``. The next-state
logic is unchanged. Each node gains four scan flops, an and2 and two bypass gates, and ``test_mode`` is passed to
the ring nodes. After a reset the reload starts once both sides are released, so it carries every write taken
before the release, and ``settings_valid`` rises with its completion and falls only at a reset.

Proof
-----

``make proof-settings`` proves formal/settings_transfer.sby on settings_transfer at a width of 2 (SBY, abc pdr,
unbounded). Both clocks are free inputs, so their ratio and phase are free. Each reset is asserted at any step and
released while its clock is high, after at least 4 of its rising edges, as a level's reset synchronizer releases
it. Writes arrive at any ring cycle, and the first stage of every synchronizer (formal/sync_2ff_model.sv,
formal/reset_sync_model.sv) takes either value when its input changed since the last edge. The properties:

- when ``settings_valid`` rises with both resets high, the ``clk`` copy is a value that the master copy held since
  the later release;
- ``settings_valid`` falls only with a reset asserted since it rose;
- at most one transfer starts before ``ring_loaded`` is set, and at most two before ``settings_valid`` rises;
- the holding register is steady while the request is up.

A cover of ``settings_valid`` rising after a write during ``rst_n`` to a value other than the default is reached
at step 30, so the constraints leave the reload reachable.

.. list-table::
   :header-rows: 1

   * - Module
     - Result
   * - patched (build/eco/src/rtl/settings_transfer.sv)
     - PASS, every property, 8 s
   * - release 1.1 (rtl/settings_transfer.sv)
     - FAIL at step 39: ``settings_valid`` falls with no reset since it rose
   * - release 1.1, data property alone
     - FAIL at step 41: ``settings_valid`` rises with copy 01 while the master copy is 00

The second counterexample is kept as tests/cases/settings_proof/release_1_1_cex.txt (``make settings-cex``). It is
the overlap of both resets: ``rst_n`` falls after a completed transfer, ``ring_rst_n`` pulses, and the reload starts
at ``rst_n`` release on the same ring edge that takes a write, so the hold register keeps the default. The ring side
then completes the reload on the core's acknowledge from before the reset, and the core copies the default. The
partition bench runs this sequence in ``+test=reset_both`` (``BURST_BITS`` written on ring edges 3 to 8 after the
ring release while ``rst_n`` is held).

Benches
-------

eco/settings_reload_tb.patch adds the cases to both benches without adding a run (partition 10 runs, top 11). The
partition bench writes in each phase of the reload (before it starts, while the request waits, and in each ring
cycle of the handshake after release), runs broadcast write frames back to back through a reload, pulses
``ring_rst_n`` inside a held ``rst_n``, and meets the reload with a second 4-cycle ``rst_n`` in each of its ring
cycles, with and without a write in it. It checks at every cycle that ``settings_valid`` never falls without a
reset and rises within 16 ring cycles of the later release; the longest rise seen was 8.3 ring cycles. The top bench
writes ``PART_ENABLE`` and a broadcast ``BURST_BITS`` during ``rst_n`` and checks the first window after the
release, and sends a write frame on the 3rd and the 4th ``ring_clk`` edge after a ``ring_rst_n`` release.

On the release 1.1 RTL the new checks fail; the first line of each:

.. list-table::
   :header-rows: 1

   * - Run
     - First failing line on release 1.1
   * - partition ``reset_release`` (write while the reload waits)
     - ``[137234000] cycle 15781 ring 3430 ERROR: window workload[3]: soft_last after 52 bits, allowed: 144``
   * - partition ``reset_release`` (back-to-back broadcasts)
     - ``[1045374000] cycle 120213 ring 26133 ERROR: window workload[5]: no soft_last after 48 bits, allowed: 48``
   * - partition ``reset_both`` (``BURST_BITS`` = 100 on ring edge 4)
     - ``[841070000] cycle 96719 ring 21026 ERROR: window mixed[0]: no soft_last after 100 bits, allowed: 100``
   * - partition ``reset_core`` (second 4-cycle ``rst_n`` with a write)
     - ``[2164915000] cycle 248955 ring 54122 ERROR: window mixed[0]: no soft_last after 40 bits, allowed: 40``
   * - top ``reset_core`` (``PART_ENABLE`` during ``rst_n``)
     - ``[1068058000] cycle 122821 ERROR: burst of window workload[14]: TLAST after 100 bits, allowed: 200``
   * - top ``reset_core`` (broadcast ``BURST_BITS`` during ``rst_n``)
     - ``[1107659000] cycle 127375 ERROR: burst of window workload[15]: no TLAST after 124 bits, allowed: 124``
   * - top ``reset_both`` (``PART_ENABLE`` on the 3rd edge while ``rst_n`` is held)
     - ``[529480000] cycle 60887 ERROR: burst of window workload[6]: no TLAST after 64 bits, allowed: 64``

Two checks cannot fail on 1.1 and were shown failing on broken copies of the patched RTL instead: "settings_valid
fell without a reset" on a copy with the ring-side rule alone, and the 16-ring-cycle bound on a copy that sets
``ring_loaded`` only with no write pending. The frames on the 3rd and 4th edge with ``rst_n`` high, a write during
``rst_n`` followed by a ``ring_rst_n`` pulse, and the 4-cycle pulses without a write pass on 1.1 as on the patch,
since they test behaviour that did not change.

.. list-table::
   :header-rows: 1

   * - ``signoff run --only design,bench,coverage,mutants``
     - partition (``demod_part_eco``)
     - top (``neiva_demod_eco``)
   * - bench
     - 10 of 10 runs, 9.9 s
     - 11 of 11 runs, 19.1 s
   * - coverage, lines / branches
     - 99.59% / 99.01%
     - 99.64% / 99.36%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 15 of 20

No survivor is in the new logic: the six mutants drawn in ``settings_transfer``, the synchronizers and
``part_ring_node`` are caught. Three hand-made mutants survive every run, though none was drawn: bypassing either
handshake reset synchronizer, and loading the holding register every ring cycle. They change only timing across the
crossing, which an RTL simulation cannot show. The proof refuses all three: with either synchronizer bypassed, a
third transfer starts before ``settings_valid`` rises, and the holding register loaded every cycle changes under a
raised request. A frame on the 3rd edge after
``ring_rst_n`` was taken in every case the top bench produced, so the "no effect" outcome of that check never ran.

Routing method and no-op ECO
----------------------------

The ECO routes only the changed nets. A scratch OpenROAD session reads the DEF, makes every other net special with
its shapes as special wiring (about 848,000 shapes in the partition), routes the listed nets with the detailed
router capped at 8 iterations, and writes them out; flow/lib/func_eco_splice.py puts their wiring into the patched
DEF, which is read back as the database with a check for opens (flow/lib/func_eco_load.tcl). Where the router is
left with a violation against a held net, typically an access point under a held wire, that net is released into
a second round (at most three).

``make eco-noop-demod_part`` proves the method on the release partition: the 51 signal nets of the settings node
lose their wires and are routed again.

- Round 1 left 1 violation; round 2 routed 52 nets (one held neighbour released) with no DRC violation, no open
  and no antenna violation.
- 46 nets differ from the release and 6 came back identical; no net outside the rerouted set, no cell, pin or
  supply net changed (flow/lib/func_eco_compare.py).
- Slack moved by +0.14 ps (func, fast, setup) and +0.04 ps (func, slow, setup), and not at all elsewhere.

Two attempts came first. With the node's 5 clock nets among the 56 destroyed, one short stayed after more than 40
router iterations, which led to the iteration cap and the rounds; with the cap, the run routed clean but moved the
ring input paths by 2.4 ps, because rerouted clock leaves shift the mean clock arrival that the port budgets use, so
the no-op keeps to signal nets. The remaining 0.14 ps comes from the ``clk`` port trunk on Metal4, which runs
through the node and whose coupling changed by 0.09 fF. The check (``func_eco_slack.py``) therefore holds each
figure to within 1 ps of the release rather than to its rounded value, and ``make eco-noop-demod_part-fails`` shows
it refusing a net rerouted outside the list, a slack 1.5 ps off and a net with its Via1 cuts removed.

The ECO stage
-------------

``make eco-LEVEL`` runs flow/lib/func_eco.tcl on the level's release ``final.odb`` with the patched netlist. The
register pins that the patched netlist puts on the changed nets (``ring_handshake_rst_n``, ``core_handshake_rst_n``)
get copies of those nets' fan-in cones, and the node's four new registers are added as scan flops
(``sg13g2_sdfrbpq_1``). New cells go only into filler sites within 60 um of the node where no Metal1 or Metal2 wire
of another net lies over their pins; clock, reset, ``test_mode`` and tie pins join the nearest leaf of their net
with a load to spare under the fanout limit of 8. The ``ring_clk`` flops join chain 7 and the ``clk`` flops a
``clk`` chain, each after the node's own flops. Hold is repaired on the changed nets in both modes with delay
cells, then the final database, netlists, SDC, SPEF, GDS and views are written. No gate was left without a load,
so nothing was swept.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - ``demod_part``
     - ``neiva_demod``
   * - cells added
     - 10 (4 scan flops, and2, 2 o21ai, 2 inv, nand2)
     - 11 (the same 10 and one delay cell)
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - fillers removed / added
     - 26 / 18
     - 31 / 26
   * - nets rerouted
     - 28: the 27 changed nets and ``clknet_leaf_9_ring_clk``, released in round 2
     - 30, all with pins added or removed: 10 new nets and the delay cell's, 3 clock leaves, 10 reset leaves, the
       ``test_mode`` port net, 2 scan-enable leaves, a tie net and 2 scan nets
   * - clock leaves among them
     - ``clkleaf_89922559`` (``clk``) and three ``ring_clk`` leaves
     - three leaves, one of ``clk`` and two of ``ring_clk``
   * - scan chains
     - chain 7: 252 to 254 flops, chain 4: 834 to 836
     - chain 7: 237 to 239 flops, chain 4: 124 to 126 (the top's own segment)
   * - hold delay cells
     - none (least hold on the changed nets 0.149 ns)
     - 1, on the scan input of the ``clk``-side synchronizer's first flop in shift (0.068 ns without it)

runs/img/demod_part_eco.png and runs/img/neiva_demod_eco.png (``make eco-image-LEVEL``) show each patched area
with the new cells in red.

Worst slack with the ECO's extraction, release and ECO layouts (ns):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, release
     - Setup, ECO
     - Hold, release
     - Hold, ECO
   * - ``demod_part`` func slow
     - 0.0567
     - 0.0561
     - 0.3423
     - 0.3423
   * - ``demod_part`` func fast
     - 1.9254
     - 1.9261
     - 0.1070
     - 0.1070
   * - ``demod_part`` shift slow
     - 6.9977
     - 6.9977
     - 0.3424
     - 0.3424
   * - ``demod_part`` shift fast
     - 8.0728
     - 8.0728
     - 0.1070
     - 0.1070
   * - ``neiva_demod`` func slow
     - 0.1898
     - 0.1897
     - 0.1585
     - 0.1576
   * - ``neiva_demod`` func fast
     - 2.6567
     - 2.6567
     - 0.0658
     - 0.0654
   * - ``neiva_demod`` shift slow
     - 7.0083
     - 7.0120
     - 0.1583
     - 0.1573
   * - ``neiva_demod`` shift fast
     - 8.0856
     - 8.0864
     - 0.0657
     - 0.0654

The top's figures are measured with the patched partition's views for the ECO and the release views for the
release; the release top timed with the patched views gives exactly its release figures, so the change comes from
the top's own ECO. The two new ``clk`` flops load the top's clock leaf ``clknet_leaf_20_clktap_top_net_regs``,
which delays the capture clock of ``s_axis_tready`` by about 1 ps.

Own checks on the ECO layouts
-----------------------------

``make eco-own-checks`` runs the project's checks on build/eco, with the ECO's files taken as they are:

- scan shift (``SCAN_SEGMENTS=scan.log``, the chain reports written from each ECO database by
  flow/lib/func_eco_scan.tcl): every chain of both levels flushes in the planned order with 0 mismatches, partition
  chains 4 and 7 at 836 and 254 flops, the top's at 3,470 and 1,255 (1,688 and 6,956 shift cycles);
  ``make eco-scan-fails`` shows the report refusing the top's database read as the partition's and the simulation
  refusing the release lengths;
- four-state run of both patched syntheses: 1,313 samples after reset, none unknown;
- flat timing across both levels, all four partition contexts, three corners, both modes: 84 of 84 judgements
  pass; setup +0.388 ns and hold +0.164 ns at the slow corner, +2.600 / +0.067 ns at the fast corner (release:
  +0.389 / +0.165 and +2.600 / +0.067); tap spread 67 ps, block skew 0.537 ns;
- TopMetal2 wide-line spacing: the top's 4,516 TopMetal2 shapes pass, the partition has none;
- floorplan and scan targets at the final stage of both levels: pass. The check traced chains through buffers
  only, and stopped at the hold delay cells that routed layouts carry on scan paths, so it now follows those too;
- lane registers: 10 ``ref_sel_q`` flops in the patched partition synthesis;
- hold and delay cells: 1.89% of the partition's cell area and 1.47% of the top's.

Sign-off
--------

``signoff run --record`` on both ECO configurations (signoff/demod_part_eco.toml, signoff/neiva_demod_eco.toml), each
including its level's locked limits, with the patched RTL and benches, a ``[frozen]`` table that starts at the
release database and keeps pins, outline and placement, and goals on cells added, removed and moved and on nets
rerouted. No ``except`` entry was needed: the patch left no gate dead and moved no release cell.

The first partition run failed ``equiv`` on 2,172 registers: its reference was a new synthesis of the patched RTL,
which numbers the registers of a bus in another order (``copy_q_sg13g2_dfrbpq_1_Q_12`` is ``copy_q[23]`` in the
release netlist and ``copy_q[24]`` in the new one). The reference is now the release synthesis with the same patch
(scripts/eco_netlist_patch.py: 15 reset pins moved, 4 registers and 6 gates added), and ``equiv`` passes 6 of 6 at
both levels. That run also gave the reset entry that crossings needed: each domain's synchronized reset now also
resets flops of the other domain through the new synchronizers.

First record runs
~~~~~~~~~~~~~~~~~

The first partition record run (SIGNOFF FAIL, 29 passed, ``rtl`` failed) passed every other check. Its ``rtl``
check failed with 899 of 6,357 registers "differing" and 646 unmatched: after 72 minutes beside three other runs it
had fallen back to an optimised read of the RTL that merges registers, with the SAT effort at 100 conflicts. The
same check alone on the same files (``signoff run --only rtl``) passed 7 of 7 in 9 minutes. The first top record
run (SIGNOFF FAIL, 26 passed) passed every check that reads only its own files; power, IR, DRC, LVS and levels
stopped with ``macro.report: there is no file build/signoff/demod_part_eco/report.json``, because the partition's
run had not ended. An earlier top run was stopped when the top's ECO was rebuilt under it (the ``test_mode`` fix
below). Both verdicts stood as FAIL, and the runs were repeated.

signoff/demod_part_eco.toml now sets ``patience = 2``, which doubles every tool time-out and changes no bar (commit
273ad9d). In the repeated record run the ``rtl`` check took 3,321 s beside a fresh-clone build, and in the release
run 2,437 s, against 540 s alone, so the default time-out was within reach whenever the machine was shared.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

All four runs are on the ECO layouts of build/eco at commit 273ad9d, each at ``-j 4`` beside the fresh-clone run
below, in the order record, then release; the top's runs read the partition's passing record run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
   * - ``demod_part_eco --record`` (79 min)
     - SIGNOFF PASS
     - 30 passed; not applicable: rebuilt, levels, faults, record. DRC 3 of 3 with the kit's extra rules (862
       KLayout rules), LVS, antenna, routing, IR 0.090% (VDD) and 0.098% (VSS), power 57.9 mW, frozen (0 changes
       to pins, outline and placement), goals 5 of 5 (10 cells added, 0 removed, 0 moved, 28 nets rerouted), slack
       setup +0.056 ns and hold +0.107 ns, crossings, equiv, ``rtl`` 7 of 7 (178 of 20,594 compare points on the
       random runs), bench, gatesim, coverage 99.6%, mutants 26 of 30 and 19 of 20
   * - ``demod_part_eco --release`` (42 min)
     - SIGNOFF PASS
     - 31 passed; not applicable: rebuilt, levels, faults. Record 16 of 16 (every figure equal to the record
       run's); DRC 3 of 3 without the extra rules, which the release bars leave out above 10,000 cells
   * - ``neiva_demod_eco --record`` (70 min)
     - SIGNOFF PASS
     - 31 passed; not applicable: rebuilt, faults, record. Levels ("build/signoff/demod_part_eco/report.json says
       PASS"), DRC (862 rules), LVS, IR 0.102% (VDD) and 0.079% (VSS), power 240.5 mW, frozen, goals 7 of 7 (11
       cells added, 0 removed, 0 moved, 30 nets rerouted), slack setup +0.203 ns and hold +0.065 ns, equiv,
       ``rtl`` (1,107 of 1,107 registers), bench, gatesim, coverage 99.6%, mutants 28 of 30 and 15 of 20
   * - ``neiva_demod_eco --release`` (48 min)
     - SIGNOFF PASS
     - 32 passed; not applicable: rebuilt, faults. Levels and record 19 of 19

runs/r14_signoff_excerpt.rst holds the check lines and verdicts of these runs and of the fresh-clone run.

The partition's record run wrote the figures that runs/signoff.csv already held from the first run (the layout did
not change); the top's added its power, 240.52 mW, which the first run had not measured. No survivor of either
draw is in the patched logic (``settings_transfer``, the reset synchronizers, the ring nodes): the partition's are
in ``matched_filter``, ``window_seq``, ``demod_part`` and ``sram_2p_512x32``, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure (``--record``)
     - ``demod_part`` release 1.1
     - ``demod_part_eco``
     - ``neiva_demod`` release 1.1
     - ``neiva_demod_eco``
   * - setup slack (ns)
     - 0.057
     - 0.056
     - 0.203
     - 0.203
   * - hold slack (ns)
     - 0.107
     - 0.107
     - 0.066
     - 0.065
   * - synthesised cells
     - 46,448
     - 46,458
     - 3,379
     - 3,389
   * - cell area (um2)
     - 980,547
     - 980,846
     - 127,316
     - 127,630
   * - power (mW)
     - 57.9
     - 57.9
     - 240.5
     - 240.5

Tree pins at the top
~~~~~~~~~~~~~~~~~~~~

The top's ECO first put the three ``test_mode`` bypass inputs on a ``scan_en`` leaf: the release's timing repair
had swapped the inputs of ``clock_test_enable_sg13g2_or2_1_X``, and the ECO found its tree leaf through that
cell. No check saw it, since ``test_mode`` and ``scan_en`` are equal in both modes. flow/lib/func_eco_trees.tcl now
traces every tree pin of the added cells to its source at the top before routing and moves a wrong one; run on the
partition's patched database it moves none.

Fresh-clone run
~~~~~~~~~~~~~~~

``make signoff`` from a fresh clone of 273ad9d with an empty build folder, in one invocation, with the four runs
above beside it: SIGNOFF PASS at ``demod_part_eco`` (29 passed) and at ``neiva_demod_eco`` (30 passed), and every
own check on the ECO layouts passed; each part's exit status was 0. The clone lay where no locked limits stand
beside it, so ``lock`` was not applicable there ("there is no ../shared/lock, so nothing was compared"); the record
and release runs above passed it.

It took 237 minutes: the release partition to its final database in 98 minutes, its ECO 11 minutes more, the
release top and its ECO by 14:17 (2 hours 9 minutes in), the own checks by 14:55, the partition's sign-off in 81
minutes (it ran while the top was patched and checked, with the kit's extra DRC rules) and the top's in 43.

Both ECO DEFs are byte-identical to those of build/eco that the record and release runs read, and both GDS files
are equal record by record apart from their date stamps. The clone's record runs wrote the same figures as the
committed runs/signoff.csv. The own checks gave the figures listed above: flat timing +0.388 / +0.164 ns at the
slow corner and +2.600 / +0.067 ns at the fast corner, every chain shifting with 0 mismatches (partition chains of 834
to 836 flops and 254 on ``ring_clk``, the top's of 3,459 to 3,470 and 1,255).


What is open
------------

Release 1.2 is signed off: ``signoff run --record`` and then ``--release`` pass on both ECO configurations, and one
``make signoff`` from a fresh clone passes at both ECO levels with every own check. Open:

- The no-op ECO holds slack to within 1 ps of the release rather than to its rounded value, and a net rerouted in
  the no-op may come back with its release wiring; both are stated above.
- The bench never saw a frame at the 3rd ``ring_clk`` edge after ``ring_rst_n`` go untaken, so the "no effect"
  branch of that check is unexercised.
- The ECO stage traces tree pins to their source only at the top (``FUNC_ECO_TREE_LEVELS``); moving that check into
  the leaf search of flow/lib/func_eco.tcl would rerun the partition's ECO, and was left out of this release.
