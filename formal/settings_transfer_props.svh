// PROPERTIES
// Included at the end of settings_transfer for the proof only; WIDTH is 2 there.
`include "settings_variant.svh"
`ifdef FORMAL
  // Master values since the later release of the two resets
  logic [3:0] values_seen_q = '0;
  logic [3:0] values_seen;
  assign values_seen = (rst_n && ring_rst_n) ? (values_seen_q | (4'b0001 << settings)) : 4'b0000;

  logic reset_since_rise_q = 1'b1;
  logic risen_q = 1'b0;
  logic [3:0] starts_q = '0;
  logic write_in_reset_q = 1'b0;

  always @($global_clock) begin
    values_seen_q <= values_seen;

    if (!rst_n || !ring_rst_n) begin
      reset_since_rise_q <= 1'b1;
    end else if (settings_valid && !$past(settings_valid)) begin
      reset_since_rise_q <= 1'b0;
    end

    if (!rst_n || !ring_rst_n) begin
      risen_q <= 1'b0;
      starts_q <= '0;
    end else begin
      if (settings_valid) begin
        risen_q <= 1'b1;
      end
      if (request_q && !$past(request_q) && starts_q != 4'd15) begin
        starts_q <= starts_q + 4'd1;
      end
    end

    if (!rst_n && ring_rst_n && write && ring_clk && !$past(ring_clk)) begin
      write_in_reset_q <= 1'b1;
    end else if (!ring_rst_n) begin
      write_in_reset_q <= 1'b0;
    end
  end

  always @($global_clock) begin
    // The clk copy that settings_valid rises with is a master value held since the release
    if (settings_valid && !$past(settings_valid) && rst_n && ring_rst_n) begin
      assert (values_seen[settings_out]);
    end

`ifndef SETTINGS_PROOF_DATA_ONLY
    // settings_valid falls only at a reset
    if ($past(settings_valid) && !settings_valid) begin
      assert (reset_since_rise_q || !rst_n || !ring_rst_n);
    end

    // The reload is one transfer, and at most one more starts before settings_valid rises
    if (rst_n && ring_rst_n && !ring_loaded_q) begin
      assert (starts_q <= 4'd1);
    end
    if (rst_n && ring_rst_n && !risen_q) begin
      assert (starts_q <= 4'd2);
    end

    // The holding register is steady while the request is up
    if (ring_rst_n && $past(ring_rst_n) && request_q && $past(request_q)) begin
      assert (hold_q == $past(hold_q));
    end
`endif

    cover (settings_valid && !$past(settings_valid) && write_in_reset_q && settings != RESET_VALUE);
  end
`endif
