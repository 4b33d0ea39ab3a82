// Demodulator partition: sample buffer, search, matched filter, detector and readout.
module demod_part #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [1:0]  part_id,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_last,
  input  logic [1:0]  smp_in_dest,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_last,
  output logic [1:0]  smp_out_dest,
  output logic [31:0] soft_data,
  output logic        soft_valid,
  output logic        soft_last,
  output logic        soft_sync,
  input  logic        soft_ready,
  output logic        idle,
  output logic        settings_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // Chains are stitched in the flow.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;
  logic test_enable;

  reset_sync u_rst_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_core_rst_n)
  );

  assign test_enable = test_mode | scan_en;

  // SAMPLE CHAIN
  smp_chain u_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_in_data(smp_in_data),
    .smp_in_valid(smp_in_valid),
    .smp_in_last(smp_in_last),
    .smp_in_dest(smp_in_dest),
    .smp_out_data(smp_out_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_last(smp_out_last),
    .smp_out_dest(smp_out_dest)
  );

  // REGISTER RING
  logic [8:0]  burst_bits;
  logic [28:0] sync_threshold;
  logic        last_sync;
  logic        last_pol_inv;
  logic [7:0]  last_h;
  logic [16:0] last_freq;
  logic [28:0] last_peak;
  logic        window_done;

  part_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(part_id),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .burst_bits(burst_bits),
    .sync_threshold(sync_threshold),
    .settings_valid(settings_valid),
    .idle(idle),
    .last_sync(last_sync),
    .last_pol_inv(last_pol_inv),
    .last_h(last_h),
    .last_freq(last_freq),
    .last_peak(last_peak),
    .window_done(window_done)
  );

  // SAMPLE BUFFER
  logic        win_start;
  logic        load_done;
  logic        load_early;
  logic        search_ready;
  logic        srch_rd_en;
  logic [8:0]  srch_rd_addr;
  logic        mf_rd_en;
  logic [8:0]  mf_rd_addr;
  logic        smp_a_en;
  logic [8:0]  smp_a_addr;
  logic [31:0] smp_a_wdata;
  logic        smp_b_en;
  logic [8:0]  smp_b_addr;
  logic [31:0] smp_b_wdata;
  logic        smp_rd_en;
  logic [8:0]  smp_rd_addr;
  logic [31:0] smp_a_rdata;
  logic [31:0] smp_b_rdata;
  logic [63:0] rd_word;

  smp_buffer u_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(part_id),
    .beat_data(smp_out_data),
    .beat_valid(smp_out_valid),
    .beat_last(smp_out_last),
    .beat_dest(smp_out_dest),
    .win_start(win_start),
    .load_done(load_done),
    .load_early(load_early),
    .search_ready(search_ready),
    .srch_rd_en(srch_rd_en),
    .srch_rd_addr(srch_rd_addr),
    .mf_rd_en(mf_rd_en),
    .mf_rd_addr(mf_rd_addr),
    .smp_a_en(smp_a_en),
    .smp_a_addr(smp_a_addr),
    .smp_a_wdata(smp_a_wdata),
    .smp_b_en(smp_b_en),
    .smp_b_addr(smp_b_addr),
    .smp_b_wdata(smp_b_wdata),
    .smp_rd_en(smp_rd_en),
    .smp_rd_addr(smp_rd_addr),
    .smp_a_rdata(smp_a_rdata),
    .smp_b_rdata(smp_b_rdata),
    .rd_word(rd_word)
  );

  sram_2p_512x32 u_smp_a (
    .clk(clk),
    .a_en(smp_a_en),
    .a_we(smp_a_en),
    .a_addr(smp_a_addr),
    .a_wdata(smp_a_wdata),
    .a_wmask({32{1'b1}}),
    .b_en(smp_rd_en),
    .b_addr(smp_rd_addr),
    .b_rdata(smp_a_rdata)
  );

  sram_2p_512x32 u_smp_b (
    .clk(clk),
    .a_en(smp_b_en),
    .a_we(smp_b_en),
    .a_addr(smp_b_addr),
    .a_wdata(smp_b_wdata),
    .a_wmask({32{1'b1}}),
    .b_en(smp_rd_en),
    .b_addr(smp_rd_addr),
    .b_rdata(smp_b_rdata)
  );

  // SEQUENCER
  logic [28:0]        win_threshold;
  logic               search_start;
  logic               unit_abort;
  logic               search_done;
  logic               sync_found;
  logic [7:0]         peak_h;
  logic [28:0]        peak_m;
  logic               freq_start;
  logic               freq_done;
  logic               pol_inv;
  logic signed [16:0] freq_w;
  logic [15:0]        nco_inc;
  logic               mf_start;
  logic               mf_done;
  logic               phase_done;
  logic               det_start;
  logic [8:0]         det_first;
  logic [2:0]         det_init_state;
  logic               det_done;
  logic [2:0]         det_best_state;
  logic               tb_start;
  logic [8:0]         tb_j0;
  logic [8:0]         tb_burst_bits;
  logic               tb_done;
  logic               ro_start;
  logic [6:0]         ro_words;
  logic               ro_sync;
  logic               ro_done;
  logic               soft_ready_q;
  logic               sel_rotate;
  logic               phase_mf;
  logic               phase_det;
  logic               phase_tb;
  logic               phase_ro;
  logic               lane_clk_en;
  logic               mf_clk_en;
  logic               det_clk_en;
  logic               tb_clk_en;
  logic               ro_clk_en;

  window_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .win_start(win_start),
    .load_done(load_done),
    .load_early(load_early),
    .search_ready(search_ready),
    .burst_bits(burst_bits),
    .sync_threshold(sync_threshold),
    .win_threshold(win_threshold),
    .search_start(search_start),
    .unit_abort(unit_abort),
    .search_done(search_done),
    .sync_found(sync_found),
    .peak_h(peak_h),
    .peak_m(peak_m),
    .freq_start(freq_start),
    .freq_done(freq_done),
    .pol_inv(pol_inv),
    .freq_w(freq_w),
    .mf_start(mf_start),
    .mf_done(mf_done),
    .phase_done(phase_done),
    .det_start(det_start),
    .det_first(det_first),
    .det_init_state(det_init_state),
    .det_done(det_done),
    .tb_start(tb_start),
    .tb_j0(tb_j0),
    .tb_burst_bits(tb_burst_bits),
    .tb_done(tb_done),
    .ro_start(ro_start),
    .ro_words(ro_words),
    .ro_sync(ro_sync),
    .ro_done(ro_done),
    .soft_ready(soft_ready_q),
    .sel_rotate(sel_rotate),
    .phase_mf(phase_mf),
    .phase_det(phase_det),
    .phase_tb(phase_tb),
    .phase_ro(phase_ro),
    .lane_clk_en(lane_clk_en),
    .mf_clk_en(mf_clk_en),
    .det_clk_en(det_clk_en),
    .tb_clk_en(tb_clk_en),
    .ro_clk_en(ro_clk_en),
    .idle(idle),
    .last_sync(last_sync),
    .last_pol_inv(last_pol_inv),
    .last_h(last_h),
    .last_freq(last_freq),
    .last_peak(last_peak),
    .window_done(window_done)
  );

  // CLOCK GATES
  logic lane_gclk;
  logic mf_gclk;
  logic det_gclk;
  logic tb_gclk;
  logic ro_gclk;

  clock_gate u_cg_lane (
    .clk(clk),
    .enable(lane_clk_en),
    .test_enable(test_enable),
    .gclk(lane_gclk)
  );

  clock_gate u_cg_mf (
    .clk(clk),
    .enable(mf_clk_en),
    .test_enable(test_enable),
    .gclk(mf_gclk)
  );

  clock_gate u_cg_det (
    .clk(clk),
    .enable(det_clk_en),
    .test_enable(test_enable),
    .gclk(det_gclk)
  );

  clock_gate u_cg_tb (
    .clk(clk),
    .enable(tb_clk_en),
    .test_enable(test_enable),
    .gclk(tb_gclk)
  );

  clock_gate u_cg_ro (
    .clk(clk),
    .enable(ro_clk_en),
    .test_enable(test_enable),
    .gclk(ro_gclk)
  );

  // COMPLEX MULTIPLIER BANK
  logic signed [7:0] srch_a_i [0:3];
  logic signed [7:0] srch_a_q [0:3];
  logic signed [7:0] srch_b_i [0:3];
  logic signed [7:0] srch_b_q [0:3];
  logic signed [7:0] rot_a_i [0:3];
  logic signed [7:0] rot_a_q [0:3];
  logic signed [7:0] rot_b_i [0:3];
  logic signed [7:0] rot_b_q [0:3];
  logic signed [7:0] prod_i [0:3];
  logic signed [7:0] prod_q [0:3];

  cmul_bank u_cmul (
    .clk(clk),
    .sel_rotate(sel_rotate),
    .srch_a_i(srch_a_i),
    .srch_a_q(srch_a_q),
    .srch_b_i(srch_b_i),
    .srch_b_q(srch_b_q),
    .rot_a_i(rot_a_i),
    .rot_a_q(rot_a_q),
    .rot_b_i(rot_b_i),
    .rot_b_q(rot_b_q),
    .prod_i(prod_i),
    .prod_q(prod_q)
  );

  // SEARCH AND FREQUENCY
  logic               pass_start;
  logic               pass_done;
  logic signed [17:0] c1p_i;
  logic signed [17:0] c1p_q;
  logic signed [17:0] c1m_i;
  logic signed [17:0] c1m_q;
  logic signed [17:0] c2p_i;
  logic signed [17:0] c2p_q;
  logic signed [17:0] c2m_i;
  logic signed [17:0] c2m_q;
  logic [28:0]        mag2p;
  logic [28:0]        mag2m;
  logic               acc_valid;
  logic signed [13:0] acc_i;
  logic signed [13:0] acc_q;
  logic signed [11:0] early_i;
  logic signed [11:0] early_q;
  logic signed [11:0] late_i;
  logic signed [11:0] late_q;
  logic [15:0]        phi_start;
  logic [15:0]        nu0;

  sync_search #(
    .LANES(LANES)
  ) u_search (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_clk(lane_gclk),
    .search_start(search_start),
    .pass_start(pass_start),
    .abort(unit_abort),
    .sync_threshold(win_threshold),
    .rd_en(srch_rd_en),
    .rd_addr(srch_rd_addr),
    .rd_word(rd_word),
    .cm_a_i(srch_a_i),
    .cm_a_q(srch_a_q),
    .cm_b_i(srch_b_i),
    .cm_b_q(srch_b_q),
    .cm_p_i(prod_i),
    .cm_p_q(prod_q),
    .search_done(search_done),
    .sync_found(sync_found),
    .peak_h(peak_h),
    .peak_m(peak_m),
    .pass_done(pass_done),
    .c1p_i(c1p_i),
    .c1p_q(c1p_q),
    .c1m_i(c1m_i),
    .c1m_q(c1m_q),
    .c2p_i(c2p_i),
    .c2p_q(c2p_q),
    .c2m_i(c2m_i),
    .c2m_q(c2m_q),
    .mag2p(mag2p),
    .mag2m(mag2m)
  );

  freq_est u_freq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(freq_start),
    .abort(unit_abort),
    .pass_start(pass_start),
    .pass_done(pass_done),
    .c1p_i(c1p_i),
    .c1p_q(c1p_q),
    .c1m_i(c1m_i),
    .c1m_q(c1m_q),
    .c2p_i(c2p_i),
    .c2p_q(c2p_q),
    .c2m_i(c2m_i),
    .c2m_q(c2m_q),
    .mag2p(mag2p),
    .mag2m(mag2m),
    .done(freq_done),
    .pol_inv(pol_inv),
    .freq_w(freq_w),
    .nco_inc(nco_inc),
    .phase_start(acc_valid),
    .acc_i(acc_i),
    .acc_q(acc_q),
    .early_i(early_i),
    .early_q(early_q),
    .late_i(late_i),
    .late_q(late_q),
    .phase_done(phase_done),
    .phi_start(phi_start),
    .nu0(nu0)
  );

  // MATCHED FILTER
  logic              nco_start;
  logic              nco_step;
  logic              dr_valid;
  logic              dr_first;
  logic              dr_zero;
  logic signed [7:0] nco_cos [0:3];
  logic signed [7:0] nco_sin [0:3];
  logic              iv_valid;
  logic signed [7:0] iv_i [0:3];
  logic signed [7:0] iv_q [0:3];
  logic              mf_bm_en;
  logic [8:0]        mf_bm_addr;
  logic [63:0]       mf_bm_wdata;

  nco u_nco (
    .clk(mf_gclk),
    .start(nco_start),
    .step(nco_step),
    .inc(nco_inc),
    .cos_o(nco_cos),
    .sin_o(nco_sin)
  );

  derotate u_derotate (
    .clk(mf_gclk),
    .rst_n(core_rst_n),
    .in_valid(dr_valid),
    .in_first(dr_first),
    .in_zero(dr_zero),
    .rd_word(rd_word),
    .cos_i(nco_cos),
    .sin_i(nco_sin),
    .sample_phase(peak_h[1:0]),
    .rot_a_i(rot_a_i),
    .rot_a_q(rot_a_q),
    .rot_b_i(rot_b_i),
    .rot_b_q(rot_b_q),
    .prod_i(prod_i),
    .prod_q(prod_q),
    .iv_valid(iv_valid),
    .iv_i(iv_i),
    .iv_q(iv_q)
  );

  matched_filter u_mf (
    .clk(mf_gclk),
    .rst_n(core_rst_n),
    .start(mf_start),
    .peak_s(peak_h[7:2]),
    .pol_inv(pol_inv),
    .rd_en(mf_rd_en),
    .rd_addr(mf_rd_addr),
    .nco_start(nco_start),
    .nco_step(nco_step),
    .dr_valid(dr_valid),
    .dr_first(dr_first),
    .dr_zero(dr_zero),
    .iv_valid(iv_valid),
    .iv_i(iv_i),
    .iv_q(iv_q),
    .bm_en(mf_bm_en),
    .bm_addr(mf_bm_addr),
    .bm_wdata(mf_bm_wdata),
    .done(mf_done),
    .acc_valid(acc_valid),
    .acc_i(acc_i),
    .acc_q(acc_q),
    .early_i(early_i),
    .early_q(early_q),
    .late_i(late_i),
    .late_q(late_q)
  );

  // DETECTION
  logic        det_bm_en;
  logic [8:0]  det_bm_addr;
  logic [63:0] bm_rdata;
  logic        det_surv_en;
  logic        det_surv_we;
  logic [8:0]  det_surv_addr;
  logic [15:0] det_surv_wdata;

  viterbi_acs u_acs (
    .clk(det_gclk),
    .rst_n(core_rst_n),
    .det_start(det_start),
    .det_first(det_first),
    .det_init_state(det_init_state),
    .det_phi0(phi_start),
    .det_nu0(nu0),
    .det_bm_en(det_bm_en),
    .det_bm_addr(det_bm_addr),
    .bm_rdata(bm_rdata),
    .det_surv_en(det_surv_en),
    .det_surv_we(det_surv_we),
    .det_surv_addr(det_surv_addr),
    .det_surv_wdata(det_surv_wdata),
    .det_done(det_done),
    .det_best_state(det_best_state)
  );

  // TRACEBACK
  logic        tb_surv_en;
  logic [8:0]  tb_surv_addr;
  logic [15:0] surv_rdata;
  logic        tb_bm_en;
  logic        tb_bm_we;
  logic [8:0]  tb_bm_addr;
  logic [63:0] tb_bm_wdata;
  logic [63:0] tb_bm_wmask;

  traceback u_tb (
    .clk(tb_gclk),
    .rst_n(core_rst_n),
    .tb_start(tb_start),
    .tb_best_state(det_best_state),
    .tb_j0(tb_j0),
    .tb_burst_bits(tb_burst_bits),
    .tb_surv_en(tb_surv_en),
    .tb_surv_addr(tb_surv_addr),
    .surv_rdata(surv_rdata),
    .tb_bm_en(tb_bm_en),
    .tb_bm_we(tb_bm_we),
    .tb_bm_addr(tb_bm_addr),
    .tb_bm_wdata(tb_bm_wdata),
    .tb_bm_wmask(tb_bm_wmask),
    .tb_done(tb_done)
  );

  // READOUT
  logic       ro_bm_en;
  logic [8:0] ro_bm_addr;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_ready_q <= 1'b0;
    end else begin
      soft_ready_q <= soft_ready;
    end
  end

  soft_readout u_ro (
    .clk(ro_gclk),
    .rst_n(core_rst_n),
    .ro_start(ro_start),
    .ro_words(ro_words),
    .ro_sync(ro_sync),
    .ro_bm_en(ro_bm_en),
    .ro_bm_addr(ro_bm_addr),
    .bm_rdata(bm_rdata),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_last(soft_last),
    .soft_sync(soft_sync),
    .soft_ready(soft_ready_q),
    .ro_done(ro_done)
  );

  // BRANCH METRIC SRAM
  logic        bm_en;
  logic        bm_we;
  logic [8:0]  bm_addr;
  logic [63:0] bm_wdata;
  logic [63:0] bm_wmask;

  always_comb begin
    bm_en = 1'b0;
    bm_we = 1'b0;
    bm_addr = mf_bm_addr;
    bm_wdata = mf_bm_wdata;
    bm_wmask = {64{1'b1}};
    if (phase_mf) begin
      bm_en = mf_bm_en;
      bm_we = mf_bm_en;
    end else if (phase_det) begin
      bm_en = det_bm_en;
      bm_addr = det_bm_addr;
    end else if (phase_tb) begin
      bm_en = tb_bm_en;
      bm_we = tb_bm_we;
      bm_addr = tb_bm_addr;
      bm_wdata = tb_bm_wdata;
      bm_wmask = tb_bm_wmask;
    end else if (phase_ro) begin
      bm_en = ro_bm_en;
      bm_addr = ro_bm_addr;
    end
  end

  sram_1p_512x64 u_bm (
    .clk(clk),
    .en(bm_en),
    .we(bm_we),
    .addr(bm_addr),
    .wdata(bm_wdata),
    .wmask(bm_wmask),
    .rdata(bm_rdata)
  );

  // SURVIVOR SRAM
  logic        surv_en;
  logic        surv_we;
  logic [8:0]  surv_addr;

  always_comb begin
    surv_en = 1'b0;
    surv_we = 1'b0;
    surv_addr = det_surv_addr;
    if (phase_det) begin
      surv_en = det_surv_en;
      surv_we = det_surv_we;
    end else if (phase_tb) begin
      surv_en = tb_surv_en;
      surv_addr = tb_surv_addr;
    end
  end

  sram_1p_512x16 u_surv (
    .clk(clk),
    .en(surv_en),
    .we(surv_we),
    .addr(surv_addr),
    .wdata(det_surv_wdata),
    .wmask({16{1'b1}}),
    .rdata(surv_rdata)
  );

endmodule
