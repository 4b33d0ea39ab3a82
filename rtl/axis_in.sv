// Stream input register, window framing check and look-ahead TREADY.
module axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        settings_ready,
  input  logic        free_next,
  input  logic        record_space_next,
  input  logic        queue_space_next,
  output logic        window_start,
  output logic        window_error,
  output logic        beat_taken,
  output logic [31:0] in_data,
  output logic        in_valid,
  output logic        in_last
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic        tready_q;
  logic        expect_first_q;
  logic        discard_q;
  logic [9:0]  beat_count_q;                   // index of the next beat inside a window
  logic        settings_ready_q;
  logic [31:0] in_data_q;
  logic        in_valid_q;
  logic        in_last_q;

  logic        accept;
  logic        at_last_index;
  logic        window_end;
  logic        late_end;
  logic        discard_end;
  logic        expect_first_next;
  logic        discard_next;
  logic        start_next;
  logic        tready_next;

  // FRAMING
  assign accept = s_axis_tvalid && tready_q;
  assign at_last_index = !expect_first_q && (beat_count_q == LAST_BEAT);
  assign window_start = accept && expect_first_q;
  assign beat_taken = accept && !discard_q;
  assign window_end = beat_taken && (s_axis_tlast || at_last_index);
  assign late_end = beat_taken && !s_axis_tlast && at_last_index;
  assign window_error = window_end && (s_axis_tlast != at_last_index);
  assign discard_end = accept && discard_q && s_axis_tlast;

  always_comb begin
    expect_first_next = expect_first_q;
    discard_next = discard_q;
    if (window_start) begin
      expect_first_next = 1'b0;
    end
    if (window_end) begin
      expect_first_next = !late_end;
      discard_next = late_end;
    end
    if (discard_end) begin
      expect_first_next = 1'b1;
      discard_next = 1'b0;
    end
  end

  // LOOK-AHEAD TREADY
  // The free and space inputs already include a window starting in this cycle.
  assign start_next = settings_ready_q && free_next && record_space_next && queue_space_next;

  assign tready_next = !expect_first_next || start_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      expect_first_q <= 1'b1;
      discard_q <= 1'b0;
      beat_count_q <= 10'd0;
      settings_ready_q <= 1'b0;
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      expect_first_q <= expect_first_next;
      discard_q <= discard_next;
      settings_ready_q <= settings_ready;
      in_valid_q <= beat_taken;
      in_last_q <= window_end;

      if (window_start) begin
        beat_count_q <= 10'd1;
      end else if (beat_taken) begin
        beat_count_q <= beat_count_q + 10'd1;
      end
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
  end

  assign s_axis_tready = tready_q;
  assign in_data = in_data_q;
  assign in_valid = in_valid_q;
  assign in_last = in_last_q;

  // ASSERTIONS
  no_idle_between_windows: assert property (@(posedge clk) disable iff (!rst_n)
    (window_end && !late_end && start_next) |=> s_axis_tready);

  ready_inside_window: assert property (@(posedge clk) disable iff (!rst_n)
    !expect_first_q |-> s_axis_tready);

endmodule
