// Phase accumulator with quarter-wave sine tables, four sample phases a cycle.
module nco
  import demod_consts_pkg::*;
(
  input  logic              clk,
  input  logic              start,
  input  logic              step,
  input  logic [15:0]       inc,
  output logic signed [7:0] cos_o [0:3],
  output logic signed [7:0] sin_o [0:3]
);

  logic [15:0] base_q;
  logic [15:0] offset_q [0:3];
  logic [15:0] phase_q [0:3];

  // PHASE ACCUMULATOR
  always_ff @(posedge clk) begin
    if (start) begin
      base_q <= 16'd0;
      offset_q[0] <= 16'd0;
      offset_q[1] <= inc;
      offset_q[2] <= {inc[14:0], 1'b0};
      offset_q[3] <= inc + {inc[14:0], 1'b0};
    end else if (step) begin
      base_q <= base_q + {inc[13:0], 2'b00};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_phase
    logic [1:0] quadrant;
    logic [5:0] index;
    logic [5:0] sin_index;
    logic [5:0] cos_index;

    always_ff @(posedge clk) begin
      phase_q[i] <= base_q + offset_q[i];
    end

    // QUARTER-WAVE LOOKUP
    assign quadrant = phase_q[i][15:14];
    assign index = phase_q[i][13:8];
    assign sin_index = quadrant[0] ? ~index : index;
    assign cos_index = quadrant[0] ? index : ~index;

    always_ff @(posedge clk) begin
      sin_o[i] <= quadrant[1] ? -SINQ(sin_index) : SINQ(sin_index);
      cos_o[i] <= (quadrant[1] ^ quadrant[0]) ? -SINQ(cos_index) : SINQ(cos_index);
    end
  end

endmodule
