Flat timing of the closure layouts
==================================

Flat timing of both levels from build/flat. Figures in ns.

Clock arrivals
--------------

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Tap top
     - Tap u_part0
     - Tap u_part1
     - Tap u_part2
     - Tap u_part3
     - Tap spread
     - Insertion
   * - slow
     - 1.239
     - 1.299
     - 1.299
     - 1.315
     - 1.315
     - 0.076
     - 4.241
   * - fast
     - 0.592
     - 0.620
     - 0.620
     - 0.636
     - 0.636
     - 0.045
     - 1.952
   * - typ
     - 0.822
     - 0.861
     - 0.861
     - 0.878
     - 0.878
     - 0.057
     - 2.757
   * - slow shift
     - 1.239
     - 1.299
     - 1.299
     - 1.315
     - 1.315
     - 0.076
     - 4.241
   * - fast shift
     - 0.592
     - 0.620
     - 0.620
     - 0.636
     - 0.636
     - 0.045
     - 1.952
   * - typ shift
     - 0.822
     - 0.861
     - 0.861
     - 0.878
     - 0.878
     - 0.057
     - 2.757

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Skew top
     - Skew u_part0
     - Skew u_part1
     - Skew u_part2
     - Skew u_part3
     - Block skew
     - Latency window
     - Top register mean latency
   * - slow
     - 0.323
     - 0.385
     - 0.385
     - 0.385
     - 0.385
     - 0.520
     - 0.444
     - 3.726
   * - fast
     - 0.157
     - 0.137
     - 0.137
     - 0.138
     - 0.137
     - 0.255
     - 0.210
     - 1.692
   * - typ
     - 0.207
     - 0.209
     - 0.209
     - 0.209
     - 0.209
     - 0.342
     - 0.285
     - 2.408
   * - slow shift
     - 0.323
     - 0.385
     - 0.385
     - 0.385
     - 0.385
     - 0.520
     - 0.444
     - 3.726
   * - fast shift
     - 0.157
     - 0.137
     - 0.137
     - 0.138
     - 0.137
     - 0.255
     - 0.210
     - 1.692
   * - typ shift
     - 0.207
     - 0.209
     - 0.209
     - 0.209
     - 0.209
     - 0.342
     - 0.285
     - 2.408

Paths through the partition ports
---------------------------------

Worst setup and hold slack over the four partition instances.

.. list-table::
   :header-rows: 1

   * - Port group
     - slow setup / hold
     - fast setup / hold
     - typ setup / hold
     - slow shift setup / hold
     - fast shift setup / hold
     - typ shift setup / hold
   * - Sample chain in
     - 4.415 / 1.499
     - 6.675 / 0.560
     - 5.872 / 0.905
     - 35.720 / 1.499
     - 37.980 / 0.560
     - 37.177 / 0.905
   * - Sample chain out
     - 4.415 / 1.789
     - 6.675 / 0.709
     - 5.872 / 1.098
     - 35.720 / 1.789
     - 37.980 / 0.709
     - 37.177 / 1.098
   * - Soft output
     - 4.487 / 1.094
     - 6.689 / 0.459
     - 5.882 / 0.697
     - 35.792 / 1.094
     - 37.994 / 0.459
     - 37.187 / 0.697
   * - Result and idle handshake
     - 6.480 / 0.696
     - 7.585 / 0.254
     - 7.179 / 0.419
     - 37.785 / 0.696
     - 38.890 / 0.254
     - 38.484 / 0.419
   * - Settings valid
     - 4.929 / 1.358
     - 6.963 / 0.531
     - 6.247 / 0.824
     - 36.234 / 1.358
     - 38.268 / 0.531
     - 37.552 / 0.824
   * - Register ring
     - 34.455 / 0.604
     - 37.543 / 0.246
     - 36.405 / 0.383
     - 34.455 / 0.604
     - 37.543 / 0.246
     - 36.405 / 0.383
   * - Partition number strap
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
   * - Scan chains 0 to 6
     - 4.247 / 0.880
     - 6.703 / 0.366
     - 5.787 / 0.554
     - 26.979 / 0.880
     - 28.549 / 0.366
     - 27.996 / 0.554
   * - Scan chain 7
     - 19.588 / 0.785
     - 20.815 / 0.315
     - 20.381 / 0.490
     - 27.588 / 0.785
     - 28.815 / 0.315
     - 28.381 / 0.490

- slow, worst boundary setup 4.247 ns through ``u_part1`` (scan chains 0 to 6), from ``u_part1/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q/Q`` to ``u_part2/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- slow, worst boundary hold 0.604 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- fast, worst boundary setup 6.675 ns through ``u_part1`` (sample chain out), from ``u_part1/smp_out_data_sg13g2_dfrbpq_1_Q_17/Q`` to ``u_part2/smp_out_data_sg13g2_dfrbpq_1_Q_17/D``
- fast, worst boundary hold 0.246 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- typ, worst boundary setup 5.787 ns through ``u_part1`` (scan chains 0 to 6), from ``u_part1/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q/Q`` to ``u_part2/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- typ, worst boundary hold 0.383 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- slow shift, worst boundary setup 26.979 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- slow shift, worst boundary hold 0.604 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- fast shift, worst boundary setup 28.549 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- fast shift, worst boundary hold 0.246 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- typ shift, worst boundary setup 27.996 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- typ shift, worst boundary hold 0.383 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``

Verdicts
--------

