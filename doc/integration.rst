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
for the top logic). The block's insertion delay from the ``clk`` pin to its registers is limited to 5.1 ns. We built
to a project target of 3.3 ns at the slow corner, and the routed block measures 4.342 ns there (2.022 ns fast), of
which 1.31 to 1.38 ns is the H-tree to the taps (runs/r08_signoff.rst). Neighbours should clock their stream
registers within the same latency, because from the ``clk`` pin itself the stream budgets do not hold.
``ring_clk`` is asynchronous to ``clk`` and has its own tree.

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

The budgets count from the mean clock arrival at the block's port registers at each corner, as sign-off measures
them, not from the ``clk`` pin. The neighbours' clocks must therefore arrive matched to the block's insertion delay.
Their registers that talk to the block must be clocked at the block's mean register arrival, which the block's
Liberty view gives at each corner.

Measured from the pin instead, the stream output would leave only 8.695 - 4.3 = 4.40 ns for insertion, clock to
output and the wire to the east edge, and an insertion near the 5.1 ns limit would fail it on its own. The project's
flat timing script therefore also reports the stream ports from the ``clk`` pin, so that both views are seen.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each is released through a synchronizer
  in each level and domain.
- ``rst_n`` must be low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
  both clocks running.
- The two resets need no order and may overlap.
- After ``rst_n`` the channelizer must restart at a window boundary, since the first beat accepted is the first
  beat of a window. ``s_axis_tready`` stays low until the settings are reloaded.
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
   * - 0 and 3
     - ``clk``
     - 834
     - 123
     - 3,459
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 834
     - 124
     - 3,460
   * - 7
     - ``ring_clk``
     - 252
     - 237
     - 1,245

After ``length`` shift cycles, ``scan_out[i]`` shows the bit that entered at ``scan_in[i]``, with no inversion.

Power
-----

The top's grid is on TopMetal2 and is fed at the block's ``VDD`` and ``VSS`` straps. The block takes 3% static IR drop
in all, 1.5% in the top and 1.5% in the partitions, measured from its straps. The chip's own drop up to the straps
comes on top of it.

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
     - abstract with pins, obstructions and power straps
   * - Liberty
     - one view per corner (slow, typical, fast), each written in its own session
   * - Verilog netlist
     - the flat gate-level netlist with the scan chains
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints for modes ``func`` and ``shift``

The partition abstract, the H-tree script, the partition budgets and a flat timing report with the tap spread are
delivered with them.
