// Polarity, frequency and carrier phase estimation on one sequential CORDIC.
module freq_est
  import demod_consts_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               abort,
  output logic               pass_start,
  input  logic               pass_done,
  input  logic signed [17:0] c1p_i,
  input  logic signed [17:0] c1p_q,
  input  logic signed [17:0] c1m_i,
  input  logic signed [17:0] c1m_q,
  input  logic signed [17:0] c2p_i,
  input  logic signed [17:0] c2p_q,
  input  logic signed [17:0] c2m_i,
  input  logic signed [17:0] c2m_q,
  input  logic [28:0]        mag2p,
  input  logic [28:0]        mag2m,
  output logic               done,
  output logic               pol_inv,
  output logic signed [16:0] freq_w,
  output logic [15:0]        nco_inc,
  input  logic               phase_start,
  input  logic signed [13:0] acc_i,
  input  logic signed [13:0] acc_q,
  input  logic signed [11:0] early_i,
  input  logic signed [11:0] early_q,
  input  logic signed [11:0] late_i,
  input  logic signed [11:0] late_q,
  output logic               phase_done,
  output logic [15:0]        phi_start,
  output logic [15:0]        nu0
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_PASS,
    ST_POL_COMPARE,
    ST_POL_DECIDE,
    ST_ALPHA1,
    ST_ALPHA2,
    ST_ALIAS_DIFF,
    ST_ALIAS_CHOOSE,
    ST_PHASE,
    ST_PRODUCT,
    ST_RESIDUAL
  } state_t;

  state_t      state_q;
  logic [15:0] phi0;

  // CORDIC ENGINE
  logic               cordic_load;
  logic signed [17:0] cordic_x_in;
  logic signed [17:0] cordic_y_in;
  logic               cordic_busy_q;
  logic               cordic_odd_q;
  logic [3:0]         cordic_iter_q;
  logic               cordic_done;
  logic signed [19:0] x_q;
  logic signed [19:0] y_q;
  logic [15:0]        z_q;
  logic signed [19:0] shift_x_q;
  logic signed [19:0] shift_y_q;
  logic               rotate_down_q;
  logic [15:0]        angle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy_q <= 1'b0;
      cordic_odd_q <= 1'b0;
      cordic_iter_q <= 4'd0;
      cordic_done <= 1'b0;
    end else if (abort) begin
      cordic_busy_q <= 1'b0;
      cordic_done <= 1'b0;
    end else begin
      cordic_done <= 1'b0;
      if (cordic_load) begin
        cordic_busy_q <= 1'b1;
        cordic_odd_q <= 1'b0;
        cordic_iter_q <= 4'd0;
      end else if (cordic_busy_q) begin
        cordic_odd_q <= ~cordic_odd_q;
        if (cordic_odd_q) begin
          cordic_iter_q <= cordic_iter_q + 4'd1;
          if (cordic_iter_q == 4'd13) begin
            cordic_busy_q <= 1'b0;
            cordic_done <= 1'b1;
          end
        end
      end
    end
  end

  // Each iteration takes two cycles, the shift first and the add after it.
  always_ff @(posedge clk) begin
    if (cordic_load) begin
      if (cordic_x_in < 0) begin
        x_q <= -20'(cordic_x_in);
        y_q <= -20'(cordic_y_in);
        z_q <= 16'h8000;
      end else begin
        x_q <= 20'(cordic_x_in);
        y_q <= 20'(cordic_y_in);
        z_q <= 16'h0000;
      end
    end else if (cordic_busy_q) begin
      if (!cordic_odd_q) begin
        shift_x_q <= x_q >>> cordic_iter_q;
        shift_y_q <= y_q >>> cordic_iter_q;
        rotate_down_q <= ~y_q[19];
        angle_q <= ATAN(cordic_iter_q);
      end else if (rotate_down_q) begin
        x_q <= x_q + shift_y_q;
        y_q <= y_q - shift_x_q;
        z_q <= z_q + angle_q;
      end else begin
        x_q <= x_q - shift_y_q;
        y_q <= y_q + shift_x_q;
        z_q <= z_q - angle_q;
      end
    end
  end

  // RESIDUAL FREQUENCY PRODUCT
  // late * conj(early) on one 12x12 multiplier, split in two 12x6 halves, one
  // term a cycle: late_i*early_i, late_q*early_q, late_q*early_i, late_i*early_q.
  logic               product_run_q;
  logic [2:0]         product_step_q;
  logic               product_done;
  logic signed [11:0] mul_a;
  logic signed [11:0] mul_b;
  logic signed [17:0] mul_low_q;
  logic signed [17:0] mul_high_q;
  logic               mul_valid_q;
  logic [1:0]         mul_term_q;
  logic [1:0]         term_index_q;
  logic signed [23:0] term_value_q;
  logic               term_valid_q;
  logic signed [23:0] term_first_q;
  logic [11:0]        sum_addend;
  logic               sum_carry6;
  logic [6:0]         sum_low;
  logic [6:0]         sum_low_q;  // bits 11:6 and the carry out of bit 11
  logic signed [11:0] sum_high_a_q;
  logic signed [11:0] sum_high_b_q;
  logic               sum_valid_q;
  logic               sum_real_q;
  logic signed [17:0] product_i_q;  // bits 23:6 of the product
  logic signed [17:0] product_q_q;

  always_comb begin
    case (product_step_q[1:0])
      2'd0: begin
        mul_a = late_i;
        mul_b = early_i;
      end
      2'd1: begin
        mul_a = late_q;
        mul_b = early_q;
      end
      2'd2: begin
        mul_a = late_q;
        mul_b = early_i;
      end
      default: begin
        mul_a = late_i;
        mul_b = early_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_run_q <= 1'b0;
      product_step_q <= 3'd0;
      mul_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      product_done <= 1'b0;
    end else if (abort) begin
      product_run_q <= 1'b0;
      mul_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      product_done <= 1'b0;
    end else begin
      if (state_q == ST_PHASE && cordic_done) begin
        product_run_q <= 1'b1;
        product_step_q <= 3'd0;
      end else if (product_run_q) begin
        product_step_q <= product_step_q + 3'd1;
        if (product_step_q == 3'd3) begin
          product_run_q <= 1'b0;
        end
      end
      mul_valid_q <= product_run_q;
      term_valid_q <= mul_valid_q;
      sum_valid_q <= term_valid_q & term_index_q[0];
      product_done <= sum_valid_q & ~sum_real_q;
    end
  end

  // Stage 1: the two halves of the product
  always_ff @(posedge clk) begin
    mul_low_q <= mul_a * $signed({1'b0, mul_b[5:0]});
    mul_high_q <= mul_a * $signed(mul_b[11:6]);
    mul_term_q <= product_step_q[1:0];
  end

  // Stage 2: product = high * 64 + low
  always_ff @(posedge clk) begin
    term_value_q <= {18'(mul_high_q + (mul_low_q >>> 6)), mul_low_q[5:0]};
    term_index_q <= mul_term_q;
  end

  // Stage 3 and 4: real part adds terms 0 and 1, imaginary part subtracts term 3 from term 2
  // Only bits 23:6 of the sum are kept, so the low six bits give just their carry.
  assign sum_addend = term_index_q[1] ? ~term_value_q[11:0] : term_value_q[11:0];
  assign sum_carry6 = ({1'b0, term_first_q[5:0]} + {1'b0, sum_addend[5:0]} + 7'(term_index_q[1])) > 7'd63;
  assign sum_low = {1'b0, term_first_q[11:6]} + {1'b0, sum_addend[11:6]} + 7'(sum_carry6);

  always_ff @(posedge clk) begin
    if (term_valid_q & ~term_index_q[0]) begin
      term_first_q <= term_value_q;
    end
    sum_low_q <= sum_low;
    sum_high_a_q <= term_first_q[23:12];
    sum_high_b_q <= term_index_q[1] ? ~term_value_q[23:12] : term_value_q[23:12];
    sum_real_q <= ~term_index_q[1];
    if (sum_valid_q) begin
      if (sum_real_q) begin
        product_i_q <= {sum_high_a_q + sum_high_b_q + 12'(sum_low_q[6]), sum_low_q[5:0]};
      end else begin
        product_q_q <= {sum_high_a_q + sum_high_b_q + 12'(sum_low_q[6]), sum_low_q[5:0]};
      end
    end
  end

  // SEQUENCE
  logic               pol_ge_hi_q;
  logic               pol_eq_hi_q;
  logic               pol_ge_lo_q;
  logic signed [15:0] alpha1_q;
  logic signed [15:0] alpha2;
  logic signed [15:0] diff_q;

  assign alpha2 = z_q;

  always_comb begin
    cordic_load = 1'b0;
    cordic_x_in = 18'sd0;
    cordic_y_in = 18'sd0;
    case (state_q)
      ST_POL_DECIDE: begin
        cordic_load = 1'b1;
        if (pol_ge_hi_q | (pol_eq_hi_q & pol_ge_lo_q)) begin
          cordic_x_in = c1p_i;
          cordic_y_in = c1p_q;
        end else begin
          cordic_x_in = c1m_i;
          cordic_y_in = c1m_q;
        end
      end
      ST_ALPHA1: begin
        cordic_load = cordic_done;
        if (pol_inv) begin
          cordic_x_in = c2m_i;
          cordic_y_in = c2m_q;
        end else begin
          cordic_x_in = c2p_i;
          cordic_y_in = c2p_q;
        end
      end
      ST_PRODUCT: begin
        cordic_load = product_done;
        cordic_x_in = product_i_q;
        cordic_y_in = product_q_q;
      end
      default: begin
        cordic_load = phase_start;
        cordic_x_in = {acc_i, 4'b0000};
        cordic_y_in = {acc_q, 4'b0000};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    pol_ge_hi_q <= mag2p[28:14] > mag2m[28:14];
    pol_eq_hi_q <= mag2p[28:14] == mag2m[28:14];
    pol_ge_lo_q <= mag2p[13:0] >= mag2m[13:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      pass_start <= 1'b0;
      done <= 1'b0;
      phase_done <= 1'b0;
      pol_inv <= 1'b0;
      freq_w <= 17'sd0;
      nco_inc <= 16'd0;
      phi0 <= 16'd0;
      phi_start <= 16'd0;
      nu0 <= 16'd0;
      alpha1_q <= 16'sd0;
      diff_q <= 16'sd0;
    end else if (abort) begin
      state_q <= ST_IDLE;
      pass_start <= 1'b0;
      done <= 1'b0;
      phase_done <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      done <= 1'b0;
      phase_done <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            pass_start <= 1'b1;
            state_q <= ST_PASS;
          end else if (phase_start) begin
            state_q <= ST_PHASE;
          end
        end
        ST_PASS: begin
          if (pass_done) begin
            state_q <= ST_POL_COMPARE;
          end
        end
        ST_POL_COMPARE: begin
          state_q <= ST_POL_DECIDE;
        end
        ST_POL_DECIDE: begin
          pol_inv <= ~(pol_ge_hi_q | (pol_eq_hi_q & pol_ge_lo_q));
          state_q <= ST_ALPHA1;
        end
        ST_ALPHA1: begin
          if (cordic_done) begin
            alpha1_q <= z_q;
            state_q <= ST_ALPHA2;
          end
        end
        ST_ALPHA2: begin
          if (cordic_done) begin
            diff_q <= (alpha1_q >>> 1) - alpha2;
            state_q <= ST_ALIAS_DIFF;
          end
        end
        ST_ALIAS_DIFF: begin
          if ((diff_q >= -16'sd16384) & (diff_q <= 16'sd16384)) begin
            freq_w <= 17'(alpha1_q);
          end else begin
            // In 17 bits, adding 65536 is the same as subtracting it, so this
            // gives alpha1 - 65536 for alpha1 >= 0 and alpha1 + 65536 below.
            freq_w <= 17'(alpha1_q) + 17'h10000;
          end
          state_q <= ST_ALIAS_CHOOSE;
        end
        ST_ALIAS_CHOOSE: begin
          nco_inc <= 16'(freq_w >>> 2);
          done <= 1'b1;
          state_q <= ST_IDLE;
        end
        ST_PHASE: begin
          if (cordic_done) begin
            phi0 <= z_q;
            state_q <= ST_PRODUCT;
          end
        end
        ST_PRODUCT: begin
          if (product_done) begin
            state_q <= ST_RESIDUAL;
          end
        end
        ST_RESIDUAL: begin
          if (cordic_done) begin
            nu0 <= z_q;
            phi_start <= phi0 - z_q;
            phase_done <= 1'b1;
            state_q <= ST_IDLE;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
