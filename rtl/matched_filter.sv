// Matched filter over the four neighbour patterns and the preamble carrier sum.
module matched_filter
  import demod_consts_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [5:0]         peak_s,
  input  logic               pol_inv,
  output logic               rd_en,
  output logic [8:0]         rd_addr,
  output logic               nco_start,
  output logic               nco_step,
  output logic               dr_valid,
  output logic               dr_first,
  output logic               dr_zero,
  input  logic               iv_valid,
  input  logic signed [7:0]  iv_i [0:3],
  input  logic signed [7:0]  iv_q [0:3],
  output logic               bm_en,
  output logic [8:0]         bm_addr,
  output logic [63:0]        bm_wdata,
  output logic               done,
  output logic               acc_valid,
  output logic signed [13:0] acc_i,
  output logic signed [13:0] acc_q,
  output logic signed [11:0] early_i,
  output logic signed [11:0] early_q,
  output logic signed [11:0] late_i,
  output logic signed [11:0] late_q
);

  // READ ISSUE
  logic       run_q;
  logic [9:0] k_q;
  logic       issue_valid_q [1:3];
  logic       issue_first_q [1:3];
  logic       issue_zero_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      k_q <= 10'd0;
    end else if (start) begin
      run_q <= 1'b1;
      k_q <= 10'd0;
    end else if (run_q) begin
      k_q <= k_q + 10'd1;
      if (k_q == 10'd512) begin
        run_q <= 1'b0;
      end
    end
  end

  // Symbol 512 is not read, so the last interval sees zero samples past the window.
  assign rd_en = run_q & ~k_q[9];
  assign rd_addr = k_q[8:0];
  assign nco_start = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        issue_valid_q[stage] <= 1'b0;
      end
    end else begin
      issue_valid_q[1] <= run_q;
      issue_valid_q[2] <= issue_valid_q[1];
      issue_valid_q[3] <= issue_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    issue_first_q[1] <= (k_q == 10'd0);
    issue_zero_q[1] <= k_q[9];
    for (int stage = 2; stage <= 3; stage++) begin
      issue_first_q[stage] <= issue_first_q[stage-1];
      issue_zero_q[stage] <= issue_zero_q[stage-1];
    end
  end

  assign nco_step = issue_valid_q[1];
  assign dr_valid = issue_valid_q[3];
  assign dr_first = issue_first_q[3];
  assign dr_zero = issue_zero_q[3];

  // WAVEFORM PRODUCTS
  // Patterns 3 and 2 are the conjugates of patterns 0 and 1, so only the
  // products of patterns 0 and 1 are formed and the sums are shared.
  logic               stage_valid_q [1:5];
  logic signed [15:0] prod_ii_q [0:1][0:3];
  logic signed [15:0] prod_qq_q [0:1][0:3];
  logic signed [15:0] prod_qi_q [0:1][0:3];
  logic signed [15:0] prod_iq_q [0:1][0:3];
  logic signed [16:0] pair_ii_q [0:1][0:1];
  logic signed [16:0] pair_qq_q [0:1][0:1];
  logic signed [16:0] pair_qi_q [0:1][0:1];
  logic signed [16:0] pair_iq_q [0:1][0:1];
  logic signed [17:0] sum_ii_q [0:1];
  logic signed [17:0] sum_qq_q [0:1];
  logic signed [17:0] sum_qi_q [0:1];
  logic signed [17:0] sum_iq_q [0:1];
  logic signed [18:0] corr_i_q [0:3];
  logic signed [18:0] corr_q_q [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        stage_valid_q[stage] <= 1'b0;
      end
    end else begin
      stage_valid_q[1] <= iv_valid;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid_q[stage] <= stage_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int i = 0; i < 4; i++) begin
        prod_ii_q[pattern][i] <= iv_i[i] * W_I(2'(pattern), 2'(i));
        prod_qq_q[pattern][i] <= iv_q[i] * W_Q(2'(pattern), 2'(i));
        prod_qi_q[pattern][i] <= iv_q[i] * W_I(2'(pattern), 2'(i));
        prod_iq_q[pattern][i] <= iv_i[i] * W_Q(2'(pattern), 2'(i));
      end
    end
  end

  // SUMS OVER THE INTERVAL
  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int half = 0; half < 2; half++) begin
        pair_ii_q[pattern][half] <= 17'(prod_ii_q[pattern][2*half]) + 17'(prod_ii_q[pattern][2*half+1]);
        pair_qq_q[pattern][half] <= 17'(prod_qq_q[pattern][2*half]) + 17'(prod_qq_q[pattern][2*half+1]);
        pair_qi_q[pattern][half] <= 17'(prod_qi_q[pattern][2*half]) + 17'(prod_qi_q[pattern][2*half+1]);
        pair_iq_q[pattern][half] <= 17'(prod_iq_q[pattern][2*half]) + 17'(prod_iq_q[pattern][2*half+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 2; pattern++) begin
      sum_ii_q[pattern] <= 18'(pair_ii_q[pattern][0]) + 18'(pair_ii_q[pattern][1]);
      sum_qq_q[pattern] <= 18'(pair_qq_q[pattern][0]) + 18'(pair_qq_q[pattern][1]);
      sum_qi_q[pattern] <= 18'(pair_qi_q[pattern][0]) + 18'(pair_qi_q[pattern][1]);
      sum_iq_q[pattern] <= 18'(pair_iq_q[pattern][0]) + 18'(pair_iq_q[pattern][1]);
    end
  end

  // PATTERN CORRELATIONS
  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 2; pattern++) begin
      corr_i_q[pattern] <= 19'(sum_ii_q[pattern]) + 19'(sum_qq_q[pattern]);
      corr_q_q[pattern] <= 19'(sum_qi_q[pattern]) - 19'(sum_iq_q[pattern]);
      corr_i_q[3-pattern] <= 19'(sum_ii_q[pattern]) - 19'(sum_qq_q[pattern]);
      corr_q_q[3-pattern] <= 19'(sum_qi_q[pattern]) + 19'(sum_iq_q[pattern]);
    end
  end

  // BRANCH METRIC WORD
  logic [8:0] corr_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_index_q <= 9'd0;
      bm_en <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        corr_index_q <= 9'd0;
      end else if (stage_valid_q[4]) begin
        corr_index_q <= corr_index_q + 9'd1;
      end
      bm_en <= stage_valid_q[4];
      done <= bm_en & (bm_addr == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    bm_addr <= corr_index_q;
    for (int pattern = 0; pattern < 4; pattern++) begin
      bm_wdata[16*pattern +: 8] <= sat8(corr_i_q[pattern] >>> 8);
      bm_wdata[16*pattern+8 +: 8] <= sat8(corr_q_q[pattern] >>> 8);
    end
  end

  // CARRIER PHASE SUM
  logic [8:0]        pre_m;
  logic              pre_act_q;
  logic              pre_last_q;
  logic              pre_early_q;
  logic              pre_late_q;
  logic              rot_early_q;
  logic              rot_late_q;
  logic [1:0]        pre_pattern_q;
  logic [1:0]        pre_quad_q;
  logic              rot_act_q;
  logic              rot_last_q;
  logic signed [8:0] rot_i_q;
  logic signed [8:0] rot_q_q;
  logic signed [7:0] pick_i;
  logic signed [7:0] pick_q;
  logic              level_prev;
  logic              level_cur;

  assign pre_m = corr_index_q - {3'b000, peak_s};
  assign level_prev = PRE_LEVEL[5'(pre_m - 9'd1)] ^ pol_inv;
  assign level_cur = PRE_LEVEL[pre_m[4:0]] ^ pol_inv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_act_q <= 1'b0;
      rot_act_q <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      pre_act_q <= stage_valid_q[4] & (pre_m >= 9'd1) & (pre_m <= 9'd31);
      rot_act_q <= pre_act_q;
      acc_valid <= rot_act_q & rot_last_q;
    end
  end

  always_ff @(posedge clk) begin
    pre_last_q <= (pre_m == 9'd31);
    pre_early_q <= (pre_m <= 9'd15);
    pre_late_q <= (pre_m >= 9'd17);
    pre_pattern_q <= {level_prev, level_cur};
    pre_quad_q <= pol_inv ? 2'(-PRE_QUAD(pre_m[4:0])) : PRE_QUAD(pre_m[4:0]);
  end

  assign pick_i = bm_wdata[16*pre_pattern_q +: 8];
  assign pick_q = bm_wdata[16*pre_pattern_q+8 +: 8];

  always_ff @(posedge clk) begin
    rot_last_q <= pre_last_q;
    rot_early_q <= pre_early_q;
    rot_late_q <= pre_late_q;
    case (pre_quad_q)
      2'd0: begin
        rot_i_q <= 9'(pick_i);
        rot_q_q <= 9'(pick_q);
      end
      2'd1: begin
        rot_i_q <= 9'(pick_q);
        rot_q_q <= -9'(pick_i);
      end
      2'd2: begin
        rot_i_q <= -9'(pick_i);
        rot_q_q <= -9'(pick_q);
      end
      default: begin
        rot_i_q <= -9'(pick_q);
        rot_q_q <= 9'(pick_i);
      end
    endcase
  end

  // The early and late halves give the residual frequency of the preamble.
  always_ff @(posedge clk) begin
    if (start) begin
      acc_i <= 14'sd0;
      acc_q <= 14'sd0;
      early_i <= 12'sd0;
      early_q <= 12'sd0;
      late_i <= 12'sd0;
      late_q <= 12'sd0;
    end else if (rot_act_q) begin
      acc_i <= acc_i + 14'(rot_i_q);
      acc_q <= acc_q + 14'(rot_q_q);
      if (rot_early_q) begin
        early_i <= early_i + 12'(rot_i_q);
        early_q <= early_q + 12'(rot_q_q);
      end
      if (rot_late_q) begin
        late_i <= late_i + 12'(rot_i_q);
        late_q <= late_q + 12'(rot_q_q);
      end
    end
  end

  function automatic logic signed [7:0] sat8(input logic signed [18:0] value);
    if (value > 19'sd127) begin
      return 8'sd127;
    end
    if (value < -19'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // ASSERTIONS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (W_I(2'd3, 2'(i)) == W_I(2'd0, 2'(i)) && W_Q(2'd3, 2'(i)) == -W_Q(2'd0, 2'(i)));
      assert (W_I(2'd2, 2'(i)) == W_I(2'd1, 2'(i)) && W_Q(2'd2, 2'(i)) == -W_Q(2'd1, 2'(i)));
    end
  end

endmodule
