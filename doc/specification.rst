Specification
=============

Neiva-DEMOD is the demodulation stage of a satellite AIS gateway receiver. It takes buffered burst windows from
the channelizer, finds the AIS training sequence and start flag in each, estimates timing and Doppler,
demodulates the GMSK (BT 0.4) burst with an 8-state Viterbi detector and a decision-directed phase loop, and sends
soft bits to the HDLC/CRC decoder.

The block contains four identical hardened demodulator partitions and a top. Each partition works on one window at
a time. The top queues the candidate descriptors, streams samples to the partitions, collects soft output in window
order and closes the register ring. The kit is IHP SG13G2 with its own standard cells and SRAMs. The core clock is
115 MHz, timed at the slow corner (1.08 V, 125 C), with hold also at the fast corner.

The arithmetic of a partition is given in the algorithm notes, and everything seen at the ports and registers in
the interface specification.

Names
-----

These names are fixed. The sign-off limits and the scripts depend on them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level (module and sign-off level)
     - ``neiva_demod``
   * - Partition (module and sign-off level)
     - ``demod_part``, instances ``u_part0`` to ``u_part3``
   * - Core clock and its port
     - ``clk``, 8.695 ns in mode ``func``, 40 ns in mode ``shift``
   * - Ring clock and its port
     - ``ring_clk``, 40 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low, asserted asynchronously, released through a
       ``reset_sync`` in each level and domain
   * - Modes
     - ``func`` and ``shift``
   * - Scan ports, both levels
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - Port prefixes, top
     - ``s_axis_*`` (stream in), ``m_axis_*`` (stream out), ``ring_in_*`` and ``ring_out_*`` (register ring)
   * - Port prefixes, partition
     - ``smp_in_*`` and ``smp_out_*`` (sample chain), ``soft_*`` (soft output), ``ring_in_*`` and ``ring_out_*``
   * - Sizing parameter
     - ``LANES``, correlator lanes per partition, planned 8, accepted 4 to 12, of which 5 to 12 meet the
       throughput, only on ``demod_part`` and ``sync_search``

The top instantiates the partitions with no parameter override, so ``LANES`` is set by its default.

Window and data formats
-----------------------

A window is 512 symbols at 4 samples per symbol, so 2,048 complex samples with 8-bit I and Q. It arrives as 1,024
beats of 32 bits with two samples a beat. Sample 2b is in bits 15:0 of beat b and sample 2b+1 in bits 31:16, each
with I in the low byte. TLAST is on beat 1,023. The 48-bit candidate descriptor is taken from TUSER of the first
beat. It is opaque to the block and leaves with the burst on ``m_axis_tuser``.

A window whose TLAST comes early or late is a framing error. It produces no burst and is counted. A window without
a detected preamble produces no burst either and is counted separately.

Soft bits are 8-bit signed values, positive for a data 0, with the magnitude saturated at 127 (-128 is never
sent). They are NRZI-decoded data. A burst is the soft bits of the ``burst_bits`` symbols after the start flag.
``burst_bits`` is a ring register, default 256, a multiple of 4, at most 416.

The limit of 416 follows from the window. The search covers timing over the first 64 symbols and the preamble is
32 symbols long, so the payload starts at symbol 96 at the latest and 512 - 96 = 416 symbols remain.

Partition pipeline
------------------

The partition is a sequencer over one window. The search reads behind the load through the second port of the
sample buffer, so it overlaps the load. All other phases run one after another.

