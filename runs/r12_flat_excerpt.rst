Flat timing of the release layouts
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
     - 1.231
     - 1.295
     - 1.295
     - 1.298
     - 1.297
     - 0.067
     - 4.223
   * - fast
     - 0.587
     - 0.620
     - 0.620
     - 0.622
     - 0.622
     - 0.035
     - 1.937
   * - typ
     - 0.816
     - 0.860
     - 0.860
     - 0.862
     - 0.862
     - 0.046
     - 2.740
   * - slow shift
     - 1.231
     - 1.295
     - 1.295
     - 1.298
     - 1.297
     - 0.067
     - 4.223
   * - fast shift
     - 0.587
     - 0.620
     - 0.620
     - 0.622
     - 0.622
     - 0.035
     - 1.937
   * - typ shift
     - 0.816
     - 0.860
     - 0.860
     - 0.862
     - 0.862
     - 0.046
     - 2.740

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
     - 0.383
     - 0.385
     - 0.385
     - 0.385
     - 0.385
     - 0.537
     - 0.470
     - 3.717
   * - fast
     - 0.201
     - 0.137
     - 0.138
     - 0.138
     - 0.137
     - 0.260
     - 0.225
     - 1.687
   * - typ
     - 0.258
     - 0.209
     - 0.209
     - 0.209
     - 0.209
     - 0.351
     - 0.305
     - 2.401
   * - slow shift
     - 0.383
     - 0.385
     - 0.385
     - 0.385
     - 0.385
     - 0.537
     - 0.470
     - 3.717
   * - fast shift
     - 0.201
     - 0.137
     - 0.138
     - 0.138
     - 0.137
     - 0.260
     - 0.225
     - 1.687
   * - typ shift
     - 0.258
     - 0.209
     - 0.209
     - 0.209
     - 0.209
     - 0.351
     - 0.305
     - 2.401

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
     - 4.402 / 1.487
     - 6.661 / 0.553
     - 5.857 / 0.895
     - 35.707 / 1.486
     - 37.966 / 0.553
     - 37.162 / 0.895
   * - Sample chain out
     - 4.402 / 1.789
     - 6.661 / 0.709
     - 5.857 / 1.098
     - 35.707 / 1.789
     - 37.966 / 0.709
     - 37.162 / 1.098
   * - Soft output
     - 4.638 / 1.164
     - 6.746 / 0.488
     - 5.979 / 0.737
     - 35.943 / 1.163
     - 38.051 / 0.488
     - 37.284 / 0.737
   * - Result and idle handshake
     - 6.488 / 0.655
     - 7.596 / 0.227
     - 7.190 / 0.389
     - 37.793 / 0.655
     - 38.901 / 0.227
     - 38.495 / 0.389
   * - Settings valid
     - 4.913 / 1.323
     - 6.965 / 0.507
     - 6.243 / 0.798
     - 36.218 / 1.323
     - 38.270 / 0.507
     - 37.548 / 0.798
   * - Register ring
     - 34.456 / 0.609
     - 37.543 / 0.249
     - 36.405 / 0.387
     - 34.456 / 0.609
     - 37.543 / 0.249
     - 36.405 / 0.387
   * - Partition number strap
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
   * - Scan chains 0 to 6
     - 4.235 / 0.866
     - 6.689 / 0.355
     - 5.773 / 0.541
     - 26.968 / 0.866
     - 28.547 / 0.355
     - 27.993 / 0.541
   * - Scan chain 7
     - 19.592 / 0.789
     - 20.816 / 0.318
     - 20.383 / 0.493
     - 27.592 / 0.789
     - 28.816 / 0.318
     - 28.383 / 0.493

