// Sample buffer load and read control for the two sample SRAMs.
module smp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic [31:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [1:0]  beat_dest,
  output logic        win_start,
  output logic        load_done,
  output logic        load_early,
  output logic        search_ready,
  input  logic        srch_rd_en,
  input  logic [8:0]  srch_rd_addr,
  input  logic        mf_rd_en,
  input  logic [8:0]  mf_rd_addr,
  output logic        smp_a_en,
  output logic [8:0]  smp_a_addr,
  output logic [31:0] smp_a_wdata,
  output logic        smp_b_en,
  output logic [8:0]  smp_b_addr,
  output logic [31:0] smp_b_wdata,
  output logic        smp_rd_en,
  output logic [8:0]  smp_rd_addr,
  input  logic [31:0] smp_a_rdata,
  input  logic [31:0] smp_b_rdata,
  output logic [63:0] rd_word
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;
  localparam logic [9:0] READY_BEAT = 10'd193;  // beat that completes symbol 96

  logic        beat_mine;
  logic        in_window_q;
  logic [9:0]  beat_index;
  logic [9:0]  beat_count_q;
  logic        beat_end;
  logic        wr_a_q;
  logic        wr_b_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        ready_beat_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic [31:0] smp_a_dout_q;
  logic [31:0] smp_b_dout_q;

  // BEAT COUNT
  assign beat_mine = beat_valid & (beat_dest == part_id);
  assign beat_index = in_window_q ? beat_count_q : 10'd0;
  assign beat_end = beat_last | (beat_index == LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window_q <= 1'b0;
      beat_count_q <= 10'd0;
      win_start <= 1'b0;
      load_done <= 1'b0;
      load_early <= 1'b0;
    end else begin
      win_start <= beat_mine & ~in_window_q;
      load_done <= beat_mine & beat_end;
      load_early <= beat_mine & beat_last & (beat_index != LAST_BEAT);
      if (beat_mine) begin
        in_window_q <= ~beat_end;
        beat_count_q <= beat_index + 10'd1;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_a_q <= 1'b0;
      wr_b_q <= 1'b0;
      ready_beat_q <= 1'b0;
      search_ready <= 1'b0;
    end else begin
      wr_a_q <= beat_mine & ~beat_index[0];
      wr_b_q <= beat_mine & beat_index[0];
      ready_beat_q <= beat_mine & (beat_index == READY_BEAT);
      if (beat_mine & ~in_window_q) begin
        search_ready <= 1'b0;
      end else if (ready_beat_q) begin
        search_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= beat_index[9:1];
    wr_data_q <= beat_data;
  end

  assign smp_a_en = wr_a_q;
  assign smp_a_addr = wr_addr_q;
  assign smp_a_wdata = wr_data_q;
  assign smp_b_en = wr_b_q;
  assign smp_b_addr = wr_addr_q;
  assign smp_b_wdata = wr_data_q;

  // READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= srch_rd_en | mf_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= srch_rd_en ? srch_rd_addr : mf_rd_addr;
  end

  assign smp_rd_en = rd_en_q;
  assign smp_rd_addr = rd_addr_q;

  always_ff @(posedge clk) begin
    smp_a_dout_q <= smp_a_rdata;
    smp_b_dout_q <= smp_b_rdata;
  end

  assign rd_word = {smp_b_dout_q, smp_a_dout_q};

  // ASSERTIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(srch_rd_en & mf_rd_en));
    end
  end

endmodule
