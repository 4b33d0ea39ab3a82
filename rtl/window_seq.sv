// Window sequencer of the demodulator partition.
module window_seq
  import demod_consts_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               win_start,
  input  logic               load_done,
  input  logic               load_early,
  input  logic               search_ready,
  input  logic [8:0]         burst_bits,
  input  logic [28:0]        sync_threshold,
  output logic [28:0]        win_threshold,
  output logic               search_start,
  output logic               unit_abort,
  input  logic               search_done,
  input  logic               sync_found,
  input  logic [7:0]         peak_h,
  input  logic [28:0]        peak_m,
  output logic               freq_start,
  input  logic               freq_done,
  input  logic               pol_inv,
  input  logic signed [16:0] freq_w,
  output logic               mf_start,
  input  logic               mf_done,
  input  logic               phase_done,
  output logic               det_start,
  output logic [8:0]         det_first,
  output logic [2:0]         det_init_state,
  input  logic               det_done,
  output logic               tb_start,
  output logic [8:0]         tb_j0,
  output logic [8:0]         tb_burst_bits,
  input  logic               tb_done,
  output logic               ro_start,
  output logic [6:0]         ro_words,
  output logic               ro_sync,
  input  logic               ro_done,
  input  logic               soft_ready,
  output logic               sel_rotate,
  output logic               phase_mf,
  output logic               phase_det,
  output logic               phase_tb,
  output logic               phase_ro,
  output logic               lane_clk_en,
  output logic               mf_clk_en,
  output logic               det_clk_en,
  output logic               tb_clk_en,
  output logic               ro_clk_en,
  output logic               idle,
  output logic               last_sync,
  output logic               last_pol_inv,
  output logic [7:0]         last_h,
  output logic [16:0]        last_freq,
  output logic [28:0]        last_peak,
  output logic               window_done
);

  localparam logic [12:0] WINDOW_BUDGET = 13'd4096;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LOAD,
    ST_SEARCH,
    ST_FREQ,
    ST_WAIT_LOAD,
    ST_MF,
    ST_DET,
    ST_TB,
    ST_RO,
    ST_NOSYNC_WAIT
  } state_t;

  state_t      state_q;
  logic        loaded_q;
  logic        aborted_q;
  logic        loaded;
  logic        aborted;
  logic        mf_done_q;
  logic        phase_done_q;
  logic [8:0]  win_burst_bits_q;
  logic        win_pol_inv_q;
  logic [7:0]  win_h_q;
  logic [16:0] win_freq_q;
  logic [28:0] win_peak_q;

  // WINDOW END AND ABORT
  // An early last beat ends the load, and the window then gives a no-sync result.
  assign loaded = loaded_q | load_done;
  assign aborted = aborted_q | load_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      aborted_q <= 1'b0;
    end else if (win_start) begin
      loaded_q <= load_done;
      aborted_q <= load_early;
    end else begin
      loaded_q <= loaded;
      aborted_q <= aborted;
    end
  end

  // PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      search_start <= 1'b0;
      unit_abort <= 1'b0;
      freq_start <= 1'b0;
      mf_start <= 1'b0;
      det_start <= 1'b0;
      tb_start <= 1'b0;
      ro_start <= 1'b0;
      ro_sync <= 1'b0;
      window_done <= 1'b0;
      mf_done_q <= 1'b0;
      phase_done_q <= 1'b0;
    end else begin
      search_start <= 1'b0;
      unit_abort <= 1'b0;
      freq_start <= 1'b0;
      mf_start <= 1'b0;
      det_start <= 1'b0;
      tb_start <= 1'b0;
      ro_start <= 1'b0;
      window_done <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (win_start) begin
            state_q <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          if (aborted) begin
            ro_start <= 1'b1;
            ro_sync <= 1'b0;
            state_q <= ST_RO;
          end else if (search_ready) begin
            search_start <= 1'b1;
            state_q <= ST_SEARCH;
          end
        end
        ST_SEARCH: begin
          if (aborted) begin
            unit_abort <= 1'b1;
            ro_start <= 1'b1;
            ro_sync <= 1'b0;
            state_q <= ST_RO;
          end else if (search_done) begin
            if (sync_found) begin
              freq_start <= 1'b1;
              state_q <= ST_FREQ;
            end else begin
              state_q <= ST_NOSYNC_WAIT;
            end
          end
        end
        ST_FREQ: begin
          if (aborted) begin
            unit_abort <= 1'b1;
            ro_start <= 1'b1;
            ro_sync <= 1'b0;
            state_q <= ST_RO;
          end else if (freq_done) begin
            state_q <= ST_WAIT_LOAD;
          end
        end
        ST_WAIT_LOAD: begin
          if (aborted) begin
            ro_start <= 1'b1;
            ro_sync <= 1'b0;
            state_q <= ST_RO;
          end else if (loaded) begin
            mf_start <= 1'b1;
            mf_done_q <= 1'b0;
            phase_done_q <= 1'b0;
            state_q <= ST_MF;
          end
        end
        ST_MF: begin
          mf_done_q <= mf_done_q | mf_done;
          phase_done_q <= phase_done_q | phase_done;
          if (mf_done_q & phase_done_q) begin
            det_start <= 1'b1;
            state_q <= ST_DET;
          end
        end
        ST_DET: begin
          if (det_done) begin
            tb_start <= 1'b1;
            state_q <= ST_TB;
          end
        end
        ST_TB: begin
          if (tb_done) begin
            ro_start <= 1'b1;
            ro_sync <= 1'b1;
            state_q <= ST_RO;
          end
        end
        ST_RO: begin
          if (ro_done) begin
            window_done <= 1'b1;
            state_q <= ST_IDLE;
          end
        end
        ST_NOSYNC_WAIT: begin
          if (loaded) begin
            ro_start <= 1'b1;
            ro_sync <= 1'b0;
            state_q <= ST_RO;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // WINDOW SETTINGS AND RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_burst_bits_q <= 9'd256;
      win_threshold <= 29'h0001_0000;
      win_pol_inv_q <= 1'b0;
      win_h_q <= 8'd0;
      win_freq_q <= 17'd0;
      win_peak_q <= 29'd0;
    end else begin
      if (state_q == ST_IDLE && win_start) begin
        win_burst_bits_q <= burst_bits;
        win_threshold <= sync_threshold;
          win_pol_inv_q <= 1'b0;
        win_h_q <= 8'd0;
        win_freq_q <= 17'd0;
        win_peak_q <= 29'd0;
      end
      if (state_q == ST_SEARCH && search_done) begin
        win_h_q <= peak_h;
        win_peak_q <= peak_m;
      end
      if (state_q == ST_FREQ && freq_done) begin
        win_pol_inv_q <= pol_inv;
        win_freq_q <= freq_w;
      end
    end
  end

  assign det_first = {3'b000, win_h_q[7:2]} + 9'd1;
  assign det_init_state = {2'b00, PRE_LEVEL[0] ^ win_pol_inv_q};
  assign tb_j0 = {3'b000, win_h_q[7:2]} + 9'd32;
  assign tb_burst_bits = win_burst_bits_q;
  assign ro_words = win_burst_bits_q[8:2];

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      last_sync <= 1'b0;
      last_pol_inv <= 1'b0;
      last_h <= 8'd0;
      last_freq <= 17'd0;
      last_peak <= 29'd0;
    end else begin
      idle <= (state_q == ST_IDLE) & ~win_start;
      if (state_q == ST_RO && ro_done) begin
        idle <= 1'b1;
        last_sync <= ro_sync;
        last_pol_inv <= ro_sync & win_pol_inv_q;
        last_h <= win_h_q;
        last_freq <= ro_sync ? win_freq_q : 17'd0;
        last_peak <= win_peak_q;
      end
    end
  end

  // DATAPATH SELECTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_rotate <= 1'b0;
    end else begin
      sel_rotate <= (state_q == ST_WAIT_LOAD) | (state_q == ST_MF);
    end
  end

  assign phase_mf = (state_q == ST_MF);
  assign phase_det = (state_q == ST_DET);
  assign phase_tb = (state_q == ST_TB);
  assign phase_ro = (state_q == ST_RO);

  // CLOCK GATE ENABLES
  // Each enable stays on for a few cycles after its phase, so the unit clears
  // its own pipeline before the clock stops. A reset starts the same hold, so
  // a unit stopped in mid-phase is clocked through the reset and cleared.
  logic [3:0] lane_hold_q;
  logic [3:0] mf_hold_q;
  logic [3:0] det_hold_q;
  logic [3:0] tb_hold_q;
  logic [3:0] ro_hold_q;
  logic       lane_active;

  assign lane_active = (state_q == ST_SEARCH) | (state_q == ST_FREQ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold_q <= 4'd15;
      mf_hold_q <= 4'd15;
      det_hold_q <= 4'd15;
      tb_hold_q <= 4'd15;
      ro_hold_q <= 4'd15;
    end else begin
      lane_hold_q <= next_hold(lane_active, lane_hold_q);
      mf_hold_q <= next_hold(phase_mf, mf_hold_q);
      det_hold_q <= next_hold(phase_det, det_hold_q);
      tb_hold_q <= next_hold(phase_tb, tb_hold_q);
      ro_hold_q <= next_hold(phase_ro, ro_hold_q);
    end
  end

  assign lane_clk_en = lane_active | (lane_hold_q != 4'd0);
  assign mf_clk_en = phase_mf | (mf_hold_q != 4'd0);
  assign det_clk_en = phase_det | (det_hold_q != 4'd0);
  assign tb_clk_en = phase_tb | (tb_hold_q != 4'd0);
  assign ro_clk_en = phase_ro | (ro_hold_q != 4'd0);

  function automatic logic [3:0] next_hold(input logic active, input logic [3:0] count);
    if (active) begin
      return 4'd15;
    end
    if (count != 4'd0) begin
      return count - 4'd1;
    end
    return 4'd0;
  endfunction

  // ASSERTIONS
  logic [12:0] window_cycles_q;
  logic        stalled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles_q <= 13'd0;
      stalled_q <= 1'b0;
    end else if (state_q == ST_IDLE) begin
      // The first beat reaches the buffer two cycles before win_start.
      window_cycles_q <= 13'd3;
      stalled_q <= 1'b0;
    end else begin
      if (window_cycles_q != 13'h1fff) begin
        window_cycles_q <= window_cycles_q + 13'd1;
      end
      if (state_q == ST_RO && !soft_ready) begin
        stalled_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(state_q == ST_RO && ro_done && !stalled_q) || window_cycles_q <= WINDOW_BUDGET);
      assert (!win_start || state_q == ST_IDLE);
    end
  end

endmodule
