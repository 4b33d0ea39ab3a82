Integration notes
=================

Neiva-DEMOD is delivered as one hard macro, ``neiva_demod``, with the four ``demod_part`` partitions placed inside.
It abuts the channelizer on its west edge and the clock generator at its southwest corner. The HDLC/CRC decoder sits
across a channel to the east, and the register ring enters and leaves on the north edge.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 3,829 x 3,066 um (1.249:1), from the first synthesis at ``LANES`` = 5
   * - West edge
     - ``s_axis_*``
   * - East edge
     - ``m_axis_*``
   * - North edge
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
   * - Southwest corner
     - ``clk``
   * - South edge at the central channel
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - Power
     - ``VDD`` and ``VSS`` on TopMetal2 straps, SRAM array supply joined to ``VDD`` inside

The port list and every protocol are in the interface specification.

Clock entry
-----------

``clk`` enters at the southwest pin and reaches five taps through a scripted H-tree (one tap per partition and one
for the top logic). The insertion delay from the ``clk`` pin to the latest register of either level is limited to
5.1 ns. ``ring_clk`` is asynchronous to ``clk`` and has its own tree.

The figures below are from flat timing of both levels, each with its own extracted parasitics. The tables of this
section are generated (``make integration-timing``) and name the layouts they were read from.

.. include:: integration_timing.inc
   :end-before: .. end of the clock figures

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Mode
     - Budget
     - Meaning
   * - ``s_axis_*``
     - func
     - 3.5 ns
     - input delay, and output delay of ``s_axis_tready``, min 0
   * - ``m_axis_*``
     - func
     - 4.3 ns
     - output delay, and input delay of ``m_axis_tready``, min 0
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - 18 ns
     - each way on ``ring_clk``, min 0
   * - every port
     - shift
     - 10 ns
     - each way at 40 ns, min 0

Ports are timed with an sg13g2_buf_4 driver and a 10 fF load.

The budgets count from the mean clock arrival at the top's own registers (866 flops, SRAMs and partitions left out),
not from the ``clk`` pin. Sign-off sets the port delays against the top register nearest that mean, with its early
and late arrival, and the flat timing script does the same. The insertion delay to the latest register is not this
reference, because it takes the late arrival of the latest register, which lies in a partition.

Clock latency at the stream ports
---------------------------------

The channelizer's and the decoder's registers that launch to or capture from the stream ports must be clocked at the
mean latency of the top's registers in the table above, measured from the ``clk`` pin at each corner. A register
clocked later than that by t delays its data into the block by t, which comes out of the block's input setup slack,
and moves its capture of the block's output by t, which comes out of the output hold slack. A register clocked early
by t takes t from the input hold slack and the output setup slack. The allowed error is therefore the smaller of the
two slacks on each side, provided that the neighbour meets its own side of the budgets (clock to output and wire
within the input delay, wire and setup within the output delay).

.. include:: integration_timing.inc
   :start-after: .. end of the clock figures
   :end-before: .. start of the tap arrivals

These allowances are the margins of the layouts named above and change with each layout. The figures against an
ideal ``clk`` edge at the port, in the last table, are for information only. There the stream budgets do not hold,
because the whole insertion delay falls on them.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each is released through a synchronizer
  in each level and domain.
- ``rst_n`` must be low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
  both clocks running.
- The two resets need no order and may overlap.
- After ``rst_n`` the channelizer must restart at a window boundary, since the first beat accepted is the first
  beat of a window. ``s_axis_tready`` stays low until the settings are reloaded.
- After either reset, ``settings_valid`` of every node rises at most 16 ``ring_clk`` cycles after the release, and
  the reload carries every register write taken before the release of ``rst_n``. Software may program the
  registers while ``rst_n`` is held low (release 1.2; in release 1.1 such a write reached the ``clk`` copy only
  24 ring cycles after the release).
- After ``ring_rst_n`` the first ring frame may start on the 4th ``ring_clk`` rising edge after release.

Register ring
-------------

The ring is one segment of the chip's register ring. It adds 6 ring cycles from ``ring_in`` to ``ring_out`` and holds
nodes 0 to 4, with node 7 as the broadcast write to the four partitions (the top node ignores it). Frames for
nodes 5 and 6 pass through unchanged. Frames are 6
bytes, and the register map is in the interface specification.

Scan
----

The block has 8 full-scan chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``. Chain i enters at
``scan_in[i]``, passes ``u_part0`` to ``u_part3`` in that order and ends with the top's own segment at
``scan_out[i]``. The links between the partitions are in the top's RTL, so scan insertion adds only the top's segment,
which starts at the ``scan_out`` pin of ``u_part3``. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 25 MHz. ``test_mode`` bypasses the reset synchronizers and opens the clock gates, and it must be tied to 0 in
function.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - Chains
     - Clock
     - Each partition
     - Top segment
     - Length
   * - 0, 1, 2, 4 and 5
     - ``clk``
     - 835
     - 124
     - 3,464
   * - 3
     - ``clk``
     - 835
     - 125
     - 3,465
   * - 6
     - ``clk``
     - 836
     - 125
     - 3,469
   * - 7
     - ``ring_clk``
     - 254
     - 239
     - 1,255

