// Reset synchronizer whose first stage may resolve to either value at the first edge after a release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic sampled_q;                 // rst_n_in at the previous edge

  (* anyseq *) logic resolve_new;

  always_ff @(posedge clk) begin
    sampled_q <= rst_n_in;
  end

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= sampled_q || resolve_new;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