::

   PASS: slow tap spread 0.076 ns <= 0.150 ns
   PASS: slow insertion delay 4.241 ns <= 5.100 ns
   PASS: slow skew in top 0.323 ns <= 0.500 ns
   PASS: slow skew in u_part0 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part1 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part2 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part3 0.385 ns <= 0.500 ns
   PASS: slow block skew 0.520 ns <= 0.800 ns
   PASS: slow mean latency difference 0.039 ns <= 0.150 ns
   PASS: slow latency window 0.444 ns <= 0.650 ns
   PASS: slow s_axis in ports from the top register mean latency (3.5 ns): setup 0.414 ns, hold 0.363 ns
   PASS: slow s_axis out ports from the top register mean latency (3.5 ns): setup 2.704 ns, hold 1.742 ns
   PASS: slow m_axis in ports from the top register mean latency (4.3 ns): setup 0.416 ns, hold 0.499 ns
   PASS: slow m_axis out ports from the top register mean latency (4.3 ns): setup 1.681 ns, hold 0.490 ns
   PASS: slow flat setup slack 0.410 ns
   PASS: slow flat hold slack 0.243 ns
   PASS: fast tap spread 0.045 ns <= 0.150 ns
   PASS: fast insertion delay 1.952 ns <= 5.100 ns
   PASS: fast skew in top 0.157 ns <= 0.500 ns
   PASS: fast skew in u_part0 0.137 ns <= 0.500 ns
   PASS: fast skew in u_part1 0.137 ns <= 0.500 ns
   PASS: fast skew in u_part2 0.138 ns <= 0.500 ns
   PASS: fast skew in u_part3 0.137 ns <= 0.500 ns
   PASS: fast block skew 0.255 ns <= 0.800 ns
   PASS: fast mean latency difference 0.055 ns <= 0.150 ns
   PASS: fast latency window 0.210 ns <= 0.650 ns
   PASS: fast s_axis in ports from the top register mean latency (3.5 ns): setup 3.082 ns, hold 0.121 ns
   PASS: fast s_axis out ports from the top register mean latency (3.5 ns): setup 4.119 ns, hold 0.595 ns
   PASS: fast m_axis in ports from the top register mean latency (4.3 ns): setup 2.612 ns, hold 0.160 ns
   PASS: fast m_axis out ports from the top register mean latency (4.3 ns): setup 2.879 ns, hold 0.175 ns
   PASS: fast flat setup slack 2.612 ns
   PASS: fast flat hold slack 0.089 ns
   PASS: typ tap spread 0.057 ns <= 0.150 ns
   PASS: typ insertion delay 2.757 ns <= 5.100 ns
   PASS: typ skew in top 0.207 ns <= 0.500 ns
   PASS: typ skew in u_part0 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part1 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part2 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part3 0.209 ns <= 0.500 ns
   PASS: typ block skew 0.342 ns <= 0.800 ns
   PASS: typ mean latency difference 0.060 ns <= 0.150 ns
   PASS: typ latency window 0.285 ns <= 0.650 ns
   PASS: typ s_axis in ports from the top register mean latency (3.5 ns): setup 2.116 ns, hold 0.203 ns
   PASS: typ s_axis out ports from the top register mean latency (3.5 ns): setup 3.590 ns, hold 1.000 ns
   PASS: typ m_axis in ports from the top register mean latency (4.3 ns): setup 1.792 ns, hold 0.278 ns
   PASS: typ m_axis out ports from the top register mean latency (4.3 ns): setup 2.483 ns, hold 0.290 ns
   PASS: typ flat setup slack 1.792 ns
   PASS: typ flat hold slack 0.159 ns
   PASS: slow shift tap spread 0.076 ns <= 0.150 ns
   PASS: slow shift insertion delay 4.241 ns <= 5.100 ns
   PASS: slow shift skew in top 0.323 ns <= 0.500 ns
   PASS: slow shift skew in u_part0 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part1 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part2 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part3 0.385 ns <= 0.500 ns
   PASS: slow shift block skew 0.520 ns <= 0.800 ns
   PASS: slow shift mean latency difference 0.039 ns <= 0.150 ns
   PASS: slow shift latency window 0.444 ns <= 0.650 ns
   PASS: slow shift flat setup slack 7.081 ns
   PASS: slow shift flat hold slack 0.243 ns
   PASS: fast shift tap spread 0.045 ns <= 0.150 ns
   PASS: fast shift insertion delay 1.952 ns <= 5.100 ns
   PASS: fast shift skew in top 0.157 ns <= 0.500 ns
   PASS: fast shift skew in u_part0 0.137 ns <= 0.500 ns
   PASS: fast shift skew in u_part1 0.137 ns <= 0.500 ns
   PASS: fast shift skew in u_part2 0.138 ns <= 0.500 ns
   PASS: fast shift skew in u_part3 0.137 ns <= 0.500 ns
   PASS: fast shift block skew 0.255 ns <= 0.800 ns
   PASS: fast shift mean latency difference 0.055 ns <= 0.150 ns
   PASS: fast shift latency window 0.210 ns <= 0.650 ns
   PASS: fast shift flat setup slack 8.038 ns
   PASS: fast shift flat hold slack 0.089 ns
   PASS: typ shift tap spread 0.057 ns <= 0.150 ns
   PASS: typ shift insertion delay 2.757 ns <= 5.100 ns
   PASS: typ shift skew in top 0.207 ns <= 0.500 ns
   PASS: typ shift skew in u_part0 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part1 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part2 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part3 0.209 ns <= 0.500 ns
   PASS: typ shift block skew 0.342 ns <= 0.800 ns
   PASS: typ shift mean latency difference 0.060 ns <= 0.150 ns
   PASS: typ shift latency window 0.285 ns <= 0.650 ns
   PASS: typ shift flat setup slack 7.698 ns
   PASS: typ shift flat hold slack 0.159 ns
