// Sample chain register, one hop between partitions.
module smp_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_last,
  input  logic [1:0]  smp_in_dest,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_last,
  output logic [1:0]  smp_out_dest
);

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_valid <= 1'b0;
    end else begin
      smp_out_valid <= smp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_out_data <= smp_in_data;
    smp_out_last <= smp_in_last;
    smp_out_dest <= smp_in_dest;
  end

  // ASSERTIONS
  logic       hop_check_q;
  logic       hop_valid_q;
  logic       hop_last_q;
  logic [31:0] hop_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_check_q <= 1'b0;
    end else begin
      hop_check_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hop_valid_q <= smp_in_valid;
    hop_last_q <= smp_in_last;
    hop_data_q <= smp_in_data;
    // rst_n is part of the guard: from a random start state the reset may be low at the first edge without
    // having fallen, so hop_check_q has not been cleared yet.
    if (hop_check_q && rst_n) begin
      assert (smp_out_valid == hop_valid_q);
      assert (!hop_valid_q || (smp_out_data == hop_data_q && smp_out_last == hop_last_q));
    end
  end

endmodule