.. list-table::
   :header-rows: 1
   :widths: 14 22 50 14

   * - Phase
     - Units
     - Work
     - Cycles at LANES 8
   * - load
     - ``smp_chain``, ``smp_buffer``
     - Two samples a cycle into two 2P 512x32 SRAMs. Symbol k is word k of both (samples 4k and 4k+1 in A,
       4k+2 and 4k+3 in B).
     - 1,024
   * - search
     - ``sync_search``, ``corr_lane`` x LANES
     - Differential products with a 4-sample lag, 256 timing hypotheses in quarter-symbol steps over the first 64
       symbols, each correlated with the 32 known differential symbols of training sequence and start flag.
       One complex multiply-accumulate per lane per cycle, 8,192 in all. Each lane keeps the sums for both
       polarities from the same products. Peak of the larger squared magnitude against a threshold.
     - 1,152, starting when symbol 96 is written
   * - frequency
     - ``freq_est``
     - Angle of the peak correlation by a sequential CORDIC, then a second pass at the found timing with a
       two-sample lag against both polarities of the known pattern. It picks the polarity and the alias
       (unambiguous to +-9.6 kHz).
     - about 60
   * - matched filter
     - ``nco``, ``derotate``, ``matched_filter``
     - De-rotation of 4 samples a cycle by the NCO, then 4 complex correlations with the reference waveforms of
       the four neighbour patterns. One 64-bit word a symbol into the 1P 512x64 branch-metric SRAM.
     - 512 + latency
   * - detection
     - ``viterbi_acs``, ``phase_loop``
     - One symbol a cycle, all 8 states. Branch metrics come from the stored correlations rotated by the phase
       loop's estimate. 8 decisions and an 8-bit reliability a symbol go into the 1P 512x16 survivor SRAM.
     - 512 + latency
   * - traceback
     - ``traceback``
     - From the best final state backwards, one symbol a cycle. Soft bits are written into the branch-metric
       SRAM, which is free by then.
     - 512 + latency
   * - readout
     - ``soft_readout``
     - Soft bits in forward order, 4 a word, to the top.
     - burst_bits / 4

The partition accepts its next window when readout ends. The detector starts from the carrier phase measured on
the known preamble symbols after de-rotation, and its phase loop starts with the residual frequency measured
between the early and late halves of the preamble.

The lanes' search reference takes only the values 64 and +-64j. An inverted NRZI start level keeps the 14 real
entries of the known pattern and negates the 18 imaginary ones, so a search against the nominal pattern alone
loses such a burst. Every lane therefore correlates against both polarities.

Search and matched filter never run at once, so one bank of four complex multipliers beside the sample buffer
serves both the differential products and the de-rotation. Detection keeps its own rotation beside the ACS,
because that rotation is inside the phase loop.

In the 125 MHz speed grade the bank registers its selected operands before it forms the products, because the
operand selects and a product do not fit one 8.0 ns cycle together. A result of the bank leaves three cycles after
its operands are selected instead of two. The search lanes take their control one tag stage later, and the
de-rotation aligns its valid and first flags over three stages, so every product, correlation and soft bit is the
same as in release 1.2, only later. The passes of a search stream back to back, so the stage costs one cycle in
each phase that uses the bank (the search, the frequency pass and the matched filter), three cycles a window. The
stage adds 149 flops to the partition: 128 operand registers, 19 in the tag pipeline and 2 in the de-rotation.

Each search lane of the grade also registers the bank product that it selects (``d_i_q`` and ``d_q_q``) before its
own multipliers, because the product select and a lane multiply do not fit one 8.0 ns cycle together. The register
takes the lanes' gated clock, so the multiply starts and ends on one clock branch. The lanes take their control one
tag stage later again (a tag pipeline of 11 stages, 9 in release 1.2). The stage costs one cycle in the search and
one in the frequency pass, two cycles a window. At LANES 5 it adds 89 flops, 16 operand registers in each lane and
19 in the tag pipeline, less the 10 reference-select registers that it replaces. Lanes 0 and 4 select the same
product, and each keeps its own register (a keep attribute), so that one register never drives the multipliers of
both lanes.

The NCOs use the phase accumulator and sine look-up table of *Realization of Direct Digital Synthesis Generators
Based on FPGA and PSoC Integrated Circuits*, section II, with the table reduced to one quarter wave as in the
quarter-wave storage scheme of *VHDL Implementation of High Performance Digital Up Converter Using Multi-DDS
Technology*. The matched filter's NCO advances one sample step per sample and gives four phases a cycle. The phase
loop keeps its own accumulator and table.

Cycle budget
~~~~~~~~~~~~

