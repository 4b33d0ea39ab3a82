# TIMING ECO
# Sign-off's slow corner takes 1.12 times the nominal capacitance, so the design-rule margins are wider than that.
set eco_hold_margin 0.08                ;# ns, covers sign-off's minimum-RC extraction at the fast corner
set eco_setup_margin 0.10               ;# ns, covers the fresh reroute; 0.02 on the nominal extraction left -0.107 ns
                                        ;# (first pass) and -0.207 ns (second) at sign-off, 0.05 on the scaled one
                                        ;# -0.005 ns
set eco_slew_margin 20                  ;# percent
set eco_cap_margin 20                   ;# percent
set eco_port_buffer sg13g2_buf_4
# Each corner of the repair reads the extraction scaled as sign-off scales it.
set eco_corner_cap_factors {slow 1.12 fast 0.88}
set macro_output_reach 150.0            ;# um from an SRAM output to its farthest load before it gets a buffer at
                                        ;# the pin; without it u_cand A_DOUT[44] drove 66.8 fF (limit 64 fF)
set macro_output_buffer sg13g2_buf_4
