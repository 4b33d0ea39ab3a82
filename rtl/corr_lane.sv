// Complex multiply-accumulate lane of the timing search, both polarities at once.
module corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [7:0]  d_i,
  input  logic signed [7:0]  d_q,
  input  logic signed [7:0]  ref_i,
  input  logic signed [7:0]  ref_q,
  output logic signed [21:0] plus_i,   // sum of d * conj(ref)
  output logic signed [21:0] plus_q,
  output logic signed [21:0] minus_i,  // sum of d * ref
  output logic signed [21:0] minus_q
);

  logic               prod_valid_q;
  logic               prod_first_q;
  logic               prod_last_q;
  logic signed [15:0] ii_q;
  logic signed [15:0] qq_q;
  logic signed [15:0] qi_q;
  logic signed [15:0] iq_q;
  logic               term_valid_q;
  logic               term_first_q;
  logic               term_last_q;
  logic signed [16:0] term_q [0:3];
  logic               acc_last_q;
  logic [10:0]        acc_low_q [0:3];
  logic               carry_q [0:3];
  logic signed [10:0] acc_high_q [0:3];
  logic signed [21:0] result [0:3];

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      acc_last_q <= 1'b0;
    end else begin
      prod_valid_q <= in_valid;
      term_valid_q <= prod_valid_q;
      acc_last_q <= term_valid_q & term_last_q;
    end
  end

  always_ff @(posedge clk) begin
    prod_first_q <= in_first;
    prod_last_q <= in_last;
    ii_q <= d_i * ref_i;
    qq_q <= d_q * ref_q;
    qi_q <= d_q * ref_i;
    iq_q <= d_i * ref_q;
  end

  // COMPLEX TERMS
  always_ff @(posedge clk) begin
    term_first_q <= prod_first_q;
    term_last_q <= prod_last_q;
    term_q[0] <= 17'(ii_q) + 17'(qq_q);
    term_q[1] <= 17'(qi_q) - 17'(iq_q);
    term_q[2] <= 17'(ii_q) - 17'(qq_q);
    term_q[3] <= 17'(qi_q) + 17'(iq_q);
  end

  // SPLIT ACCUMULATORS
  // The carry out of the low 11 bits enters the high half one cycle later, so
  // the result is complete one cycle after the last term.
  for (genvar n = 0; n < 4; n++) begin : g_acc
    logic [11:0]        low_sum;
    logic signed [10:0] high_sum;

    assign low_sum = {1'b0, term_first_q ? 11'd0 : acc_low_q[n]} + {1'b0, term_q[n][10:0]};
    assign high_sum = (term_first_q ? 11'sd0 : acc_high_q[n] + 11'(carry_q[n])) + 11'($signed(term_q[n][16:11]));

    always_ff @(posedge clk) begin
      if (term_valid_q) begin
        acc_low_q[n] <= low_sum[10:0];
        carry_q[n] <= low_sum[11];
        acc_high_q[n] <= high_sum;
      end
    end

    // RESULT
    always_ff @(posedge clk) begin
      if (acc_last_q) begin
        result[n] <= {acc_high_q[n] + 11'(carry_q[n]), acc_low_q[n]};
      end
    end
  end

  assign plus_i = result[0];
  assign plus_q = result[1];
  assign minus_i = result[2];
  assign minus_q = result[3];

endmodule
