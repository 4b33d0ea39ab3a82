# Speed grade (release 1.4): the release's timing ECO settings (flow/neiva_demod/eco.tcl) with a wider capacitance
# margin. Only the grade's stages read this file (flow/grade125/run.tcl).
variant_release_source flow/neiva_demod/eco.tcl

# CAPACITANCE MARGIN
# The ECO stage and each sizing round repair slew and capacitance on estimated wires and then route every net
# again. On the second grade top (runs/r16_grade125.rst) the wire buffers that those repairs put on the candidate
# queue's 2 to 3 mm nets along the spine came out of the reroute at 0.38 and 0.39 pF against the 0.30 pF limit of
# sg13g2_buf_2 and sg13g2_buf_1, having been sized for at most 0.24 pF (the 20% margin): 1.6 times the estimate.
# Each round repaired one or two and made as many, and the sizing stage ended after four sessions without a
# result. A margin of 50% sizes them for 0.15 pF, which covers up to twice the estimate.
set eco_cap_margin 50                   ;# percent