A search pass takes a group of LANES consecutive hypotheses. It streams the symbols from the lowest start symbol
of the group to 32 past the highest, one a cycle, and we allow 2 cycles between passes. A group spans one symbol
at LANES 4, two at LANES 5 and 8 and three at LANES 12, so a full pass takes 35, 36, 36 and 37 cycles. The last
group is partial when LANES does not divide 256. The search may start once symbol 96 is written, which is 192
cycles into the load, because no hypothesis reads beyond symbol 95. For matched filter, detection and traceback
we assume 15 cycles of pipeline latency each.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cycles from the first loaded beat
     - LANES 4
     - LANES 5
     - LANES 8
     - LANES 12
   * - search start
     - 192
     - 192
     - 192
     - 192
   * - search passes
     - 64
     - 52
     - 32
     - 22
   * - search
     - 2,240
     - 1,871
     - 1,152
     - 812
   * - frequency
     - 60
     - 60
     - 60
     - 60
   * - matched filter, detection, traceback
     - 1,581
     - 1,581
     - 1,581
     - 1,581
   * - readout, burst_bits 256
     - 64
     - 64
     - 64
     - 64
   * - window in the partition, burst_bits 256
     - 4,137
     - 3,768
     - 3,049
     - 2,709
   * - window in the partition, burst_bits 416
     - 4,177
     - 3,808
     - 3,089
     - 2,749
   * - ``window_cycles``, burst_bits 256
     - 4,281
     - 3,912
     - 3,193
     - 2,853
   * - ``window_cycles``, burst_bits 416
     - 4,401
     - 4,032
     - 3,313
     - 2,973

The RTL at ``LANES`` = 5 measures as follows in the partition bench runs and the top-level bench. The search ends
1,996 cycles after the first loaded beat (1,800 cycles of passes), the frequency estimate takes 119 cycles because
each CORDIC iteration takes two cycles, and the worst window in the partition takes 3,720 cycles at
``burst_bits`` 256 and 3,758 at 416. The workload run of the bench gives ``FIGURE window_cycles 3857``, which adds
the sample chain, the top's collection and the output stream.

``window_cycles`` runs from the first accepted beat at ``s_axis`` to the TLAST beat of its burst at ``m_axis``.
We add 6 cycles of sample chain to ``u_part3``, 10 cycles of collector, soft FIFO and output registers, and the
output time of the burst. A burst leaves only once all its words are in the soft FIFO, and it takes burst_bits / 2
beats because ``m_axis`` carries two soft bits a beat. The limit is 4,096, so it holds from LANES 5 up and fails at
LANES 4. At LANES 5 with the longest burst only 64 cycles are left. Without the overlap of search and load, LANES 4
would take about 5,000 cycles in the partition alone.

Throughput
~~~~~~~~~~

The input link carries one window in 1,024 beats. With back-to-back windows the block therefore takes a window
every 1,024 cycles, or 115e6 / 1,024 = 112,305 windows/s against the required 112,000 bursts/s. The bench rounds
``window_interval_cycles`` up, and 115e6 / 1,026 = 112,086 passes while 115e6 / 1,027 = 111,977 fails. The block
may therefore lose at most 2 input cycles per window on average. ``axis_in`` accepts back-to-back windows with no
idle cycle while a partition is free.

Under round robin, windows k and k + 4 go to the same partition 4 x 1,024 = 4,096 cycles apart. A partition
finishes in at most 3,808 cycles at LANES 5, so it is free again in time. That is 115e6 / 4,096 = 28,076 bursts/s
for each partition, and the block rate is about 2.9 times the peak of 38,400 demodulation attempts/s.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``axis_in``
     - Input register, beat counter and framing check. TREADY is registered and computed one cycle ahead, so a
       window's first beat is accepted only when it can go to a partition at once. Back-to-back windows need no
       idle cycle, and no beat waits in the top.
   * - ``cand_queue``
     - 256x48 candidate queue (1P SRAM) with a descriptor holding register, so that a push never waits for the
       port. A descriptor is pushed when its window starts and popped when its burst or its no-sync result
       leaves. Beside it is the 8-entry in-flight record FIFO in flops, one record a window with its partition,
       a framing-error flag, a done flag, its sync flag and its burst length in words.
   * - ``dispatch``
     - Picks the next free, enabled partition in round robin, tags beats with ``smp_dest`` and drives the launch
       register of the sample chain.
   * - ``soft_collect``
     - Takes soft words from the partition of the oldest record without a result, writes the 2P 256x32 soft FIFO
       and completes the record.
   * - ``axis_out``
     - Converts 32 to 16 bits, frames the burst from its record (TLAST from the recorded length), puts the
       descriptor on ``m_axis_tuser`` and drops no-sync entries.
   * - ``ring_node``
     - The top's registers and counters, the transfers to ``clk`` and the ring return register.

