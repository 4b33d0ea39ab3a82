// Four complex multipliers a * conj(b), shared by the search and the de-rotation.
module cmul_bank (
  input  logic              clk,
  input  logic              sel_rotate,
  input  logic signed [7:0] srch_a_i [0:3],
  input  logic signed [7:0] srch_a_q [0:3],
  input  logic signed [7:0] srch_b_i [0:3],
  input  logic signed [7:0] srch_b_q [0:3],
  input  logic signed [7:0] rot_a_i [0:3],
  input  logic signed [7:0] rot_a_q [0:3],
  input  logic signed [7:0] rot_b_i [0:3],
  input  logic signed [7:0] rot_b_q [0:3],
  output logic signed [7:0] prod_i [0:3],
  output logic signed [7:0] prod_q [0:3]
);

  logic signed [7:0]  a_i [0:3];
  logic signed [7:0]  a_q [0:3];
  logic signed [7:0]  b_i [0:3];
  logic signed [7:0]  b_q [0:3];
  logic signed [15:0] ii_q [0:3];
  logic signed [15:0] qq_q [0:3];
  logic signed [15:0] qi_q [0:3];
  logic signed [15:0] iq_q [0:3];
  logic signed [16:0] sum_i [0:3];
  logic signed [16:0] sum_q [0:3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_mul
    // OPERAND SELECT
    assign a_i[lane] = sel_rotate ? rot_a_i[lane] : srch_a_i[lane];
    assign a_q[lane] = sel_rotate ? rot_a_q[lane] : srch_a_q[lane];
    assign b_i[lane] = sel_rotate ? rot_b_i[lane] : srch_b_i[lane];
    assign b_q[lane] = sel_rotate ? rot_b_q[lane] : srch_b_q[lane];

    // PRODUCTS
    always_ff @(posedge clk) begin
      ii_q[lane] <= a_i[lane] * b_i[lane];
      qq_q[lane] <= a_q[lane] * b_q[lane];
      qi_q[lane] <= a_q[lane] * b_i[lane];
      iq_q[lane] <= a_i[lane] * b_q[lane];
    end

    // SUM, SCALE AND SATURATE
    assign sum_i[lane] = 17'(ii_q[lane]) + 17'(qq_q[lane]);
    assign sum_q[lane] = 17'(qi_q[lane]) - 17'(iq_q[lane]);

    always_ff @(posedge clk) begin
      prod_i[lane] <= sat8(sum_i[lane] >>> 7);
      prod_q[lane] <= sat8(sum_q[lane] >>> 7);
    end
  end

  function automatic logic signed [7:0] sat8(input logic signed [16:0] value);
    if (value > 17'sd127) begin
      return 8'sd127;
    end
    if (value < -17'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

endmodule
