// Two-flop synchronizer whose first stage may resolve to either value on a change.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;
  logic sampled_q;                 // d at the previous edge

  (* anyseq *) logic resolve_new;

  always_ff @(posedge clk) begin
    sampled_q <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= (d != sampled_q && !resolve_new) ? sampled_q : d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