- slow, worst boundary setup 4.235 ns through ``u_part1`` (scan chains 0 to 6), from ``u_part1/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q/Q`` to ``u_part2/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- slow, worst boundary hold 0.609 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- fast, worst boundary setup 6.661 ns through ``u_part1`` (sample chain out), from ``u_part1/smp_out_data_sg13g2_dfrbpq_1_Q_17/Q`` to ``u_part2/smp_out_data_sg13g2_dfrbpq_1_Q_17/D``
- fast, worst boundary hold 0.227 ns through ``u_part1`` (result and idle handshake), from ``u_part1/idle_sg13g2_inv_1_Y_A_sg13g2_dfrbpq_1_Q/Q`` to ``u_dispatch.idle_q_sg13g2_dfrbpq_1_Q_2/D``
- typ, worst boundary setup 5.773 ns through ``u_part1`` (scan chains 0 to 6), from ``u_part1/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q/Q`` to ``u_part2/u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- typ, worst boundary hold 0.387 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- slow shift, worst boundary setup 26.968 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- slow shift, worst boundary hold 0.609 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``
- fast shift, worst boundary setup 28.547 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- fast shift, worst boundary hold 0.227 ns through ``u_part1`` (result and idle handshake), from ``u_part1/idle_sg13g2_inv_1_Y_A_sg13g2_dfrbpq_1_Q/Q`` to ``u_dispatch.idle_q_sg13g2_dfrbpq_1_Q_2/D``
- typ shift, worst boundary setup 27.993 ns through ``u_part0`` (scan chains 0 to 6), from ``scan_in[2]`` to ``u_part0/u_tb.surv_dout_q_sg13g2_dfrbpq_1_Q_1/SCD``
- typ shift, worst boundary hold 0.387 ns through ``u_part3`` (register ring), from ``u_part3/ring_out_data_sg13g2_dfrbpq_1_Q_5/Q`` to ``ring_out_data_sg13g2_dfrbpq_1_Q_5/D``

Verdicts
--------

