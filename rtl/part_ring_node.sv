// Register ring node of a demodulator partition.
module part_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [8:0]  burst_bits,
  output logic [28:0] sync_threshold,
  output logic        settings_valid,
  input  logic        idle,
  input  logic        last_sync,
  input  logic        last_pol_inv,
  input  logic [7:0]  last_h,
  input  logic [16:0] last_freq,
  input  logic [28:0] last_peak,
  input  logic        window_done
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_BURST_BITS = 8'h04;
  localparam logic [7:0] ADDRESS_SYNC_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_LAST_FREQ = 8'h10;
  localparam logic [7:0] ADDRESS_LAST_PEAK = 8'h14;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h18;

  localparam logic [8:0]  BURST_BITS_DEFAULT = 9'd256;
  localparam logic [8:0]  BURST_BITS_MAX = 9'd416;
  localparam logic [28:0] SYNC_THRESHOLD_DEFAULT = 29'h0001_0000;
  localparam int          STATUS_WIDTH = 89;

  logic [8:0]  burst_bits_q;
  logic [28:0] sync_threshold_q;
  logic [31:0] windows_q;

  logic [2:0]  node_id;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  burst_bits_aligned;
  logic [8:0]  burst_bits_write;
  logic        settings_write;

  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_ring;
  logic        ring_idle;
  logic        ring_last_sync;
  logic        ring_last_pol_inv;
  logic [7:0]  ring_last_h;
  logic [16:0] ring_last_freq;
  logic [28:0] ring_last_peak;
  logic [31:0] ring_windows;

  // FRAME DECODER
  assign node_id = {1'b0, part_id} + 3'd1;

  ring_access u_access (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(node_id),
    .broadcast_enable(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // SETTINGS
  assign burst_bits_aligned = {write_data[8:2], 2'b00};

  always_comb begin
    if (burst_bits_aligned > BURST_BITS_MAX) begin
      burst_bits_write = BURST_BITS_MAX;
    end else if (burst_bits_aligned == 9'd0) begin
      burst_bits_write = 9'd4;
    end else begin
      burst_bits_write = burst_bits_aligned;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      burst_bits_q <= BURST_BITS_DEFAULT;
      sync_threshold_q <= SYNC_THRESHOLD_DEFAULT;
    end else if (write_enable) begin
      if (write_address == ADDRESS_BURST_BITS) begin
        burst_bits_q <= burst_bits_write;
      end
      if (write_address == ADDRESS_SYNC_THRESHOLD) begin
        sync_threshold_q <= write_data[28:0];
      end
    end
  end

  assign settings_write = write_enable && (write_address == ADDRESS_BURST_BITS || write_address == ADDRESS_SYNC_THRESHOLD);

  settings_transfer #(
    .WIDTH(38),
    .RESET_VALUE({SYNC_THRESHOLD_DEFAULT, BURST_BITS_DEFAULT})
  ) u_settings (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .settings({sync_threshold_q, burst_bits_q}),
    .write(settings_write),
    .settings_out({sync_threshold, burst_bits}),
    .settings_valid(settings_valid)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_q <= 32'd0;
    end else if (window_done) begin
      windows_q <= windows_q + 32'd1;
    end
  end

  assign status_core = {windows_q, last_peak, last_freq, last_h, last_pol_inv, last_sync, idle};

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

  assign {ring_windows, ring_last_peak, ring_last_freq, ring_last_h, ring_last_pol_inv, ring_last_sync, ring_idle} = status_ring;

  // READ DATA
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_data = 32'h5041_0000 | {30'd0, part_id};
      ADDRESS_BURST_BITS: read_data = {23'd0, burst_bits_q};
      ADDRESS_SYNC_THRESHOLD: read_data = {3'd0, sync_threshold_q};
      ADDRESS_STATUS: read_data = {16'd0, ring_last_h, 5'd0, ring_last_pol_inv, ring_last_sync, ring_idle};
      ADDRESS_LAST_FREQ: read_data = {{15{ring_last_freq[16]}}, ring_last_freq};
      ADDRESS_LAST_PEAK: read_data = {3'd0, ring_last_peak};
      ADDRESS_WINDOWS: read_data = ring_windows;
      default: read_data = 32'd0;
    endcase
  end

endmodule
