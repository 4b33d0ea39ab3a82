Clock H-tree
============

The top carries ``clk`` from its pin at the southwest corner to five taps through a tree of buffers that is
placed by script, not by the tree builder. One tap stands beside each partition's ``clk`` pin and one feeds the
top's own tree. Every path from the pin to a tap passes exactly nine ``sg13g2_buf_16`` buffers, so the taps differ
only by their wires. Below a partition's tap, the partition's own tree takes over at its ``clk`` pin. Below the
top's tap, a chain of delay buffers and then the tree builder's tree reach the top's registers.

The tree is built in the top's clock tree stage by ``build_clock_trunk`` in ``flow/neiva_demod/clock.tcl``, which
also holds its settings, with the buffer and path helpers of ``flow/lib/htree.tcl``. The pin, the partitions and
their clock pins are found in the database, so the tree follows the floorplan.

Trunk
-----

The trunk starts about 12 um above the ``clk`` pin, runs north up the west channel to the centre line of the spine
and then east along that line to the point midway between the four partition clock pins. Its buffers are spread
evenly along the path, no more than 650 um apart. In the final layout the path is about 1,533 um north and 1,914 um
east, which takes seven buffers (``clktrunk_0`` to ``clktrunk_6``), about 572 um apart.

Arms and taps
-------------

The last trunk buffer drives three arm buffers at the centre:

- ``clkarm_west`` at the x of the two west partitions' clock pins, 425 um west of the centre;
- ``clkarm_east`` at the x of the two east partitions' clock pins, 425 um east of the centre;
- ``clkarm_top``, 6 um east of the centre.

Each side arm drives two tap buffers, each 10 um from its partition's clock pin on the spine side, and the tap
buffer drives the pin alone. The centre lies midway between the pins, so both side arms are of equal length, and
the partitions are mirrored about the spine, so every tap buffer stands 128.5 um from its centre line.
``clkarm_top`` drives ``clktap_top`` 8 um below the
centre, which drives the top's own tree.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Tap
     - Buffer
     - Drives
   * - ``u_part0`` (southwest)
     - ``clktap_u_part0``
     - ``u_part0/clk``
   * - ``u_part1`` (northwest)
     - ``clktap_u_part1``
     - ``u_part1/clk``
   * - ``u_part2`` (northeast)
     - ``clktap_u_part2``
     - ``u_part2/clk``
   * - ``u_part3`` (southeast)
     - ``clktap_u_part3``
     - ``u_part3/clk``
   * - top
     - ``clktap_top``
     - the delay chain, then the top's tree

Every trunk, arm and tap buffer is placed at its point, legalized to the nearest free site and then held fixed.
The nets from the ``clk`` pin to the taps are clock nets that the ECO and repair must not touch. The tap net of the
top is the exception, because the delay chain below it is trimmed in the ECO stage.

The buffer positions of the final layout are listed in :doc:`htree_buffers`, which is written from the final top
database by ``make doc/htree_buffers.rst`` and must be written again whenever the top is rebuilt.

.. toctree::
   :hidden:

   htree_buffers

Layers
------

The global router keeps the trunk nets (the ``clk`` net and the outputs of the trunk, arm and tap buffers) on
TopMetal1 and TopMetal2, above the SRAM strips and the partitions, which route on Metal1 to Metal5. The wire
parasitics of the tree are estimated on TopMetal2 before routing. Every other clock net of the top, the delay chain
included, is routed on the signal layers.

Delay chain below the top's tap
-------------------------------

The partitions' registers sit a partition tree below their taps, and the top's registers must be clocked as late
as they are on average. The partition's mean latency from its ``clk`` pin to its registers comes from the slow
view session of the partition (``latency_slow.txt`` beside its Liberty views). Buffers (``sg13g2_buf_8``) go
between the top's tap and its tree in two steps:

- In the clock tree stage, buffers are added one at a time until the mean late arrival of the top's registers is
  within 0.05 ns, or within half a buffer delay, of the partitions' (the arrival at the partition pins plus the
  partition's own latency). Needing more than 40 buffers is an error.
- In the ECO stage, with routed parasitics, the latency below the top's tap is measured again and the chain is
  lengthened or shortened by whole buffers, the step being the delay of the first chain buffer. Added buffers are
  named ``clktaptrim_N``, and removed ones are taken from the end of the chain's sorted names.

In the release layouts (runs/r12_release.rst), as in the closure layouts, the tree stage placed ten buffers, and the ECO stage read 2.856 ns
from the top's tap to its registers against 2.584 ns in the partition, and removed two buffers of 0.115 ns. Eight
buffers remain.

Measured tap arrivals
---------------------

The arrival is taken at the output of each tap buffer, at the rising edge from the ``clk`` pin and midway between
early and late. It comes from the flat timing run of both levels (``make flat-timing``), in which each level has
its own extracted parasitics. The spread of the five tap arrivals is limited to 150 ps (specification, section
Clock).

The table is generated with the integration tables (``make integration-timing``) from flat timing in mode func,
one corner a session; the layouts it was read from are named at the head of the clock figures in
doc/integration.rst.

.. include:: integration_timing.inc
   :start-after: .. start of the tap arrivals

The top's tap is reached earliest at every corner, because its arm buffer stands 6 um from the centre and drives
one tap buffer, where the side arms drive 425 um of wire and two tap buffers. The difference does not reach the
registers, because the delay chain is trimmed against the registers' mean arrival. The east taps are about 16 ps
later than the west ones.
