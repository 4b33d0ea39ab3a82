Size estimates
==============

We estimate the cells, general 8x8 multipliers and flops of every unit before the first synthesis, so that the
synthesis can be compared unit by unit before the outline is fixed. ``LANES`` is then set between 5 and 12 to come
nearest the planned partition size.

Method
------

- Multipliers. A general signed 8x8 multiplier is taken as about 300 IHP cells. Multipliers by a constant of the
  matched filter's tables are counted as cells, at about 40 cells each, and the two 14-bit squarers of the peak
  search at about 450 cells each.
- Flops. They come from the register inventory of each unit (pipeline and port registers, counters, accumulators,
  settings and their transfer copies). Each flop is one scan flop cell, and a flop with a load enable adds a 2-input
  mux.
- Other logic. Adders at about 2.5 cells a bit, 2-input muxes at one cell a bit, small tables at about 80 cells for
  64 entries of 8 bits.
- Area. The floorplan uses an average of 20 um2 a cell including scan. A scan flop (sg13g2_sdfrbpq_1) is 63.5 um2,
  so flop-heavy units lie above that average and adder-heavy units below it.
- LANES scaling. Only ``corr_lane`` and the result capture of ``sync_search`` scale with LANES.

Every figure here is an estimate. The column "first synthesis" gives cells and flops per unit from the first
synthesis with the hierarchy kept (run record runs/r01_first_synthesis.rst). Kept hierarchy stops optimisation across
unit boundaries, so the flat synthesis of the same RTL is smaller: 54,056 cells at LANES 8.

Partition at LANES 8
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 10 10 12

   * - Unit
     - Content
     - 8x8 mult.
     - Flops
     - Cells
     - First synthesis
   * - ``smp_chain``
     - input register, dest match, chain output
     - 0
     - 36
     - 80
     - 36 / 36
   * - ``smp_buffer``
     - ``u_smp_a``, ``u_smp_b`` wrappers, write and read addressing, port B DOUT registers
     - 0
     - 90
     - 300
     - 211 / 133
   * - multiplier bank
     - four complex multipliers shared by the differential products and ``derotate``, previous-symbol
       registers, saturation
     - 16
     - 260
     - 5,700
     - 7,504 / 453
   * - ``corr_lane`` x 8
     - one complex multiply-accumulate each, four 22-bit accumulators for both polarities, reference index
     - 32
     - 650
     - 12,200
     - 24,022 / 2,552
   * - ``sync_search``
     - pass sequencer, reference tables, peak search with two 14-bit squarers, result capture
     - 0
     - 170
     - 1,800
     - 4,781 / 1,087
   * - ``freq_est``
     - second-pass accumulators, magnitude compare, sequential CORDIC, alias choice, carrier phase, residual
       frequency
     - 0
     - 400
     - 1,300
     - 3,384 / 413
   * - ``nco``
     - phase accumulator, four phases a cycle, eight quarter-wave look-ups
     - 0
     - 130
     - 1,100
     - 1,141 / 139
   * - ``matched_filter``
     - 32 constant multipliers, adder trees for four patterns, saturation, branch-metric write
     - 0
     - 260
     - 2,800
     - 5,991 / 1,017
   * - ``viterbi_acs``
     - 8-state ACS with 14-bit path metrics, branch-metric selection, best state, reliability, survivor write,
       ``u_bm`` DOUT register
     - 0
     - 220
     - 1,600
     - 3,720 / 359
   * - ``phase_loop``
     - rotation of the four stored correlations, phase error, loop filter, own accumulator and table
     - 16
     - 200
     - 5,600
     - 5,398 / 215
   * - ``traceback``
     - survivor read and DOUT register, state, soft bits, masked write
     - 0
     - 90
     - 350
     - 515 / 117
   * - ``soft_readout``
     - read address, skid buffer, soft port registers
     - 0
     - 120
     - 280
     - 773 / 237
   * - sequencer
     - phases, window settings capture, clock-gate enables, status, window counter
     - 0
     - 110
     - 500
     - 562 / 194
   * - ``ring_node``
     - frame decode, settings with holding and ``clk`` copies, status copies, handshakes
     - 0
     - 460
     - 1,200
     - 1,177 / 421
   * - wrappers
     - ``reset_sync`` x 2, ``sync_2ff``, ``clock_gate`` x 5
     - 0
     - 16
     - 40
     - 232 / 5
   * - total
     -
     - 64
     - 3,212
     - 34,850
     - 59,447 / 7,378

