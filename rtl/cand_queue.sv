// Candidate descriptor queue and the in-flight window record FIFO.
module cand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [47:0] push_descriptor,
  input  logic [1:0]  push_part,
  input  logic        window_error,
  output logic        record_space_next,
  output logic        queue_space_next,
  output logic [3:0]  in_flight,
  output logic        collect_valid,
  output logic [1:0]  collect_part,
  output logic        collect_error,
  input  logic        complete,
  input  logic        complete_sync,
  input  logic [6:0]  complete_words,
  output logic        head_valid,
  output logic        head_sync,
  output logic        head_error,
  output logic [6:0]  head_words,
  output logic [47:0] head_descriptor,
  input  logic        pop,
  output logic        cand_en,
  output logic        cand_we,
  output logic [7:0]  cand_addr,
  output logic [47:0] cand_wdata,
  input  logic [47:0] cand_rdata
);

  localparam int RECORDS = 8;

  // RECORD FIFO
  logic [1:0]  record_part_q [RECORDS];
  logic        record_error_q [RECORDS];
  logic        record_done_q [RECORDS];
  logic        record_sync_q [RECORDS];
  logic [6:0]  record_words_q [RECORDS];
  logic [3:0]  record_write_q;                 // one wrap bit above each index
  logic [3:0]  record_collect_q;
  logic [3:0]  record_read_q;
  logic [3:0]  record_count_q;

  // DESCRIPTOR QUEUE
  logic        hold_valid_q;
  logic [47:0] hold_q;
  logic [8:0]  queue_write_q;
  logic [8:0]  queue_read_q;
  logic [8:0]  queue_count_q;
  logic        read_pending_q;
  logic        descriptor_valid_q;
  logic [47:0] cand_dout_q;

  logic [2:0]  write_index;
  logic [2:0]  current_index;
  logic [2:0]  collect_index;
  logic [2:0]  read_index;
  logic        sram_write;
  logic        sram_read;
  logic        head_gclk;

  assign write_index = record_write_q[2:0];
  assign current_index = write_index - 3'd1;
  assign collect_index = record_collect_q[2:0];
  assign read_index = record_read_q[2:0];

  // Pop is left out of the space figures, which only costs a cycle when the FIFO is nearly full. push follows
  // s_axis_tvalid in the same cycle, so it selects between two figures of the registered counts.
  assign record_space_next = push ? ((record_count_q + 4'd1) < 4'(RECORDS)) : (record_count_q < 4'(RECORDS));
  assign queue_space_next = push ? ((queue_count_q + 9'd1) < 9'd256) : (queue_count_q < 9'd256);
  assign in_flight = record_count_q;

  assign collect_valid = record_collect_q != record_write_q;
  assign collect_part = record_part_q[collect_index];
  assign collect_error = record_error_q[collect_index];

  assign head_valid = (record_read_q != record_collect_q) && record_done_q[read_index] && descriptor_valid_q;
  assign head_sync = record_sync_q[read_index];
  assign head_error = record_error_q[read_index];
  assign head_words = record_words_q[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write_q <= 4'd0;
      record_collect_q <= 4'd0;
      record_read_q <= 4'd0;
      record_count_q <= 4'd0;
      for (int index = 0; index < RECORDS; index++) begin
        record_part_q[index] <= 2'd0;
        record_error_q[index] <= 1'b0;
        record_done_q[index] <= 1'b0;
        record_sync_q[index] <= 1'b0;
        record_words_q[index] <= 7'd0;
      end
    end else begin
      if (push) begin
        record_part_q[write_index] <= push_part;
        record_error_q[write_index] <= window_error;
        record_done_q[write_index] <= 1'b0;
        record_write_q <= record_write_q + 4'd1;
      end else if (window_error) begin
        record_error_q[current_index] <= 1'b1;
      end

      if (complete) begin
        record_done_q[collect_index] <= 1'b1;
        record_sync_q[collect_index] <= complete_sync;
        record_words_q[collect_index] <= complete_words;
        record_collect_q <= record_collect_q + 4'd1;
      end

      if (pop) begin
        record_read_q <= record_read_q + 4'd1;
      end

      record_count_q <= record_count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  // DESCRIPTOR PORT
  // The holding register is written in the cycle after each push, so a write always wins the port.
  assign sram_write = hold_valid_q;
  assign sram_read = !hold_valid_q && !read_pending_q && !descriptor_valid_q && (queue_write_q != queue_read_q);
  assign cand_en = sram_write || sram_read;
  assign cand_we = sram_write;
  assign cand_addr = sram_write ? queue_write_q[7:0] : queue_read_q[7:0];
  assign cand_wdata = hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      queue_write_q <= 9'd0;
      queue_read_q <= 9'd0;
      queue_count_q <= 9'd0;
      read_pending_q <= 1'b0;
      descriptor_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= push;
      if (sram_write) begin
        queue_write_q <= queue_write_q + 9'd1;
      end
      if (sram_read) begin
        queue_read_q <= queue_read_q + 9'd1;
      end
      read_pending_q <= sram_read;
      if (read_pending_q) begin
        descriptor_valid_q <= 1'b1;
      end else if (pop) begin
        descriptor_valid_q <= 1'b0;
      end
      queue_count_q <= queue_count_q + {8'd0, push} - {8'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      hold_q <= push_descriptor;
    end
  end

  // HEAD DESCRIPTOR
  // DOUT is captured on a gated clock, so no enable logic sits between the macro and the register.
  clock_gate u_head_gate (
    .clk(clk),
    .enable(read_pending_q),
    .test_enable(test_enable),
    .gclk(head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    cand_dout_q <= cand_rdata;
  end

  assign head_descriptor = cand_dout_q;

  // ASSERTIONS
  record_fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (record_count_q < 4'(RECORDS)));

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (queue_count_q < 9'd256));

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

  complete_needs_record: assert property (@(posedge clk) disable iff (!rst_n)
    complete |-> collect_valid);

endmodule
