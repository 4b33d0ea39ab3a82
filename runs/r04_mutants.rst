Mutants at both levels
======================

``signoff run --only mutants`` was run on both levels once the bench passed, then again after the bench was
extended. The draw is the same in both runs.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, first run
     - All modules, after
     - Control logic, first run
     - Control logic, after
   * - neiva_demod
     - 23 of 30
     - 25 of 30 (83.3%)
     - 16 of 20
     - 16 of 20
   * - demod_part
     - 24 of 30
     - 24 of 30 (80%)
     - 16 of 20
     - 18 of 20

The bars are 85% of all and 70% of control. Both levels miss the first bar, and both rows stand in
signoff/pending. The bench additions that caught survivors:

- an early TLAST in every phase of a partition, with the partition reused afterwards (``+test=nosync``);
- every bit of ``BURST_BITS`` [8:2] written, read back and used for traffic (``+test=settings``);
- a settings write that lands while a window loads leaves that window unchanged (``+test=settings``);
- the status registers still hold the previous result while the next window is searched (``+test=span``).

Remaining survivors and why no test was written for them (reasoned from the RTL, not proved):

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no output changes
   * - top 14
     - ``win_start`` pulses on every loaded beat
     - the sequencer uses it only when idle, and the top never sends to a busy partition
   * - top 16, 26
     - candidate-queue SRAM enabled on every cycle, read enable during writes
     - the head register captures DOUT only in the cycle after a real read
   * - top 20
     - clock-gate test enable stuck at 0
     - ``test_mode`` and ``scan_en`` are 0 in function, so the gate never sees its test pin
   * - top 21
     - ``settings_valid`` of ``u_part0`` can rise during the reload after a core reset
     - the reload ends about 12 cycles after release and no beat can reach ``u_part0`` before about 13; this
       is a cycle count, not a proof
   * - partition 4
     - one product of pattern 0 taken for pattern 1
     - both table entries are 45
   * - partition 7, control 95
     - shorter clock holds after traceback and matched filter
     - both hold the clock for longer than the last write needs
   * - partition 16, 24
     - extra SRAM reads
     - each consumer takes DOUT only after its own reads
   * - partition 18
     - first stage of the ring reset synchronizer never reset
     - the partition leaves ring reset one cycle earlier, behind the top node, which gates TREADY
   * - partition 26
     - a lane flag written to the wrong entry
     - the flag keeps its power-up value; from all ones the mutant is harmless, from zeros it would break the
       polarity choice, and the bench cannot set that start value from the ports; this gap stays listed
   * - partition control 105
     - abort condition inverted for ``ro_sync``
     - needs an early TLAST in the single cycle in which the frequency estimate starts; no such test yet

Partition survivors, a later look (closure, runs/r11_closure.rst)
-----------------------------------------------------------------

The partition's draw has not moved since this record: the same six survivors in the closure layouts' sign-off run.
Three further ways to the bar were tried or read:

- ``mag_lane1_q`` (survivor 26) is a six-stage delay line beside ``mag_freq_q``; the mutant leaves its last stage
  at its power-up value. With that value at 1, ``mag2p`` and ``mag2m`` are written on every frequency-pass
  magnitude, and those are lane 1's only, so no output changes; the bench cannot start the flop at 0.
- The traceback (survivor 7) raises ``tb_done`` two cycles after its last soft write, so the shortened hold
  still covers every write of the phase, and the registers that the hold would clear after a reset carry an
  asynchronous reset or are qualified by one.
- ``signoff run --only mutants`` with ``patience = 4`` in a scratch copy of the configuration (not committed): the
  same draw and the same six survivors. Its logs show each survivor's analysis stopped at its CPU limit (15 s for
  the analysis that sets aside idle RAM pins and unused reads, 20 s for the equivalence proof) with no verdict, as
  before. Survivor 18's analysis ended with an output that differs in the third frame from a start of zeros,
  so it is not one to set aside; no port-level test was found for it (see the table above).

Partition bench (release 1.1)
-----------------------------

The partition's sign-off now runs its own bench, tb/demod_part_tb.sv, which drives ``demod_part`` at its ports
alone. ``signoff run --only lock,design,bench,coverage,mutants`` on commit c3ca692 (signoff 1.6d) drew the same 30
and 20 mutants as before and caught 26 of 30 (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%). Every
mutant that the top's bench caught is still caught. Coverage from this bench alone is 99.58% of lines and 99.00%
of branches.

.. list-table::
   :header-rows: 1

   * - Former survivor
     - Change
     - Caught by
   * - 18
     - first stage of the ring reset synchronizer never reset
     - a write frame at the 1st and 2nd ``ring_clk`` edge after ``ring_rst_n`` release must write nothing; the
       mutant takes the frame at the 2nd edge (``+test=reset_ring``)
   * - 26
     - a lane flag written to the wrong entry
     - runs that start from all zeros or from a seeded random state (``+verilator+rand+reset+0`` and ``+2`` in the
       run's plusargs), in which the flag's power-up value breaks the polarity choice; the first run to fail was
       ``+test=reset_release``
   * - control 105 (now numbered 104)
     - abort condition inverted for ``ro_sync``
     - early TLAST swept one cycle at a time where the frequency estimate starts, each abort following a window
       with sync (``+test=nosync``)

The four survivors that remain, all read from the RTL and not proved:

- 4: the two table entries are equal (both 45), so the product does not change.
- 7 and control 95: the traceback and matched-filter clock holds end earlier, but each unit has finished its last
  write before its clock stops.
- 16 and 24: extra SRAM reads. Each consumer takes DOUT only after its own read. These are of the kind that
  sign-off sets aside once its analysis finishes, which it did not within its CPU limit.