The lengths are from the scan shift simulation on the final netlists of the release 1.2 layouts
(runs/r18_status_copies.rst), which the compact layouts' chains equal. The grade's chains are 869 flops in each
partition (870 in chain 6), and 3,612 to 3,617 flops long at the top (chain 7: 254 and 1,255). After ``length`` shift cycles, ``scan_out[i]`` shows the bit that entered at ``scan_in[i]``, with no inversion.

Power
-----

The top's grid is on TopMetal2 and is fed at the block's ``VDD`` and ``VSS`` straps. The block takes 3% static IR drop
in all, 1.5% in the top and 1.5% in the partitions, measured from its straps. The chip's own drop up to the straps
comes on top of it.

Antennas, fill and density
--------------------------

Each pin of the abstract LEF carries the antenna areas of its net inside the level, taken from the routed
database by ``flow/lib/abstract_antenna.py``:

- ``ANTENNAGATEAREA`` (model ``OXIDE1``) is the sum of the gate areas on the net, for inputs and for outputs whose
  net also reaches gates inside the level.
- ``ANTENNADIFFAREA`` is the sum of the diffusion areas on the net, the driving cell's output and any antenna
  diode.

The areas carry no layer, and the abstract gives no partial metal area, so a checker at the level above takes the
wires inside the level as already judged by the level's own antenna check. The top reads the partition's values,
and its antenna check covers the wires into the partitions. The top also keeps an ``sg13g2_antennanp`` diode
beside each partition input pin and beside each gate that a partition output drives.

Both levels fill their rows with filler cells, but neither inserts metal fill, and the density rules of the kit are not checked at either level. The chip's
fill step must fill both levels, the partitions' area included, and the chip's DRC run must check density over
the whole die.

Hand-off views
--------------

The Makefile builds these views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the block with its partitions
   * - LEF
     - abstract with pins, pin antenna areas, obstructions and power straps
   * - Liberty
     - one view per corner (slow, typical, fast), each written in its own session
   * - Verilog netlist
     - the top's gate-level netlist with the scan chains, which instantiates ``demod_part``, and the partition's
       own netlist
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints for modes ``func`` and ``shift``

``make handoff`` collects them in ``build/handoff/demod_part/`` and ``build/handoff/neiva_demod/``; the hand-off
notes (doc/handoff.rst) list each file and its make target. The partition abstract, the H-tree (doc/htree.rst), the
partition budgets (doc/budgets.rst) and a flat timing excerpt with the tap spread (runs/) are delivered with them.

Compact derivative (release 1.3)
--------------------------------

The compact derivative has the same ports, budgets, resets and hand-off views as release 1.2, on a die of
3,527.04 x 2,823.66 um (``make handoff-compact`` collects its views in ``build/compact/handoff/LEVEL/``). Its clock
figures, stream-port slacks and neighbour tolerances differ, and come from flat timing of the compact layouts
(``make compact-integration-timing``):

.. include:: integration_timing_compact.inc
   :end-before: .. end of the clock figures

.. include:: integration_timing_compact.inc
   :start-after: .. end of the clock figures
   :end-before: .. start of the tap arrivals

The partition's port budgets are release 1.2's (doc/budgets.rst). In the same flat timing of the compact layouts
every partition port path has positive slack in both modes at the three corners: setup 4.184 ns at least (slow
corner, scan ports) and hold 0.180 ns at least (fast corner, ``smp_in``), so the budgets were not derived again.

125 MHz speed grade (release 1.4)
---------------------------------

The speed grade has release 1.2's outline, pins, resets, ring, scan, power and hand-off views at both levels, with
``clk`` at 8.0 ns in mode ``func`` (``make handoff-grade125`` collects its views in
``build/grade125/handoff/LEVEL/``, with the grade's constraints). The stream port budgets are release 1.2's: 3.5 ns
at ``s_axis_*`` and 4.3 ns at ``m_axis_*``, counted from the mean clock arrival at the top's own registers (955 flops
in the grade). What the grade changes at the ports is in the interface specification (125 MHz speed grade): the
output register slice delays every output beat by one cycle, and a first beat that waits for a free partition or
record can be taken later than in release 1.2.

Its clock figures, stream-port slacks and neighbour tolerances come from flat timing of the grade layouts
(``make grade125-integration-timing``):

.. include:: integration_timing_grade125.inc
   :end-before: .. end of the clock figures

.. include:: integration_timing_grade125.inc
   :start-after: .. end of the clock figures
   :end-before: .. start of the tap arrivals

The partition's port budgets stay as in release 1.2 and were derived again for 8.0 ns (doc/budgets.rst, Speed
grade).
