# TIMING ECO
# The repair reads the nominal extraction at both corners. With the corner-scaled extraction and a 0.10 ns setup
# margin, as the top has, the rerouted partition missed setup by 0.074 ns on an SRAM read path at sign-off, against
# 0.007 ns with these settings (runs/r10_second_pass.rst).
set eco_hold_margin 0.12                ;# ns, covers the fresh reroute and sign-off's minimum-RC extraction at the fast corner;
                                        ;# 0.08 left +0.027 ns in the own extraction and -0.008 ns at sign-off
set eco_setup_margin 0.0                ;# ns
set eco_slew_margin 20                  ;# percent
set eco_cap_margin 20                   ;# percent, sign-off's slow corner takes 1.12 times the nominal capacitance;
                                        ;# 10 left two SRAM outputs at 65 and 67 fF against 64 fF
set eco_port_buffer sg13g2_buf_4
set macro_output_reach 150.0            ;# um from an SRAM output to its farthest load before it gets a buffer at
                                        ;# the pin; 216 um left 73 fF on u_bm A_DOUT[11] (limit 64 fF)
set macro_output_buffer sg13g2_buf_4
