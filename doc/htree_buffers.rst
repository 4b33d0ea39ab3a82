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
4      clktrunk_3         sg13g2_buf_16  211.44   1532.79  R0           clktrunk_3_net      all
5      clktrunk_4         sg13g2_buf_16  784.08   1532.79  R0           clktrunk_4_net      all
6      clktrunk_5         sg13g2_buf_16  1357.20  1532.79  R0           clktrunk_5_net      all
7      clktrunk_6         sg13g2_buf_16  1929.84  1532.79  R0           clktrunk_6_net      all
8      clkarm_east        sg13g2_buf_16  2355.60  1532.79  R0           clkarm_east_net     u_part2, u_part3
8      clkarm_top         sg13g2_buf_16  1936.08  1529.01  MX           clkarm_top_net      top
8      clkarm_west        sg13g2_buf_16  1504.08  1536.57  MX           clkarm_west_net     u_part0, u_part1
9      clktap_top         sg13g2_buf_16  1936.08  1521.45  MX           clktap_top_net      top
9      clktap_u_part0     sg13g2_buf_16  1504.08  1404.27  R0           clktap_u_part0_net  u_part0
9      clktap_u_part1     sg13g2_buf_16  1504.08  1661.31  R0           clktap_u_part1_net  u_part1
9      clktap_u_part2     sg13g2_buf_16  2355.60  1661.31  R0           clktap_u_part2_net  u_part2
9      clktap_u_part3     sg13g2_buf_16  2355.60  1404.27  R0           clktap_u_part3_net  u_part3
10     clktapdelay_73128  sg13g2_buf_8   1939.44  1555.47  R0           clktapdelay_73126   top
11     clktapdelay_63127  sg13g2_buf_8   1942.32  1547.91  R0           clktapdelay_63125   top
12     clktapdelay_53126  sg13g2_buf_8   1937.04  1551.69  MX           clktapdelay_53124   top
13     clktapdelay_43125  sg13g2_buf_8   1942.80  1544.13  MX           clktapdelay_43123   top
14     clktapdelay_33124  sg13g2_buf_8   1935.12  1547.91  R0           clktapdelay_33122   top
15     clktapdelay_23123  sg13g2_buf_8   1935.60  1544.13  MX           clktapdelay_23121   top
16     clktapdelay_13122  sg13g2_buf_8   1938.00  1536.57  MX           clktapdelay_13120   top
17     clktapdelay_03121  sg13g2_buf_8   1926.00  1540.35  R0           clktapdelay_03119   top
=====  =================  =============  =======  =======  ===========  ==================  ================