Every SRAM, clock gate and synchronizer sits behind a wrapper module (``sram_*``, ``clock_gate`` on
sg13g2_slgcp_1, ``sync_2ff``, ``reset_sync``). The partition's phases are clock-gated one by one (search lanes,
matched filter, detection, traceback, readout).

The register ring runs through the top node, the four partitions and the top's return register on ``ring_clk``.
Each node adds exactly one ring-clock cycle. Settings are held in the ring domain and copied to ``clk`` as a whole
vector by a request and acknowledge handshake, and status comes back the same way. The frame format, register map
and reset rules are in the interface specification.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 28

   * - Instance
     - Kit macro
     - Size (um)
     - Use
   * - partition, ``u_smp_a``, ``u_smp_b``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - sample buffer, port A writes, port B reads
   * - partition, ``u_bm``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - branch metrics, then soft bits
   * - partition, ``u_surv``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - survivor decisions and reliability
   * - top, ``u_cand``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - candidate queue
   * - top, ``u_softq``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - soft-output FIFO

That is 4 SRAMs a partition and 2 in the top, 18 in all. Each wrapper holds its macro as ``u_mem``, and the wrappers
are instantiated directly in ``demod_part`` and ``neiva_demod``. DLY pins are tied to 1 and BIST pins are off.

The read paths leave little margin at the slow corner. We take the largest clock-to-DOUT delay in the kit's slow
Liberty, derate it by 5%, and subtract the setup of a scan flop (sg13g2_sdfrbpq_1, about 0.35 ns at 0.1 ns slews)
and the 0.25 ns setup uncertainty from the 8.695 ns period. For the 2P 512x32 this gives
8.695 - 6.86 x 1.05 - 0.35 - 0.25 = 0.89 ns, so about 0.9 ns remain.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Clock to DOUT (ns)
     - With 5% (ns)
     - Setup and uncertainty (ns)
     - Left (ns)
   * - 2P 512x32
     - 6.86
     - 7.20
     - 0.60
     - 0.89
   * - 1P 512x64
     - 6.73
     - 7.06
     - 0.60
     - 1.03
   * - 1P 512x16
     - 6.56
     - 6.88
     - 0.60
     - 1.21
   * - 1P 256x48, 2P 256x32
     - 5.57
     - 5.85
     - 0.60
     - 2.25

The 0.89 ns must cover the wire from DOUT to its register and the clock skew between the macro and that register.
Every DOUT therefore goes straight into a register (named ``*_dout_q``) placed at the pin edge, with no logic in
between. Address and data inputs need about 0.4 ns of hold at the fast corner and about 1 ns at the slow corner, so
hold is repaired at both corners, about two delay cells a pin.

Floorplan
---------

The outline follows the data flow from west to east, with a spine of top logic across the middle. The figures
below are first figures with an average of 20 um2 a cell including scan. They are corrected from the first
synthesis before the outline is fixed (see the estimates, which point higher).

- In the partition, 17,000 cells give 340,000 um2. The four SRAMs take 2 x 150,673 + 150,075 + 45,300 = 496,721 um2.
  At 52% utilization that is 837,000 / 0.52 = 1.61 mm2, which we round to 1,500 x 1,080 um (1.62 mm2).
- Across the die, a 30 um west channel, two partitions, a 30 um central channel and two partitions give 30 + 1,500 +
  30 + 1,500 = 3,060 um in width. Two partition rows and a 290 um spine give 2 x 1,080 + 290 = 2,450 um in height.
  The ratio is 1.25:1 and the area 7.50 mm2.
- The spine of 3,060 x 290 um = 0.887 mm2 holds 12,000 top cells (240,000 um2) and both top SRAMs (70,864 + 96,284
  um2), which is 46%. The candidate queue sits west of the centre and the soft FIFO east of it, with their pins
  facing the spine's logic.

