Partition port budgets
======================

``demod_part`` is hardened once and placed four times, so one set of port budgets in its own constraints serves all
four contexts (``u_part0`` to ``u_part3``). Every signal port of the partition is registered at the boundary, and the
budgets split each boundary path into the partition's side and the top's side. Flat timing of both levels then
checks the real paths in each placed context, and the slack through each port group is given at the end of this
note.

Budgets
-------

The budgets are the input and output delays of the partition's constraints for modes ``func`` and ``shift``. Each
counts from the mean clock arrival at the partition's registers of its clock, the reference that sign-off's
``at_mean_arrival`` takes. As at the top, the delays are set against the register nearest that mean, with its early
and late arrival (integration notes, Port budgets). The minimum delay is 0 ns for every group.

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 10 9 9 10

   * - Port group
     - Ports
     - Way
     - Clock
     - func max (ns)
     - shift max (ns)
     - Reference
   * - Sample chain in
     - ``smp_in_data[31:0]``, ``smp_in_valid``, ``smp_in_last``, ``smp_in_dest[1:0]``
     - in
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Sample chain out
     - ``smp_out_data[31:0]``, ``smp_out_valid``, ``smp_out_last``, ``smp_out_dest[1:0]``
     - out
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Soft output
     - ``soft_data[31:0]``, ``soft_valid``, ``soft_last``, ``soft_sync``
     - out
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Result and idle handshake
     - ``soft_ready`` (in), ``idle`` (out)
     - both
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Settings valid
     - ``settings_valid``
     - out
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Register ring
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - both
     - ``ring_clk``
     - 20
     - 20
     - mean ``ring_clk`` register arrival
   * - Partition number strap
     - ``part_id[1:0]``
     - in
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - both
     - ``clk``
     - 5.5
     - 20
     - mean ``clk`` register arrival
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - both
     - ``ring_clk``
     - 20
     - 20
     - mean ``ring_clk`` register arrival

``part_id`` is also bound by 40 ns into the ``ring_clk`` domain, and the resets by one period of their mode.

Derivation
----------

The ``clk`` period is 8.695 ns with 0.25 ns of setup uncertainty. With 5.5 ns outside, a port path inside the
partition keeps 8.695 - 5.5 - 0.25 = 2.945 ns, from the clock at its register to the port or from the port to the
register's setup. A boundary register needs only its clock-to-output delay and the wire to its pin, so most of the
cycle is left to the top.

- **Sample-chain hops.** ``smp_out_*`` of one partition drives ``smp_in_*`` of the next through the top's wire
  alone (interface specification, Sample chain). A hop launches in one partition and captures in the next, on
  different taps. With both partitions at their full budget the hop keeps 8.695 - 0.25 - 2 x 2.945 = 2.555 ns for
  the top's wire and for the offset between the two partitions' mean arrivals. The wire is at most about 0.45 mm
  (specification, Floorplan), and the offset is the tap spread, at most 0.15 ns (specification, Clock). The first
  hop starts at the top's launch register, which holds the beat in cycle 2 after it is accepted at ``s_axis``.
  Each partition adds one register, which meets the 6 cycles from the top's port to ``u_part3`` (specification,
  Sample chain). ``smp_out_*`` of ``u_part3`` is left open, so it has no path in the flat design.
- **Soft output.** ``soft_*`` leaves a partition register and is captured by the top's soft-output collector. The
  top's side of 5.5 ns holds the wire from the partition pin, the collector's input logic and its setup, counted
  from the partition's mean arrival. The top's registers are clocked within 0.15 ns of the partitions' mean latency
  below the taps, and the taps lie within 0.15 ns of each other (specification, Clock). The top's side absorbs both
  offsets.
- **Result and idle handshake.** ``soft_ready`` is registered at both ends, and a partition may send
  ``soft_valid`` only on the ``soft_ready`` of two cycles before (interface specification, Soft output), so the
  handshake needs no combinational turn in either level. ``idle`` goes to the top's partition choice and the ring's
  status register, and ``settings_valid`` to the top's stream-input ready and the ring's status register. Both take
  the same 5.5 ns as the soft output. Their paths into the ring domain are bound by one ``clk`` period as a clock
  crossing instead.
- **Register ring.** ``ring_clk`` runs at 40 ns. The 20 ns each way splits the period in half, which leaves
  40 - 20 - 0.25 = 19.75 ns inside. Every node passes the ring through one register (interface specification,
  Register ring), so either side uses a small part of its 19.75 ns. The top's own ring ports have 18 ns each way
  (integration notes, Port budgets).
- **Scan links.** In mode ``shift`` both clocks run at 40 ns and every port has 20 ns each way. Chain i runs through
  the top's segment and then ``u_part0`` to ``u_part3`` (specification, Scan and test), so each link between two
  partitions is a top wire, like a sample-chain hop. Chain 7 is on ``ring_clk``.

Hold is budgeted at 0 ns on both sides, so each level must meet hold on its own side of a port. Hold on a path
between two taps is fixed in the top with delay cells (specification, Clock).

Slack in the placed contexts
----------------------------

The flat timing script (``make flat-timing``) reports, for every port group of each partition instance, the worst
setup and hold slack of the paths through that instance's pins. These are figures for information, because the
script's flat setup and hold judgement covers the same paths. A group that the constraints time but that has no
path in the flat design is reported as "no path". The table is written by ``make eco-integration-timing`` from release 1.2's flat timing
folder, and each path through a hop is counted at both partitions that it joins.

Note that the scan flops' setup and hold checks at the scan input do not depend on ``scan_en``, and those at the data
input do not either. The scan links therefore show paths in mode ``func``, and the functional groups show paths in
mode ``shift``, each against its own mode's clocks. ``part_id`` and ``smp_out_*`` of ``u_part3`` show no path in
either mode.

.. include:: budgets_slack.inc

Speed grade (release 1.4)
-------------------------

The grade's constraints (constraints/grade125/demod_part/) keep the release's budgets at ``clk`` = 8.0 ns: 5.5 ns
outside in mode ``func``, 20 ns in mode ``shift``, 0 ns minimum. ``part_id`` is a static strap there, with a false
path to ``clk`` and its 40 ns bound into ``ring_clk``. A port path inside the partition then keeps
8.0 - 0.25 - 5.5 = 2.25 ns.

The budgets were derived again from the grade layouts (runs/r16_grade125.rst, Partition port budgets at 8.0 ns),
and once more on the layouts with the partition's SRAM clock chains trimmed (runs/r17_sram_clock.rst), whose
figures this paragraph gives. The table below is the flat timing of the grade's present layouts
(runs/r18_status_copies.rst), on which the budgets were not derived again. Inside the grade partition the worst sample-chain port paths use about 1.82 ns (``smp_out_*``)
and 1.78 ns (``smp_in_*``) of their 2.25 ns at the slow corner, and the flat timing's worst hop (``u_part1`` to
``u_part2``) uses 4.15 ns of the 7.75 ns, which leaves about 0.55 ns for the top's wire and the offset between the
two taps. An outside budget holds on both sides of such a hop from 1.82 + 0.55 = 2.37 ns up to
7.75 - 1.82 = 5.93 ns (2.36 to 5.94 ns on the first grade layouts); 5.5 ns lies in that range and is the one that
the grade partition was closed and signed off against, so it stays. The other port groups have more room on both
sides (the table below).

.. include:: budgets_slack_grade125.inc
