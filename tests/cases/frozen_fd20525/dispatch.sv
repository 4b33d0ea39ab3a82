// Partition choice for each window and the top launch register of the sample chain.
module dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  part_enable,
  input  logic [3:0]  part_idle,
  input  logic        window_start,
  input  logic        result_done,
  input  logic [1:0]  result_part,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        free_next,
  output logic [1:0]  start_part,
  output logic [31:0] launch_data,
  output logic        launch_valid,
  output logic        launch_last,
  output logic [1:0]  launch_dest
);

  logic [3:0]  busy_q;
  logic [3:0]  idle_q;
  logic [1:0]  last_part_q;
  logic [1:0]  pick_q;                         // partition for the next window start
  logic        pick_valid_q;
  logic [1:0]  window_part_q;
  logic [31:0] launch_data_q;
  logic        launch_valid_q;
  logic        launch_last_q;
  logic [1:0]  launch_dest_q;

  logic [3:0]  start_mask;
  logic [3:0]  done_mask;
  logic [3:0]  busy_next;
  logic [1:0]  last_part_next;
  logic [3:0]  free_mask_next;
  logic [1:0]  pick_next;

  // BUSY FLAGS
  assign start_mask = window_start ? (4'b0001 << pick_q) : 4'b0000;
  assign done_mask = result_done ? (4'b0001 << result_part) : 4'b0000;
  assign busy_next = (busy_q & ~done_mask) | start_mask;
  assign last_part_next = window_start ? pick_q : last_part_q;
  assign free_mask_next = part_enable & idle_q & ~busy_next;
  // window_start follows s_axis_tvalid in the same cycle, so it selects between two figures of the registers.
  assign free_next = window_start ? |(part_enable & idle_q & ~(busy_q & ~done_mask) & ~(4'b0001 << pick_q))
                                  : |(part_enable & idle_q & ~(busy_q & ~done_mask));

  // ROUND ROBIN
  // The search starts after the partition of the last window, so a freed partition waits its turn.
  always_comb begin
    pick_next = last_part_next;
    for (int step = 3; step >= 0; step--) begin
      if (free_mask_next[2'(last_part_next + 2'(step) + 2'd1)]) begin
        pick_next = 2'(last_part_next + 2'(step) + 2'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 4'b0000;
      idle_q <= 4'b0000;
      last_part_q <= 2'd3;
      pick_q <= 2'd0;
      pick_valid_q <= 1'b0;
      window_part_q <= 2'd0;
      launch_valid_q <= 1'b0;
      launch_last_q <= 1'b0;
      launch_dest_q <= 2'd0;
    end else begin
      busy_q <= busy_next;
      idle_q <= part_idle;
      last_part_q <= last_part_next;
      pick_q <= pick_next;
      pick_valid_q <= free_next;
      if (window_start) begin
        window_part_q <= pick_q;
      end
      launch_valid_q <= in_valid;
      launch_last_q <= in_last;
      launch_dest_q <= window_part_q;
    end
  end

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    launch_data_q <= in_data;
  end

  assign start_part = pick_q;
  assign launch_data = launch_data_q;
  assign launch_valid = launch_valid_q;
  assign launch_last = launch_last_q;
  assign launch_dest = launch_dest_q;

  // ASSERTIONS
  start_on_free_partition: assert property (@(posedge clk) disable iff (!rst_n)
    window_start |-> (pick_valid_q && !busy_q[pick_q]));

  no_beat_waits: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |=> (launch_valid && launch_data == $past(in_data)));

  result_from_busy_partition: assert property (@(posedge clk) disable iff (!rst_n)
    result_done |-> busy_q[result_part]);

endmodule