The first synthesis replaced these figures (run record runs/r01_first_synthesis.rst). At ``LANES`` = 5 the partition
has 46,582 cells, and after scan flop replacement they take 852,349 um2. With the SRAMs that is 1,349,061 um2, or
2.59 mm2 at 52%. The partition is now wider than tall, so that four copies, the channels and the spine still give
1.25:1. The flow solves the width from that ratio.

- Partition core 1,885 x 1,387 um, 52.0% at the floorplan.
- Die 3,829 x 3,066 um (1.249:1), with 29.76 um channels and a spine of about 290 um.
- The top has 3,191 cells after synthesis, well below the planned 12,000, so the spine is mostly empty.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Place
     - Orientation
     - Spine-facing edge
   * - ``u_part0``
     - southwest
     - R0
     - north
   * - ``u_part1``
     - northwest
     - MX
     - south
   * - ``u_part2``
     - northeast
     - R180
     - south
   * - ``u_part3``
     - southeast
     - MY
     - north

In R0 the partition's north edge faces the spine. Its branch-metric and survivor SRAMs form a strip along that edge
on the west side (784.5 + 236.8 = 1,021 um), next to the ACS and phase loop. Both sample SRAMs form a strip along the
south edge (2 x 685.5 = 1,371 um), next to the search lanes and the matched filter. SRAM pin edges face the
partition core. Between the strips 1,387 - 191.3 - 219.8 = 976 um of height remain for logic.

All signal and clock pins of the partition sit on the spine-facing edge in the gap of about 470 um east of the SRAM
strip. The partition has 150 signal, clock and test pins. With the four orientations above, every partition's pins
cluster around the die centre. A chain hop from ``u_part0`` to ``u_part1`` or from ``u_part2`` to ``u_part3``
crosses the spine, about 290 um plus the offset between the ``smp_out`` and ``smp_in`` groups. The hop from
``u_part1`` to ``u_part2`` crosses the central channel, 30 um plus the distances of both groups from the
partition's east edge in R0. We keep both groups within 150 um of that edge, so no hop is longer than about
0.45 mm.

Partitions route on Metal1 to Metal5, with their grid on Metal5 and TopMetal1 and their supply pins on TopMetal1.
The top routes on every layer and puts its grid on TopMetal2, and on TopMetal1 outside the partitions. Plain
channels are 30 um at most.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 1.3 lays the same design out again at 62% starting utilization. The arrangement above is kept, and every
coordinate is again derived by the scripts from the outline and the macros.

- The partition's cells after scan replacement and its SRAMs need (852,349 + 496,721) / 0.62 = 2.176 mm2 of core.
  The spine stays at 290 um, and the flow solves the partition for a die of 1.25:1 from it, giving a partition of
  1,733.76 x 1,266.30 um (2.195 mm2, goal 2,215,000 um2) and a core of 1,729.9 x 1,258.7 um at 62.0%.
- Four partitions, 29.76 um channels and the spine of 291.06 um (77 rows) give a die of 3,527.04 x 2,823.66 um,
  9.959 mm2 at 1.249:1 (goal 10,050,000 um2). A different spine would need the partition solved again with it.
- Between the SRAM strips 1,266.30 - 191.3 - 219.8 = 855 um of height remain for logic, and the pin gap east of
  the survivor SRAM, where the pins are placed, runs from 1,083 to 1,714 um.
- Placement pads each cell by a site on both sides. The padded cells with the placer's pin allowance fill 0.707 of
  the rows outside the keep-outs (0.560 in release 1.2), so the placement density is 0.72, just above that figure,
  in place of 0.62.
- Metal2 and Metal3 hold back 0.70 and 0.60 of their capacity in global routing (0.65 and 0.5 in release 1.2), so
  that Metal4 and Metal5 take more of the load in the smaller area.

Clock
-----

