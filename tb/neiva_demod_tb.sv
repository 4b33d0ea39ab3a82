`timescale 1ns/1ps

module neiva_demod_tb;

  // VECTOR FORMAT
  localparam int BEATS = 1024;
  localparam int EXPECT_WORDS = 108;
  localparam int SOFT_BITS = 416;
  localparam int MAX_WINDOWS = 160;

  // SPECIFIED VALUES
  localparam int IN_FLIGHT_MAX = 8;
  localparam int WINDOW_CYCLES_MAX = 4096;
  localparam int INTERVAL_CYCLES_MAX = 1026;
  localparam logic [31:0] TOP_ID = 32'h4E44_0100;
  localparam logic [31:0] PART_ID = 32'h5041_0000;
  localparam logic [3:0] DEFAULT_ENABLE = 4'hF;
  localparam int DEFAULT_BURST_BITS = 256;
  localparam logic [31:0] DEFAULT_THRESHOLD = 32'h0001_0000;
  localparam int BROADCAST = 7;
  localparam int RESET_CYCLES_MIN = 4;
  localparam int READY_HOLD_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 30;
  localparam int WAIT_RING_CYCLES = 40;
  localparam int STATUS_PROBE_CYCLES = 1200;

  // TOP REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PART_ENABLE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_WINDOWS = 8'h0C;
  localparam logic [7:0] REG_BURSTS = 8'h10;
  localparam logic [7:0] REG_NOSYNC = 8'h14;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h18;

  // PARTITION REGISTERS
  localparam logic [7:0] REG_BURST_BITS = 8'h04;
  localparam logic [7:0] REG_SYNC_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_PART_STATUS = 8'h0C;
  localparam logic [7:0] REG_LAST_FREQ = 8'h10;
  localparam logic [7:0] REG_LAST_PEAK = 8'h14;
  localparam logic [7:0] REG_PART_WINDOWS = 8'h18;

  // DUT PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [47:0] s_axis_tuser = '0;
  wire s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [47:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  neiva_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "";
  string case_root = "tests/cases";
  real clk_period_ns = 8.695;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 0.0;
  int unsigned seed = 1;
  int watchdog_us = 3000;
  int sweep_stride = 4;
  int errors = 0;
  logic [31:0] vector_threshold = DEFAULT_THRESHOLD;
  bit trace = 1'b0;
  int max_errors = 12;
  bit clocks_on = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // FAILURE REPORTING
  // $finish ends the run at the end of this time step, so callers return at once after it
  function automatic void finish_fail(string reason);
    errors++;
    $display("[%0t] cycle %0d: %s", $time, cycle, reason);
    $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("[%0t] cycle %0d ERROR: %s", $time, cycle, message);
  endfunction

  initial begin : error_limit
    wait (errors >= max_errors);
    $display("BENCH FAIL %s: too many errors", test_name);
    $finish;
  end

  // VECTORS
  logic [31:0] stim_mem [0:MAX_WINDOWS*BEATS-1];
  logic [47:0] desc_mem [0:MAX_WINDOWS-1];
  logic [31:0] expect_mem [0:MAX_WINDOWS*EXPECT_WORDS-1];
  string window_name [0:MAX_WINDOWS-1];
  int windows_loaded = 0;

  function automatic bit hex_line(string line);
    byte first;
    if (line.len() == 0) begin
      return 1'b0;
    end
    first = line[0];
    return (first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F");
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (hex_line(line)) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic logic [31:0] expect_word(int window, int index);
    return expect_mem[window*EXPECT_WORDS + index];
  endfunction

  function automatic bit vector_sync(int window);
    return expect_word(window, 0)[0];
  endfunction

  function automatic logic [31:0] vector_peak(int window);
    return expect_word(window, 1);
  endfunction

  function automatic logic [7:0] soft_byte(int window, int bit_index);
    logic [31:0] word;
    word = expect_word(window, 4 + bit_index / 4);
    return word[8*(bit_index%4) +: 8];
  endfunction

  task automatic load_case(input string name, output int base, output int count);
    string dir;
    int stim_lines;
    int expect_lines;
    dir = {case_root, "/", name};
    count = count_lines({dir, "/desc.hex"});
    stim_lines = count_lines({dir, "/stim.hex"});
    expect_lines = count_lines({dir, "/expect.hex"});
    base = 0;
    if (count <= 0 || stim_lines < 0 || expect_lines < 0) begin
      finish_fail($sformatf("vectors of case %s missing under %s", name, dir));
      count = 0;
      return;
    end
    if (stim_lines != count * BEATS || expect_lines != count * EXPECT_WORDS) begin
      finish_fail($sformatf("case %s: %0d descriptors, %0d stimulus lines, %0d expected lines do not agree",
                            name, count, stim_lines, expect_lines));
      count = 0;
      return;
    end
    if (windows_loaded + count > MAX_WINDOWS) begin
      finish_fail("too many windows loaded");
    end
    base = windows_loaded;
    $readmemh({dir, "/stim.hex"}, stim_mem, base * BEATS, (base + count) * BEATS - 1);
    $readmemh({dir, "/desc.hex"}, desc_mem, base, base + count - 1);
    $readmemh({dir, "/expect.hex"}, expect_mem, base * EXPECT_WORDS, (base + count) * EXPECT_WORDS - 1);
    windows_loaded += count;

    // Vector consistency
    for (int w = 0; w < count; w++) begin
      window_name[base + w] = $sformatf("%s[%0d]", name, w);
      if (expect_word(base + w, 3) != 32'(w)) begin
        finish_fail($sformatf("case %s window %0d: index field reads %0d", name, w, expect_word(base + w, 3)));
      end
      if (vector_sync(base + w) != (vector_peak(base + w) >= vector_threshold)) begin
        finish_fail($sformatf("case %s window %0d: sync flag disagrees with peak 0x%0h and threshold 0x%0h",
                              name, w, vector_peak(base + w), vector_threshold));
        return;
      end
      for (int b = 0; b < SOFT_BITS && vector_sync(base + w); b++) begin
        if (soft_byte(base + w, b) == 8'h80) begin
          finish_fail($sformatf("case %s window %0d: expected soft bit %0d is -128", name, w, b));
        end
      end
    end
    $display("loaded case %s: %0d windows", name, count);
  endtask

  // SETTINGS MODEL
  // Ring-side values; the core side follows them after a settle time.
  logic [3:0] model_enable = DEFAULT_ENABLE;
  int model_bits [0:3] = '{DEFAULT_BURST_BITS, DEFAULT_BURST_BITS, DEFAULT_BURST_BITS, DEFAULT_BURST_BITS};
  logic [31:0] model_threshold [0:3] = '{DEFAULT_THRESHOLD, DEFAULT_THRESHOLD, DEFAULT_THRESHOLD, DEFAULT_THRESHOLD};
  bit [127:0] settle_lengths = '0;
  logic [31:0] settle_threshold_min = '0;
  logic [31:0] settle_threshold_max = '0;
  logic [3:0] settle_enable = '0;
  realtime settle_until = 0;

  function automatic bit [127:0] model_lengths();
    bit [127:0] lengths;
    lengths = '0;
    for (int p = 0; p < 4; p++) begin
      if (model_enable[p]) begin
        lengths[model_bits[p] / 4] = 1'b1;
      end
    end
    return lengths;
  endfunction

  function automatic logic [31:0] model_threshold_min();
    logic [31:0] value;
    value = model_threshold[0];
    for (int p = 1; p < 4; p++) begin
      if (model_threshold[p] < value) value = model_threshold[p];
    end
    if ($realtime < settle_until && settle_threshold_min < value) value = settle_threshold_min;
    return value;
  endfunction

  function automatic logic [31:0] model_threshold_max();
    logic [31:0] value;
    value = model_threshold[0];
    for (int p = 1; p < 4; p++) begin
      if (model_threshold[p] > value) value = model_threshold[p];
    end
    if ($realtime < settle_until && settle_threshold_max > value) value = settle_threshold_max;
    return value;
  endfunction

  function automatic bit [127:0] allowed_lengths();
    bit [127:0] lengths;
    lengths = model_lengths();
    if ($realtime < settle_until) lengths |= settle_lengths;
    return lengths;
  endfunction

  function automatic logic [3:0] allowed_enable();
    logic [3:0] enable;
    enable = model_enable;
    if ($realtime < settle_until) enable |= settle_enable;
    return enable;
  endfunction

  // Call before the model changes, then settings_changed after it.
  function automatic void settings_will_change();
    settle_lengths = allowed_lengths();
    settle_threshold_min = model_threshold_min();
    settle_threshold_max = model_threshold_max();
    settle_enable = allowed_enable();
  endfunction

  function automatic void settings_changed(realtime hold);
    settle_until = $realtime + hold;
  endfunction

  function automatic void model_defaults();
    model_enable = DEFAULT_ENABLE;
    for (int p = 0; p < 4; p++) begin
      model_bits[p] = DEFAULT_BURST_BITS;
      model_threshold[p] = DEFAULT_THRESHOLD;
    end
  endfunction

  function automatic int stored_burst_bits(logic [31:0] value);
    int bits;
    bits = int'(value[8:0]) & ~3;
    if (bits > SOFT_BITS) bits = SOFT_BITS;
    if (bits == 0) bits = 4;
    return bits;
  endfunction

  function automatic bit [127:0] lengths_text_mask(bit [127:0] lengths);
    return lengths;
  endfunction

  function automatic string lengths_text(bit [127:0] lengths);
    string text;
    text = "";
    for (int words = 1; words <= SOFT_BITS / 4; words++) begin
      if (lengths[words]) text = {text, $sformatf(" %0d", words * 4)};
    end
    return text;
  endfunction

  // SCOREBOARD
  typedef struct {
    int window;
    int serial;
    logic [47:0] descriptor;
    bit [127:0] lengths;
    longint start_cycle;
  } burst_t;

  burst_t burst_queue [$];
  burst_t burst_now;
  bit burst_active = 1'b0;
  int burst_beat = 0;
  int burst_mismatches = 0;
  string burst_first_mismatch = "";

  int count_windows = 0;
  int count_bursts = 0;
  int count_nosync = 0;
  int count_frame_errors = 0;
  int count_started_since_mark = 0;
  int bursts_by_words [0:127];
  longint first_tlast_cycle = -1;
  longint last_tlast_cycle = -1;
  longint window_cycles_max = 0;
  int timed_bursts = 0;
  int send_sequence = 0;
  longint last_start_cycle = -1;
  longint first_start_cycle = -1;

  function automatic void clear_length_counts();
    for (int words = 0; words < 128; words++) bursts_by_words[words] = 0;
  endfunction

  function automatic void clear_scoreboard();
    burst_queue.delete();
    burst_active = 1'b0;
    burst_beat = 0;
    count_windows = 0;
    count_bursts = 0;
    count_nosync = 0;
    count_frame_errors = 0;
    clear_length_counts();
  endfunction

  // STREAM INPUT
  typedef struct {
    int window;
    int tlast_beat;
    int beats;
    bit user_noise;
    int pause_beat;
    int pause_cycles;
  } send_t;

  send_t send_queue [$];
  bit driver_busy = 1'b0;
  bit driver_abort = 1'b0;
  int input_gap_percent = 0;
  bit user_noise = 1'b0;

  function automatic send_t good_window(int window);
    send_t command;
    command.window = window;
    command.tlast_beat = BEATS - 1;
    command.beats = BEATS;
    command.user_noise = user_noise;
    command.pause_beat = -1;
    command.pause_cycles = 0;
    return command;
  endfunction

  function automatic send_t early_window(int window, int tlast_beat);
    send_t command;
    command = good_window(window);
    command.tlast_beat = tlast_beat;
    command.beats = tlast_beat + 1;
    return command;
  endfunction

  // The input pauses before one beat of the window, or before its first beat to leave the partitions time
  function automatic send_t paused_early_window(int window, int tlast_beat, int pause_beat, int pause_cycles);
    send_t command;
    command = early_window(window, tlast_beat);
    command.pause_beat = pause_beat;
    command.pause_cycles = pause_cycles;
    return command;
  endfunction

  function automatic send_t late_window(int window, int extra_beats);
    send_t command;
    command = good_window(window);
    command.tlast_beat = -1;
    command.beats = BEATS + extra_beats;
    return command;
  endfunction

  // The first window after rst_n goes to the first enabled partition from u_part0, which was reloaded from the
  // ring side before s_axis_tready rose, so only that partition's length is allowed
  bit core_first_window = 1'b0;

  function automatic bit [127:0] first_window_lengths();
    bit [127:0] lengths;
    int part;
    part = 0;
    while (part < 3 && !model_enable[part]) part++;
    lengths = '0;
    lengths[model_bits[part] / 4] = 1'b1;
    if ($realtime < settle_until) lengths |= settle_lengths;
    return lengths;
  endfunction

  function automatic void window_started(send_t command, logic [47:0] descriptor);
    burst_t entry;
    bit good;
    bit sync;
    bit first;
    logic [31:0] peak;
    first = core_first_window;
    core_first_window = 1'b0;
    good = (command.beats == BEATS) && (command.tlast_beat == BEATS - 1);
    if (trace) $display("[%0t] cycle %0d: window %s started, %0d beats", $time, cycle, window_name[command.window],
                        command.beats);
    count_windows++;
    count_started_since_mark++;
    if (first_start_cycle < 0) first_start_cycle = cycle;
    last_start_cycle = cycle;
    if (!good) begin
      count_frame_errors++;
      return;
    end
    peak = vector_peak(command.window);
    if (peak >= model_threshold_max()) begin
      sync = 1'b1;
    end else if (peak < model_threshold_min()) begin
      sync = 1'b0;
    end else begin
      error($sformatf("bench setup: window %s started while the threshold is ambiguous", window_name[command.window]));
      sync = 1'b0;
    end
    if (sync && !vector_sync(command.window)) begin
      error($sformatf("bench setup: window %s syncs only below the default threshold", window_name[command.window]));
    end
    if (!sync) begin
      count_nosync++;
      return;
    end
    entry.window = command.window;
    entry.serial = send_sequence;
    entry.descriptor = descriptor;
    entry.lengths = first ? first_window_lengths() : allowed_lengths();
    entry.start_cycle = cycle;
    burst_queue.push_back(entry);
  endfunction

  // The driver is a clocked block, not a task: Verilator can commit a task's nonblocking writes before the
  // design samples the same edge.
  send_t drive_command;
  bit drive_active = 1'b0;
  int drive_beat = 0;
  int drive_pause = 0;
  logic [47:0] drive_descriptor = '0;

  always @(posedge clk) begin
    logic [31:0] noise_low;
    logic [31:0] noise_high;
    bit accepted;
    accepted = rst_n && s_axis_tvalid && s_axis_tready && drive_active && !driver_abort;
    if (driver_abort) begin
      driver_abort = 1'b0;
      if (drive_active) send_sequence++;
      drive_active = 1'b0;
      drive_beat = 0;
    end
    if (accepted) begin
      if (drive_beat == 0) window_started(drive_command, drive_descriptor);
      drive_beat++;
      if (drive_beat == drive_command.beats) begin
        void'(send_queue.pop_front());
        send_sequence++;
        drive_active = 1'b0;
        drive_beat = 0;
      end
    end
    if (!drive_active && send_queue.size() > 0) begin
      drive_command = send_queue[0];
      drive_active = 1'b1;
      drive_beat = 0;
      drive_pause = drive_command.pause_cycles;
      drive_descriptor = desc_mem[drive_command.window] ^ {16'(send_sequence), 32'h0};
    end
    driver_busy = drive_active;
    if (!drive_active) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end else if ((accepted || !s_axis_tvalid) && drive_beat == drive_command.pause_beat && drive_pause > 0) begin
      s_axis_tvalid <= 1'b0;
      drive_pause--;
    end else if ((accepted || !s_axis_tvalid) && input_gap_percent > 0 && rand_range(0, 99) < input_gap_percent) begin
      s_axis_tvalid <= 1'b0;
    end else if (accepted || !s_axis_tvalid || !rst_n) begin
      noise_low = rand32();
      noise_high = rand32();
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= (drive_beat < BEATS) ? stim_mem[drive_command.window * BEATS + drive_beat] : rand32();
      s_axis_tlast <= (drive_beat == drive_command.tlast_beat)
                      || (drive_beat == drive_command.beats - 1 && drive_command.beats > BEATS);
      s_axis_tuser <= (drive_beat == 0 || !drive_command.user_noise) ? drive_descriptor : {noise_high[15:0], noise_low};
    end
  end

  // INPUT CHECKS
  int input_beat = 0;
  bit input_discard = 1'b0;
  bit first_start_blocked = 1'b0;
  longint core_release_cycle = -100;
  longint ring_reset_start_cycle = -1;
  bit ring_reset_low = 1'b0;
  bit x_armed = 1'b0;
  // Outputs are judged from the second clock edge under reset: before the first one, a register that starts
  // with reset already low has seen no reset event and holds its start value.
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    reset_acted <= !rst_n;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (x_armed && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))) begin
      error("s_axis_tready or m_axis_tvalid is unknown after reset");
    end
    if (!rst_n) begin
      input_beat = 0;
      input_discard = 1'b0;
      if (reset_acted && s_axis_tready) error("s_axis_tready high while rst_n is asserted");
    end else begin
      if (s_axis_tready && cycle < core_release_cycle + READY_HOLD_CYCLES) begin
        error($sformatf("s_axis_tready high %0d cycles after rst_n release, before the settings reload",
                        cycle - core_release_cycle));
      end
      if ((input_beat > 0 || input_discard) && s_axis_tvalid && !s_axis_tready) begin
        error($sformatf("s_axis_tready low inside a window (beat %0d)", input_beat));
      end
      if (input_beat == 0 && !input_discard && s_axis_tvalid && s_axis_tready && first_start_blocked) begin
        error("a window started while the ring settings were in reset");
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (input_discard) begin
          if (s_axis_tlast) input_discard = 1'b0;
        end else if (s_axis_tlast) begin
          input_beat = 0;
        end else if (input_beat == BEATS - 1) begin
          input_beat = 0;
          input_discard = 1'b1;
        end else begin
          input_beat++;
        end
      end
    end
  end

  // STREAM OUTPUT
  int output_ready_percent = 100;
  bit output_stall = 1'b0;
  bit output_hold_valid = 1'b0;
  logic [15:0] output_hold_data = '0;
  logic [47:0] output_hold_user = '0;
  logic output_hold_last = 1'b0;

  always @(posedge clk) begin
    m_axis_tready <= !output_stall && (output_ready_percent >= 100 || rand_range(0, 99) < output_ready_percent);
  end

  function automatic int max_words(bit [127:0] lengths);
    int words;
    words = 0;
    for (int w = 1; w <= SOFT_BITS / 4; w++) begin
      if (lengths[w]) words = w;
    end
    return words;
  endfunction

  function automatic void output_beat();
    logic [7:0] got;
    logic [7:0] want;
    int bit_index;
    int words;
    if (!burst_active) begin
      if (burst_queue.size() == 0) begin
        error($sformatf("m_axis beat with no burst expected (tuser 0x%012h)", m_axis_tuser));
        return;
      end
      burst_now = burst_queue.pop_front();
      burst_active = 1'b1;
      burst_beat = 0;
      burst_mismatches = 0;
    end
    if (m_axis_tuser !== burst_now.descriptor) begin
      error($sformatf("burst of window %s (serial %0d) beat %0d: tuser 0x%012h, expected 0x%012h",
                      window_name[burst_now.window], burst_now.serial, burst_beat, m_axis_tuser, burst_now.descriptor));
    end
    for (int half = 0; half < 2; half++) begin
      bit_index = 2 * burst_beat + half;
      got = m_axis_tdata[8*half +: 8];
      if (got === 8'h80) begin
        error($sformatf("burst of window %s: soft bit %0d is -128", window_name[burst_now.window], bit_index));
      end
      if (bit_index >= SOFT_BITS) begin
        error($sformatf("burst of window %s longer than %0d bits", window_name[burst_now.window], SOFT_BITS));
      end else begin
        want = soft_byte(burst_now.window, bit_index);
        if (got !== want) begin
          if (burst_mismatches == 0) begin
            burst_first_mismatch = $sformatf("soft bit %0d is 0x%02h, expected 0x%02h", bit_index, got, want);
          end
          burst_mismatches++;
        end
      end
    end
    words = (burst_beat + 1) / 2;
    if (burst_mismatches > 0 && (m_axis_tlast || burst_beat + 1 >= 2 * max_words(burst_now.lengths))) begin
      error($sformatf("burst of window %s (serial %0d): %0d of %0d soft bits differ, first: %s",
                      window_name[burst_now.window], burst_now.serial, burst_mismatches, 2 * (burst_beat + 1),
                      burst_first_mismatch));
    end
    if (m_axis_tlast) begin
      if ((burst_beat % 2) == 0 || !burst_now.lengths[words]) begin
        error($sformatf("burst of window %s: TLAST after %0d bits, allowed:%s", window_name[burst_now.window],
                        2 * (burst_beat + 1), lengths_text(burst_now.lengths)));
      end
      count_bursts++;
      bursts_by_words[words]++;
      timed_bursts++;
      if (first_tlast_cycle < 0) first_tlast_cycle = cycle;
      last_tlast_cycle = cycle;
      if (cycle - burst_now.start_cycle > window_cycles_max) window_cycles_max = cycle - burst_now.start_cycle;
      burst_active = 1'b0;
    end else if (burst_beat + 1 >= 2 * max_words(burst_now.lengths)) begin
      error($sformatf("burst of window %s: no TLAST after %0d bits, allowed:%s", window_name[burst_now.window],
                      2 * (burst_beat + 1), lengths_text(burst_now.lengths)));
      burst_active = 1'b0;
    end
    burst_beat++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_acted && m_axis_tvalid) error("m_axis_tvalid high while rst_n is asserted");
      output_hold_valid = 1'b0;
    end else begin
      if (output_hold_valid) begin
        if (!m_axis_tvalid) begin
          error("m_axis_tvalid withdrawn before the beat was taken");
        end else if (m_axis_tdata !== output_hold_data || m_axis_tuser !== output_hold_user
                     || m_axis_tlast !== output_hold_last) begin
          error($sformatf("m_axis beat changed while stalled: data 0x%04h/0x%04h last %0b/%0b", output_hold_data,
                          m_axis_tdata, output_hold_last, m_axis_tlast));
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        output_beat();
      end
      output_hold_valid = m_axis_tvalid && !m_axis_tready;
      output_hold_data = m_axis_tdata;
      output_hold_user = m_axis_tuser;
      output_hold_last = m_axis_tlast;
    end
  end

  // CORE RESET
  longint core_reset_at = -1;
  int core_reset_length = 0;
  longint core_assert_cycle = 0;
  int core_resets_done = 0;
  int core_asserts_done = 0;

  always @(negedge clk) begin
    if (rst_n && core_reset_at >= 0 && cycle >= core_reset_at) begin
      rst_n <= 1'b0;
      core_assert_cycle = cycle;
      core_reset_at = -1;
      core_asserts_done++;
      clear_scoreboard();
      send_queue.delete();
      driver_abort = 1'b1;
    end else if (!rst_n && cycle >= core_assert_cycle + core_reset_length && core_reset_length > 0) begin
      rst_n <= 1'b1;
      core_reset_length = 0;
      core_release_cycle = cycle;
      core_first_window = 1'b1;
      core_resets_done++;
    end
  end

  // REGISTER RING
  localparam int HISTORY = 64;

  typedef struct {
    int node;
    logic [7:0] address;
    logic [31:0] data;
  } reply_t;

  typedef struct {
    logic [7:0] data;
    logic frame;
  } ring_byte_t;

  ring_byte_t ring_tx_queue [$];
  reply_t reply_queue [$];
  longint ring_tx_pushed = 0;
  longint ring_tx_sent = 0;
  longint ring_tx_last = 0;
  longint ring_tx_from = 0;
  longint ring_reset_at = -1;
  int ring_reset_length = 0;
  longint ring_assert_cycle = 0;
  longint ring_release_cycle = -100;
  int ring_resets_done = 0;
  bit ring_checks_on = 1'b0;
  int ring_checked_bytes = 0;

  logic [7:0] history_data [0:HISTORY-1];
  logic history_frame [0:HISTORY-1];
  int history_position [0:HISTORY-1];
  logic [7:0] history_header [0:HISTORY-1];
  logic [7:0] history_address [0:HISTORY-1];
  logic [7:0] out_data [0:HISTORY-1];
  logic out_frame [0:HISTORY-1];
  bit reset_low [0:HISTORY-1];
  int parse_position = 0;
  logic [7:0] parse_header = '0;
  logic [7:0] parse_address = '0;
  logic [31:0] reply_data = '0;
  bit reply_valid = 1'b0;

  function automatic int slot(longint index);
    return int'(index % HISTORY);
  endfunction

  function automatic bit ring_window_clean(longint last);
    for (longint index = last - 10; index <= last; index++) begin
      if (index < 0 || reset_low[slot(index)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge ring_clk) begin
    longint n;
    longint entry;
    bit reader;
    reply_t reply;
    ring_cycle = ring_cycle + 1;
    n = ring_cycle;

    // Record the level of ring_rst_n and the byte sampled at the last rising edge
    reset_low[slot(n)] = !ring_rst_n;
    history_data[slot(n - 1)] = ring_in_data;
    history_frame[slot(n - 1)] = ring_in_frame;
    if (!ring_rst_n || !ring_in_frame) begin
      parse_position = 0;
      history_position[slot(n - 1)] = -1;
    end else begin
      history_position[slot(n - 1)] = parse_position;
      if (parse_position == 0) parse_header = ring_in_data;
      if (parse_position == 1) parse_address = ring_in_data;
      parse_position = (parse_position == 5) ? 0 : parse_position + 1;
    end
    history_header[slot(n - 1)] = parse_header;
    history_address[slot(n - 1)] = parse_address;
    out_data[slot(n)] = ring_out_data;
    out_frame[slot(n)] = ring_out_frame;
    if (x_armed && $isunknown(ring_out_frame)) error("ring_out_frame is unknown after reset");

    // Compare the output six cycles after the input, two cycles late to see resets
    entry = n - 8;
    if (ring_checks_on && ring_window_clean(n)) begin
      ring_checked_bytes++;
      reader = history_frame[slot(entry)] && history_position[slot(entry)] >= 2 && !history_header[slot(entry)][7]
               && history_header[slot(entry)][2:0] <= 3'd4;
      if (out_frame[slot(entry + 6)] !== history_frame[slot(entry)]) begin
        error($sformatf("ring_out_frame %0b, expected %0b (ring latency 6)", out_frame[slot(entry + 6)],
                        history_frame[slot(entry)]));
      end else if (reader) begin
        reply_data[8*(history_position[slot(entry)] - 2) +: 8] = out_data[slot(entry + 6)];
        if (history_position[slot(entry)] == 2) reply_valid = 1'b1;
        if (history_position[slot(entry)] == 5 && reply_valid) begin
          reply.node = int'(history_header[slot(entry)][2:0]);
          reply.address = history_address[slot(entry)];
          reply.data = reply_data;
          reply_queue.push_back(reply);
          reply_valid = 1'b0;
        end
      end else if (out_data[slot(entry + 6)] !== history_data[slot(entry)]) begin
        error($sformatf("ring_out_data 0x%02h, expected 0x%02h passed through (frame %0b, byte %0d)",
                        out_data[slot(entry + 6)], history_data[slot(entry)], history_frame[slot(entry)],
                        history_position[slot(entry)]));
      end
    end else begin
      reply_valid = 1'b0;
    end

    // Ring reset
    if (ring_rst_n && ring_reset_at >= 0 && n >= ring_reset_at) begin
      ring_rst_n <= 1'b0;
      ring_assert_cycle = n;
      ring_reset_at = -1;
      ring_reset_start_cycle = cycle;
      ring_tx_from = 64'h7FFF_FFFF_FFFF_FFFF;
      ring_tx_queue.delete();
      ring_tx_sent = ring_tx_pushed;
      ring_reset_low = 1'b1;
      settings_will_change();
      model_defaults();
      settings_changed(12 * clk_period_ns);
      foreach (burst_queue[i]) begin
        if (burst_queue[i].start_cycle >= cycle - 8) burst_queue[i].lengths |= model_lengths();
      end
    end else if (!ring_rst_n && n >= ring_assert_cycle + ring_reset_length && ring_reset_length > 0) begin
      ring_rst_n <= 1'b1;
      ring_reset_length = 0;
      ring_release_cycle = n;
      ring_tx_from = n + 3;
      ring_reset_low = 1'b0;
      ring_resets_done++;
    end

    // Drive the next byte
    if (ring_tx_queue.size() > 0 && n >= ring_tx_from && !(ring_rst_n && ring_reset_at >= 0 && n >= ring_reset_at)) begin
      ring_in_data <= ring_tx_queue[0].data;
      ring_in_frame <= ring_tx_queue[0].frame;
      void'(ring_tx_queue.pop_front());
      ring_tx_sent++;
      ring_tx_last = n;
    end else begin
      ring_in_data <= 8'(rand32());
      ring_in_frame <= 1'b0;
    end
  end

  // While ring_rst_n is low the core must not start a window (after a short synchronizer delay)
  always @(posedge clk) begin
    first_start_blocked <= ring_reset_low && (cycle > ring_reset_start_cycle + 12);
  end

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [7:0] header(bit write, int node);
    return {write, 4'b0000, 3'(node)};
  endfunction

  function automatic void push_frame(bit write, int node, logic [7:0] address, logic [31:0] data, int length);
    logic [7:0] bytes [0:5];
    bytes[0] = header(write, node);
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int i = 0; i < length; i++) begin
      ring_tx_queue.push_back('{bytes[i], 1'b1});
      ring_tx_pushed++;
    end
  endfunction

  function automatic void push_idle();
    ring_tx_queue.push_back('{8'(rand32()), 1'b0});
    ring_tx_pushed++;
  endfunction

  task automatic wait_ring_sent();
    longint target;
    target = ring_tx_pushed;
    while (ring_tx_sent < target) @(negedge ring_clk);
  endtask

  function automatic void model_write(int node, logic [7:0] address, logic [31:0] data);
    settings_will_change();
    if (node == 0 || node == BROADCAST) begin
      if (address == REG_PART_ENABLE && node == 0) model_enable = data[3:0];
    end
    for (int p = 0; p < 4; p++) begin
      if (node == p + 1 || node == BROADCAST) begin
        if (address == REG_BURST_BITS) model_bits[p] = stored_burst_bits(data);
        if (address == REG_SYNC_THRESHOLD) model_threshold[p] = data & 32'h1FFF_FFFF;
      end
    end
    settings_changed(SETTLE_RING_CYCLES * ring_period_ns);
  endfunction

  // Ring accesses run one at a time in one process, which keeps the callers small
  typedef struct {
    bit write;
    int node;
    logic [7:0] address;
    logic [31:0] data;
  } ring_access_t;

  ring_access_t ring_accesses [$];
  longint ring_accesses_issued = 0;
  longint ring_accesses_done = 0;
  logic [31:0] ring_access_result = '0;

  initial begin : ring_server
    ring_access_t access;
    reply_t reply;
    int waited;
    forever begin
      if (ring_accesses.size() == 0) begin
        @(negedge ring_clk);
      end else begin
        access = ring_accesses.pop_front();
        push_frame(access.write, access.node, access.address, access.write ? access.data : rand32(), 6);
        wait_ring_sent();
        if (access.write) begin
          model_write(access.node, access.address, access.data);
        end else begin
          waited = 0;
          while (reply_queue.size() == 0 && waited < 40) begin
            @(negedge ring_clk);
            waited++;
          end
          if (reply_queue.size() == 0) begin
            error($sformatf("no ring reply to a read of node %0d address 0x%02h", access.node, access.address));
            ring_access_result = '0;
          end else begin
            reply = reply_queue.pop_front();
            if (reply.node != access.node || reply.address != access.address) begin
              error($sformatf("ring reply for node %0d address 0x%02h, expected node %0d address 0x%02h", reply.node,
                              reply.address, access.node, access.address));
            end
            ring_access_result = reply.data;
          end
        end
        ring_accesses_done++;
      end
    end
  end

  task automatic ring_access(bit write, int node, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    ring_access_t access;
    longint target;
    access.write = write;
    access.node = node;
    access.address = address;
    access.data = data;
    ring_accesses.push_back(access);
    ring_accesses_issued++;
    target = ring_accesses_issued;
    while (ring_accesses_done < target) @(negedge ring_clk);
    result = ring_access_result;
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, node, address, data, unused);
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, node, address, '0, data);
  endtask

  task automatic expect_register(int node, logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] got;
    ring_read(node, address, got);
    if (got !== want) begin
      error($sformatf("%s: node %0d register 0x%02h reads 0x%08h, expected 0x%08h", what, node, address, got, want));
    end
  endtask

  // Every setting and identifier against the ring-side model
  task automatic check_settings(string what);
    int node;
    logic [7:0] address;
    logic [31:0] want;
    for (int item = 0; item < 14; item++) begin
      node = (item < 2) ? 0 : (item - 2) / 3 + 1;
      case ((item < 2) ? item + 3 : (item - 2) % 3)
        0: address = REG_ID;
        1: address = REG_BURST_BITS;
        2: address = REG_SYNC_THRESHOLD;
        3: address = REG_ID;
        default: address = REG_PART_ENABLE;
      endcase
      case ((item < 2) ? item + 3 : (item - 2) % 3)
        0: want = PART_ID + 32'(node - 1);
        1: want = 32'(model_bits[node - 1]);
        2: want = model_threshold[node - 1];
        3: want = TOP_ID;
        default: want = 32'(model_enable);
      endcase
      expect_register(node, address, want, what);
    end
  endtask

  task automatic read_part_windows(output int windows [0:3]);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      ring_read(p + 1, REG_PART_WINDOWS, value);
      windows[p] = int'(value);
    end
  endtask

  // RESET CONTROL
  task automatic core_reset(int length);
    int done;
    done = core_resets_done;
    core_reset_length = length;
    core_reset_at = cycle;
    while (core_resets_done == done) @(posedge clk);
  endtask

  task automatic ring_reset(int length);
    int done;
    done = ring_resets_done;
    ring_reset_length = length;
    ring_reset_at = ring_cycle + 1;
    while (ring_resets_done == done) @(negedge ring_clk);
    reply_queue.delete();
  endtask

  task automatic wait_core_assert(int done);
    while (core_asserts_done == done) @(posedge clk);
  endtask

  task automatic wait_core_reset_done(int done);
    while (core_resets_done == done) @(posedge clk);
  endtask

  task automatic wait_ring_reset_done(int done);
    while (ring_resets_done == done) @(negedge ring_clk);
    reply_queue.delete();
  endtask

  // DRAIN AND COUNTERS
  task automatic wait_input_done(int timeout);
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || driver_busy) && cycle - start < timeout) @(posedge clk);
    if (send_queue.size() > 0 || driver_busy) begin
      finish_fail($sformatf("input stalled: %0d windows not sent after %0d cycles (s_axis_tready %0b)",
                            send_queue.size(), timeout, s_axis_tready));
    end
  endtask

  task automatic drain();
    longint start;
    logic [31:0] status;
    wait_input_done(80000);
    start = cycle;
    while ((burst_queue.size() > 0 || burst_active) && cycle - start < 20000) @(posedge clk);
    if (burst_queue.size() > 0 || burst_active) begin
      finish_fail($sformatf("%0d bursts missing (next: window %s, %0d beats of the current one seen)",
                            burst_queue.size() + burst_active, window_name[burst_active ? burst_now.window
                            : burst_queue[0].window], burst_active ? burst_beat : 0));
    end
    start = cycle;
    forever begin
      ring_read(0, REG_STATUS, status);
      if (status[12:9] > 4'd8) error($sformatf("STATUS reports %0d windows in flight", status[12:9]));
      if (status[12:9] == 4'd0 && status[3:0] == 4'hF) break;
      if (cycle - start > 12000) begin
        finish_fail($sformatf("not idle after the last burst: STATUS 0x%08h", status));
      end
    end
    wait_ring_cycles(40);
    expect_register(0, REG_STATUS, 32'h0000_01FF, "STATUS when idle");
  endtask

  task automatic check_counters(string what);
    int counts [0:3];
    counts = '{count_windows, count_bursts, count_nosync, count_frame_errors};
    for (int item = 0; item < 4; item++) begin
      expect_register(0, REG_WINDOWS + 8'(4 * item), 32'(counts[item]), {what, ": counter"});
    end
    $display("counters after %s: windows %0d bursts %0d nosync %0d frame errors %0d", what, count_windows,
             count_bursts, count_nosync, count_frame_errors);
  endtask

  // Partition registers of a window that synced, or of one that did not
  task automatic check_part_result(int part, int window);
    logic [31:0] status;
    logic [31:0] frequency;
    logic [31:0] peak;
    logic [31:0] flags;
    flags = expect_word(window, 0);
    ring_read(part + 1, REG_PART_STATUS, status);
    ring_read(part + 1, REG_LAST_FREQ, frequency);
    ring_read(part + 1, REG_LAST_PEAK, peak);
    if (status[1] !== flags[0] || peak !== vector_peak(window) || status[15:8] !== flags[15:8]
        || (flags[0] && (status[2] !== flags[2] || frequency !== expect_word(window, 2)))) begin
      error($sformatf("partition %0d after window %s: STATUS 0x%08h LAST_FREQ 0x%08h LAST_PEAK 0x%08h, expected sync %0b h %0d polarity %0b frequency 0x%08h peak 0x%08h",
                      part, window_name[window], status, frequency, peak, flags[0], flags[15:8], flags[2],
                      expect_word(window, 2), vector_peak(window)));
    end
  endtask

  // The last windows of a group went to distinct partitions, in some order
  task automatic check_part_results_group(int first, int count);
    logic [31:0] status [0:3];
    logic [31:0] frequency [0:3];
    logic [31:0] peak [0:3];
    bit used [0:3];
    bit found;
    logic [31:0] flags;
    for (int p = 0; p < 4; p++) begin
      ring_read(p + 1, REG_PART_STATUS, status[p]);
      ring_read(p + 1, REG_LAST_FREQ, frequency[p]);
      ring_read(p + 1, REG_LAST_PEAK, peak[p]);
      used[p] = 1'b0;
    end
    for (int w = first; w < first + count; w++) begin
      flags = expect_word(w, 0);
      found = 1'b0;
      for (int p = 0; p < 4 && !found; p++) begin
        if (!used[p] && status[p][1] === flags[0] && peak[p] === vector_peak(w) && status[p][15:8] === flags[15:8]
            && (!flags[0] || (status[p][2] === flags[2]
                              && frequency[p] === expect_word(w, 2)))) begin
          used[p] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        error($sformatf("no partition reports window %s: sync %0b h %0d polarity %0b frequency 0x%08h peak 0x%08h",
                        window_name[w], flags[0], flags[15:8], flags[2], expect_word(w, 2), vector_peak(w)));
        for (int p = 0; p < 4; p++) begin
          $display("  partition %0d: STATUS 0x%08h LAST_FREQ 0x%08h LAST_PEAK 0x%08h", p, status[p], frequency[p], peak[p]);
        end
      end
    end
  endtask

  task automatic send(send_t command);
    send_queue.push_back(command);
  endtask

  task automatic send_range(int first, int count);
    for (int w = first; w < first + count; w++) send(good_window(w));
  endtask

  // Settings with a distinct burst length per partition, so a burst shows its partition
  int distinct_bits [0:3] = '{64, 100, 200, 416};

  task automatic write_distinct_settings();
    int order [0:3];
    int pick;
    int swap;
    for (int p = 0; p < 4; p++) order[p] = distinct_bits[p];
    for (int p = 3; p > 0; p--) begin
      pick = rand_range(0, p);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    for (int p = 0; p < 4; p++) begin
      ring_write(p + 1, REG_BURST_BITS, 32'(order[p]));
      ring_write(p + 1, REG_SYNC_THRESHOLD, DEFAULT_THRESHOLD - 32'h100 * 32'(p + 1));
    end
  endtask

  // Bursts by length against each partition's own window count
  task automatic check_distribution(int previous [0:3], string what);
    int after [0:3];
    int windows;
    read_part_windows(after);
    for (int p = 0; p < 4; p++) begin
      windows = 0;
      for (int q = 0; q < 4; q++) begin
        if (model_bits[q] == model_bits[p]) windows += after[q] - previous[q];
      end
      if (windows != bursts_by_words[model_bits[p] / 4]) begin
        error($sformatf("%s: partitions with %0d-bit bursts counted %0d windows, %0d such bursts left", what,
                        model_bits[p], windows, bursts_by_words[model_bits[p] / 4]));
      end
      if (!model_enable[p] && after[p] != previous[p]) begin
        error($sformatf("%s: disabled partition %0d took %0d windows", what, p, after[p] - previous[p]));
      end
    end
  endtask

  // POWER-ON
  task automatic power_on();
    wait (core_resets_done > 0 && ring_resets_done > 0);
    wait_ring_cycles(4);
    ring_checks_on = 1'b1;
    check_settings("defaults after power-on");
    if (vector_threshold != DEFAULT_THRESHOLD) begin
      ring_write(BROADCAST, REG_SYNC_THRESHOLD, vector_threshold);
      wait_ring_cycles(WAIT_RING_CYCLES);
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int base;
    int count;
    int windows [0:3];
    longint interval;
    load_case("workload", base, count);
    power_on();
    for (int w = 0; w < count; w++) begin
      if (!vector_sync(base + w)) finish_fail($sformatf("workload window %0d does not sync in the vectors", w));
    end
    send_range(base, count);
    drain();
    if (timed_bursts != count) error($sformatf("%0d bursts timed, expected %0d", timed_bursts, count));
    // Window starts are throttled by free partitions, so their spacing is the block rate. Burst ends are not used
    // because each burst's latency depends on where its preamble lies.
    interval = (last_start_cycle - first_start_cycle + longint'(count - 2)) / longint'(count - 1);
    $display("FIGURE window_cycles %0d", window_cycles_max);
    $display("FIGURE window_interval_cycles %0d", interval);
    if (window_cycles_max > WINDOW_CYCLES_MAX) begin
      error($sformatf("window_cycles %0d over %0d", window_cycles_max, WINDOW_CYCLES_MAX));
    end
    if (interval > INTERVAL_CYCLES_MAX) begin
      error($sformatf("window_interval_cycles %0d over %0d (%0d bursts/s)", interval, INTERVAL_CYCLES_MAX,
                      115000000 / interval));
    end
    check_counters("workload");
    read_part_windows(windows);
    for (int p = 0; p < 4; p++) begin
      if (windows[p] != count / 4) begin
        error($sformatf("partition %0d took %0d of %0d back-to-back windows, round robin gives %0d", p, windows[p],
                        count, count / 4));
      end
    end
    check_part_results_group(base + count - 4, 4);
  endtask

  // DOPPLER
  task automatic run_doppler();
    int base;
    int count;
    load_case("doppler", base, count);
    power_on();
    input_gap_percent = 3;
    output_ready_percent = 70;
    user_noise = 1'b1;
    for (int w = 0; w < count; w++) begin
      if (!vector_sync(base + w)) error($sformatf("doppler window %0d does not sync in the vectors", w));
    end
    for (int first = 0; first < count; first += 4) begin
      send_range(base + first, (count - first < 4) ? count - first : 4);
      drain();
      check_part_results_group(base + first, (count - first < 4) ? count - first : 4);
    end
    check_counters("doppler");
    if (count_bursts != count) error($sformatf("%0d of %0d doppler windows gave a burst", count_bursts, count));
  endtask

  // SEARCH SPAN
  task automatic run_span();
    int base;
    int count;
    int part;
    int started;
    int windows [0:3];
    logic [31:0] value;
    load_case("span", base, count);
    power_on();
    part = rand_range(0, 3);
    ring_write(0, REG_PART_ENABLE, 32'(1 << part));
    wait_ring_cycles(WAIT_RING_CYCLES);
    core_reset(RESET_CYCLES_MIN);
    for (int w = 0; w < count; w++) begin
      started = count_windows;
      send(good_window(base + w));

      // The registers keep the last result while the next window is searched
      if (w > 0) begin
        while (count_windows == started) @(posedge clk);
        wait_cycles(STATUS_PROBE_CYCLES);
        check_part_result(part, base + w - 1);
      end
      drain();
      check_part_result(part, base + w);
      ring_read(part + 1, REG_PART_WINDOWS, value);
      if (value != 32'(w + 1)) error($sformatf("partition %0d WINDOWS reads %0d, expected %0d", part, value, w + 1));
    end
    check_counters("span");
    read_part_windows(windows);
    for (int p = 0; p < 4; p++) begin
      if (p != part && windows[p] != 0) error($sformatf("disabled partition %0d took %0d windows", p, windows[p]));
    end
    if (count_bursts == 0) error("no span window gave a burst");
  endtask

  // NO-SYNC WINDOWS AND FRAMING ERRORS
  // Aborts by beat fall in the load and the search. Paused ones are spaced 10 cycles apart across the end of the
  // search, the frequency estimate and the wait for the load, 40 cycles apart at each partition, which is less
  // than the 60 cycles of the frequency estimate. Every abort starts after the input has been idle long enough
  // for the next partition in turn to be free, so the four aborts of a group reach four partitions.
  localparam int ABORT_BEATS = 10;
  localparam int ABORT_PAUSES = 42;
  localparam int ABORT_IDLE_CYCLES = 1100;
  localparam int ABORT_PAUSE_BEAT = 200;
  localparam int ABORT_FIRST_CYCLE = 1900;
  localparam int ABORT_STEP_CYCLES = 10;
  int abort_beats [0:ABORT_BEATS-1] = '{1, 2, 96, 190, 192, 193, 194, 196, 400, 1021};

  task automatic run_nosync();
    int base;
    int count;
    int clean;
    int clean_count;
    int probe;
    int abort;
    int group;
    int tlast_cycle;
    logic [31:0] status;
    logic [31:0] peak;
    load_case("nosync", base, count);
    load_case("workload", clean, clean_count);
    power_on();
    input_gap_percent = 2;
    output_ready_percent = 85;

    // No-sync windows between bursts, framing errors between them
    for (int w = 0; w < count; w++) begin
      send(good_window(base + w));
      case (w)
        1: send(early_window(clean, 0));
        3: send(late_window(clean + 1, 1));
        5: send(early_window(clean + 2, BEATS - 2));
        7: send(late_window(clean + 3, 300));
        9: send(early_window(clean + 4, rand_range(1, BEATS - 3)));
        default: ;
      endcase
    end
    send(late_window(clean + 5, rand_range(2, 40)));
    send_range(clean + 6, 2);
    drain();
    check_counters("no-sync windows and framing errors");
    if (count_frame_errors != 6) error("bench: framing errors not all started");

    // Threshold at a window's own peak, then one above
    probe = clean + 8;
    peak = vector_peak(probe);
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, peak);
    wait_ring_cycles(WAIT_RING_CYCLES);
    send(good_window(probe));
    drain();
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, peak + 1);
    wait_ring_cycles(WAIT_RING_CYCLES);
    send(good_window(probe));
    drain();
    check_counters("threshold at the peak and above it");
    check_settings("thresholds");
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, vector_threshold);
    wait_ring_cycles(WAIT_RING_CYCLES);
    send_range(clean + 9, 1);
    drain();
    check_counters("no-sync run");

    // Early TLAST in each phase of the partition. Each group first gives every partition a window with sync,
    // then one abort each, so every abort must clear a sync result.
    input_gap_percent = 0;
    abort = 0;
    group = 0;
    while (abort < ABORT_BEATS + ABORT_PAUSES) begin
      send_wrapped(clean, clean_count, 4 * group, 4);
      for (int p = 0; p < 4 && abort < ABORT_BEATS + ABORT_PAUSES; p++) begin
        if (abort < ABORT_BEATS) begin
          send(paused_early_window(clean + (abort % clean_count), abort_beats[abort], 0, ABORT_IDLE_CYCLES));
        end else begin
          tlast_cycle = ABORT_FIRST_CYCLE + ABORT_STEP_CYCLES * (abort - ABORT_BEATS);
          send(paused_early_window(clean + (abort % clean_count), ABORT_PAUSE_BEAT, ABORT_PAUSE_BEAT,
                                   tlast_cycle - ABORT_PAUSE_BEAT));
        end
        abort++;
      end
      drain();
      for (int p = 0; p < 4; p++) begin
        ring_read(p + 1, REG_PART_STATUS, status);
        if (status[1] !== 1'b0) begin
          error($sformatf("partition %0d: STATUS 0x%08h shows sync after an aborted window (abort group %0d)", p,
                          status, group));
        end
      end
      group++;
    end
    send_wrapped(clean, clean_count, 0, 4);
    drain();
    check_part_results_group(clean, 4);
    check_counters("early TLAST in each phase");
  endtask

  // OUTPUT BACK-PRESSURE
  task automatic wait_starts_settle(int quiet, int timeout);
    longint start;
    start = cycle;
    while (cycle - last_start_cycle < quiet && cycle - start < timeout) @(posedge clk);
  endtask

  function automatic int find_window(int base, int count, bit sync, int nth);
    int seen;
    seen = 0;
    for (int w = 0; w < count; w++) begin
      if (vector_sync(base + w) == sync) begin
        if (seen == nth) return base + w;
        seen++;
      end
    end
    finish_fail($sformatf("bench: case has no %0d-th window with sync %0b", nth, sync));
    return base;
  endfunction

  task automatic run_backpressure();
    int base;
    int count;
    int quiet;
    int quiet_count;
    logic [31:0] status;
    int started;
    load_case("workload", base, count);
    load_case("nosync", quiet, quiet_count);
    power_on();

    // Full-length bursts into a stalled output: soft FIFO full, all partitions busy
    ring_write(BROADCAST, REG_BURST_BITS, 32'd416);
    wait_ring_cycles(WAIT_RING_CYCLES);
    output_stall = 1'b1;
    count_started_since_mark = 0;
    last_start_cycle = cycle;
    send_range(base, 10);
    wait_starts_settle(6000, 40000);
    started = count_started_since_mark;
    $display("stalled output, 416-bit bursts: %0d windows accepted", started);
    if (started > IN_FLIGHT_MAX || started < 4) error($sformatf("%0d windows accepted with the output stalled", started));
    if (!s_axis_tvalid || s_axis_tready) error("input not held at a window boundary with the output stalled");
    ring_read(0, REG_STATUS, status);
    if (status[12:9] != 4'(started)) error($sformatf("STATUS in flight %0d, %0d windows accepted", status[12:9], started));
    if (status[3:0] != 4'h0) error($sformatf("STATUS idle 0x%0h with every partition holding a window", status[3:0]));
    wait_cycles(rand_range(1000, 3000));
    if (count_started_since_mark != started) error("a window started while every partition was busy");
    output_stall = 1'b0;
    drain();
    check_counters("stalled output, 416-bit bursts");

    // Short bursts and no-sync windows: the in-flight records run out first
    ring_write(BROADCAST, REG_BURST_BITS, 32'd64);
    wait_ring_cycles(WAIT_RING_CYCLES);
    output_stall = 1'b1;
    count_started_since_mark = 0;
    last_start_cycle = cycle;
    for (int w = 0; w < 6; w++) begin
      send(good_window(base + 10 + w));
      send(good_window(find_window(quiet, quiet_count, 1'b0, w % 6)));
    end
    wait_starts_settle(6000, 40000);
    started = count_started_since_mark;
    $display("stalled output, 64-bit bursts: %0d windows accepted", started);
    if (started != IN_FLIGHT_MAX) begin
      error($sformatf("%0d windows accepted with the output stalled, expected %0d", started, IN_FLIGHT_MAX));
    end
    ring_read(0, REG_STATUS, status);
    if (status[12:9] != 4'(IN_FLIGHT_MAX) || status[3:0] != 4'hF) begin
      error($sformatf("STATUS 0x%08h with %0d windows in flight and the partitions done", status, started));
    end
    wait_cycles(rand_range(1000, 3000));
    if (count_started_since_mark != started) error("a window started with every in-flight record in use");
    output_stall = 1'b0;
    drain();
    check_counters("stalled output, 64-bit bursts");

    // Random ready with random input gaps
    output_ready_percent = 35;
    input_gap_percent = 10;
    user_noise = 1'b1;
    ring_write(BROADCAST, REG_BURST_BITS, 32'd100);
    wait_ring_cycles(WAIT_RING_CYCLES);
    send_range(base + 16, 4);
    drain();
    check_counters("back-pressure run");
  endtask

  // SETTINGS AND PARTITION ENABLES
  int cover_bits [0:9] = '{4, 8, 16, 32, 64, 128, 256, 412, 372, 124};
  int cover_distinct [0:3] = '{16, 124, 372, 412};

  task automatic run_settings();
    int base;
    int count;
    int clean;
    int clean_count;
    int part;
    int started;
    int previous_windows [0:3];
    int windows [0:3];
    int previous;
    logic [31:0] status;
    longint start;
    load_case("mixed", base, count);
    load_case("workload", clean, clean_count);
    power_on();

    // Every stored bit of BURST_BITS at every partition
    for (int step = 0; step < 10; step++) begin
      for (int p = 0; p < 4; p++) ring_write(p + 1, REG_BURST_BITS, 32'(cover_bits[(step + p) % 10]));
      for (int p = 0; p < 4; p++) begin
        expect_register(p + 1, REG_BURST_BITS, 32'(cover_bits[(step + p) % 10]), "BURST_BITS read-back");
      end
    end

    // Stored values of odd writes
    ring_write(1, REG_BURST_BITS, 32'h0000_01FF);
    ring_write(2, REG_BURST_BITS, 32'h0000_0103);
    ring_write(3, REG_BURST_BITS, 32'h0000_0002);
    ring_write(4, REG_BURST_BITS, 32'hFFFF_FE64);
    ring_write(1, REG_SYNC_THRESHOLD, 32'hFFFF_FFFF);
    ring_write(0, REG_PART_ENABLE, 32'hFFFF_FFF5);
    check_settings("stored values of odd writes");

    // Read-only and unknown registers, other nodes, short frames
    ring_write(0, REG_ID, 32'h1234_5678);
    ring_write(0, REG_WINDOWS, 32'h1234_5678);
    ring_write(2, REG_PART_WINDOWS, 32'h1234_5678);
    ring_write(3, REG_ID, 32'h1234_5678);
    ring_write(5, REG_PART_ENABLE, 32'h0);
    ring_write(6, REG_BURST_BITS, 32'h0);
    push_idle();
    push_frame(1'b1, 0, REG_PART_ENABLE, 32'h0, 5);
    push_idle();
    push_frame(1'b1, BROADCAST, REG_BURST_BITS, 32'd8, 4);
    push_idle();
    wait_ring_sent();
    wait_ring_cycles(3);
    check_settings("after writes that must be ignored");
    expect_register(0, 8'h1C, 32'h0, "unknown top register");
    expect_register(0, 8'hFC, 32'h0, "unknown top register");
    expect_register(2, 8'h1C, 32'h0, "unknown partition register");
    expect_register(4, 8'h80, 32'h0, "unknown partition register");
    expect_register(0, REG_WINDOWS, 32'h0, "WINDOWS previous traffic");
    push_frame(1'b0, 5, REG_ID, 32'hA5A5_5A5A, 6);
    push_frame(1'b0, BROADCAST, REG_ID, 32'h0F0F_F0F0, 6);
    wait_ring_sent();
    wait_ring_cycles(12);

    // Defaults back
    ring_write(0, REG_PART_ENABLE, 32'hF);
    ring_write(BROADCAST, REG_BURST_BITS, 32'd256);
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, vector_threshold);
    wait_ring_cycles(WAIT_RING_CYCLES);

    // Burst lengths that set bit 4, one per partition
    for (int p = 0; p < 4; p++) ring_write(p + 1, REG_BURST_BITS, 32'(cover_distinct[p]));
    wait_ring_cycles(WAIT_RING_CYCLES);
    read_part_windows(previous_windows);
    clear_length_counts();
    send_range(clean, 8);
    drain();
    check_distribution(previous_windows, "burst lengths that set bit 4");
    check_counters("burst lengths that set bit 4");

    // A write that lands while a window loads applies from the next window
    ring_write(BROADCAST, REG_BURST_BITS, 32'd372);
    wait_ring_cycles(WAIT_RING_CYCLES);
    clear_length_counts();
    started = count_windows;
    send(good_window(clean + 8));
    while (count_windows == started) @(posedge clk);
    wait_cycles(rand_range(20, 300));
    ring_write(BROADCAST, REG_BURST_BITS, 32'd124);
    wait_ring_cycles(WAIT_RING_CYCLES);
    send(good_window(clean + 9));
    drain();
    if (bursts_by_words[372 / 4] != 1 || bursts_by_words[124 / 4] != 1) begin
      error("a BURST_BITS write during a window's load did not apply from the next window exactly");
    end
    check_counters("BURST_BITS written during a load");

    // burst_bits rewritten under traffic
    ring_write(BROADCAST, REG_BURST_BITS, 32'd256);
    wait_ring_cycles(WAIT_RING_CYCLES);
    input_gap_percent = 4;
    output_ready_percent = 80;
    user_noise = 1'b1;
    send_range(base, count);
    foreach (distinct_bits[i]) begin
      wait_cycles(rand_range(900, 2600));
      ring_write(BROADCAST, REG_BURST_BITS, 32'(distinct_bits[i]));
    end
    wait_cycles(rand_range(300, 1500));
    ring_write(BROADCAST, REG_BURST_BITS, 32'd4);
    wait_cycles(rand_range(300, 1500));
    ring_write(BROADCAST, REG_BURST_BITS, 32'd256);
    drain();
    check_counters("burst_bits rewritten under traffic");

    // A partition disabled while it holds a window
    send_range(clean, 6);
    start = cycle;
    do begin
      ring_read(0, REG_STATUS, status);
    end while (status[3:0] == 4'hF && cycle - start < 6000);
    part = 0;
    while (part < 3 && status[part]) part++;
    if (status[part]) finish_fail("no partition became busy");
    ring_write(0, REG_PART_ENABLE, 32'(4'hF & ~(4'h1 << part)));
    wait_ring_cycles(WAIT_RING_CYCLES);
    start = cycle;
    do begin
      ring_read(0, REG_STATUS, status);
    end while (!status[part] && cycle - start < 6000);
    if (!status[part]) error($sformatf("disabled partition %0d never finished its window", part));
    ring_read(part + 1, REG_PART_WINDOWS, status);
    previous = int'(status);
    send_range(clean + 6, 6);
    drain();
    read_part_windows(windows);
    if (windows[part] != previous) begin
      error($sformatf("disabled partition %0d took %0d more windows", part, windows[part] - previous));
    end
    check_counters("partition disabled while busy");

    // Nothing enabled: no window starts
    ring_write(0, REG_PART_ENABLE, 32'h0);
    wait_ring_cycles(WAIT_RING_CYCLES);
    count_started_since_mark = 0;
    send(good_window(clean + 12));
    wait_cycles(3000);
    if (count_started_since_mark != 0) error("a window started with every partition disabled");
    ring_write(0, REG_PART_ENABLE, 32'hF);
    drain();
    check_settings("end of settings run");
    check_counters("settings run");
  endtask

  // TRAFFIC CHECK AFTER A RESET
  // Sends windows that sync under every current threshold, so each gives a burst
  task automatic send_wrapped(int base, int count, int first, int number);
    int index;
    int sent;
    logic [31:0] highest;
    highest = model_threshold[0];
    for (int p = 1; p < 4; p++) if (model_threshold[p] > highest) highest = model_threshold[p];
    if (vector_threshold > highest) highest = vector_threshold;
    if (DEFAULT_THRESHOLD > highest) highest = DEFAULT_THRESHOLD;
    index = first;
    sent = 0;
    while (sent < number && index < first + 4 * count) begin
      if (vector_sync(base + index % count) && vector_peak(base + index % count) >= highest) begin
        send(good_window(base + index % count));
        sent++;
      end
      index++;
    end
    if (sent < number) finish_fail("bench: too few windows sync under the thresholds in use");
  endtask

  task automatic traffic_check(int base, int count, int first, int number, string what);
    int previous [0:3];
    read_part_windows(previous);
    clear_length_counts();
    send_wrapped(base, count, first, number);
    check_settings(what);
    drain();
    check_counters(what);
    check_distribution(previous, what);
  endtask

  // CORE RESET
  task automatic run_reset_core();
    int base;
    int count;
    int next;
    int done;
    int asserts;
    int bits;
    longint mark;
    load_case("workload", base, count);
    power_on();
    write_distinct_settings();
    wait_ring_cycles(WAIT_RING_CYCLES);
    input_gap_percent = 2;
    output_ready_percent = 60;
    next = 0;

    // rst_n alone in mid-traffic, a ring read across it
    for (int round = 0; round < 2; round++) begin
      send_wrapped(base, count, next, 4);
      next += 4;
      wait_cycles(rand_range(1500, 5000));
      done = core_resets_done;
      asserts = core_asserts_done;
      push_frame(1'b0, 0, REG_ID, 32'h0, 6);
      core_reset_length = RESET_CYCLES_MIN;
      core_reset_at = cycle + rand_range(0, 40);
      wait_core_assert(asserts);
      send_wrapped(base, count, next, 1);
      next += 1;
      wait_ring_sent();
      wait_core_reset_done(done);
      wait_ring_cycles(10);
      if (reply_queue.size() != 1 || reply_queue[0].data != TOP_ID) error("ring read across rst_n lost or changed");
      reply_queue.delete();
      drain();
      check_counters("first window after rst_n");
      traffic_check(base, count, next, 4, $sformatf("rst_n in mid-traffic, round %0d", round));
      next += 4;
    end

    // rst_n in each cycle of a ring-to-core transfer
    input_gap_percent = 0;
    output_ready_percent = 100;
    for (int offset = rand_range(0, sweep_stride - 1); offset < 80; offset += sweep_stride) begin
      bits = (offset / sweep_stride) % 2 ? 64 : 128;
      ring_write(BROADCAST, REG_BURST_BITS, 32'(bits));
      mark = cycle;
      done = core_resets_done;
      core_reset_length = RESET_CYCLES_MIN;
      core_reset_at = mark + offset;
      wait_core_reset_done(done);
      while (ring_cycle < ring_tx_last + WAIT_RING_CYCLES) @(negedge ring_clk);
      send_wrapped(base, count, next, 1);
      next += 1;
      clear_length_counts();
      check_settings($sformatf("rst_n %0d cycles after a write", offset));
      drain();
      if (bursts_by_words[bits / 4] != 1) begin
        error($sformatf("rst_n %0d cycles after a write: burst not %0d bits", offset, bits));
      end
    end
    check_counters("rst_n sweep");
  endtask

  // RING RESET
  task automatic run_reset_ring();
    int base;
    int count;
    int next;
    int done;
    load_case("workload", base, count);
    power_on();
    input_gap_percent = 2;
    output_ready_percent = 60;
    next = 0;

    // ring_rst_n alone in mid-traffic, frames cut by it, first frame in the first allowed cycle
    for (int round = 0; round < 2; round++) begin
      write_distinct_settings();
      wait_ring_cycles(WAIT_RING_CYCLES);
      send_wrapped(base, count, next, 5);
      next += 5;
      wait_cycles(rand_range(2000, 5000));
      done = ring_resets_done;
      push_frame(round[0], round[0] ? 1 : 0, REG_BURST_BITS, 32'd8, 6);
      ring_reset_length = RESET_CYCLES_MIN;
      ring_reset_at = ring_cycle + rand_range(2, 5);
      wait_ring_reset_done(done);
      if (round == 0) begin
        expect_register(0, REG_ID, TOP_ID, "read in the first cycle after ring_rst_n");
      end else begin
        ring_write(2, REG_BURST_BITS, 32'd200);
        expect_register(2, REG_BURST_BITS, 32'd200, "write in the first cycle after ring_rst_n");
      end
      drain();
      check_counters("traffic across ring_rst_n");
      traffic_check(base, count, next, 4, $sformatf("ring_rst_n in mid-traffic, round %0d", round));
      next += 4;
    end

    // ring_rst_n in each cycle of a ring-to-core transfer
    input_gap_percent = 0;
    output_ready_percent = 100;
    for (int offset = 0; offset < 16; offset++) begin
      ring_write(BROADCAST, REG_BURST_BITS, 32'd64);
      done = ring_resets_done;
      ring_reset_length = RESET_CYCLES_MIN;
      ring_reset_at = ring_tx_last + 1 + offset;
      wait_ring_reset_done(done);
      send_wrapped(base, count, next, 1);
      next += 1;
      clear_length_counts();
      check_settings($sformatf("ring_rst_n %0d ring cycles after a write", offset));
      drain();
      if (bursts_by_words[DEFAULT_BURST_BITS / 4] != 1) begin
        error($sformatf("ring_rst_n %0d ring cycles after a write: burst not %0d bits", offset, DEFAULT_BURST_BITS));
      end
    end
    check_counters("ring_rst_n sweep");
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    int base;
    int count;
    int next;
    int core_done;
    int core_asserts;
    int ring_done;
    load_case("workload", base, count);
    power_on();
    input_gap_percent = 3;
    output_ready_percent = 50;
    next = 0;
    for (int round = 0; round < 3; round++) begin
      write_distinct_settings();
      ring_write(0, REG_PART_ENABLE, 32'(rand_range(1, 15)));
      wait_ring_cycles(WAIT_RING_CYCLES);
      send_wrapped(base, count, next, 5);
      next += 5;
      wait_cycles(rand_range(500, 6000));
      core_done = core_resets_done;
      core_asserts = core_asserts_done;
      ring_done = ring_resets_done;
      push_frame(1'b0, rand_range(0, 4), REG_BURST_BITS, 32'h0, 6);
      ring_reset_length = RESET_CYCLES_MIN;
      ring_reset_at = ring_cycle + rand_range(1, 3);
      core_reset_length = RESET_CYCLES_MIN;
      core_reset_at = cycle + rand_range(0, 20);
      wait_core_assert(core_asserts);
      send_wrapped(base, count, next, 1);
      next += 1;
      wait_core_reset_done(core_done);
      wait_ring_reset_done(ring_done);
      check_settings($sformatf("defaults after both resets, round %0d", round));
      drain();
      check_counters("first window after both resets");
      traffic_check(base, count, next, 4, $sformatf("both resets, round %0d", round));
      next += 4;
    end
  endtask

  // SATURATED RELIABILITY
  task automatic run_saturate();
    int base;
    int count;
    int full_scale;
    load_case("saturate", base, count);
    power_on();
    full_scale = 0;
    for (int w = 0; w < count; w++) begin
      if (!vector_sync(base + w)) error($sformatf("saturate window %0d does not sync in the vectors", w));
      for (int b = 0; b < SOFT_BITS; b++) begin
        if (soft_byte(base + w, b) == 8'h7F || soft_byte(base + w, b) == 8'h81) full_scale++;
      end
    end
    if (full_scale < count * SOFT_BITS / 2) error($sformatf("saturate vectors have only %0d full-scale soft bits", full_scale));
    ring_write(BROADCAST, REG_BURST_BITS, 32'd416);
    wait_ring_cycles(WAIT_RING_CYCLES);
    output_ready_percent = 90;
    send_range(base, count);
    drain();
    check_counters("saturate");
    if (count_bursts != count) error($sformatf("%0d of %0d saturate windows gave a burst", count_bursts, count));
  endtask

  // MIXED TRAFFIC
  task automatic run_mixed();
    int base;
    int count;
    load_case("mixed", base, count);
    power_on();
    input_gap_percent = 10;
    output_ready_percent = 50;
    user_noise = 1'b1;
    send_range(base, count);
    wait_cycles(rand_range(4000, 9000));
    output_stall = 1'b1;
    wait_cycles(rand_range(2000, 4000));
    output_stall = 1'b0;
    drain();
    check_counters("mixed");

    // Capture mode with scan_en low, clock gates open
    // The candidate head register is then clocked in every cycle, so it shows any change of the queue SRAM's
    // DOUT while a descriptor waits, as a wrong tuser.
    test_mode = 1'b1;
    wait_cycles(4);
    send_range(base, 6);
    drain();
    check_counters("mixed with test_mode");
    test_mode = 1'b0;
  endtask

  // CLOCKS
  initial begin : clock_core
    wait (clocks_on);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : clock_ring
    wait (clocks_on);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    finish_fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_fail("no +test= given");
    end
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("sweep_stride=%d", sweep_stride));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("vector_threshold=%h", vector_threshold));
    if (sweep_stride < 1) sweep_stride = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    if (rng_state == 0) rng_state = 32'h1;
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    void'(rand32());
    ring_phase_ns = real'(rand_range(1, 39999)) / 1000.0;
    $display("test %s seed %0d: clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.3f ns", test_name, seed, clk_period_ns,
             ring_period_ns, ring_phase_ns);

    // Both resets held for ten cycles of their clocks
    core_reset_length = 10;
    core_assert_cycle = 0;
    ring_reset_length = 10;
    ring_assert_cycle = 0;
    ring_tx_from = 64'h7FFF_FFFF_FFFF_FFFF;
    clear_scoreboard();

    // A falling edge on each reset, so asynchronous resets act previous the first clock edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;
    @(posedge clk);
    x_armed = 1'b1;

    case (test_name)
      "workload": run_workload();
      "doppler": run_doppler();
      "span": run_span();
      "nosync": run_nosync();
      "backpressure": run_backpressure();
      "settings": run_settings();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "saturate": run_saturate();
      "mixed": run_mixed();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (ring_checked_bytes == 0) error("ring output never checked");
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
