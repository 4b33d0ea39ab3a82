// Soft-bit readout from the branch-metric memory to the partition result port.
module soft_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ro_start,
  input  logic [6:0]  ro_words,
  input  logic        ro_sync,
  output logic        ro_bm_en,
  output logic [8:0]  ro_bm_addr,
  input  logic [63:0] bm_rdata,
  output logic [31:0] soft_data,
  output logic        soft_valid,
  output logic        soft_last,
  output logic        soft_sync,
  input  logic        soft_ready,
  output logic        ro_done
);

  // READ REQUESTS
  // A read is issued only while the buffer has a free entry for it, counting
  // the reads in flight, so no word is ever lost when soft_ready falls.
  logic       active_q;
  logic       sync_q;
  logic       empty_pending_q;
  logic [6:0] words_q;
  logic [6:0] issue_q;
  logic [6:0] send_q;
  logic       read_q;
  logic       data_valid_q;
  logic       word_valid_q;
  logic [2:0] count_q;
  logic [2:0] in_flight;
  logic       issue;
  logic       send;
  logic       last_send;
  logic       empty_send;

  assign in_flight = 3'(read_q) + 3'(data_valid_q) + 3'(word_valid_q);
  assign send = soft_ready && (count_q != 3'd0);
  assign last_send = send && (send_q == words_q - 7'd1);
  assign issue = active_q && sync_q && (issue_q != words_q) && (count_q + in_flight - 3'(send) < 3'd4);
  assign empty_send = empty_pending_q && soft_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      sync_q <= 1'b0;
      empty_pending_q <= 1'b0;
      words_q <= '0;
      issue_q <= '0;
      send_q <= '0;
      read_q <= 1'b0;
      data_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      if (ro_start) begin
        active_q <= 1'b1;
        sync_q <= ro_sync;
        empty_pending_q <= !ro_sync;
        words_q <= ro_words;
        issue_q <= '0;
        send_q <= '0;
      end else begin
        if (last_send || empty_send) begin
          active_q <= 1'b0;
        end
        if (empty_send) begin
          empty_pending_q <= 1'b0;
        end
        if (send) begin
          send_q <= send_q + 7'd1;
        end
        if (issue) begin
          issue_q <= issue_q + 7'd1;
        end
      end
      read_q <= issue;
      data_valid_q <= read_q;
      word_valid_q <= data_valid_q;
    end
  end

  logic [8:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr_q <= {2'b00, issue_q};
    end
  end

  assign ro_bm_en = read_q;
  assign ro_bm_addr = read_addr_q;

  // The upper half of the word holds stale branch metrics.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bm_dout_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    bm_dout_q <= bm_rdata;
  end

  // WORD BUFFER
  logic [3:0][31:0] buffer_q;
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      count_q <= count_q + 3'(word_valid_q) - 3'(send);
      if (word_valid_q) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (send) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      buffer_q[write_pointer_q] <= bm_dout_q[31:0];
    end
  end

  // OUTPUT REGISTER
  logic        valid_q;
  logic        last_q;
  logic        flag_q;
  logic        done_q;
  logic [31:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      flag_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      valid_q <= send || empty_send;
      last_q <= last_send || empty_send;
      flag_q <= send;
      done_q <= valid_q && last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      data_q <= buffer_q[read_pointer_q];
    end else if (empty_send) begin
      data_q <= '0;
    end
  end

  assign soft_data = data_q;
  assign soft_valid = valid_q;
  assign soft_last = last_q;
  assign soft_sync = flag_q;
  assign ro_done = done_q;

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    soft_range: assert property (@(posedge clk) disable iff (in_reset)
      valid_q && flag_q |-> data_q[8 * lane +: 8] != 8'h80);
  end

  buffer_bound: assert property (@(posedge clk) disable iff (in_reset)
    count_q <= 3'd4);

  ready_respected: assert property (@(posedge clk) disable iff (in_reset)
    !soft_ready |=> !valid_q);

endmodule