The clock pin sits at the southwest corner, where the clock generator abuts. A scripted H-tree on TopMetal1 and
TopMetal2 carries the clock to five taps, with its buffers placed by script in the west channel and the spine. The
trunk runs from the pin up the west channel to the spine and east along its centre line to the die centre, 1,225 +
1,515 = 2,740 um. There it splits into an H to the four partition clock pins and a fifth, delay-matched branch to the
top's tap at the centre. Below each tap, the partition's own tree and the top's own tree are built by the tree
builder with the tap net as root.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - Project target
   * - Tap arrival spread
     - 150 ps
     - 150 ps
   * - Insertion delay, clock pin to registers
     - 5.1 ns
     - 5.1 ns
   * - Skew inside a partition
     - 0.5 ns
     - 0.5 ns
   * - Skew across the block
     - 0.8 ns
     - 0.15 ns tap spread and 0.65 ns latency window
   * - Hold buffers
     - under 10% of cell area
     - under 10% of cell area

Block skew is at most the tap spread plus the spread of the latencies from the taps to the registers. Matching the
mean latencies of the two levels does not bound it, so we budget the earliest and the latest latency. At each
corner, every register of both levels has a latency from its own tap inside one window of 0.65 ns, which leaves
0.15 ns for the tap spread and gives 0.65 + 0.15 = 0.8 ns. Inside that window each level keeps its own skew under
0.5 ns, and the two levels' means lie within 0.15 ns of each other. The top's tree below its tap is therefore built
to the partition's clock-pin-to-register latency, taken from the partition's timing views at each corner.

The port budgets of the block count from the mean clock arrival at the top's own registers, the reference that
sign-off takes. That latency from the ``clk`` pin, at each corner, is what the neighbours' launching and capturing
registers must match, and the integration notes publish it with the tolerance they are allowed. The insertion delay
to the latest register is not that reference. Timed from an ideal edge at the ``clk`` pin, the stream output budget
would leave 8.695 - 4.3 = 4.40 ns, which the tree's latency uses up by itself, so the flat timing script reports the
ports from the ``clk`` pin for information only.

Every chain hop launches and captures on different taps, so hold on the hops is fixed in the top with delay cells.
They are sized against OCV on the unshared branches and the 0.65 ns latency window. The project's flat timing
script reports each level's latency range, the block skew, the tap spread, and the stream ports from the mean
clock arrival at the top's own registers.

Power
-----

- The partition has Metal1 rails, Metal5 straps crossing the SRAMs' Metal4 supply pins, and TopMetal1 straps as
  block pins.
- The top has TopMetal2 straps, joined to the partitions' TopMetal1 pins by a macro grid.
- TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side for over 50 um (TM2.bR), in straps
  and rings too. The project's own script checks it on the final layout.
- The static IR-drop limit of 3% is shared out, 1.5% to each level, because the drops of the levels add.

Timing plan
-----------

The period is 8.695 ns with 250 ps of setup and 50 ps of hold uncertainty and 5% OCV derates. Scan flops and clock
gates are in from the first placement.

- ACS and the phase loop are the recursive paths. Each is one pipeline stage by the architecture, so their adders
  and comparators are sized for delay, and their flops sit beside the branch-metric and survivor SRAMs.
- A decision reaches the rotated branch metrics in at most 4 cycles (best-state selection, phase error, loop filter
  and table, rotation).
- SRAM read paths are registered at the pin edge (see Memories).
- Long paths are fixed in the RTL before the first full pass, until placed slow-corner timing is within 5% of the
  period.

Sample chain
~~~~~~~~~~~~

A sample that enters the top's input port reaches the input register of ``u_part3`` at most 6 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register holding the beat
     - Cycle
   * - at the ``s_axis`` port, accepted
     - 0
   * - ``axis_in`` input register
     - 1
   * - top launch register
     - 2
   * - ``u_part0`` input register
     - 3
   * - ``u_part1`` input register
     - 4
   * - ``u_part2`` input register
     - 5
   * - ``u_part3`` input register
     - 6