The rotation in ``phase_loop`` turns all four pattern correlations each symbol, because the branches of the
8 states use both components of every pattern. It therefore takes four complex multipliers (16 general 8x8).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 10 10 12

   * - Unit
     - Content
     - 8x8 mult.
     - Flops
     - Cells
     - First synthesis
   * - ``axis_in``
     - input register, beat counter, framing check, TREADY
     - 0
     - 105
     - 330
     - pending
   * - ``dispatch``
     - round robin, busy flags, launch register
     - 0
     - 45
     - 150
     - pending
   * - ``cand_queue``
     - ``u_cand`` wrapper, descriptor holding register, pointers, DOUT register
     - 0
     - 125
     - 420
     - pending
   * - record FIFO
     - 8 records of 11 bits, pointers, count
     - 0
     - 100
     - 260
     - pending
   * - ``soft_collect``
     - four receive registers, ``soft_ready`` per partition, ``u_softq`` write side, word count
     - 0
     - 180
     - 520
     - pending
   * - ``axis_out``
     - ``u_softq`` read side and DOUT register, 32 to 16 bits, output register and skid buffer
     - 0
     - 205
     - 560
     - pending
   * - ``ring_node``
     - frame decode, ``PART_ENABLE`` copies, four 32-bit counters, status copies, return register
     - 0
     - 505
     - 1,150
     - pending
   * - wrappers
     - ``reset_sync`` x 2, ``sync_2ff``
     - 0
     - 16
     - 40
     - pending
   * - total
     -
     - 0
     - 1,281
     - 3,430
     - pending

The top holds no arithmetic beyond counters and pointers. Clock-tree buffers, repeaters on the long top nets and the
hold cells of the chain hops come in at placement and are not counted here.

LANES scaling
-------------

A lane adds about 1,530 cells and 82 flops, and the result capture about 45 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Partition
     - LANES 5
     - LANES 8
     - LANES 12
     - Planned
   * - 8x8 multipliers
     - 52
     - 64
     - 80
     -
   * - flops
     - 2,966
     - 3,212
     - 3,540
     - about 2,500
   * - cells
     - 30,125
     - 34,850
     - 41,150
     - 17,000
   * - cell area at 20 um2 (mm2)
     - 0.60
     - 0.70
     - 0.82
     - 0.34
   * - partition at 52% (mm2)
     - 2.11
     - 2.30
     - 2.54
     - 1.62

The estimate at LANES 8 is about twice the planned 17,000 cells and close to the partition size of 34,000 cells in
the sign-off limits. No value of ``LANES`` in the accepted range reaches 17,000. The four partitions and
the top come to about 4 x 34,850 + 3,430 = 142,830 cells against the planned 80,000, while the top alone is far
below its planned 12,000.

A smaller lane
~~~~~~~~~~~~~~

The search reference ``R1[m]`` takes only the values 64, 64j and -64j, because the nominal phase change over a
preamble interval is 0 or +-pi/2 with a 2-symbol phase response. The product ``d1 * conj(R1[m])`` is then a swap
and negation of the two components shifted by 6 bits, with the same result to the bit. Written that way, a lane
needs no multiplier and takes about 260 cells. The partition would then be about 24,700 cells at LANES 8 (32
multipliers), 23,800 at LANES 5 and 25,900 at LANES 12, or 1.91 mm2 at LANES 8. The first synthesis tells which
form the RTL has.
