// Request and acknowledge transfer of a status vector from clk to ring_clk, repeated continuously.
module status_transfer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] status_out
);

  logic             request_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge_q;
  logic [WIDTH-1:0] copy_q;

  logic             acknowledge_core;
  logic             request_ring;

  // SYNCHRONIZERS
  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge_q),
    .q(acknowledge_core)
  );

  sync_2ff u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request_q),
    .q(request_ring)
  );

  // CORE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      hold_q <= '0;
    end else if (!request_q && !acknowledge_core) begin
      request_q <= 1'b1;
      hold_q <= status;
    end else if (request_q && acknowledge_core) begin
      request_q <= 1'b0;
    end
  end

  // RING SIDE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_q <= 1'b0;
      copy_q <= '0;
    end else if (request_ring && !acknowledge_q) begin
      acknowledge_q <= 1'b1;
      copy_q <= hold_q;
    end else if (!request_ring && acknowledge_q) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign status_out = copy_q;

endmodule
