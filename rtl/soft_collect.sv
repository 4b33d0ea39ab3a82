// Soft word collection from the partition at the collect pointer into the soft FIFO.
module soft_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][31:0] soft_data,
  input  logic [3:0]       soft_valid,
  input  logic [3:0]       soft_last,
  input  logic [3:0]       soft_sync,
  output logic [3:0]       soft_ready,
  input  logic             collect_valid,
  input  logic [1:0]       collect_part,
  input  logic             collect_error,
  output logic             complete,
  output logic             complete_sync,
  output logic [6:0]       complete_words,
  input  logic             soft_read,
  output logic             softq_write,
  output logic [7:0]       softq_write_addr,
  output logic [31:0]      softq_write_data
);

  // Ready falls with 16 words still free, which covers the words already sent on a stale ready.
  localparam logic [8:0] READY_LIMIT = 9'd240;

  logic        receive_valid_q;
  logic [31:0] receive_data_q;
  logic        receive_last_q;
  logic        receive_sync_q;
  logic [6:0]  word_count_q;
  logic [7:0]  write_pointer_q;
  logic [8:0]  soft_count_q;
  logic [3:0]  soft_ready_q;

  logic        write_word;
  logic [3:0]  ready_next;

  // RECEIVE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid_q <= 1'b0;
      receive_last_q <= 1'b0;
      receive_sync_q <= 1'b0;
    end else begin
      receive_valid_q <= collect_valid && soft_valid[collect_part];
      receive_last_q <= soft_last[collect_part];
      receive_sync_q <= soft_sync[collect_part];
    end
  end

  always_ff @(posedge clk) begin
    receive_data_q <= soft_data[collect_part];
  end

  // FIFO WRITE
  // Words of a framing-error window are taken from the partition and dropped.
  assign write_word = receive_valid_q && receive_sync_q && !collect_error;
  assign complete = receive_valid_q && receive_last_q;
  assign complete_words = word_count_q + {6'd0, write_word};
  assign complete_sync = receive_sync_q && !collect_error && (complete_words != 7'd0);

  assign softq_write = write_word;
  assign softq_write_addr = write_pointer_q;
  assign softq_write_data = receive_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= 7'd0;
      write_pointer_q <= 8'd0;
      soft_count_q <= 9'd0;
      soft_ready_q <= 4'b0000;
    end else begin
      if (complete) begin
        word_count_q <= 7'd0;
      end else if (write_word) begin
        word_count_q <= word_count_q + 7'd1;
      end
      if (write_word) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      soft_count_q <= soft_count_q + {8'd0, write_word} - {8'd0, soft_read};
      soft_ready_q <= ready_next;
    end
  end

  // READY
  assign ready_next = (collect_valid && !complete && soft_count_q < READY_LIMIT) ? (4'b0001 << collect_part) : 4'b0000;
  assign soft_ready = soft_ready_q;

  // ASSERTIONS
  soft_fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write_word |-> (soft_count_q < 9'd256));

  soft_fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    soft_read |-> (soft_count_q != 9'd0));

  words_within_burst: assert property (@(posedge clk) disable iff (!rst_n)
    write_word |-> (word_count_q < 7'd104));

endmodule
