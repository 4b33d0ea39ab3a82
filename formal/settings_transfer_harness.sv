// Free clocks, resets and ring writes around one settings transfer.
`include "settings_variant.svh"

module settings_transfer_harness (
  input logic       clk,
  input logic       ring_clk,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic       write,
  input logic [1:0] write_data
);

  localparam logic [1:0] RESET_VALUE = 2'b01;
  localparam int MINIMUM_RESET_EDGES = 4;

  logic [1:0] master_q;
  logic [1:0] settings_out;
  logic       settings_valid;

  // MASTER COPY
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      master_q <= RESET_VALUE;
    end else if (write) begin
      master_q <= write_data;
    end
  end

  settings_transfer #(
    .WIDTH(2),
    .RESET_VALUE(RESET_VALUE)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
`ifdef SETTINGS_TEST_MODE_PORT
    .test_mode(1'b0),
`endif
    .settings(master_q),
    .write(write),
    .settings_out(settings_out),
    .settings_valid(settings_valid)
  );

  // RESETS
  // Both resets start asserted. Each is asserted at any step and released only while its clock is high and
  // steady, as a reset synchronizer releases it, after at least four rising edges of its clock.
  logic [2:0] core_reset_edges_q = '0;
  logic [2:0] ring_reset_edges_q = '0;

  initial assume (!rst_n && !ring_rst_n);

  always @($global_clock) begin
    if (rst_n) begin
      core_reset_edges_q <= '0;
    end else if (clk && !$past(clk) && core_reset_edges_q != 3'd7) begin
      core_reset_edges_q <= core_reset_edges_q + 3'd1;
    end
    if (ring_rst_n) begin
      ring_reset_edges_q <= '0;
    end else if (ring_clk && !$past(ring_clk) && ring_reset_edges_q != 3'd7) begin
      ring_reset_edges_q <= ring_reset_edges_q + 3'd1;
    end

    if (rst_n && !$past(rst_n)) begin
      assume (clk && $past(clk) && core_reset_edges_q >= MINIMUM_RESET_EDGES);
    end
    if (ring_rst_n && !$past(ring_rst_n)) begin
      assume (ring_clk && $past(ring_clk) && ring_reset_edges_q >= MINIMUM_RESET_EDGES);
    end
  end

endmodule
