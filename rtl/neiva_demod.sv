// Top of the GMSK burst synchronizer and soft demodulator bank.
module neiva_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [47:0] s_axis_tuser,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [47:0] m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             rst_sync_n;
  logic             ring_rst_sync_n;
  logic             clock_test_enable;

  // stream input and dispatch
  logic             settings_ready;
  logic             free_next;
  logic             record_space_next;
  logic             queue_space_next;
  logic             window_start;
  logic             window_error;
  logic             beat_taken;
  logic [31:0]      in_data;
  logic             in_valid;
  logic             in_last;
  logic [1:0]       start_part;
  logic [31:0]      launch_data;
  logic             launch_valid;
  logic             launch_last;
  logic [1:0]       launch_dest;

  // queue and records
  logic [3:0]       in_flight;
  logic             collect_valid;
  logic [1:0]       collect_part;
  logic             collect_error;
  logic             complete;
  logic             complete_sync;
  logic [6:0]       complete_words;
  logic             head_valid;
  logic             head_sync;
  logic             head_error;
  logic [6:0]       head_words;
  logic [47:0]      head_descriptor;
  logic             pop;
  logic             burst_end;
  logic             nosync_drop;
  logic             cand_en;
  logic             cand_we;
  logic [7:0]       cand_addr;
  logic [47:0]      cand_wdata;
  logic [47:0]      cand_rdata;

  // soft FIFO
  logic             softq_write;
  logic [7:0]       softq_write_addr;
  logic [31:0]      softq_write_data;
  logic             softq_read;
  logic [7:0]       softq_read_addr;
  logic [31:0]      softq_read_data;

  // ring and settings
  logic [3:0]       part_enable;
  logic             top_settings_valid;
  logic [7:0]       node_out_data;
  logic             node_out_frame;

  // partitions
  logic [3:0][31:0] soft_data;
  logic [3:0]       soft_valid;
  logic [3:0]       soft_last;
  logic [3:0]       soft_sync;
  logic [3:0]       soft_ready;
  logic [3:0]       part_idle;
  logic [3:0]       part_settings_valid;
  logic [3:0][31:0] chain_data;
  logic [3:0]       chain_valid;
  logic [3:0]       chain_last;
  logic [3:0][1:0]  chain_dest;
  logic [4:0][7:0]  chain_ring_data;
  logic [4:0]       chain_ring_frame;
  logic [3:0][7:0]  part_scan_out;

  // RESETS
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  assign clock_test_enable = scan_en || test_mode;

  // Chains are stitched during synthesis, so this is zero in the RTL.
  assign scan_out = part_scan_out[3];

  // STREAM INPUT
  assign settings_ready = top_settings_valid && (&part_settings_valid);

  axis_in u_axis_in (
    .clk(clk),
    .rst_n(rst_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .settings_ready(settings_ready),
    .free_next(free_next),
    .record_space_next(record_space_next),
    .queue_space_next(queue_space_next),
    .window_start(window_start),
    .window_error(window_error),
    .beat_taken(beat_taken),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last)
  );

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_sync_n),
    .part_enable(part_enable),
    .part_idle(part_idle),
    .window_start(window_start),
    .result_done(complete),
    .result_part(collect_part),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .free_next(free_next),
    .start_part(start_part),
    .launch_data(launch_data),
    .launch_valid(launch_valid),
    .launch_last(launch_last),
    .launch_dest(launch_dest)
  );

  // CANDIDATE QUEUE
  cand_queue u_cand_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .test_enable(clock_test_enable),
    .push(window_start),
    .push_descriptor(s_axis_tuser),
    .push_part(start_part),
    .window_error(window_error),
    .record_space_next(record_space_next),
    .queue_space_next(queue_space_next),
    .in_flight(in_flight),
    .collect_valid(collect_valid),
    .collect_part(collect_part),
    .collect_error(collect_error),
    .complete(complete),
    .complete_sync(complete_sync),
    .complete_words(complete_words),
    .head_valid(head_valid),
    .head_sync(head_sync),
    .head_error(head_error),
    .head_words(head_words),
    .head_descriptor(head_descriptor),
    .pop(pop),
    .cand_en(cand_en),
    .cand_we(cand_we),
    .cand_addr(cand_addr),
    .cand_wdata(cand_wdata),
    .cand_rdata(cand_rdata)
  );

  sram_1p_256x48 u_cand (
    .clk(clk),
    .en(cand_en),
    .we(cand_we),
    .addr(cand_addr),
    .wdata(cand_wdata),
    .wmask({48{1'b1}}),
    .rdata(cand_rdata)
  );

  // SOFT OUTPUT
  soft_collect u_soft_collect (
    .clk(clk),
    .rst_n(rst_sync_n),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_last(soft_last),
    .soft_sync(soft_sync),
    .soft_ready(soft_ready),
    .collect_valid(collect_valid),
    .collect_part(collect_part),
    .collect_error(collect_error),
    .complete(complete),
    .complete_sync(complete_sync),
    .complete_words(complete_words),
    .soft_read(softq_read),
    .softq_write(softq_write),
    .softq_write_addr(softq_write_addr),
    .softq_write_data(softq_write_data)
  );

  sram_2p_256x32 u_softq (
    .clk(clk),
    .a_en(softq_write),
    .a_we(softq_write),
    .a_addr(softq_write_addr),
    .a_wdata(softq_write_data),
    .a_wmask({32{1'b1}}),
    .b_en(softq_read),
    .b_addr(softq_read_addr),
    .b_rdata(softq_read_data)
  );

  axis_out u_axis_out (
    .clk(clk),
    .rst_n(rst_sync_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .head_valid(head_valid),
    .head_sync(head_sync),
    .head_error(head_error),
    .head_words(head_words),
    .head_descriptor(head_descriptor),
    .pop(pop),
    .burst_end(burst_end),
    .nosync_drop(nosync_drop),
    .softq_read(softq_read),
    .softq_read_addr(softq_read_addr),
    .softq_read_data(softq_read_data)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .clk(clk),
    .rst_n(rst_sync_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .node_out_data(node_out_data),
    .node_out_frame(node_out_frame),
    .return_in_data(chain_ring_data[4]),
    .return_in_frame(chain_ring_frame[4]),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .part_enable(part_enable),
    .settings_valid(top_settings_valid),
    .part_idle(part_idle),
    .part_settings_valid(part_settings_valid),
    .in_flight(in_flight),
    .window_start(window_start),
    .burst_end(burst_end),
    .nosync_drop(nosync_drop),
    .frame_error(window_error)
  );

  // PARTITIONS
  assign chain_data[0] = launch_data;
  assign chain_valid[0] = launch_valid;
  assign chain_last[0] = launch_last;
  assign chain_dest[0] = launch_dest;
  assign chain_ring_data[0] = node_out_data;
  assign chain_ring_frame[0] = node_out_frame;

  demod_part u_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(part_scan_out[0]),
    .part_id(2'd0),
    .smp_in_data(chain_data[0]),
    .smp_in_valid(chain_valid[0]),
    .smp_in_last(chain_last[0]),
    .smp_in_dest(chain_dest[0]),
    .smp_out_data(chain_data[1]),
    .smp_out_valid(chain_valid[1]),
    .smp_out_last(chain_last[1]),
    .smp_out_dest(chain_dest[1]),
    .soft_data(soft_data[0]),
    .soft_valid(soft_valid[0]),
    .soft_last(soft_last[0]),
    .soft_sync(soft_sync[0]),
    .soft_ready(soft_ready[0]),
    .idle(part_idle[0]),
    .settings_valid(part_settings_valid[0]),
    .ring_in_data(chain_ring_data[0]),
    .ring_in_frame(chain_ring_frame[0]),
    .ring_out_data(chain_ring_data[1]),
    .ring_out_frame(chain_ring_frame[1])
  );

  demod_part u_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_out[0]),
    .scan_out(part_scan_out[1]),
    .part_id(2'd1),
    .smp_in_data(chain_data[1]),
    .smp_in_valid(chain_valid[1]),
    .smp_in_last(chain_last[1]),
    .smp_in_dest(chain_dest[1]),
    .smp_out_data(chain_data[2]),
    .smp_out_valid(chain_valid[2]),
    .smp_out_last(chain_last[2]),
    .smp_out_dest(chain_dest[2]),
    .soft_data(soft_data[1]),
    .soft_valid(soft_valid[1]),
    .soft_last(soft_last[1]),
    .soft_sync(soft_sync[1]),
    .soft_ready(soft_ready[1]),
    .idle(part_idle[1]),
    .settings_valid(part_settings_valid[1]),
    .ring_in_data(chain_ring_data[1]),
    .ring_in_frame(chain_ring_frame[1]),
    .ring_out_data(chain_ring_data[2]),
    .ring_out_frame(chain_ring_frame[2])
  );

  demod_part u_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_out[1]),
    .scan_out(part_scan_out[2]),
    .part_id(2'd2),
    .smp_in_data(chain_data[2]),
    .smp_in_valid(chain_valid[2]),
    .smp_in_last(chain_last[2]),
    .smp_in_dest(chain_dest[2]),
    .smp_out_data(chain_data[3]),
    .smp_out_valid(chain_valid[3]),
    .smp_out_last(chain_last[3]),
    .smp_out_dest(chain_dest[3]),
    .soft_data(soft_data[2]),
    .soft_valid(soft_valid[2]),
    .soft_last(soft_last[2]),
    .soft_sync(soft_sync[2]),
    .soft_ready(soft_ready[2]),
    .idle(part_idle[2]),
    .settings_valid(part_settings_valid[2]),
    .ring_in_data(chain_ring_data[2]),
    .ring_in_frame(chain_ring_frame[2]),
    .ring_out_data(chain_ring_data[3]),
    .ring_out_frame(chain_ring_frame[3])
  );

  demod_part u_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_out[2]),
    .scan_out(part_scan_out[3]),
    .part_id(2'd3),
    .smp_in_data(chain_data[3]),
    .smp_in_valid(chain_valid[3]),
    .smp_in_last(chain_last[3]),
    .smp_in_dest(chain_dest[3]),
    .smp_out_data(),
    .smp_out_valid(),
    .smp_out_last(),
    .smp_out_dest(),
    .soft_data(soft_data[3]),
    .soft_valid(soft_valid[3]),
    .soft_last(soft_last[3]),
    .soft_sync(soft_sync[3]),
    .soft_ready(soft_ready[3]),
    .idle(part_idle[3]),
    .settings_valid(part_settings_valid[3]),
    .ring_in_data(chain_ring_data[3]),
    .ring_in_frame(chain_ring_frame[3]),
    .ring_out_data(chain_ring_data[4]),
    .ring_out_frame(chain_ring_frame[4])
  );

  // ASSERTIONS
  launch_two_cycles_after_port: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $past(beat_taken, 2) |-> (launch_valid && launch_data == $past(s_axis_tdata, 2)));

  launch_only_from_port: assert property (@(posedge clk) disable iff (!rst_sync_n)
    launch_valid |-> $past(beat_taken, 2));

endmodule
