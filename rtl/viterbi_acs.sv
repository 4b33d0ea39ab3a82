// Add-compare-select, best-state selection and survivor write of the 8-state detector.
module viterbi_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_start,
  input  logic [8:0]  det_first,
  input  logic [2:0]  det_init_state,
  input  logic [15:0] det_phi0,
  input  logic [15:0] det_nu0,
  output logic        det_bm_en,
  output logic [8:0]  det_bm_addr,
  input  logic [63:0] bm_rdata,
  output logic        det_surv_en,
  output logic        det_surv_we,
  output logic [8:0]  det_surv_addr,
  output logic [15:0] det_surv_wdata,
  output logic        det_done,
  output logic [2:0]  det_best_state
);

  // BRANCH METRIC READ
  logic       read_active_q;
  logic [8:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_addr_q <= '0;
    end else if (det_start) begin
      read_active_q <= 1'b1;
      read_addr_q <= det_first;
    end else if (read_active_q) begin
      read_active_q <= (read_addr_q != 9'd511);
      read_addr_q <= read_addr_q + 9'd1;
    end
  end

  assign det_bm_en = read_active_q;
  assign det_bm_addr = read_addr_q;

  logic [63:0] bm_dout_q;

  always_ff @(posedge clk) begin
    bm_dout_q <= bm_rdata;
  end

  // PIPELINE CONTROL
  logic       data_valid_q;      // SRAM output holds interval j
  logic       word_valid_q;      // bm_dout_q holds interval j, rotation
  logic       rotated_valid_q;   // rotated metrics of interval j, ACS
  logic       path_valid_q;      // path metrics after interval j, best state
  logic       select_valid_q;    // best state after interval j, survivor word
  logic [2:0] start_delay_q;
  logic       advance_q;         // phase loop runs, from the table read of interval kd
  logic       parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      rotated_valid_q <= 1'b0;
      path_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      start_delay_q <= '0;
      advance_q <= 1'b0;
    end else begin
      data_valid_q <= read_active_q;
      word_valid_q <= data_valid_q;
      rotated_valid_q <= word_valid_q;
      path_valid_q <= rotated_valid_q;
      select_valid_q <= path_valid_q;
      start_delay_q <= {start_delay_q[1:0], det_start};
      if (start_delay_q[0]) begin
        advance_q <= 1'b1;
      end else if (det_done) begin
        advance_q <= 1'b0;
      end
    end
  end

  // The parity register runs freely. It is set one cycle before the first
  // ACS step, so that it reads 1 when the path metrics after interval kd are
  // examined, and it alternates with the quadrant parity of the live states.
  always_ff @(posedge clk) begin
    if (start_delay_q[2]) begin
      parity_q <= 1'b0;
    end else begin
      parity_q <= !parity_q;
    end
  end

  // PHASE LOOP
  // The interval indexes only feed the assertions.
  logic [8:0]      data_index_q;
  logic [8:0]      word_index_q;
  logic [8:0]      rotated_index_q;
  logic [8:0]      path_index_q;
  logic [3:0][8:0] rotated_real;
  logic [3:0][8:0] rotated_imag;
  logic [7:0]      decision_q;
  logic [7:0]      best_onehot;

  phase_loop u_phase_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (det_start),
    .phase_start   (det_phi0),
    .integral_start(det_nu0),
    .advance       (advance_q),
    .metric_word   (bm_dout_q),
    .error_valid   (path_valid_q),
    .decision      (decision_q),
    .best          (best_onehot),
    .error_index   (path_index_q),
    .metric_valid  (word_valid_q),
    .metric_index  (word_index_q),
    .rotated_real  (rotated_real),
    .rotated_imag  (rotated_imag)
  );

  // BRANCH METRICS
  // metric[t][pat] is Re(c'[pat] * exp(-j t pi/2)).
  logic signed [13:0] metric [4][4];

  always_comb begin
    for (int pat = 0; pat < 4; pat++) begin
      metric[0][pat] = 14'($signed(rotated_real[pat]));
      metric[1][pat] = 14'($signed(rotated_imag[pat]));
      metric[2][pat] = -14'($signed(rotated_real[pat]));
      metric[3][pat] = -14'($signed(rotated_imag[pat]));
    end
  end

  // ADD COMPARE SELECT
  logic [7:0][13:0] path_metric_q;
  logic [7:0][13:0] survivor_metric;
  logic [7:0][13:0] initial_metric;
  logic [7:0]       decision;
  logic [7:0][8:0]  difference_clamped;
  logic [7:0][8:0]  difference_q;

  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int QUADRANT = state / 2;
    localparam int LEVEL = state % 2;
    localparam int PLUS_QUADRANT = (QUADRANT + 3) % 4;
    localparam int MINUS_QUADRANT = (QUADRANT + 1) % 4;
    localparam int PLUS_STATE = 2 * PLUS_QUADRANT + 1;
    localparam int MINUS_STATE = 2 * MINUS_QUADRANT;
    localparam int PLUS_PATTERN = 2 + LEVEL;
    localparam int MINUS_PATTERN = LEVEL;

    logic [13:0] candidate_plus;
    logic [13:0] candidate_minus;
    logic [13:0] difference;

    assign candidate_plus = path_metric_q[PLUS_STATE] + metric[PLUS_QUADRANT][PLUS_PATTERN];
    assign candidate_minus = path_metric_q[MINUS_STATE] + metric[MINUS_QUADRANT][MINUS_PATTERN];

    // Difference as one four-operand sum, so it does not wait for the candidates.
    assign difference = path_metric_q[PLUS_STATE] - path_metric_q[MINUS_STATE] + metric[PLUS_QUADRANT][PLUS_PATTERN] - metric[MINUS_QUADRANT][MINUS_PATTERN];

    assign decision[state] = !difference[13] && (difference != 14'd0);
    assign survivor_metric[state] = decision[state] ? candidate_plus : candidate_minus;
    assign initial_metric[state] = (det_init_state == 3'(state)) ? 14'd0 : -14'sd1024;

    always_comb begin
      if (difference[13] && (difference[12:8] != 5'h1f)) begin
        difference_clamped[state] = 9'h100;
      end else if (!difference[13] && (difference[12:8] != 5'h00)) begin
        difference_clamped[state] = 9'h0ff;
      end else begin
        difference_clamped[state] = difference[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay_q[2]) begin
      path_metric_q <= initial_metric;
    end else begin
      path_metric_q <= survivor_metric;
    end
    decision_q <= decision;
    difference_q <= difference_clamped;
  end

  // BEST STATE
  // Only the four states whose quadrant parity matches the step are live.
  // Member k of the class is state {k[1], parity, k[0]}.
  logic [3:0][13:0] member_metric;
  logic             greater_10;      // member 1 above member 0
  logic             greater_20;
  logic             greater_30;
  logic             greater_21;
  logic             greater_31;
  logic             greater_32;
  logic [3:0]       winner;
  logic [1:0]       best_member;
  logic [2:0]       best_state;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      member_metric[member] = path_metric_q[{member[1], parity_q, member[0]}];
    end
  end

  function automatic logic exceeds(logic [13:0] left, logic [13:0] right);
    logic [13:0] gap;
    gap = left - right;
    return !gap[13] && (gap != 14'd0);
  endfunction

  assign greater_10 = exceeds(member_metric[1], member_metric[0]);
  assign greater_20 = exceeds(member_metric[2], member_metric[0]);
  assign greater_30 = exceeds(member_metric[3], member_metric[0]);
  assign greater_21 = exceeds(member_metric[2], member_metric[1]);
  assign greater_31 = exceeds(member_metric[3], member_metric[1]);
  assign greater_32 = exceeds(member_metric[3], member_metric[2]);

  // The lowest-numbered state among equal maxima wins.
  assign winner[0] = !greater_10 && !greater_20 && !greater_30;
  assign winner[1] = greater_10 && !greater_21 && !greater_31;
  assign winner[2] = greater_20 && greater_21 && !greater_32;
  assign winner[3] = greater_30 && greater_31 && greater_32;

  always_comb begin
    if (winner[0]) begin
      best_member = 2'd0;
    end else if (winner[1]) begin
      best_member = 2'd1;
    end else if (winner[2]) begin
      best_member = 2'd2;
    end else begin
      best_member = 2'd3;
    end
  end

  assign best_state = {best_member[1], parity_q, best_member[0]};

  always_comb begin
    best_onehot = '0;
    best_onehot[best_state] = 1'b1;
  end

  // SURVIVOR WORD
  logic [2:0] best_q;
  logic [8:0] best_difference_q;
  logic [7:0] decision_hold_q;
  logic [8:0] magnitude;
  logic [7:0] reliability;

  always_ff @(posedge clk) begin
    if (path_valid_q) begin
      best_q <= best_state;
      best_difference_q <= difference_q[best_state];
      decision_hold_q <= decision_q;
    end
  end

  assign magnitude = best_difference_q[8] ? 9'(-best_difference_q) : best_difference_q;
  assign reliability = magnitude[8] ? 8'hff : magnitude[7:0];

  logic        surv_en_q;
  logic [8:0]  surv_addr_q;
  logic [15:0] surv_wdata_q;
  logic        done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_en_q <= 1'b0;
      surv_addr_q <= '0;
      done_q <= 1'b0;
    end else begin
      surv_en_q <= select_valid_q;
      done_q <= surv_en_q && (surv_addr_q == 9'd511);
      if (det_start) begin
        surv_addr_q <= det_first - 9'd1;
      end else if (select_valid_q) begin
        surv_addr_q <= surv_addr_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    surv_wdata_q <= {reliability, decision_hold_q};
  end

  assign det_surv_en = surv_en_q;
  assign det_surv_we = surv_en_q;
  assign det_surv_addr = surv_addr_q;
  assign det_surv_wdata = surv_wdata_q;
  assign det_done = done_q;
  assign det_best_state = best_q;

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  always_ff @(posedge clk) begin
    data_index_q <= read_addr_q;
    word_index_q <= data_index_q;
    rotated_index_q <= word_index_q;
    path_index_q <= rotated_index_q;
  end

  symbol_per_cycle: assert property (@(posedge clk) disable iff (in_reset)
    rotated_valid_q && (rotated_index_q != 9'd511) |=> rotated_valid_q && (rotated_index_q == $past(rotated_index_q) + 9'd1));

  first_symbol: assert property (@(posedge clk) disable iff (in_reset)
    start_delay_q[2] |=> rotated_valid_q);

  one_best_state: assert property (@(posedge clk) disable iff (in_reset)
    path_valid_q |-> $onehot(winner));

endmodule
