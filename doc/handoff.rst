Hand-off views
==============

Neiva-DEMOD is handed to chip integration as the hard macro ``neiva_demod`` with the four ``demod_part`` partitions
inside it. Every view is built from the final results of a level (``final.odb``, ``final.v``, ``final.gds`` and the
abstract and timing views) and collected in one folder a level, ``build/handoff/demod_part/`` and
``build/handoff/neiva_demod/``, with each file named after its level. ``make handoff`` builds both folders and
``make handoff-LEVEL`` one of them. The rules only add files downstream of the final results, so no layout stage
runs again for them.

Views
-----

Every file is also a make target of its own, for example ``make build/handoff/neiva_demod/neiva_demod_slow.spef``.
LEVEL stands for ``demod_part`` or ``neiva_demod``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - View
     - File in ``build/handoff/LEVEL/``
     - Written by
     - Make target
   * - Layout
     - ``LEVEL.gds``
     - ``scripts/gds.sh`` from the final DEF, copied
     - ``gds-LEVEL``, ``handoff-LEVEL``
   * - Abstract
     - ``LEVEL.lef``
     - ``flow/lib/abstract.tcl``, ``flow/lib/abstract_antenna.py`` and ``scripts/lef_pin_cutouts.py``, copied
     - ``handoff-LEVEL``
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``flow/lib/abstract.tcl``, one session a corner, copied
     - ``handoff-LEVEL``
   * - Netlist
     - ``LEVEL.v``
     - ``flow/lib/final.tcl``, copied
     - ``final-LEVEL``, ``handoff-LEVEL``
   * - Netlist with supplies
     - ``LEVEL_pg.v``
     - ``flow/lib/final.tcl``, copied
     - ``final-LEVEL``, ``handoff-LEVEL``
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ``flow/lib/handoff.tcl``, one session for the three corners
     - ``handoff-LEVEL``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/lib/handoff.tcl``, one session a mode
     - ``handoff-LEVEL``

The top's GDS holds the partition's layout. ``scripts/gds.sh`` streams the top with the partition's final GDS
among its inputs, so the ``demod_part`` cell of the top's stream is the routed partition and not its abstract. The
top's netlist instantiates ``demod_part`` without defining it, so integration reads both netlists.

Note that the stream merges cells of the same name from its inputs by adding their shapes. The standard cells and
vias, which both the kit's library and the partition's stream contain, therefore hold every shape twice in the
top's GDS, and SRAM sub-cells that several macros share hold each macro's drawing of the same shapes. The geometry
does not change. In the second pass GDS the ``demod_part`` cell of the top has the same 448,716 shapes and
626,159 instances as the partition's own stream, and each of its 70 child cells covers exactly the same area on
every layer (a layer by layer XOR of the two streams, which took 8 minutes).

Parasitics
----------

The parasitics are extracted from the final database with the platform's extraction rules, which are nominal. The
files are scaled as sign-off scales them, by the capacitance factors below, and the resistance is left as
extracted. Each factor applies to the extraction as it came.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - File
     - Capacitance factor
   * - slow
     - ``LEVEL_slow.spef``
     - 1.12
   * - typical
     - ``LEVEL_typ.spef``
     - 1.00
   * - fast
     - ``LEVEL_fast.spef``
     - 0.88

Constraints
-----------

The constraints of each mode are read from ``constraints/LEVEL/MODE.sdc`` into the final database with the tree
marked as built, with the three corners' parasitics loaded, and written back with ``write_sdc``. The source files
place the port budgets at the register nearest the mean clock arrival through the sign-off command's arrival
procedures. The written file names that register as the reference pin of every port delay and propagates every
clock, so it is read without those procedures. Note that the reference register can differ from the one in
``final.sdc``, which the final stage writes before extraction.

Other hand-off items
--------------------

- The H-tree script is the top's clock settings (``flow/neiva_demod/clock.tcl``) with the clock trunk library
  (``flow/lib/htree.tcl``). The tree is described in :doc:`htree`.
- The partition budgets are in ``constraints/demod_part/func.sdc`` and ``constraints/demod_part/shift.sdc``.
- The flat timing report with the tap spread is written by ``make flat-timing`` to ``build/flat/``.
- The picture of the whole block, with the partitions' layouts in place, is written by ``make block-image`` to
  ``build/neiva_demod/block.png`` from the top's GDS. The script fails when the top's stream holds fewer than four
  ``demod_part`` instances or an empty ``demod_part`` cell.

Second pass views
-----------------

The views were written from copies of the second pass databases (runs/r10_second_pass.rst), with only the hand-off
rules run. The whole ``make handoff`` took 125 s with two sessions at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - ``demod_part``
     - ``neiva_demod``
   * - ``LEVEL.gds``
     - 102.9 MB
     - 117.8 MB
   * - ``LEVEL.lef``
     - 36 kB
     - 45 kB
   * - ``LEVEL_slow.lib`` (each corner)
     - 130 kB
     - 146 kB
   * - ``LEVEL.v``
     - 39.7 MB
     - 3.8 MB
   * - ``LEVEL_pg.v``
     - 44.7 MB
     - 5.5 MB
   * - ``LEVEL_typ.spef`` (each corner)
     - 68.4 MB, 62,491 nets
     - 7.8 MB, 6,072 nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - 68 kB each
     - 85 kB each
   * - total coupling and ground capacitance, slow / typical / fast
     - 430.9 / 384.7 / 338.5 pF
     - 177.2 / 158.2 / 139.2 pF

The totals stand in the ratios 1.12 and 0.88 to the typical file, whose total equals that of ``final.spef``. Each
written SDC was read again, in a session of its own without the arrival procedures, on the final database of its
level, without an error or a warning.

Speed grade views (release 1.4)
-------------------------------

``make handoff-grade125`` writes the same files for the 125 MHz speed grade into ``build/grade125/handoff/demod_part/``
and ``build/grade125/handoff/neiva_demod/``, from the grade's final results in ``build/grade125/LEVEL``, by the same
rules: GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written in a session of its own),
netlists with and without supplies, SPEF per corner, and the SDC of modes ``func`` and ``shift``, which come from
the grade's own constraints (``constraints/grade125/LEVEL/``, ``clk`` at 8.0 ns). The partition budgets of the grade
are in ``constraints/grade125/demod_part/``, its flat timing in ``build/grade125/flat/`` and its block picture in
``build/grade125/neiva_demod/block.png``.
