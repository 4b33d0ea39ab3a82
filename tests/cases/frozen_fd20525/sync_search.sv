// Joint timing search over the preamble and the frequency pass at the peak.
module sync_search
  import demod_consts_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lane_clk,
  input  logic               search_start,
  input  logic               pass_start,
  input  logic               abort,
  input  logic [28:0]        sync_threshold,
  output logic               rd_en,
  output logic [8:0]         rd_addr,
  input  logic [63:0]        rd_word,
  output logic signed [7:0]  cm_a_i [0:3],
  output logic signed [7:0]  cm_a_q [0:3],
  output logic signed [7:0]  cm_b_i [0:3],
  output logic signed [7:0]  cm_b_q [0:3],
  input  logic signed [7:0]  cm_p_i [0:3],
  input  logic signed [7:0]  cm_p_q [0:3],
  output logic               search_done,
  output logic               sync_found,
  output logic [7:0]         peak_h,
  output logic [28:0]        peak_m,
  output logic               pass_done,
  output logic signed [17:0] c1p_i,
  output logic signed [17:0] c1p_q,
  output logic signed [17:0] c1m_i,
  output logic signed [17:0] c1m_q,
  output logic signed [17:0] c2p_i,
  output logic signed [17:0] c2p_q,
  output logic signed [17:0] c2m_i,
  output logic signed [17:0] c2m_q,
  output logic [28:0]        mag2p,
  output logic [28:0]        mag2m
);

  localparam int TAG_DEPTH = 9;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [8:0] LANE_STEP = 9'(LANES);

  // READ ISSUE
  logic       run_q;
  logic       freq_q;
  logic [6:0] k_q;
  logic [6:0] kend_q;
  logic [7:0] h0_q;
  logic [8:0] next_h0;
  logic [9:0] next_hmax;
  logic [5:0] next_slast;  // symbol of the last hypothesis of the next pass
  logic       pass_end;
  logic       last_pass;

  assign next_h0 = {1'b0, h0_q} + LANE_STEP;
  assign next_hmax = {1'b0, next_h0} + 10'(LANES - 1);
  assign next_slast = (next_hmax > 10'd255) ? 6'd63 : next_hmax[7:2];
  assign pass_end = (k_q == kend_q);
  assign last_pass = freq_q | next_h0[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      freq_q <= 1'b0;
      k_q <= 7'd0;
      kend_q <= 7'd0;
      h0_q <= 8'd0;
    end else if (abort) begin
      run_q <= 1'b0;
    end else if (search_start) begin
      run_q <= 1'b1;
      freq_q <= 1'b0;
      h0_q <= 8'd0;
      k_q <= 7'd0;
      kend_q <= 7'(((LANES - 1) >> 2) + 32);
    end else if (pass_start) begin
      run_q <= 1'b1;
      freq_q <= 1'b1;
      h0_q <= peak_h;
      k_q <= {1'b0, peak_h[7:2]};
      kend_q <= {1'b0, peak_h[7:2]} + 7'd32;
    end else if (run_q) begin
      if (pass_end) begin
        run_q <= ~last_pass;
        h0_q <= next_h0[7:0];
        k_q <= {1'b0, next_h0[7:2]};
        kend_q <= {1'b0, next_slast} + 7'd32;
      end else begin
        k_q <= k_q + 7'd1;
      end
    end
  end

  assign rd_en = run_q;
  assign rd_addr = {2'b00, k_q};

  // TAG PIPELINE
  logic       tag_valid_q [0:TAG_DEPTH];
  logic       tag_end_q [0:TAG_DEPTH];
  logic       tag_final_q [0:TAG_DEPTH];
  logic       tag_freq_q [0:TAG_DEPTH];
  logic [6:0] tag_k_q [0:TAG_DEPTH];
  logic [7:0] tag_h0_q [0:TAG_DEPTH];

  always_comb begin
    tag_valid_q[0] = run_q;
    tag_end_q[0] = pass_end;
    tag_final_q[0] = pass_end & last_pass;
    tag_freq_q[0] = freq_q;
    tag_k_q[0] = k_q;
    tag_h0_q[0] = h0_q;
  end

  for (genvar stage = 1; stage <= TAG_DEPTH; stage++) begin : g_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid_q[stage] <= 1'b0;
        tag_end_q[stage] <= 1'b0;
      end else if (abort) begin
        tag_valid_q[stage] <= 1'b0;
        tag_end_q[stage] <= 1'b0;
      end else begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
        tag_end_q[stage] <= tag_valid_q[stage-1] & tag_end_q[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      tag_final_q[stage] <= tag_final_q[stage-1];
      tag_freq_q[stage] <= tag_freq_q[stage-1];
      tag_k_q[stage] <= tag_k_q[stage-1];
      tag_h0_q[stage] <= tag_h0_q[stage-1];
    end
  end

  // DIFFERENTIAL PRODUCT OPERANDS
  logic signed [7:0] cur_i [0:3];
  logic signed [7:0] cur_q [0:3];
  logic signed [7:0] prev_i [0:3];
  logic signed [7:0] prev_q [0:3];
  logic [1:0]        peak_p;

  assign peak_p = peak_h[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_sample
    assign cur_i[i] = rd_word[16*i +: 8];
    assign cur_q[i] = rd_word[16*i+8 +: 8];

    always_ff @(posedge clk) begin
      if (tag_valid_q[3]) begin
        prev_i[i] <= cur_i[i];
        prev_q[i] <= cur_q[i];
      end
    end
  end

  // Frequency pass: product 0 is d1 and product 1 is d2 at the peak phase.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cm_a_i[i] = cur_i[i];
      cm_a_q[i] = cur_q[i];
      cm_b_i[i] = prev_i[i];
      cm_b_q[i] = prev_q[i];
    end
    if (tag_freq_q[3]) begin
      cm_a_i[0] = cur_i[peak_p];
      cm_a_q[0] = cur_q[peak_p];
      cm_b_i[0] = prev_i[peak_p];
      cm_b_q[0] = prev_q[peak_p];
      cm_a_i[1] = cur_i[peak_p];
      cm_a_q[1] = cur_q[peak_p];
      if (peak_p[1]) begin
        cm_b_i[1] = cur_i[{1'b0, peak_p[0]}];
        cm_b_q[1] = cur_q[{1'b0, peak_p[0]}];
      end else begin
        cm_b_i[1] = prev_i[{1'b1, peak_p[0]}];
        cm_b_q[1] = prev_q[{1'b1, peak_p[0]}];
      end
    end
  end

  // LANES
  logic signed [21:0] plus_i [0:LANES-1];
  logic signed [21:0] plus_q [0:LANES-1];
  logic signed [21:0] minus_i [0:LANES-1];
  logic signed [21:0] minus_q [0:LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic FREQ_LANE = (lane < 2);

    logic [7:0]        lane_h_q;
    logic              lane_ok_q;
    logic signed [7:0] offset;
    logic              off_act_q;
    logic              off_first_q;
    logic              off_last_q;
    logic [4:0]        off_m_q;
    logic [1:0]        off_sel_q;
    logic              ref_act_q;
    logic              ref_first_q;
    logic              ref_last_q;
    logic [1:0]        ref_sel_q;
    logic signed [7:0] ref_i_q;
    logic signed [7:0] ref_q_q;
    logic [8:0]        lane_h;

    // HYPOTHESIS OF THE LANE
    assign lane_h = {1'b0, tag_h0_q[2]} + 9'(lane);

    always_ff @(posedge clk) begin
      lane_h_q <= tag_freq_q[2] ? tag_h0_q[2] : lane_h[7:0];
      lane_ok_q <= tag_freq_q[2] ? FREQ_LANE : ~lane_h[8];
    end

    // SYMBOL OFFSET
    assign offset = $signed({1'b0, tag_k_q[3]}) - 8'sd1 - $signed({2'b00, lane_h_q[7:2]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        off_act_q <= 1'b0;
        ref_act_q <= 1'b0;
      end else if (abort) begin
        off_act_q <= 1'b0;
        ref_act_q <= 1'b0;
      end else begin
        off_act_q <= tag_valid_q[3] & lane_ok_q & (offset >= 8'sd0) & (offset <= 8'sd31);
        ref_act_q <= off_act_q;
      end
    end

    // Frequency pass: lane 0 correlates d1 with R1 and lane 1 d2 with R2.
    always_ff @(posedge clk) begin
      off_first_q <= (offset == 8'sd0);
      off_last_q <= (offset == 8'sd31);
      off_m_q <= offset[4:0];
      off_sel_q <= tag_freq_q[3] ? 2'(lane) : lane_h_q[1:0];
    end

    // REFERENCE
    always_ff @(posedge clk) begin
      ref_first_q <= off_first_q;
      ref_last_q <= off_last_q;
      ref_sel_q <= off_sel_q;
      if (tag_freq_q[4] & (lane == 1)) begin
        ref_i_q <= R2_I(off_m_q);
        ref_q_q <= R2_Q(off_m_q);
      end else begin
        ref_i_q <= R1_I(off_m_q);
        ref_q_q <= R1_Q(off_m_q);
      end
    end

    corr_lane u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .in_valid(ref_act_q),
      .in_first(ref_first_q),
      .in_last(ref_last_q),
      .d_i(cm_p_i[ref_sel_q]),
      .d_q(cm_p_q[ref_sel_q]),
      .ref_i(ref_i_q),
      .ref_q(ref_q_q),
      .plus_i(plus_i[lane]),
      .plus_q(plus_q[lane]),
      .minus_i(minus_i[lane]),
      .minus_q(minus_q[lane])
    );
  end

  assign c1p_i = plus_i[0][21:4];
  assign c1p_q = plus_q[0][21:4];
  assign c1m_i = minus_i[0][21:4];
  assign c1m_q = minus_q[0][21:4];
  assign c2p_i = plus_i[1][21:4];
  assign c2p_q = plus_q[1][21:4];
  assign c2m_i = minus_i[1][21:4];
  assign c2m_q = minus_q[1][21:4];

  // LANE DRAIN
  // Each lane gives its two polarities on two cycles, so one magnitude unit
  // serves both and the peak compare has two cycles per hypothesis.
  logic                 drain_q;
  logic                 drain_odd_q;
  logic [LANE_BITS-1:0] drain_lane_q;
  logic [LANE_BITS-1:0] drain_stop_q;
  logic [7:0]           drain_h0_q;
  logic                 drain_freq_q;
  logic                 drain_final_q;
  logic                 sel_valid_q;
  logic                 sel_tail_q;
  logic                 sel_freq_q;
  logic                 sel_minus_q;
  logic [7:0]           sel_h_q;
  logic                 sel_lane1_q;
  logic [13:0]          sel_i_q;
  logic [13:0]          sel_q_q;
  logic [8:0]           drain_h;

  assign drain_h = {1'b0, drain_h0_q} + 9'(drain_lane_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      drain_odd_q <= 1'b0;
      drain_lane_q <= '0;
      sel_valid_q <= 1'b0;
      sel_tail_q <= 1'b0;
    end else if (abort) begin
      drain_q <= 1'b0;
      sel_valid_q <= 1'b0;
      sel_tail_q <= 1'b0;
    end else begin
      sel_valid_q <= drain_q & (drain_freq_q | ~drain_h[8]);
      sel_tail_q <= drain_q & drain_odd_q & drain_final_q & (drain_lane_q == drain_stop_q);
      if (tag_end_q[TAG_DEPTH]) begin
        drain_q <= 1'b1;
        drain_odd_q <= 1'b0;
        drain_lane_q <= '0;
      end else if (drain_q) begin
        drain_odd_q <= ~drain_odd_q;
        if (drain_odd_q) begin
          if (drain_lane_q == drain_stop_q) begin
            drain_q <= 1'b0;
          end else begin
            drain_lane_q <= drain_lane_q + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_end_q[TAG_DEPTH]) begin
      drain_h0_q <= tag_h0_q[TAG_DEPTH];
      drain_freq_q <= tag_freq_q[TAG_DEPTH];
      drain_final_q <= tag_final_q[TAG_DEPTH];
      drain_stop_q <= tag_freq_q[TAG_DEPTH] ? LANE_BITS'(1) : LANE_BITS'(LANES - 1);
    end
    if (drain_odd_q) begin
      sel_i_q <= minus_i[drain_lane_q][21:8];
      sel_q_q <= minus_q[drain_lane_q][21:8];
    end else begin
      sel_i_q <= plus_i[drain_lane_q][21:8];
      sel_q_q <= plus_q[drain_lane_q][21:8];
    end
    sel_minus_q <= drain_odd_q;
    sel_h_q <= drain_h[7:0];
    sel_lane1_q <= (drain_lane_q == LANE_BITS'(1));
    sel_freq_q <= drain_freq_q;
  end

  // SQUARED MAGNITUDE
  logic        mag_valid_q [1:6];
  logic        mag_tail_q [1:6];
  logic        mag_freq_q [1:6];
  logic [7:0]  mag_h_q [1:6];
  logic        mag_minus_q [1:6];
  logic        mag_lane1_q [1:6];
  logic [13:0] abs_i_q;
  logic [13:0] abs_q_q;
  logic [12:0] hh_i_q;
  logic [13:0] hl_i_q;
  logic [13:0] ll_i_q;
  logic [12:0] hh_q_q;
  logic [13:0] hl_q_q;
  logic [13:0] ll_q_q;
  logic [6:0]  seg_i;
  logic [6:0]  seg_q;
  logic [13:0] low_i_q;
  logic [13:0] low_q_q;
  logic        seg_carry_i_q;
  logic        seg_carry_q_q;
  logic [12:0] hh3_i_q;
  logic [12:0] hh3_q_q;
  logic [7:0]  hl3_i_q;
  logic [7:0]  hl3_q_q;
  logic [26:0] sq_i_q;
  logic [26:0] sq_q_q;
  logic [14:0] msum_low;
  logic [13:0] msum_low_q;
  logic        msum_carry_q;
  logic [12:0] sq_hi_i_q;
  logic [12:0] sq_hi_q_q;
  logic [27:0] mag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        mag_valid_q[stage] <= 1'b0;
        mag_tail_q[stage] <= 1'b0;
      end
    end else if (abort) begin
      for (int stage = 1; stage <= 6; stage++) begin
        mag_valid_q[stage] <= 1'b0;
        mag_tail_q[stage] <= 1'b0;
      end
    end else begin
      mag_valid_q[1] <= sel_valid_q;
      mag_tail_q[1] <= sel_tail_q;
      for (int stage = 2; stage <= 6; stage++) begin
        mag_valid_q[stage] <= mag_valid_q[stage-1];
        mag_tail_q[stage] <= mag_tail_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mag_freq_q[1] <= sel_freq_q;
    mag_h_q[1] <= sel_h_q;
    mag_minus_q[1] <= sel_minus_q;
    mag_lane1_q[1] <= sel_lane1_q;
    for (int stage = 2; stage <= 6; stage++) begin
      mag_freq_q[stage] <= mag_freq_q[stage-1];
      mag_h_q[stage] <= mag_h_q[stage-1];
      mag_minus_q[stage] <= mag_minus_q[stage-1];
      mag_lane1_q[stage] <= mag_lane1_q[stage-1];
    end
  end

  // Stage 1: scale and absolute value
  always_ff @(posedge clk) begin
    abs_i_q <= magnitude14(sel_i_q);
    abs_q_q <= magnitude14(sel_q_q);
  end

  // Stage 2: partial squares of the 7-bit halves
  always_ff @(posedge clk) begin
    hh_i_q <= 13'(abs_i_q[13:7] * abs_i_q[13:7]);
    hl_i_q <= abs_i_q[13:7] * abs_i_q[6:0];
    ll_i_q <= abs_i_q[6:0] * abs_i_q[6:0];
    hh_q_q <= 13'(abs_q_q[13:7] * abs_q_q[13:7]);
    hl_q_q <= abs_q_q[13:7] * abs_q_q[6:0];
    ll_q_q <= abs_q_q[6:0] * abs_q_q[6:0];
  end

  // Stage 3 and 4: square = hh << 14 + hl << 8 + ll
  assign seg_i = {1'b0, ll_i_q[13:8]} + {1'b0, hl_i_q[5:0]};
  assign seg_q = {1'b0, ll_q_q[13:8]} + {1'b0, hl_q_q[5:0]};

  always_ff @(posedge clk) begin
    low_i_q <= {seg_i[5:0], ll_i_q[7:0]};
    low_q_q <= {seg_q[5:0], ll_q_q[7:0]};
    seg_carry_i_q <= seg_i[6];
    seg_carry_q_q <= seg_q[6];
    hh3_i_q <= hh_i_q;
    hh3_q_q <= hh_q_q;
    hl3_i_q <= hl_i_q[13:6];
    hl3_q_q <= hl_q_q[13:6];
  end

  always_ff @(posedge clk) begin
    sq_i_q <= {hh3_i_q + 13'(hl3_i_q) + 13'(seg_carry_i_q), low_i_q};
    sq_q_q <= {hh3_q_q + 13'(hl3_q_q) + 13'(seg_carry_q_q), low_q_q};
  end

  // Stage 5 and 6: sum of the two squares
  assign msum_low = {1'b0, sq_i_q[13:0]} + {1'b0, sq_q_q[13:0]};

  always_ff @(posedge clk) begin
    msum_low_q <= msum_low[13:0];
    msum_carry_q <= msum_low[14];
    sq_hi_i_q <= sq_i_q[26:14];
    sq_hi_q_q <= sq_q_q[26:14];
  end

  always_ff @(posedge clk) begin
    mag_q <= {14'({1'b0, sq_hi_i_q} + {1'b0, sq_hi_q_q} + 14'(msum_carry_q)), msum_low_q};
  end

  // LARGER POLARITY
  logic [27:0] pair_plus_q;
  logic        pair_valid_q;
  logic        pair_tail_q;
  logic [7:0]  pair_h_q;
  logic [27:0] pair_minus_q;
  logic        pair_hi_gt_q;
  logic        pair_hi_eq_q;
  logic        pair_lo_gt_q;
  logic        max_valid_q;
  logic        max_tail_q;
  logic [7:0]  max_h_q;
  logic [28:0] max_m_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_tail_q <= 1'b0;
      max_valid_q <= 1'b0;
      max_tail_q <= 1'b0;
    end else if (abort) begin
      pair_valid_q <= 1'b0;
      pair_tail_q <= 1'b0;
      max_valid_q <= 1'b0;
      max_tail_q <= 1'b0;
    end else begin
      pair_valid_q <= mag_valid_q[6] & mag_minus_q[6] & ~mag_freq_q[6];
      pair_tail_q <= mag_tail_q[6] & ~mag_freq_q[6];
      max_valid_q <= pair_valid_q;
      max_tail_q <= pair_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!mag_minus_q[6]) begin
      pair_plus_q <= mag_q;
    end
    pair_minus_q <= mag_q;
    pair_h_q <= mag_h_q[6];
    pair_hi_gt_q <= mag_q[27:14] > pair_plus_q[27:14];
    pair_hi_eq_q <= mag_q[27:14] == pair_plus_q[27:14];
    pair_lo_gt_q <= mag_q[13:0] > pair_plus_q[13:0];
    max_h_q <= pair_h_q;
    if (pair_hi_gt_q | (pair_hi_eq_q & pair_lo_gt_q)) begin
      max_m_q <= {1'b0, pair_minus_q};
    end else begin
      max_m_q <= {1'b0, pair_plus_q};
    end
  end

  // PEAK
  logic        cmp_valid_q;
  logic        cmp_tail_q;
  logic        cmp_hi_gt_q;
  logic        cmp_hi_eq_q;
  logic        cmp_lo_gt_q;
  logic [28:0] cmp_m_q;
  logic [7:0]  cmp_h_q;
  logic [28:0] best_m_q;
  logic [7:0]  best_h_q;
  logic        thr_valid_q;
  logic        thr_eval_q;
  logic        thr_hi_gt_q;
  logic        thr_hi_eq_q;
  logic        thr_lo_ge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid_q <= 1'b0;
      cmp_tail_q <= 1'b0;
      thr_valid_q <= 1'b0;
      thr_eval_q <= 1'b0;
      search_done <= 1'b0;
      sync_found <= 1'b0;
      best_m_q <= 29'd0;
      best_h_q <= 8'd0;
    end else if (abort) begin
      cmp_valid_q <= 1'b0;
      cmp_tail_q <= 1'b0;
      thr_valid_q <= 1'b0;
      thr_eval_q <= 1'b0;
      search_done <= 1'b0;
    end else begin
      cmp_valid_q <= max_valid_q;
      cmp_tail_q <= max_tail_q;
      thr_valid_q <= cmp_tail_q;
      thr_eval_q <= thr_valid_q;
      search_done <= thr_eval_q;
      if (search_start) begin
        best_m_q <= 29'd0;
        best_h_q <= 8'd0;
      end else if (cmp_valid_q & (cmp_hi_gt_q | (cmp_hi_eq_q & cmp_lo_gt_q))) begin
        best_m_q <= cmp_m_q;
        best_h_q <= cmp_h_q;
      end
      if (thr_eval_q) begin
        sync_found <= thr_hi_gt_q | (thr_hi_eq_q & thr_lo_ge_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    cmp_m_q <= max_m_q;
    cmp_h_q <= max_h_q;
    cmp_hi_gt_q <= max_m_q[28:14] > best_m_q[28:14];
    cmp_hi_eq_q <= max_m_q[28:14] == best_m_q[28:14];
    cmp_lo_gt_q <= max_m_q[13:0] > best_m_q[13:0];
    thr_hi_gt_q <= best_m_q[28:14] > sync_threshold[28:14];
    thr_hi_eq_q <= best_m_q[28:14] == sync_threshold[28:14];
    thr_lo_ge_q <= best_m_q[13:0] >= sync_threshold[13:0];
  end

  assign peak_h = best_h_q;
  assign peak_m = best_m_q;

  // FREQUENCY PASS MAGNITUDES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= ~abort & mag_tail_q[6] & mag_freq_q[6];
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid_q[6] & mag_freq_q[6] & mag_lane1_q[6] & ~mag_minus_q[6]) begin
      mag2p <= {1'b0, mag_q};
    end
    if (mag_valid_q[6] & mag_freq_q[6] & mag_lane1_q[6] & mag_minus_q[6]) begin
      mag2m <= {1'b0, mag_q};
    end
  end

  function automatic logic [13:0] magnitude14(input logic [13:0] value);
    return value[13] ? 14'(-value) : value;
  endfunction

  // ASSERTIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!rd_en || rd_addr <= 9'd95);
      assert (!search_start || !run_q);
    end
  end

endmodule
