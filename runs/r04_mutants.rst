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
