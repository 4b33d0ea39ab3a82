// Request and acknowledge transfer of a settings vector from ring_clk to clk.
module settings_transfer #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] settings,
  input  logic             write,
  output logic [WIDTH-1:0] settings_out,
  output logic             settings_valid
);

  logic             request_q;
  logic             dirty_q;
  logic             reload_q;
  logic             ring_loaded_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge_q;
  logic             loaded_q;
  logic [WIDTH-1:0] copy_q;
  logic             valid_q;

  logic             acknowledge_ring;
  logic             loaded_ring;
  logic             request_core;
  logic             ring_loaded_core;
  logic             handshake_idle;
  logic             start;

  // SYNCHRONIZERS
  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_ring)
  );

  sync_2ff u_loaded_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(loaded_q),
    .q(loaded_ring)
  );

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_core)
  );

  sync_2ff u_ring_loaded_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_loaded_q),
    .q(ring_loaded_core)
  );

  // RING SIDE
  // A lost core copy (loaded low after a core reset) starts a reload on its own.
  assign handshake_idle = !request_q && !acknowledge_ring;
  assign start = handshake_idle && (dirty_q || reload_q || !loaded_ring);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      dirty_q <= 1'b0;
      reload_q <= 1'b1;
      ring_loaded_q <= 1'b0;
      hold_q <= RESET_VALUE;
    end else begin
      dirty_q <= write || (dirty_q && !start);

      if (start) begin
        reload_q <= 1'b0;
        hold_q <= settings;
        request_q <= 1'b1;
      end else if (request_q && acknowledge_ring) begin
        request_q <= 1'b0;
        ring_loaded_q <= 1'b1;
      end
    end
  end

  // CORE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      loaded_q <= 1'b0;
      copy_q <= RESET_VALUE;
      valid_q <= 1'b0;
    end else begin
      if (request_core && !acknowledge_q) begin
        copy_q <= hold_q;
        acknowledge_q <= 1'b1;
        loaded_q <= 1'b1;
      end else if (!request_core && acknowledge_q) begin
        acknowledge_q <= 1'b0;
      end

      valid_q <= loaded_q && ring_loaded_core;
    end
  end

  assign settings_out = copy_q;
  assign settings_valid = valid_q;

endmodule
