.. Written by scripts/htree_table.tcl (make doc/htree_buffers.rst) from build/neiva_demod/final.odb.
.. Edits are lost when the table is written again.

H-tree buffers
==============

The final top database holds 23 buffers on the paths from the ``clk`` pin to the five taps
and below the top's tap, 8 of them in the delay chain. The centre of each buffer is given, and a
buffer's stage counts the buffers from the pin, its own included.

=====  =================  =============  =======  =======  ===========  ==================  ================
Stage  Buffer             Cell           x (um)   y (um)   Orientation  Drives net          Taps
=====  =================  =============  =======  =======  ===========  ==================  ================
1      clktrunk_0         sg13g2_buf_16  14.64    9.45     MX           clktrunk_0_net      all
2      clktrunk_1         sg13g2_buf_16  14.64    580.23   R0           clktrunk_1_net      all
3      clktrunk_2         sg13g2_buf_16  14.64    1154.79  R0           clktrunk_2_net      all
4      clktrunk_3         sg13g2_buf_16  210.00   1532.79  R0           clktrunk_3_net      all
5      clktrunk_4         sg13g2_buf_16  783.60   1532.79  R0           clktrunk_4_net      all
6      clktrunk_5         sg13g2_buf_16  1356.24  1532.79  R0           clktrunk_5_net      all
7      clktrunk_6         sg13g2_buf_16  1928.88  1532.79  R0           clktrunk_6_net      all
8      clkarm_east        sg13g2_buf_16  2354.16  1532.79  R0           clkarm_east_net     u_part2, u_part3
8      clkarm_top         sg13g2_buf_16  1935.12  1529.01  MX           clkarm_top_net      top
8      clkarm_west        sg13g2_buf_16  1503.60  1532.79  R0           clkarm_west_net     u_part0, u_part1
9      clktap_top         sg13g2_buf_16  1935.12  1521.45  MX           clktap_top_net      top
9      clktap_u_part0     sg13g2_buf_16  1503.60  1404.27  R0           clktap_u_part0_net  u_part0
9      clktap_u_part1     sg13g2_buf_16  1503.60  1661.31  R0           clktap_u_part1_net  u_part1
9      clktap_u_part2     sg13g2_buf_16  2354.16  1661.31  R0           clktap_u_part2_net  u_part2
9      clktap_u_part3     sg13g2_buf_16  2354.16  1404.27  R0           clktap_u_part3_net  u_part3
10     clktapdelay_73295  sg13g2_buf_8   1937.04  1547.91  R0           clktapdelay_73293   top
11     clktapdelay_63294  sg13g2_buf_8   1937.04  1544.13  MX           clktapdelay_63292   top
12     clktapdelay_53293  sg13g2_buf_8   1941.84  1540.35  R0           clktapdelay_53291   top
13     clktapdelay_43292  sg13g2_buf_8   1934.64  1540.35  R0           clktapdelay_43290   top
14     clktapdelay_33291  sg13g2_buf_8   1925.04  1536.57  MX           clktapdelay_33289   top
15     clktapdelay_23290  sg13g2_buf_8   1929.84  1547.91  R0           clktapdelay_23288   top
16     clktapdelay_13289  sg13g2_buf_8   1925.04  1529.01  MX           clktapdelay_13287   top
17     clktapdelay_03288  sg13g2_buf_8   1927.44  1525.23  R0           clktapdelay_03286   top
=====  =================  =============  =======  =======  ===========  ==================  ================
