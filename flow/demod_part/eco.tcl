# TIMING ECO
# The repair reads the extraction scaled per corner as sign-off scales it. The setup margin covers the shift of the
# fresh reroute: in the second pass the ECO's predicted slack and sign-off's differed by 0.15 to 0.17 ns.
set eco_corner_cap_factors {slow 1.12 fast 0.88}
set eco_setup_margin 0.17               ;# ns
set eco_hold_margin 0.12                ;# ns, covers the fresh reroute and sign-off's minimum-RC extraction at the fast corner;
                                        ;# 0.08 left +0.027 ns in the own extraction and -0.008 ns at sign-off
set eco_slew_margin 20                  ;# percent
set eco_cap_margin 20                   ;# percent, sign-off's slow corner takes 1.12 times the nominal capacitance;
                                        ;# 10 left two SRAM outputs at 65 and 67 fF against 64 fF
set eco_port_buffer sg13g2_buf_4
set macro_output_reach 150.0            ;# um from an SRAM output to its farthest load before it gets a buffer at
                                        ;# the pin; 216 um left 73 fF on u_bm A_DOUT[11] (limit 64 fF)
set macro_output_buffer sg13g2_buf_4
