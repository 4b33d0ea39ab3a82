`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.696;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  int cycles = 400;

  wire s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [47:0] m_axis_tuser;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  // Idle inputs, functional mode
  neiva_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(48'd0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b1),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RESETS
  // Both resets start high and are asserted at time zero. With +no_reset they never fall, so the flops are never
  // initialised.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (!$test$plusargs("no_reset")) begin
      rst_n = 0;
      ring_rst_n = 0;
      fork
        begin
          repeat (RESET_CYCLES) @(posedge clk);
          @(negedge clk) rst_n = 1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge ring_clk);
          @(negedge ring_clk) ring_rst_n = 1;
        end
      join
    end
  end

  // CHECKS
  int unknown_count;
  int checked_count;

  task automatic check(string name, logic value);
    checked_count++;
    if ($isunknown(value)) begin
      if (unknown_count < 10) $display("FOUR STATE FAIL: %s is %b at %0t ps", name, value, $realtime);
      unknown_count++;
    end
  endtask

  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    forever @(negedge clk) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
    end
  end

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    forever @(negedge ring_clk) check("ring_out_frame", ring_out_frame);
  end

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (cycles) @(posedge clk);
    $display("FOUR STATE: %0d samples after reset, %0d unknown; last values tready %b tvalid %b tlast %b frame %b",
             checked_count, unknown_count, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_frame);
    if (unknown_count != 0 || checked_count == 0) $display("FOUR STATE FAIL");
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
