// Survivor traceback from the best final state, writing soft bits into the branch-metric memory.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tb_start,
  input  logic [2:0]  tb_best_state,
  input  logic [8:0]  tb_j0,
  input  logic [8:0]  tb_burst_bits,
  output logic        tb_surv_en,
  output logic [8:0]  tb_surv_addr,
  input  logic [15:0] surv_rdata,
  output logic        tb_bm_en,
  output logic        tb_bm_we,
  output logic [8:0]  tb_bm_addr,
  output logic [63:0] tb_bm_wdata,
  output logic [63:0] tb_bm_wmask,
  output logic        tb_done
);

  // SURVIVOR READ
  logic       read_active_q;
  logic [8:0] read_addr_q;
  logic [8:0] stop_q;        // j0 - 1, the last word read
  logic [8:0] payload_end_q; // j0 + burst_bits - 1, the last soft bit
  logic [8:0] first_q;       // j0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_addr_q <= '0;
    end else if (tb_start) begin
      read_active_q <= 1'b1;
      read_addr_q <= 9'd511;
    end else if (read_active_q) begin
      read_active_q <= (read_addr_q != stop_q);
      read_addr_q <= read_addr_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_start) begin
      stop_q <= tb_j0 - 9'd1;
      payload_end_q <= tb_j0 + tb_burst_bits - 9'd1;
      first_q <= tb_j0;
    end
  end

  assign tb_surv_en = read_active_q;
  assign tb_surv_addr = read_addr_q;

  logic [15:0] surv_dout_q;

  always_ff @(posedge clk) begin
    surv_dout_q <= surv_rdata;
  end

  // WORD PIPELINE
  logic       data_valid_q;
  logic       word_valid_q;
  logic [8:0] data_index_q;
  logic [8:0] word_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      data_valid_q <= read_active_q;
      word_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    data_index_q <= read_addr_q;
    word_index_q <= data_index_q;
  end

  // STATE RECURSION
  // state_q is the state after interval j while word j is in surv_dout_q.
  logic [2:0] state_q;
  logic [1:0] quadrant;
  logic       level;
  logic       previous_level;
  logic [1:0] previous_quadrant;
  logic [7:0] decisions;

  assign quadrant = state_q[2:1];
  assign level = state_q[0];
  assign decisions = surv_dout_q[7:0];
  assign previous_level = decisions[state_q];
  assign previous_quadrant = previous_level ? quadrant - 2'd1 : quadrant + 2'd1;

  always_ff @(posedge clk) begin
    if (tb_start) begin
      state_q <= tb_best_state;
    end else if (word_valid_q) begin
      state_q <= {previous_quadrant, previous_level};
    end
  end

  // SOFT BIT
  // The soft bit of interval j needs the reliability of word j - 1, so it is
  // formed one word later from the held change and reliability of word j.
  logic       held_valid_q;
  logic       held_change_q;
  logic [7:0] held_reliability_q;
  logic [8:0] held_index_q;
  logic [7:0] reliability;
  logic [7:0] weakest;
  logic [6:0] magnitude;
  logic [7:0] soft_bit;
  logic [8:0] offset;
  logic       soft_write;

  assign reliability = surv_dout_q[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= word_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      held_change_q <= (level != previous_level);
      held_reliability_q <= reliability;
      held_index_q <= word_index_q;
    end
  end

  assign weakest = (reliability < held_reliability_q) ? reliability : held_reliability_q;
  assign magnitude = weakest[7] ? 7'd127 : weakest[6:0];
  assign soft_bit = held_change_q ? {1'b0, magnitude} : 8'(-{1'b0, magnitude});
  assign offset = held_index_q - first_q;
  assign soft_write = word_valid_q && held_valid_q && (held_index_q <= payload_end_q);

  // SOFT WRITE
  logic        bm_en_q;
  logic [8:0]  bm_addr_q;
  logic [31:0] bm_wdata_q;
  logic [3:0]  bm_lane_q;
  logic        finish_q;
  logic        done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_en_q <= 1'b0;
      finish_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      bm_en_q <= soft_write;
      finish_q <= word_valid_q && (word_index_q == stop_q);
      done_q <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_write) begin
      bm_addr_q <= {2'b00, offset[8:2]};
      bm_wdata_q <= {4{soft_bit}};
      bm_lane_q <= 4'b0001 << offset[1:0];
    end
  end

  assign tb_bm_en = bm_en_q;
  assign tb_bm_we = bm_en_q;
  assign tb_bm_addr = bm_addr_q;
  assign tb_bm_wdata = {32'd0, bm_wdata_q};
  assign tb_bm_wmask = {32'd0, {8{bm_lane_q[3]}}, {8{bm_lane_q[2]}}, {8{bm_lane_q[1]}}, {8{bm_lane_q[0]}}};
  assign tb_done = done_q;

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  soft_range: assert property (@(posedge clk) disable iff (in_reset)
    bm_en_q |-> bm_wdata_q[7:0] != 8'h80);

  one_word_per_cycle: assert property (@(posedge clk) disable iff (in_reset)
    word_valid_q && (word_index_q != stop_q) |=> word_valid_q && (word_index_q == $past(word_index_q) - 9'd1));

endmodule
