// Top register ring node, ring return register and top counters.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  node_out_data,
  output logic        node_out_frame,
  input  logic [7:0]  return_in_data,
  input  logic        return_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [3:0]  part_enable,
  output logic        settings_valid,
  input  logic [3:0]  part_idle,
  input  logic [3:0]  part_settings_valid,
  input  logic [3:0]  in_flight,
  input  logic        window_start,
  input  logic        burst_end,
  input  logic        nosync_drop,
  input  logic        frame_error
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PART_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h0C;
  localparam logic [7:0] ADDRESS_BURSTS = 8'h10;
  localparam logic [7:0] ADDRESS_NOSYNC = 8'h14;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h4E44_0100;
  localparam logic [3:0]  PART_ENABLE_DEFAULT = 4'hF;
  localparam int          STATUS_WIDTH = 141;

  logic [3:0]  part_enable_q;
  logic [31:0] windows_q;
  logic [31:0] bursts_q;
  logic [31:0] nosync_q;
  logic [31:0] frame_errors_q;

  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        settings_write;

  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_ring;
  logic [12:0] ring_status;
  logic [31:0] ring_windows;
  logic [31:0] ring_bursts;
  logic [31:0] ring_nosync;
  logic [31:0] ring_frame_errors;

  // FRAME DECODER
  // Broadcast writes address the partition register map, so the top node leaves them alone.
  ring_access u_access (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(3'd0),
    .broadcast_enable(1'b0),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(node_out_data),
    .ring_out_frame(node_out_frame),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // RETURN REGISTER
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= return_in_data;
      ring_out_frame <= return_in_frame;
    end
  end

  // SETTINGS
  assign settings_write = write_enable && (write_address == ADDRESS_PART_ENABLE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      part_enable_q <= PART_ENABLE_DEFAULT;
    end else if (settings_write) begin
      part_enable_q <= write_data[3:0];
    end
  end

  settings_transfer #(
    .WIDTH(4),
    .RESET_VALUE(PART_ENABLE_DEFAULT)
  ) u_settings (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .settings(part_enable_q),
    .write(settings_write),
    .settings_out(part_enable),
    .settings_valid(settings_valid)
  );

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_q <= 32'd0;
      bursts_q <= 32'd0;
      nosync_q <= 32'd0;
      frame_errors_q <= 32'd0;
    end else begin
      if (window_start) begin
        windows_q <= windows_q + 32'd1;
      end
      if (burst_end) begin
        bursts_q <= bursts_q + 32'd1;
      end
      if (nosync_drop) begin
        nosync_q <= nosync_q + 32'd1;
      end
      if (frame_error) begin
        frame_errors_q <= frame_errors_q + 32'd1;
      end
    end
  end

  // STATUS
  assign status_core = {frame_errors_q, nosync_q, bursts_q, windows_q, in_flight, settings_valid, part_settings_valid, part_idle};

  status_transfer #(
    .WIDTH(STATUS_WIDTH)
  ) u_status (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .status(status_core),
    .status_out(status_ring)
  );

  assign {ring_frame_errors, ring_nosync, ring_bursts, ring_windows, ring_status} = status_ring;

  // READ DATA
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_PART_ENABLE: read_data = {28'd0, part_enable_q};
      ADDRESS_STATUS: read_data = {19'd0, ring_status};
      ADDRESS_WINDOWS: read_data = ring_windows;
      ADDRESS_BURSTS: read_data = ring_bursts;
      ADDRESS_NOSYNC: read_data = ring_nosync;
      ADDRESS_FRAME_ERRORS: read_data = ring_frame_errors;
      default: read_data = 32'd0;
    endcase
  end

endmodule