Each partition drives ``smp_out_*`` straight from its input register, so a hop is one register. Assertions in the
RTL and the bench check that a beat leaves the launch register two cycles after the port and takes one cycle a hop.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every signal port of the partition is registered at the boundary. We give each side 5.5 ns of the cycle outside
the partition, so a port path has 8.695 - 0.25 - 5.5 = 2.945 ns inside it. Like
the top's, the budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Input max (ns)
     - Output max (ns)
     - Min (ns)
   * - ``smp_*``, ``soft_*``, ``idle``, ``settings_valid``, ``scan_*``
     - func
     - 5.5
     - 5.5
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - 20
     - 20
     - 0
   * - every port
     - shift
     - 20
     - 20
     - 0

A hop between two partitions then has 8.695 - 0.25 - 2 x 2.945 = 2.555 ns for the top's wire of at most 0.45 mm
and for the skew between the taps. The partition's constraints by mode (constraints/demod_part/) hold these
figures, and doc/budgets.rst gives each port group with its slack in the four placed contexts.

Speed grade timing plan
~~~~~~~~~~~~~~~~~~~~~~~

The 125 MHz speed grade (release 1.4) keeps the plan above at a period of 8.0 ns, with the same uncertainty,
derates, scan flops and clock gates.

- The recursions keep their cycles: the ACS takes one symbol a cycle with all 8 states, and a decision reaches
  the rotated metrics in at most 4 cycles. Only exactly equivalent rewrites shorten them: the ACS tests the zero
  of each metric difference beside its sum, and the loop filter is one carry-save sum and one adder
  (doc/algorithm.rst).
- The multiplier bank and the search lanes each take one operand stage, which costs three and two cycles a window
  (above), and leave every product the same.
- The SRAM read paths stay registered at the pin. At 8.0 ns they keep about 0.26 ns, so the plan clocks every SRAM
  clock pin no later than its output registers. The tree builder's delay chains on the SRAM clock pins are sized
  at the tree stage on estimated wires, which misread the SRAM arrivals by up to 0.3 ns, so the grade partition's
  ECO stage shortens them on the routed arrivals, to one buffer's delay ahead of the earliest output register
  (flow/grade125/demod_part/hooks/eco.tcl). On the grade layouts every SRAM clock pin arrives 0.104 to 0.225 ns
  ahead of its earliest output register in the partition and over 1 ns ahead at the top, and the SRAM reads'
  worst setup slack is +0.331 ns (runs/r18_status_copies.rst; the first grade partition had ``u_bm`` and
  ``u_surv`` 0.199 and 0.066 ns late, runs/r16_grade125.rst).
- A partition port path keeps 8.0 - 0.25 - 5.5 = 2.25 ns inside, and a hop between two partitions then has
  8.0 - 0.25 - 2 x 2.25 = 3.25 ns for the top's wire and the offset between the taps. On the grade layouts the
  worst hop used 4.15 ns of its 7.75 ns, about 1.8 ns on each partition's side and 0.55 ns on the top's, so any
  outside budget from 2.37 to 5.93 ns holds on both sides (2.36 to 5.94 ns on the first grade layouts), and the
  release's 5.5 ns stays (doc/budgets.rst, Speed grade; runs/r17_sram_clock.rst).
- The stream ports keep the budgets of 3.5 ns (``s_axis_*``) and 4.3 ns (``m_axis_*``) from the mean arrival at the
  top's registers. ``m_axis_tready`` drives only the output register slice's read side, and the input decisions
  are computed from registers for each value of ``s_axis_tvalid`` and ``s_axis_tlast`` and selected last.
- ``part_id`` is a static strap: a false path to ``clk`` in the grade's partition constraints, shown on the flat
  netlist to be tied in every partition with no timed path through it.

Scan and test
-------------

Full scan, 8 chains a level. Chain 7 holds the ``ring_clk`` flops and chains 0 to 6 the ``clk`` flops, so no chain
mixes clocks. At the top, chain i runs from ``scan_in[i]`` through ``u_part0`` to ``u_part3``, linked in the
top's RTL, and then through the top's own segment to ``scan_out[i]``.
In mode ``shift``, ``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz, the reset synchronizers are
bypassed by the raw reset ports and the clock gates are opened by their test enable. No chain ends on the first
stage of a synchronizer. The scan ports are declared in the RTL from the first synthesis, with ``scan_out`` tied
low until the flow stitches the chains. The top's scan ports sit on the south edge at the central channel, with
10 ns budgets in mode ``shift``.