::

   PASS: slow tap spread 0.067 ns <= 0.150 ns
   PASS: slow insertion delay 4.223 ns <= 5.100 ns
   PASS: slow skew in top 0.383 ns <= 0.500 ns
   PASS: slow skew in u_part0 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part1 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part2 0.385 ns <= 0.500 ns
   PASS: slow skew in u_part3 0.385 ns <= 0.500 ns
   PASS: slow block skew 0.537 ns <= 0.800 ns
   PASS: slow mean latency difference 0.040 ns <= 0.150 ns
   PASS: slow latency window 0.470 ns <= 0.650 ns
   PASS: slow s_axis in ports from the top register mean latency (3.5 ns): setup 0.471 ns, hold 0.408 ns
   PASS: slow s_axis out ports from the top register mean latency (3.5 ns): setup 2.544 ns, hold 1.863 ns
   PASS: slow m_axis in ports from the top register mean latency (4.3 ns): setup 0.389 ns, hold 0.494 ns
   PASS: slow m_axis out ports from the top register mean latency (4.3 ns): setup 1.597 ns, hold 0.486 ns
   PASS: slow flat setup slack 0.389 ns
   PASS: slow flat hold slack 0.165 ns
   PASS: fast tap spread 0.035 ns <= 0.150 ns
   PASS: fast insertion delay 1.937 ns <= 5.100 ns
   PASS: fast skew in top 0.201 ns <= 0.500 ns
   PASS: fast skew in u_part0 0.137 ns <= 0.500 ns
   PASS: fast skew in u_part1 0.138 ns <= 0.500 ns
   PASS: fast skew in u_part2 0.138 ns <= 0.500 ns
   PASS: fast skew in u_part3 0.137 ns <= 0.500 ns
   PASS: fast block skew 0.260 ns <= 0.800 ns
   PASS: fast mean latency difference 0.056 ns <= 0.150 ns
   PASS: fast latency window 0.225 ns <= 0.650 ns
   PASS: fast s_axis in ports from the top register mean latency (3.5 ns): setup 3.100 ns, hold 0.142 ns
   PASS: fast s_axis out ports from the top register mean latency (3.5 ns): setup 4.063 ns, hold 0.635 ns
   PASS: fast m_axis in ports from the top register mean latency (4.3 ns): setup 2.600 ns, hold 0.163 ns
   PASS: fast m_axis out ports from the top register mean latency (4.3 ns): setup 2.871 ns, hold 0.174 ns
   PASS: fast flat setup slack 2.600 ns
   PASS: fast flat hold slack 0.067 ns
   PASS: typ tap spread 0.046 ns <= 0.150 ns
   PASS: typ insertion delay 2.740 ns <= 5.100 ns
   PASS: typ skew in top 0.258 ns <= 0.500 ns
   PASS: typ skew in u_part0 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part1 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part2 0.209 ns <= 0.500 ns
   PASS: typ skew in u_part3 0.209 ns <= 0.500 ns
   PASS: typ block skew 0.351 ns <= 0.800 ns
   PASS: typ mean latency difference 0.061 ns <= 0.150 ns
   PASS: typ latency window 0.305 ns <= 0.650 ns
   PASS: typ s_axis in ports from the top register mean latency (3.5 ns): setup 2.148 ns, hold 0.233 ns
   PASS: typ s_axis out ports from the top register mean latency (3.5 ns): setup 3.492 ns, hold 1.066 ns
   PASS: typ m_axis in ports from the top register mean latency (4.3 ns): setup 1.775 ns, hold 0.277 ns
   PASS: typ m_axis out ports from the top register mean latency (4.3 ns): setup 2.386 ns, hold 0.288 ns
   PASS: typ flat setup slack 1.775 ns
   PASS: typ flat hold slack 0.115 ns
   PASS: slow shift tap spread 0.067 ns <= 0.150 ns
   PASS: slow shift insertion delay 4.223 ns <= 5.100 ns
   PASS: slow shift skew in top 0.383 ns <= 0.500 ns
   PASS: slow shift skew in u_part0 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part1 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part2 0.385 ns <= 0.500 ns
   PASS: slow shift skew in u_part3 0.385 ns <= 0.500 ns
   PASS: slow shift block skew 0.537 ns <= 0.800 ns
   PASS: slow shift mean latency difference 0.040 ns <= 0.150 ns
   PASS: slow shift latency window 0.470 ns <= 0.650 ns
   PASS: slow shift flat setup slack 7.081 ns
   PASS: slow shift flat hold slack 0.165 ns
   PASS: fast shift tap spread 0.035 ns <= 0.150 ns
   PASS: fast shift insertion delay 1.937 ns <= 5.100 ns
   PASS: fast shift skew in top 0.201 ns <= 0.500 ns
   PASS: fast shift skew in u_part0 0.137 ns <= 0.500 ns
   PASS: fast shift skew in u_part1 0.138 ns <= 0.500 ns
   PASS: fast shift skew in u_part2 0.138 ns <= 0.500 ns
   PASS: fast shift skew in u_part3 0.137 ns <= 0.500 ns
   PASS: fast shift block skew 0.260 ns <= 0.800 ns
   PASS: fast shift mean latency difference 0.056 ns <= 0.150 ns
   PASS: fast shift latency window 0.225 ns <= 0.650 ns
   PASS: fast shift flat setup slack 8.038 ns
   PASS: fast shift flat hold slack 0.067 ns
   PASS: typ shift tap spread 0.046 ns <= 0.150 ns
   PASS: typ shift insertion delay 2.740 ns <= 5.100 ns
   PASS: typ shift skew in top 0.258 ns <= 0.500 ns
   PASS: typ shift skew in u_part0 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part1 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part2 0.209 ns <= 0.500 ns
   PASS: typ shift skew in u_part3 0.209 ns <= 0.500 ns
   PASS: typ shift block skew 0.351 ns <= 0.800 ns
   PASS: typ shift mean latency difference 0.061 ns <= 0.150 ns
   PASS: typ shift latency window 0.305 ns <= 0.650 ns
   PASS: typ shift flat setup slack 7.698 ns
   PASS: typ shift flat hold slack 0.115 ns
