// Decision-directed carrier phase loop and branch metric rotation of the detector.
module phase_loop
  import demod_consts_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [15:0]     phase_start,
  input  logic [15:0]     integral_start,
  input  logic            advance,
  input  logic [63:0]     metric_word,
  input  logic            error_valid,
  input  logic [7:0]      decision,
  input  logic [7:0]      best,
  input  logic [8:0]      error_index,
  input  logic            metric_valid,
  input  logic [8:0]      metric_index,
  output logic [3:0][8:0] rotated_real,
  output logic [3:0][8:0] rotated_imag
);

  // ROTATION
  // Cosine and sine reach the rotation already recoded into radix-4 Booth
  // digits, shared by all eight products. Each row is kept unsigned by
  // inverting its sign bit, and the constant below removes the offset that
  // this adds, so the sum is exact modulo 2^16, where the result always fits.
  localparam logic [15:0] ROW_OFFSET = 16'hac00;

  logic [3:0][2:0] cosine_digit_q;  // {negative, two, one} per digit
  logic [3:0][2:0] sine_digit_q;
  logic [3:0][2:0] sine_negated;

  function automatic logic [9:0] booth_row(logic [7:0] multiplicand, logic [2:0] digit);
    logic [9:0] magnitude;
    if (digit[1]) begin
      magnitude = {multiplicand[7], multiplicand, 1'b0};
    end else if (digit[0]) begin
      magnitude = {{2{multiplicand[7]}}, multiplicand};
    end else begin
      magnitude = 10'd0;
    end
    if (digit[2]) begin
      magnitude = ~magnitude;
    end
    return {~magnitude[9], magnitude[8:0]};
  endfunction

  function automatic logic [15:0] product_sum(logic [7:0] first, logic [3:0][2:0] first_digit, logic [7:0] second, logic [3:0][2:0] second_digit);
    logic [15:0] total;
    total = ROW_OFFSET;
    for (int k = 0; k < 4; k++) begin
      total = total + (16'(booth_row(first, first_digit[k])) << (2 * k)) + (16'(first_digit[k][2]) << (2 * k));
      total = total + (16'(booth_row(second, second_digit[k])) << (2 * k)) + (16'(second_digit[k][2]) << (2 * k));
    end
    return total;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_negate
    assign sine_negated[k] = {!sine_digit_q[k][2], sine_digit_q[k][1:0]};
  end

  for (genvar pat = 0; pat < 4; pat++) begin : g_rotate
    logic [7:0] metric_real;
    logic [7:0] metric_imag;
    // Only bits 15:7 are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] product_real;
    logic [15:0] product_imag;
    /* verilator lint_on UNUSEDSIGNAL */

    assign metric_real = metric_word[16 * pat +: 8];
    assign metric_imag = metric_word[16 * pat + 8 +: 8];
    assign product_real = product_sum(metric_real, cosine_digit_q, metric_imag, sine_digit_q);
    assign product_imag = product_sum(metric_imag, cosine_digit_q, metric_real, sine_negated);

    always_ff @(posedge clk) begin
      rotated_real[pat] <= product_real[15:7];
      rotated_imag[pat] <= product_imag[15:7];
    end
  end

  // PHASE ERROR
  // Each state offers the error of its plus or its minus branch, chosen by its
  // decision, and the best state picks one of them.
  logic [3:0][8:0] held_real_q;
  logic [3:0][8:0] held_imag_q;
  logic signed [9:0] imag_part [4][4];
  logic [7:0][9:0] state_error;
  logic [9:0] error;

  always_ff @(posedge clk) begin
    held_real_q <= rotated_real;
    held_imag_q <= rotated_imag;
  end

  // imag_part[t][pat] is Im(c'[pat] * exp(-j t pi/2)).
  always_comb begin
    for (int pat = 0; pat < 4; pat++) begin
      imag_part[0][pat] = 10'($signed(held_imag_q[pat]));
      imag_part[1][pat] = -10'($signed(held_real_q[pat]));
      imag_part[2][pat] = -10'($signed(held_imag_q[pat]));
      imag_part[3][pat] = 10'($signed(held_real_q[pat]));
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_error
    localparam int QUADRANT = state / 2;
    localparam int LEVEL = state % 2;

    assign state_error[state] = decision[state] ? imag_part[(QUADRANT + 3) % 4][2 + LEVEL] : imag_part[(QUADRANT + 1) % 4][LEVEL];
  end

  always_comb begin
    error = '0;
    for (int state = 0; state < 8; state++) begin
      error = error | (best[state] ? state_error[state] : 10'd0);
    end
  end

  // LOOP FILTER
  logic               error_valid_q;
  logic signed [9:0]  error_q;
  logic signed [19:0] integral_q;
  logic signed [19:0] integral_next;
  logic [15:0]        phase_q;
  logic [15:0]        phase_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_q <= error;
  end

  // The phase advances by the start integral alone until the first error
  // arrives, four intervals after the first.
  logic signed [9:0] error_used;

  assign error_used = error_valid_q ? error_q : 10'sd0;
  assign integral_next = integral_q + 20'(error_used);
  assign phase_step = 16'($signed({error_used, 3'b000})) + 16'(integral_next >>> 4);

  always_ff @(posedge clk) begin
    if (start) begin
      phase_q <= phase_start;
      integral_q <= 20'($signed(integral_start));
    end else if (advance) begin
      phase_q <= phase_q + phase_step;
      integral_q <= integral_next;
    end
  end

  // SINE TABLE
  logic [1:0]        quadrant;
  logic [5:0]        table_index;
  logic signed [7:0] rising;
  logic signed [7:0] falling;

  assign quadrant = phase_q[15:14];
  assign table_index = phase_q[13:8];
  assign rising = SINQ(table_index);
  assign falling = SINQ(~table_index);

  logic [7:0] sine;
  logic [7:0] cosine;

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine = rising;
        cosine = falling;
      end
      2'd1: begin
        sine = falling;
        cosine = -rising;
      end
      2'd2: begin
        sine = -rising;
        cosine = -falling;
      end
      default: begin
        sine = -falling;
        cosine = rising;
      end
    endcase
  end

  function automatic logic [3:0][2:0] booth_digits(logic [7:0] value);
    logic [8:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 4; k++) begin
      booth_digits[k][2] = bits[2 * k + 2] && !(bits[2 * k + 1] && bits[2 * k]);
      booth_digits[k][1] = (bits[2 * k + 2] && !bits[2 * k + 1] && !bits[2 * k]) || (!bits[2 * k + 2] && bits[2 * k + 1] && bits[2 * k]);
      booth_digits[k][0] = bits[2 * k + 1] ^ bits[2 * k];
    end
  endfunction

  always_ff @(posedge clk) begin
    cosine_digit_q <= booth_digits(cosine);
    sine_digit_q <= booth_digits(sine);
  end

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  // Each phase register carries the interval that it was computed for, so
  // the rotation can be checked against the interval that it rotates.
  logic [8:0] error_index_q;
  logic [8:0] phase_index_q;
  logic [8:0] trig_index_q;
  logic       phase_tagged_q;
  logic       trig_tagged_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_tagged_q <= 1'b0;
      trig_tagged_q <= 1'b0;
    end else begin
      if (start) begin
        phase_tagged_q <= 1'b0;
      end else if (advance && error_valid_q) begin
        phase_tagged_q <= 1'b1;
      end
      trig_tagged_q <= phase_tagged_q;
    end
  end

  always_ff @(posedge clk) begin
    error_index_q <= error_index;
    if (advance && error_valid_q) begin
      phase_index_q <= error_index_q + 9'd5;
    end
    trig_index_q <= phase_index_q;
  end

  decision_to_rotation: assert property (@(posedge clk) disable iff (in_reset)
    $past(error_valid, 3) && ($past(error_index, 3) <= 9'd506) |-> metric_valid && trig_tagged_q && (metric_index == $past(error_index, 3) + 9'd5) && (trig_index_q == metric_index));

  rotation_phase: assert property (@(posedge clk) disable iff (in_reset)
    metric_valid && trig_tagged_q |-> trig_index_q == metric_index);

endmodule
