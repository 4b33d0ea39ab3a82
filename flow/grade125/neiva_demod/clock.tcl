# Speed grade (release 1.4): the release's clock settings (flow/neiva_demod/clock.tcl) with a narrower leaf window.
# Only the grade's stages read this file (flow/grade125/run.tcl).
variant_release_source flow/neiva_demod/clock.tcl

# LEAF WINDOW
# The leaf balance (flow/lib/cts.tcl) judges the tree by its estimate, which takes every clock net at TopMetal2.
# On the first grade top (runs/r16_grade125.rst) the routed tree added 0.09 to 0.28 ns to the free register
# groups and only 0.05 ns to the eight leaf groups behind the candidate queue's head gate (48 registers). Those
# groups sat 0.32 ns ahead of the latest at the estimate, inside the release's 0.35 ns window, and 0.55 ns ahead
# once routed: the top's own skew in the flat timing was 0.526 ns against 0.5 ns. With a window of 0.15 ns, the
# routed spread is at most the window plus the 0.23 ns that the estimate's error differed by.
set clock_leaf_window 0.15             ;# ns, flop groups balanced within it
