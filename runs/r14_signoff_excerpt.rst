Release 1.2 sign-off: excerpts of the run logs
==============================================

The check lines and verdict of each run named in runs/r14_settings_eco.rst, as ``signoff run`` printed them
(notes and passed items left out; paths under the build folder shortened to build/).

``demod_part_eco --record``
---------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 135 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  crossings    9 of 9 items passed, 310 s
    PASS  frozen       3 of 3 items passed, 327 s
    PASS  parasitics   3 of 3 items passed, 388 s
    PASS  electrical   19 of 19 items passed, 389 s
    PASS  slack        39 of 39 items passed, 392 s
    PASS  corners      12 of 12 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 749 s
    PASS  constrained  19 of 19 items passed, 751 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  sdc          21 of 21 items passed, 754 s
    PASS  bench        14 of 14 items passed, 772 s
    PASS  routing      6 of 6 items passed, 777 s
    PASS  power        4 of 4 items passed, 837 s
    PASS  coverage     3 of 3 items passed, 866 s
    PASS  macros       15 of 15 items passed, 888 s
    PASS  lvs          12 of 12 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 2176 s
    PASS  rtl          7 of 7 items passed, 3321 s
    PASS  gatesim      20 of 20 items passed, 4211 s
    PASS  mutants      2 of 2 items passed, 4630 s
    PASS  drc          3 of 3 items passed, 4746 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demod_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``demod_part_eco --release``
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  crossings    9 of 9 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  placement    3 of 3 items passed, 234 s
    PASS  grid         7 of 7 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 472 s
    PASS  electrical   19 of 19 items passed, 472 s
    PASS  slack        39 of 39 items passed, 483 s
    PASS  corners      12 of 12 items passed, 487 s
    PASS  frozen       3 of 3 items passed, 533 s
    PASS  bench        14 of 14 items passed, 720 s
    PASS  coverage     3 of 3 items passed, 855 s
    PASS  routing      6 of 6 items passed, 865 s
    PASS  macros       15 of 15 items passed, 1638 s
    PASS  power        4 of 4 items passed, 1640 s
    PASS  exceptions   3 of 3 items passed, 1726 s
    PASS  constrained  19 of 19 items passed, 1726 s
    PASS  clocks       16 of 16 items passed, 1726 s
    PASS  sdc          21 of 21 items passed, 1727 s
    PASS  ir           2 of 2 items passed, 1932 s
    PASS  gatesim      20 of 20 items passed, 2100 s
    PASS  lvs          12 of 12 items passed, 2133 s
    PASS  drc          3 of 3 items passed, 2383 s
    PASS  rtl          7 of 7 items passed, 2437 s
    PASS  mutants      2 of 2 items passed, 2490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod_part_eco: 31 passed; not applicable: rebuilt, levels, faults

``neiva_demod_eco --record``
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 18 s
    PASS  placement    3 of 3 items passed, 119 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  crossings    10 of 10 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        39 of 39 items passed, 166 s
    PASS  corners      12 of 12 items passed, 170 s
    PASS  frozen       3 of 3 items passed, 175 s
    PASS  design       14 of 14 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 470 s
    PASS  constrained  19 of 19 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 471 s
    PASS  sdc          21 of 21 items passed, 472 s
    PASS  rtl          6 of 6 items passed, 535 s
    PASS  routing      6 of 6 items passed, 554 s
    PASS  bench        15 of 15 items passed, 792 s
    PASS  power        4 of 4 items passed, 1648 s
    PASS  coverage     3 of 3 items passed, 1648 s
    PASS  gatesim      22 of 22 items passed, 1796 s
    PASS  macros       15 of 15 items passed, 2206 s
    PASS  ir           2 of 2 items passed, 2226 s
    PASS  lvs          12 of 12 items passed, 2394 s
    PASS  drc          3 of 3 items passed, 4023 s
    PASS  mutants      2 of 2 items passed, 4165 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neiva_demod_eco: 31 passed; not applicable: rebuilt, faults, record

``neiva_demod_eco --release``
-----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 12 s
    PASS  crossings    10 of 10 items passed, 24 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  frozen       3 of 3 items passed, 131 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 151 s
    PASS  design       14 of 14 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 393 s
    PASS  bench        15 of 15 items passed, 395 s
    PASS  power        4 of 4 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   19 of 19 items passed, 407 s
    PASS  slack        39 of 39 items passed, 407 s
    PASS  corners      12 of 12 items passed, 409 s
    PASS  routing      6 of 6 items passed, 415 s
    PASS  constrained  19 of 19 items passed, 959 s
    PASS  clocks       16 of 16 items passed, 961 s
    PASS  exceptions   3 of 3 items passed, 1133 s
    PASS  sdc          21 of 21 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1303 s
    PASS  macros       15 of 15 items passed, 1431 s
    PASS  lvs          12 of 12 items passed, 1536 s
    PASS  gatesim      22 of 22 items passed, 1646 s
    PASS  coverage     3 of 3 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 2514 s
    PASS  mutants      2 of 2 items passed, 2868 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS neiva_demod_eco: 32 passed; not applicable: rebuilt, faults

``make signoff`` from a fresh clone of 273ad9d
--------------------------------------------------

::

    SIGNOFF PASS demod_part_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS neiva_demod_eco: 30 passed; not applicable: lock, rebuilt, faults, record
    signoff: demod_part_eco exit status 0
    signoff: neiva_demod_eco exit status 0
    signoff: eco-own-checks exit status 0
    real 237m24.022s