Verification
------------

The specification and a bit-exact reference model in Python come first. The model also writes the test vectors
into tests/cases/ together with their generator. One self-checking top-level testbench in SystemVerilog is written
from the specification by an author other than the RTL's, and the partitions are tested where they stand. It has
at most 12 runs taking under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=workload``
     - Input always valid, output always ready, every window with a burst. Prints ``FIGURE window_cycles N`` (the
       longest time from the first accepted beat of a window to the TLAST beat of its burst, against 4,096) and
       ``FIGURE window_interval_cycles N`` (cycles per window over the run, rounded up, so that 115 MHz divided by
       it reaches 112,000 bursts/s). Gives the activity for power.
   * - ``+test=doppler``
     - Doppler at 0, +-4.4 and +-4.5 kHz with both NRZI start levels at Es/N0 = 15 dB, the lowest level at which
       the model's performance run showed no bit error (see the receiver performance in the algorithm notes).
   * - ``+test=span``
     - Timing at both ends of the search span, a preamble at the first sample on the first window after reset and
       after a window with a strong tail.
   * - ``+test=nosync_framing``
     - No-sync windows, a no-sync window between bursts, early and late TLAST.
   * - ``+test=backpressure``
     - Output back-pressure, the output stalled until the soft FIFO fills, all partitions busy at a window
       boundary, a long stall with no-sync windows and with ``burst_bits`` = 64 until the record FIFO is full.
   * - ``+test=settings``
     - ``burst_bits`` rewritten mid-traffic, partitions disabled over the ring and one disabled while busy,
       broadcast, cut-short and back-to-back frames, read-back of every register.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum length from a random start, an access in
       the first cycle after each reset ends, and a reset in each cycle of a ring-to-core transfer. Each is
       followed by a read-back of every setting and a check of traffic.
   * - ``+test=saturate``
     - A clean burst with saturated reliability, with the sign of every soft bit checked against the transmitted
       data bit.

Each partition is also a hardened block that chip integration instantiates four times, so it has a testbench of its
own, tb/demod_part_tb.sv, written from the partition sections of the interface notes. It drives ``demod_part`` at
its ports alone and checks the sample chain, every soft word against the model's vectors, ``idle``,
``settings_valid`` and ring reads at the partition's node. It is the bench of the partition's sign-off; the
top-level bench above still runs all four partitions where they stand.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=workload``
     - The partition kept busy window after window, beats for other partitions in every free cycle. Prints
       ``FIGURE window_cycles N`` (first loaded beat at ``smp_in`` to the ``soft_last`` word) and gives the
       activity for the partition's power.
   * - ``+test=doppler``
     - The Doppler vectors, both polarities, from a start state of all zeros.
   * - ``+test=span``
     - Timing at both ends of the search span, status read while the next window is searched.
   * - ``+test=nosync``
     - No-sync windows, the threshold at and above a window's peak, early TLAST in every phase and cycle by cycle
       where the frequency estimate starts.
   * - ``+test=readout``
     - ``soft_ready`` low in every state of the readout, periodic patterns, saturated reliability.
   * - ``+test=settings``
     - Every register, the ``BURST_BITS`` write rule over every bit at the node and by broadcast, frames cut
       short and back to back, the 24-ring-cycle rule and a write while a window loads.
   * - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
     - Each reset alone and both together at the minimum length from a seeded random start, in mid-traffic and in
       each cycle of a settings transfer; a write frame at each of the first four ``ring_clk`` edges after
       ``ring_rst_n``.
   * - ``+test=reset_release``
     - Own beats in the first two cycles after ``rst_n``, a write frame at the 3rd edge after ``ring_rst_n`` and a
       write during a long ``rst_n``, from a seeded random start.

The RTL and the bench carry assertions for the fixed limits (ACS one symbol a cycle, the 4-cycle phase loop, the
6-cycle sample chain, no idle input cycle between windows while a partition is free).

The project's own scripts cover scan shift through every chain, a four-state Icarus run with no unknown control
output after reset, flat timing across both levels, and each target that the sign-off command does not measure.

The block has no coherence or memory-ordering protocol, so no model checking applies.
