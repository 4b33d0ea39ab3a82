// De-rotation of four samples a cycle and assembly of the symbol interval.
module derotate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_zero,
  input  logic [63:0]       rd_word,
  input  logic signed [7:0] cos_i [0:3],
  input  logic signed [7:0] sin_i [0:3],
  input  logic [1:0]        sample_phase,
  output logic signed [7:0] rot_a_i [0:3],
  output logic signed [7:0] rot_a_q [0:3],
  output logic signed [7:0] rot_b_i [0:3],
  output logic signed [7:0] rot_b_q [0:3],
  input  logic signed [7:0] prod_i [0:3],
  input  logic signed [7:0] prod_q [0:3],
  output logic              iv_valid,
  output logic signed [7:0] iv_i [0:3],
  output logic signed [7:0] iv_q [0:3]
);

  logic              valid_q [1:2];
  logic              first_q [1:2];
  logic signed [7:0] prev_i [0:3];
  logic signed [7:0] prev_q [0:3];

  // MULTIPLIER OPERANDS
  for (genvar i = 0; i < 4; i++) begin : g_operand
    assign rot_a_i[i] = in_zero ? 8'sd0 : rd_word[16*i +: 8];
    assign rot_a_q[i] = in_zero ? 8'sd0 : rd_word[16*i+8 +: 8];
    assign rot_b_i[i] = cos_i[i];
    assign rot_b_q[i] = sin_i[i];
  end

  // PRODUCT ALIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[1] <= 1'b0;
      valid_q[2] <= 1'b0;
      iv_valid <= 1'b0;
    end else begin
      valid_q[1] <= in_valid;
      valid_q[2] <= valid_q[1];
      iv_valid <= valid_q[2] & ~first_q[2];
    end
  end

  always_ff @(posedge clk) begin
    first_q[1] <= in_first;
    first_q[2] <= first_q[1];
  end

  // INTERVAL ASSEMBLY
  // Interval j starts at sample 4j + p, so it takes the tail of symbol j and
  // the head of symbol j + 1.
  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      for (int i = 0; i < 4; i++) begin
        prev_i[i] <= prod_i[i];
        prev_q[i] <= prod_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (3'(sample_phase) + 3'(i) < 3'd4) begin
        iv_i[i] <= prev_i[2'(sample_phase + 2'(i))];
        iv_q[i] <= prev_q[2'(sample_phase + 2'(i))];
      end else begin
        iv_i[i] <= prod_i[2'(sample_phase + 2'(i))];
        iv_q[i] <= prod_q[2'(sample_phase + 2'(i))];
      end
    end
  end

endmodule
