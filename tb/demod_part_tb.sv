`timescale 1ns/1ps

module demod_part_tb;

  // VECTOR FORMAT
  localparam int BEATS = 1024;
  localparam int EXPECT_WORDS = 108;
  localparam int SOFT_WORDS = 104;
  localparam int MAX_WINDOWS = 96;

  // SPECIFIED VALUES
  localparam int WINDOW_CYCLES_MAX = 4096;
  localparam logic [31:0] ID_BASE = 32'h5041_0000;
  localparam int DEFAULT_BURST_BITS = 256;
  localparam logic [28:0] DEFAULT_THRESHOLD = 29'h0001_0000;
  localparam int BROADCAST = 7;
  localparam int RESET_CYCLES_MIN = 4;
  localparam int FIRST_FRAME_EDGE = 4;
  localparam int IDLE_FALL_CYCLES = 3;           // the input register, then two cycles
  localparam int IDLE_RISE_CYCLES = 8;
  localparam int VALID_FALL_CYCLES = 4;
  localparam int VALID_RISE_RING_CYCLES = 32;
  localparam int SETTLE_RING_CYCLES = 24;
  localparam int STATUS_AGE_RING_CYCLES = 16;
  localparam int RING_RESET_EITHER_CYCLES = 8;
  localparam int READY_LATENCY = 2;
  localparam int SEARCH_START_BEAT = 192;        // search start, in cycles from the first loaded beat
  localparam int SEARCH_CYCLES = 1804;           // search start to search end

  // PARTITION REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BURST_BITS = 8'h04;
  localparam logic [7:0] REG_SYNC_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_LAST_FREQ = 8'h10;
  localparam logic [7:0] REG_LAST_PEAK = 8'h14;
  localparam logic [7:0] REG_WINDOWS = 8'h18;

  // DUT PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [1:0] part_id = '0;
  logic [31:0] smp_in_data = '0;
  logic smp_in_valid = 1'b0;
  logic smp_in_last = 1'b0;
  logic [1:0] smp_in_dest = '0;
  wire [31:0] smp_out_data;
  wire smp_out_valid;
  wire smp_out_last;
  wire [1:0] smp_out_dest;
  wire [31:0] soft_data;
  wire soft_valid;
  wire soft_last;
  wire soft_sync;
  logic soft_ready = 1'b0;
  wire idle;
  wire settings_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  demod_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .part_id(part_id),
    .smp_in_data(smp_in_data),
    .smp_in_valid(smp_in_valid),
    .smp_in_last(smp_in_last),
    .smp_in_dest(smp_in_dest),
    .smp_out_data(smp_out_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_last(smp_out_last),
    .smp_out_dest(smp_out_dest),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_last(soft_last),
    .soft_sync(soft_sync),
    .soft_ready(soft_ready),
    .idle(idle),
    .settings_valid(settings_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // RUN CONTROL
  string test_name = "";
  string case_root = "tests/cases";
  real clk_period_ns = 8.695;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 0.0;
  int unsigned seed = 1;
  int part = 0;
  int watchdog_us = 4000;
  int errors = 0;
  int max_errors = 12;
  bit trace = 1'b0;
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
  function automatic void finish_fail(string reason);
    errors++;
    $display("[%0t] cycle %0d: %s", $time, cycle, reason);
    $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("[%0t] cycle %0d ring %0d ERROR: %s", $time, cycle, ring_cycle, message);
  endfunction

  initial begin : error_limit
    wait (errors >= max_errors);
    $display("BENCH FAIL %s: too many errors", test_name);
    $finish;
  end

  // VECTORS
  logic [31:0] stim_mem [0:MAX_WINDOWS*BEATS-1];
  logic [31:0] expect_mem [0:MAX_WINDOWS*EXPECT_WORDS-1];
  string window_name [0:MAX_WINDOWS-1];
  int windows_loaded = 0;

  function automatic bit hex_line(string line);
    byte first;
    if (line.len() == 0) return 1'b0;
    first = line[0];
    return (first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F");
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (hex_line(line)) lines++;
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

  function automatic bit vector_inverted(int window);
    return expect_word(window, 0)[2];
  endfunction

  function automatic logic [7:0] vector_h(int window);
    return expect_word(window, 0)[15:8];
  endfunction

  function automatic logic [28:0] vector_peak(int window);
    return expect_word(window, 1)[28:0];
  endfunction

  function automatic logic [16:0] vector_freq(int window);
    return expect_word(window, 2)[16:0];
  endfunction

  task automatic load_case(input string name, output int base, output int count);
    string dir;
    int stim_lines;
    int expect_lines;
    dir = {case_root, "/", name};
    count = count_lines({dir, "/desc.hex"});
    stim_lines = count_lines({dir, "/stim.hex"});
    expect_lines = count_lines({dir, "/expect.hex"});
    base = windows_loaded;
    if (count <= 0 || stim_lines != count * BEATS || expect_lines != count * EXPECT_WORDS) begin
      finish_fail($sformatf("case %s: %0d descriptors, %0d stimulus lines, %0d expected lines", name, count,
                            stim_lines, expect_lines));
      count = 0;
      return;
    end
    if (windows_loaded + count > MAX_WINDOWS) finish_fail("too many windows loaded");
    $readmemh({dir, "/stim.hex"}, stim_mem, base * BEATS, (base + count) * BEATS - 1);
    $readmemh({dir, "/expect.hex"}, expect_mem, base * EXPECT_WORDS, (base + count) * EXPECT_WORDS - 1);
    windows_loaded += count;
    for (int w = 0; w < count; w++) begin
      window_name[base + w] = $sformatf("%s[%0d]", name, w);
      if (expect_word(base + w, 3) != 32'(w)) finish_fail($sformatf("case %s window %0d: index field", name, w));
      if (vector_sync(base + w) != (vector_peak(base + w) >= DEFAULT_THRESHOLD)) begin
        finish_fail($sformatf("case %s window %0d: sync flag disagrees with the peak", name, w));
      end
    end
    $display("loaded case %s: %0d windows", name, count);
  endtask

  // SETTINGS MODEL
  // Each setting keeps its master-copy history. A window may use any value from the newest one that had settled
  // when it started up to the newest one that had been written by then.
  typedef struct {
    logic [28:0] value;
    realtime old_before;
    realtime new_from;
  } change_t;

  change_t bits_changes [$];
  change_t threshold_changes [$];
  logic [8:0] master_bits = 9'(DEFAULT_BURST_BITS);
  logic [28:0] master_threshold = DEFAULT_THRESHOLD;

  function automatic void add_change(bit threshold, logic [28:0] value, realtime old_before, realtime new_from);
    change_t entry;
    entry.value = value;
    entry.old_before = old_before;
    entry.new_from = new_from;
    if (threshold) begin
      threshold_changes.push_back(entry);
      if (threshold_changes.size() > 64) void'(threshold_changes.pop_front());
    end else begin
      bits_changes.push_back(entry);
      if (bits_changes.size() > 64) void'(bits_changes.pop_front());
    end
  endfunction

  function automatic void allowed_values(bit threshold, realtime start, ref logic [28:0] values [$]);
    change_t list [$];
    int first;
    int last;
    list = threshold ? threshold_changes : bits_changes;
    values.delete();
    first = 0;
    last = 0;
    foreach (list[i]) begin
      if (list[i].new_from <= start) first = i;
      if (list[i].old_before <= start) last = i;
    end
    for (int i = first; i <= last; i++) values.push_back(list[i].value);
  endfunction

  function automatic logic [8:0] stored_burst_bits(logic [31:0] value);
    int bits;
    bits = int'(value[8:0]) & ~3;
    if (bits > SOFT_WORDS * 4) bits = SOFT_WORDS * 4;
    if (bits == 0) bits = 4;
    return 9'(bits);
  endfunction

  function automatic void settings_defaults(realtime old_before, realtime new_from);
    master_bits = 9'(DEFAULT_BURST_BITS);
    master_threshold = DEFAULT_THRESHOLD;
    add_change(1'b0, 29'(DEFAULT_BURST_BITS), old_before, new_from);
    add_change(1'b1, DEFAULT_THRESHOLD, old_before, new_from);
  endfunction

  // STATUS MODEL
  typedef struct {
    realtime from;
    bit idle;
    bit sync;
    bit inverted;
    logic [7:0] h;
    logic [16:0] freq;
    logic [28:0] peak;
    bit either_search;
    logic [7:0] h_other;
    logic [28:0] peak_other;
    logic [31:0] done;
  } status_t;

  status_t status_now;
  status_t status_history [$];
  realtime zero_from [$];
  realtime zero_until [$];

  function automatic void status_reset();
    status_now.sync = 1'b0;
    status_now.inverted = 1'b0;
    status_now.h = '0;
    status_now.freq = '0;
    status_now.peak = '0;
    status_now.either_search = 1'b0;
    status_now.h_other = '0;
    status_now.peak_other = '0;
    status_now.done = '0;
  endfunction

  function automatic void status_push(realtime from);
    status_now.from = from;
    status_history.push_back(status_now);
    while (status_history.size() > 2 && status_history[1].from < $realtime - 4000.0) void'(status_history.pop_front());
  endfunction

  function automatic logic [31:0] status_field(status_t entry, logic [7:0] address, bit other);
    logic [7:0] h;
    logic [28:0] peak;
    h = other ? entry.h_other : entry.h;
    peak = other ? entry.peak_other : entry.peak;
    case (address)
      REG_STATUS: return {16'd0, h, 5'd0, entry.inverted, entry.sync, entry.idle};
      REG_LAST_FREQ: return {{15{entry.freq[16]}}, entry.freq};
      REG_LAST_PEAK: return {3'd0, peak};
      default: return entry.done;
    endcase
  endfunction

  // A status read returns one copy taken at most 16 ring cycles before byte 1 passed
  function automatic bit status_matches(logic [7:0] address, realtime byte1, logic [31:0] value, output string text);
    realtime low;
    realtime interval_end;
    low = byte1 - STATUS_AGE_RING_CYCLES * ring_period_ns - 4 * clk_period_ns;
    text = "";
    foreach (zero_from[i]) begin
      if (value == 0 && zero_from[i] <= byte1 && zero_until[i] >= low) return 1'b1;
    end
    for (int i = 0; i < status_history.size(); i++) begin
      interval_end = (i + 1 < status_history.size()) ? status_history[i + 1].from : byte1 + 1.0;
      if (status_history[i].from <= byte1 && interval_end >= low) begin
        text = {text, $sformatf(" 0x%08h", status_field(status_history[i], address, 1'b0))};
        if (value == status_field(status_history[i], address, 1'b0)) return 1'b1;
        if (status_history[i].either_search && value == status_field(status_history[i], address, 1'b1)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RESULT MODEL
  typedef struct {
    int window;
    bit aborted;
    bit can_sync;
    bit can_nosync;
    bit [127:0] lengths;
    longint start_cycle;
    longint search_cycle;
    longint last_cycle;
  } result_t;

  result_t results [$];
  result_t result_now;
  bit result_active = 1'b0;
  int result_words = 0;
  int result_errors = 0;
  longint window_cycles_max = 0;
  int results_done = 0;
  int stray_words = 0;
  int bursts_done = 0;
  int empties_done = 0;

  function automatic string lengths_text(bit [127:0] lengths);
    string text;
    text = "";
    for (int words = 1; words <= SOFT_WORDS; words++) if (lengths[words]) text = {text, $sformatf(" %0d", 4 * words)};
    return text;
  endfunction

  // SAMPLE DRIVER
  typedef struct {
    int window;
    int last_beat;
    int gap_percent;
    int pause_beat;
    int pause_cycles;
    longint start_at;
  } send_t;

  send_t send_queue [$];
  send_t send_now;
  bit send_active = 1'b0;
  int send_beat = 0;
  int send_pause = 0;
  int foreign_percent = 0;
  int gap_percent = 0;
  int foreign_last_percent = 10;
  longint own_first_cycle = -1;

  function automatic send_t window_send(int window);
    send_t command;
    command.window = window;
    command.last_beat = BEATS - 1;
    command.gap_percent = gap_percent;
    command.pause_beat = -1;
    command.pause_cycles = 0;
    command.start_at = -1;
    return command;
  endfunction

  function automatic send_t early_send(int window, int last_beat, int pause_beat, int pause_cycles);
    send_t command;
    command = window_send(window);
    command.last_beat = last_beat;
    command.pause_beat = pause_beat;
    command.pause_cycles = pause_cycles;
    return command;
  endfunction

  function automatic logic [1:0] other_dest();
    logic [1:0] dest;
    dest = 2'(rand32());
    if (dest == 2'(part)) dest = dest + 2'(rand_range(1, 3));
    return dest;
  endfunction

  function automatic void window_started(send_t command, realtime start);
    result_t entry;
    logic [28:0] bits [$];
    logic [28:0] thresholds [$];
    entry.window = command.window;
    entry.aborted = command.last_beat < BEATS - 1;
    entry.start_cycle = cycle;
    entry.search_cycle = -1;
    entry.last_cycle = -1;
    entry.lengths = '0;
    allowed_values(1'b0, start, bits);
    allowed_values(1'b1, start, thresholds);
    foreach (bits[i]) entry.lengths[bits[i][8:2]] = 1'b1;
    entry.can_sync = 1'b0;
    entry.can_nosync = entry.aborted;
    foreach (thresholds[i]) begin
      if (!entry.aborted && vector_peak(command.window) >= thresholds[i]) entry.can_sync = 1'b1;
      if (vector_peak(command.window) < thresholds[i]) entry.can_nosync = 1'b1;
    end
    if (entry.can_sync && !vector_sync(command.window)) begin
      error($sformatf("bench setup: window %s started under a threshold below its peak", window_name[command.window]));
    end
    if (trace) begin
      $display("[%0t] cycle %0d: window %s started, last beat %0d, lengths%s, sync %0b/%0b", $time, cycle,
               window_name[command.window], command.last_beat, lengths_text(entry.lengths), entry.can_sync,
               entry.can_nosync);
    end
    results.push_back(entry);
    status_push($realtime);
    own_first_cycle = cycle;
  endfunction

  // The beat index and cycle of the search's start beat and of the last beat, for the status after an abort
  function automatic void beat_sent(int beat, bit last);
    if (results.size() == 0) return;
    if (beat == SEARCH_START_BEAT) results[results.size() - 1].search_cycle = cycle;
    if (last) results[results.size() - 1].last_cycle = cycle;
  endfunction

  // SOFT READY
  int ready_percent = 100;
  bit ready_force_low = 1'b0;
  bit ready_gap_after_last = 1'b1;
  int ready_drop_word = -1;
  int ready_drop_cycles = 0;
  int ready_drop_left = 0;
  int ready_period = 0;
  int ready_low = 0;
  bit ready_history [0:3];

  // RESET CONTROL
  longint core_reset_at = -1;
  int core_reset_length = 0;
  longint core_assert_cycle = -1;
  longint core_release_cycle = -1000;
  int core_resets_done = 0;
  bit core_acted = 1'b0;
  bit core_low_seen = 1'b0;

  longint ring_reset_at = -1;
  int ring_reset_length = 0;
  longint ring_assert_ring_cycle = -1;
  longint ring_release_ring_cycle = -1000;
  longint ring_assert_core_cycle = -1000;
  int ring_resets_done = 0;
  bit ring_acted = 1'b0;
  bit ring_low_seen = 1'b0;
  longint ring_reset_at_core = -1;

  bit idle_reset_reported = 1'b0;
  bit chain_open = 1'b0;
  realtime core_assert_time = 0;

  // Own-dest beats offered while the chain is still in reset
  longint stray_from = -1;
  int stray_left = 0;

  // CORE CHECKS AND DRIVERS
  logic previous_idle = 1'b1;
  logic previous_valid = 1'b0;
  realtime valid_deadline = 0;
  bit valid_deadline_on = 1'b0;
  int chain_errors = 0;
  longint idle_free_from = 0;
  longint ready_low_cycles = 0;

  function automatic void check_chain();
    if (smp_out_data !== smp_in_data || smp_out_last !== smp_in_last || smp_out_dest !== smp_in_dest
        || smp_out_valid !== (smp_in_valid && rst_n && !(cycle - 1 - core_release_cycle inside {[0:1]}))) begin
      chain_errors++;
      if (chain_errors <= 4) begin
        error({$sformatf("sample chain: smp_out valid %0b last %0b dest %0d data 0x%08h, ", smp_out_valid,
                         smp_out_last, smp_out_dest, smp_out_data),
               $sformatf("smp_in a cycle before valid %0b last %0b dest %0d data 0x%08h", smp_in_valid, smp_in_last,
                         smp_in_dest, smp_in_data)});
      end
    end
  endfunction

  function automatic void result_finished();
    result_t entry;
    entry = result_now;
    if (cycle - entry.start_cycle > window_cycles_max && !entry.aborted) window_cycles_max = cycle - entry.start_cycle;
    results_done++;
    status_now.done++;
    status_now.sync = 1'b0;
    status_now.inverted = 1'b0;
    status_now.freq = '0;
    status_now.either_search = 1'b0;
    status_now.h = vector_h(entry.window);
    status_now.peak = vector_peak(entry.window);
    if (soft_sync) begin
      bursts_done++;
      status_now.sync = 1'b1;
      status_now.inverted = vector_inverted(entry.window);
      status_now.freq = vector_freq(entry.window);
    end else begin
      empties_done++;
    end
    if (entry.aborted) begin
      if (entry.search_cycle < 0 || entry.last_cycle < entry.search_cycle + SEARCH_CYCLES - 12) begin
        status_now.h = '0;
        status_now.peak = '0;
      end else if (entry.last_cycle <= entry.search_cycle + SEARCH_CYCLES + 12) begin
        status_now.either_search = 1'b1;
        status_now.h_other = '0;
        status_now.peak_other = '0;
      end
    end
    status_push($realtime);
    result_active = 1'b0;
    idle_free_from = cycle + IDLE_RISE_CYCLES;
  endfunction

  function automatic void check_soft_word();
    logic [31:0] want;
    int words;
    if (!result_active) begin
      if (results.size() == 0) begin
        stray_words++;
        if (stray_words <= 2 || soft_last) begin
          error($sformatf("soft word 0x%08h (sync %0b last %0b) with no window held, %0d such words", soft_data,
                          soft_sync, soft_last, stray_words));
        end
        if (soft_last) stray_words = 0;
        return;
      end
      result_now = results.pop_front();
      result_active = 1'b1;
      result_words = 0;
      result_errors = 0;
    end
    words = result_words + 1;
    if (soft_sync) begin
      if (!result_now.can_sync) begin
        error($sformatf("window %s: burst word where a no-sync result was due", window_name[result_now.window]));
        result_now.can_sync = 1'b1;
        result_now.lengths = '1;
      end
      result_now.can_nosync = 1'b0;
      want = expect_word(result_now.window, 4 + result_words);
      if (soft_data !== want) result_errors++;
      if (soft_data !== want && result_errors <= 3) begin
        error($sformatf("window %s word %0d: soft_data 0x%08h, expected 0x%08h", window_name[result_now.window],
                        result_words, soft_data, want));
      end
      if (soft_last && !result_now.lengths[words]) begin
        error($sformatf("window %s: soft_last after %0d bits, allowed:%s", window_name[result_now.window], 4 * words,
                        lengths_text(result_now.lengths)));
      end
      if (!soft_last && (words >= SOFT_WORDS || (result_now.lengths >> (words + 1)) == '0)) begin
        error($sformatf("window %s: no soft_last after %0d bits, allowed:%s", window_name[result_now.window],
                        4 * words, lengths_text(result_now.lengths)));
        result_finished();
        return;
      end
    end else begin
      if (!result_now.can_nosync || result_words != 0) begin
        error($sformatf("window %s: word %0d without soft_sync where a burst was due", window_name[result_now.window],
                        result_words));
      end
      if (!soft_last || soft_data !== 32'h0) begin
        error($sformatf("window %s: no-sync result word data 0x%08h last %0b, expected 0 and 1",
                        window_name[result_now.window], soft_data, soft_last));
      end
    end
    result_words++;
    if (soft_last) result_finished();
  endfunction

  function automatic bit window_held();
    return result_active || results.size() > 0;
  endfunction

  always @(negedge clk) begin
    logic [31:0] noise;
    bit free;
    bit own;
    bit last;
    bit rising;
    bit asserting;
    logic ready;

    // Reset state seen at the last rising edge
    if (!rst_n && core_low_seen) core_acted = 1'b1;
    if (!rst_n) core_low_seen = 1'b1;

    if (core_acted) begin
      if ($isunknown({soft_valid, idle, settings_valid, smp_out_valid})) error("control output unknown after reset");
      check_chain();

      // Soft output
      if (!rst_n) begin
        if (soft_valid) error("soft_valid high during rst_n");
      end else if (soft_valid) begin
        if (!ready_history[READY_LATENCY - 1]) error("soft_valid without soft_ready two cycles before");
        check_soft_word();
      end

      // Idle
      if (!rst_n) begin
        if (!idle && !idle_reset_reported) error("idle low during rst_n");
        if (!idle) idle_reset_reported = 1'b1;
      end else begin
        if (!idle && previous_idle && !(own_first_cycle >= cycle - IDLE_FALL_CYCLES && own_first_cycle < cycle)) begin
          error("idle fell without a first beat");
        end
        if (idle && window_held() && own_first_cycle <= cycle - IDLE_FALL_CYCLES) begin
          error($sformatf("idle high while a window is held (first beat %0d cycles before)", cycle - own_first_cycle));
        end
        if (!idle && !window_held() && cycle >= idle_free_from && cycle >= core_release_cycle + IDLE_RISE_CYCLES) begin
          error("idle low with no window held");
        end
      end
      previous_idle = idle;

      // Settings valid
      if (!rst_n || (!ring_rst_n && cycle >= ring_assert_core_cycle + VALID_FALL_CYCLES)) begin
        if (settings_valid) error("settings_valid high during a reset");
      end else if (!ring_rst_n) begin
        if (settings_valid && !previous_valid) error("settings_valid rose during ring_rst_n");
      end else begin
        if (!settings_valid && previous_valid) error("settings_valid fell without a reset");
        if (!settings_valid && valid_deadline_on && $realtime > valid_deadline) begin
          error("settings_valid not risen 32 ring cycles after the last reset release");
          valid_deadline_on = 1'b0;
        end
      end
      if (settings_valid) valid_deadline_on = 1'b0;
      previous_valid = settings_valid;
    end

    // Core reset
    rising = 1'b0;
    asserting = 1'b0;
    if (rst_n && core_reset_at >= 0 && cycle >= core_reset_at) begin
      rst_n <= 1'b0;
      asserting = 1'b1;
      idle_reset_reported = 1'b0;
      chain_open = 1'b0;
      core_assert_cycle = cycle;
      core_assert_time = $realtime;
      core_reset_at = -1;
      results.delete();
      result_active = 1'b0;
      send_active = 1'b0;
      send_queue.delete();
      status_reset();
      status_push($realtime);
    end else if (!rst_n && core_reset_length > 0 && cycle >= core_assert_cycle + core_reset_length) begin
      rst_n <= 1'b1;
      rising = 1'b1;
      core_reset_length = 0;
      core_release_cycle = cycle;
      core_resets_done++;

      // A write taken during rst_n can follow the reload in a transfer of its own
      foreach (bits_changes[i]) begin
        if (bits_changes[i].old_before >= core_assert_time) begin
          bits_changes[i].new_from = $realtime + SETTLE_RING_CYCLES * ring_period_ns;
        end
      end
      foreach (threshold_changes[i]) begin
        if (threshold_changes[i].old_before >= core_assert_time) begin
          threshold_changes[i].new_from = $realtime + SETTLE_RING_CYCLES * ring_period_ns;
        end
      end
      valid_deadline = $realtime + VALID_RISE_RING_CYCLES * ring_period_ns;
      valid_deadline_on = ring_rst_n;
    end

    // Soft ready, registered two cycles ahead of its use
    if (ready_force_low) begin
      ready = 1'b0;
    end else if (ready_drop_left > 0) begin
      ready = 1'b0;
      ready_drop_left--;
    end else if (result_active && ready_drop_word >= 0 && result_words == ready_drop_word
                 && ready_drop_cycles > 0) begin
      ready = 1'b0;
      ready_drop_left = ready_drop_cycles - 1;
      ready_drop_word = -1;
    end else if (ready_gap_after_last && soft_valid && soft_last) begin
      ready = 1'b0;
    end else if (ready_period > 0) begin
      ready = (cycle % ready_period) >= ready_low;
    end else begin
      ready = (ready_percent >= 100) || (rand_range(0, 99) < ready_percent);
    end
    if (!ready) ready_low_cycles++;
    soft_ready <= ready;
    ready_history[1] = ready_history[0];
    ready_history[0] = ready;

    // Samples
    // Beats follow the top's input ready, which opens only once the settings have been reloaded
    if (settings_valid && rst_n && core_reset_at < 0 && !asserting) chain_open = 1'b1;
    free = idle && settings_valid && !window_held() && rst_n && core_reset_at < 0 && !asserting;
    if (!send_active && send_queue.size() > 0 && (rst_n || rising)
        && (send_queue[0].start_at >= 0 ? cycle >= send_queue[0].start_at : free)) begin
      send_now = send_queue.pop_front();
      send_active = 1'b1;
      send_beat = 0;
      send_pause = send_now.pause_cycles;
    end
    own = 1'b0;
    if (send_active) begin
      if (send_beat == send_now.pause_beat && send_pause > 0) begin
        send_pause--;
      end else if (send_beat > 0 && send_now.gap_percent > 0 && rand_range(0, 99) < send_now.gap_percent) begin
        own = 1'b0;
      end else begin
        own = 1'b1;
      end
    end
    noise = rand32();
    if (own) begin
      last = send_beat == send_now.last_beat;
      smp_in_valid <= 1'b1;
      smp_in_data <= stim_mem[send_now.window * BEATS + send_beat];
      smp_in_last <= last;
      smp_in_dest <= 2'(part);
      if (send_beat == 0) window_started(send_now, $realtime + clk_period_ns / 2.0);
      beat_sent(send_beat, last);
      send_beat++;
      if (last) send_active = 1'b0;
    end else if (stray_left > 0 && stray_from >= 0 && cycle >= stray_from) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= rand32();
      smp_in_last <= 1'b0;
      smp_in_dest <= 2'(part);
      stray_left--;
    end else if (chain_open && foreign_percent > 0 && rand_range(0, 99) < foreign_percent) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= stim_mem[rand_range(0, windows_loaded * BEATS - 1)];
      smp_in_last <= rand_range(0, 99) < foreign_last_percent;
      smp_in_dest <= other_dest();
    end else begin
      smp_in_valid <= 1'b0;
      smp_in_data <= rand32();
      smp_in_last <= noise[0];
      smp_in_dest <= noise[2:1];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Idle transitions for the status model
  always @(negedge clk) begin
    if (idle !== status_now.idle) begin
      status_now.idle = idle;
      status_push($realtime - clk_period_ns / 2.0);
    end
  end

  // REGISTER RING
  typedef struct {
    logic [7:0] data;
    logic frame;
  } ring_byte_t;

  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
  } reply_t;

  ring_byte_t ring_queue [$];
  reply_t reply_queue [$];

  // A write frame at the 3rd edge after ring_rst_n release may or may not be taken
  bit either_pending = 1'b0;
  logic [7:0] either_address;
  logic [31:0] either_data;
  realtime either_drive;
  longint ring_pushed = 0;
  longint ring_sent = 0;
  longint ring_send_from = 0;
  realtime ring_last_drive = 0;
  int ring_checked = 0;
  int release_edges = 0;

  // Byte position as the node counts it, unknown (parse_synced 0) in a frame that began before the 4th edge
  // after a release
  bit parse_synced = 1'b1;
  int parse_position = 0;
  logic [7:0] parse_header = '0;
  logic [7:0] parse_address = '0;
  logic [31:0] parse_read = '0;
  logic [31:0] parse_expect = '0;
  bit parse_status = 1'b0;
  realtime parse_byte1 = 0;
  realtime drive_time [$];

  function automatic bit own_node(logic [7:0] header);
    return header[2:0] == 3'(part + 1);
  endfunction

  function automatic bit status_address(logic [7:0] address);
    return address == REG_STATUS || address == REG_LAST_FREQ || address == REG_LAST_PEAK || address == REG_WINDOWS;
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      REG_ID: return ID_BASE + 32'(part);
      REG_BURST_BITS: return {23'd0, master_bits};
      REG_SYNC_THRESHOLD: return {3'd0, master_threshold};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void ring_write_taken(logic [7:0] address, logic [31:0] data, realtime last_drive);
    if (address == REG_BURST_BITS) begin
      master_bits = stored_burst_bits(data);
      add_change(1'b0, 29'(master_bits), last_drive, last_drive + SETTLE_RING_CYCLES * ring_period_ns);
    end else if (address == REG_SYNC_THRESHOLD) begin
      master_threshold = data[28:0];
      add_change(1'b1, data[28:0], last_drive, last_drive + SETTLE_RING_CYCLES * ring_period_ns);
    end
  endfunction

  function automatic void ring_check_byte(logic [7:0] data, logic frame, realtime drive);
    bit replace;
    bit check;
    string text;
    reply_t reply;
    replace = 1'b0;
    check = ring_acted && release_edges >= FIRST_FRAME_EDGE;

    // Position of this byte in its frame
    if (!frame) begin
      parse_synced = 1'b1;
      parse_position = 0;
    end else if (!parse_synced || release_edges < FIRST_FRAME_EDGE) begin
      parse_synced = 1'b0;
    end else begin
      case (parse_position)
        0: parse_header = data;
        1: begin
          parse_address = data;
          parse_byte1 = $realtime - ring_period_ns / 2.0;
          parse_status = status_address(data);
          parse_expect = register_value(data);
        end
        default: ;
      endcase
      if (parse_position >= 2 && !parse_header[7] && own_node(parse_header)) begin
        replace = 1'b1;
        parse_read[8*(parse_position-2) +: 8] = ring_out_data;
      end
      if (parse_position == 5) begin
        if (parse_header[7] && (own_node(parse_header) || parse_header[2:0] == 3'(BROADCAST))) begin
          ring_write_taken(parse_address, {data, parse_read[23:0]}, drive);
        end
        if (!parse_header[7] && own_node(parse_header)) begin
          if (parse_status) begin
            if (!status_matches(parse_address, parse_byte1, parse_read, text)) begin
              error($sformatf("read of 0x%02h returned 0x%08h, copies in the last 16 ring cycles:%s", parse_address,
                              parse_read, text));
            end
          end else if (either_pending && parse_address == either_address && parse_read !== parse_expect
                       && parse_read == 32'(stored_burst_bits(either_data))) begin
            ring_write_taken(either_address, either_data, either_drive);
          end else if (parse_read !== parse_expect) begin
            error($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", parse_address, parse_read,
                            parse_expect));
          end
          if (parse_address == either_address) either_pending = 1'b0;
          reply.address = parse_address;
          reply.data = parse_read;
          reply_queue.push_back(reply);
        end
      end
      if (parse_position >= 2) begin
        if (parse_header[7]) parse_read[8*(parse_position-2) +: 8] = data;
      end
      parse_position = (parse_position == 5) ? 0 : parse_position + 1;
    end

    // Pass-through with one ring cycle of latency
    if (check) begin
      ring_checked++;
      if (ring_out_frame !== frame) begin
        error($sformatf("ring_out_frame %0b, expected %0b a ring cycle after ring_in", ring_out_frame, frame));
      end else if (!replace && ring_out_data !== data) begin
        error($sformatf("ring_out_data 0x%02h, expected 0x%02h passed unchanged (frame %0b)", ring_out_data, data,
                        frame));
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    realtime drive;
    ring_cycle = ring_cycle + 1;

    // Reset state seen at the last rising edge
    if (!ring_rst_n && ring_low_seen) ring_acted = 1'b1;
    if (!ring_rst_n) begin
      ring_low_seen = 1'b1;
      release_edges = 0;
      parse_synced = 1'b1;
      parse_position = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end

    drive = (drive_time.size() > 0) ? drive_time.pop_front() : 0.0;
    if (ring_acted && !ring_rst_n) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) error("ring_out not 0 during ring_rst_n");
    end else begin
      if (ring_acted && $isunknown(ring_out_frame)) error("ring_out_frame unknown after reset");
      ring_check_byte(ring_in_data, ring_in_frame, drive);
    end

    // Ring reset
    if (ring_reset_at_core >= 0 && cycle >= ring_reset_at_core) begin
      ring_reset_at = ring_cycle;
      ring_reset_at_core = -1;
    end
    if (ring_rst_n && ring_reset_at >= 0 && ring_cycle >= ring_reset_at) begin
      ring_rst_n <= 1'b0;
      ring_assert_ring_cycle = ring_cycle;
      ring_assert_core_cycle = cycle;
      ring_reset_at = -1;
      settings_defaults($realtime - RING_RESET_EITHER_CYCLES * clk_period_ns,
                        $realtime + RING_RESET_EITHER_CYCLES * clk_period_ns);
      zero_from.push_back($realtime);
      zero_until.push_back(1.0e12);
      ring_queue.delete();
      ring_sent = ring_pushed;
    end else if (!ring_rst_n && ring_reset_length > 0 && ring_cycle >= ring_assert_ring_cycle + ring_reset_length) begin
      ring_rst_n <= 1'b1;
      ring_reset_length = 0;
      ring_release_ring_cycle = ring_cycle;
      ring_resets_done++;
      zero_until[zero_until.size() - 1] = $realtime + 8 * ring_period_ns;
      valid_deadline = $realtime + VALID_RISE_RING_CYCLES * ring_period_ns;
      valid_deadline_on = rst_n;
    end

    // Next byte
    if (ring_queue.size() > 0 && ring_cycle >= ring_send_from && ring_rst_n && ring_reset_at < 0) begin
      ring_in_data <= ring_queue[0].data;
      ring_in_frame <= ring_queue[0].frame;
      if (ring_queue[0].frame) ring_last_drive = $realtime;
      void'(ring_queue.pop_front());
      ring_sent++;
    end else begin
      ring_in_data <= 8'(rand32());
      ring_in_frame <= 1'b0;
    end
    drive_time.push_back($realtime);
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic void push_frame(bit write, int node, logic [7:0] address, logic [31:0] data, int length);
    logic [7:0] bytes [0:5];
    logic [3:0] spare;
    spare = (rand_range(0, 3) == 0) ? 4'(rand32()) : 4'h0;
    bytes[0] = {write, spare, 3'(node)};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int i = 0; i < length; i++) begin
      ring_queue.push_back('{bytes[i], 1'b1});
      ring_pushed++;
    end
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) begin
      ring_queue.push_back('{8'(rand32()), 1'b0});
      ring_pushed++;
    end
  endfunction

  // Waits until every queued byte has passed the node
  task automatic ring_flush();
    longint target;
    target = ring_pushed;
    while (ring_sent < target) @(negedge ring_clk);
    wait_ring_cycles(2);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    push_frame(1'b1, node, address, data, 6);
    push_idle(1);
    ring_flush();
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] data);
    int replies;
    replies = reply_queue.size();
    push_frame(1'b0, node, address, rand32(), 6);
    push_idle(1);
    ring_flush();
    data = '0;
    if (own_node(8'(node))) begin
      if (reply_queue.size() == replies) begin
        error($sformatf("no reply to a read of 0x%02h", address));
      end else begin
        data = reply_queue[reply_queue.size() - 1].data;
      end
    end
  endtask

  task automatic read_all();
    logic [31:0] value;
    for (int a = 0; a <= 6; a++) ring_read(part + 1, 8'(4 * a), value);
  endtask

  function automatic int own_node_id();
    return part + 1;
  endfunction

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

  // SEQUENCE HELPERS
  task automatic send(send_t command);
    send_queue.push_back(command);
  endtask

  task automatic send_range(int first, int count);
    for (int w = first; w < first + count; w++) send(window_send(w));
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || send_active || window_held()) && cycle - start < 60000) @(negedge clk);
    if (send_queue.size() > 0 || send_active || window_held()) begin
      finish_fail($sformatf("results missing: %0d windows queued, %0d held", send_queue.size() + send_active,
                            results.size() + result_active));
    end
    wait_cycles(IDLE_RISE_CYCLES + 2);
  endtask

  task automatic wait_settings_valid();
    longint start;
    start = cycle;
    while (!settings_valid && cycle - start < 2000) @(negedge clk);
    if (!settings_valid) finish_fail("settings_valid never rose");
  endtask

  task automatic core_reset(int length, longint at);
    int done;
    done = core_resets_done;
    core_reset_length = length;
    core_reset_at = at;
    while (core_resets_done == done) @(negedge clk);
  endtask

  task automatic ring_reset(int length, longint at);
    int done;
    done = ring_resets_done;
    ring_reset_length = length;
    ring_reset_at = at;
    while (ring_resets_done == done) @(negedge ring_clk);
  endtask

  // A BURST_BITS write frame, returning once its last byte is at ring_in
  task automatic write_last_byte(logic [31:0] value);
    longint target;
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, value, 6);
    target = ring_pushed;
    push_idle(1);
    while (ring_sent < target) @(negedge ring_clk);
  endtask

  // Settles the clk copy after a write
  task automatic settle();
    wait_ring_cycles(SETTLE_RING_CYCLES + 2);
  endtask

  function automatic int find_window(int base, int count, bit sync, int nth);
    int seen;
    seen = 0;
    for (int w = 0; w < count; w++) begin
      if (vector_sync(base + w) == sync) begin
        if (seen == nth % count) return base + w;
        seen++;
      end
    end
    return base;
  endfunction

  task automatic check_status_now(string what);
    logic [31:0] value;
    wait_ring_cycles(STATUS_AGE_RING_CYCLES + 2);
    for (int a = 3; a <= 6; a++) ring_read(part + 1, 8'(4 * a), value);
    if (trace) $display("status checked: %s", what);
  endtask

  // POWER-ON
  task automatic power_on();
    wait (core_resets_done > 0 && ring_resets_done > 0);
    wait_settings_valid();
    wait_ring_cycles(4);
    read_all();
  endtask

  // WORKLOAD
  // window_cycles runs from a window's first beat at smp_in to its soft_last word
  task automatic run_workload();
    int base;
    int count;
    logic [31:0] value;
    load_case("workload", base, count);
    power_on();
    foreign_percent = 100;
    foreign_last_percent = 1;
    for (int w = 0; w < 10; w++) begin
      send(window_send(base + w));
      while (send_queue.size() > 0) @(negedge clk);
      wait_cycles(1500);
      ring_read(part + 1, REG_STATUS, value);
      ring_read(part + 1, REG_WINDOWS, value);
    end
    drain();
    check_status_now("workload");
    $display("FIGURE window_cycles %0d", window_cycles_max);
    if (window_cycles_max > WINDOW_CYCLES_MAX) error($sformatf("window_cycles %0d over %0d", window_cycles_max,
                                                               WINDOW_CYCLES_MAX));
    if (bursts_done != 10) error($sformatf("%0d of 10 workload windows gave a burst", bursts_done));
  endtask

  // DOPPLER
  task automatic run_doppler();
    int base;
    int count;
    load_case("doppler", base, count);
    power_on();
    foreign_percent = 60;
    gap_percent = 5;
    ready_percent = 70;
    for (int w = 0; w < count; w++) begin
      send(window_send(base + w));
      drain();
      check_status_now(window_name[base + w]);
    end
    if (bursts_done != count) error($sformatf("%0d of %0d doppler windows gave a burst", bursts_done, count));
  endtask

  // SEARCH SPAN
  // The first window after a core reset has its preamble at the first sample, and the status registers keep the
  // previous result while the next window is searched.
  task automatic run_span();
    int base;
    int count;
    logic [31:0] value;
    load_case("span", base, count);
    power_on();
    foreign_percent = 30;
    core_reset(RESET_CYCLES_MIN, cycle + 2);
    wait_settings_valid();
    read_all();
    for (int w = 0; w < count; w++) begin
      send(window_send(base + w));
      while (send_queue.size() > 0) @(negedge clk);
      wait_cycles(rand_range(800, 1600));
      read_all();
      drain();
      check_status_now(window_name[base + w]);
    end
    ring_read(part + 1, REG_WINDOWS, value);
    if (value != 32'(count)) error($sformatf("WINDOWS reads %0d after %0d windows", value, count));
  endtask

  // NO SYNC AND EARLY TLAST
  localparam int ABORT_BEATS = 12;
  int abort_beats [0:ABORT_BEATS-1] = '{0, 1, 2, 96, 191, 192, 193, 194, 195, 400, 1021, 1022};
  localparam int PAUSE_BEAT = 200;
  int abort_offsets [0:29] = '{-40, -24, -12, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 40, 60, 80,
                               100, 112, 118, 122, 126, 140, 170};

  task automatic run_nosync();
    int base;
    int count;
    int clean;
    int clean_count;
    int window;
    int target;
    logic [28:0] peak;
    load_case("nosync", base, count);
    load_case("workload", clean, clean_count);
    power_on();
    foreign_percent = 40;
    foreign_last_percent = 20;
    gap_percent = 3;
    ready_percent = 85;

    // No-sync windows between bursts, early TLAST by beat between them
    for (int w = 0; w < count; w++) begin
      send(window_send(base + w));
      send(early_send(clean + w, abort_beats[w], -1, 0));
      drain();
      check_status_now(window_name[base + w]);
    end

    // Threshold at a window's peak, then one above
    window = clean + 12;
    peak = vector_peak(window);
    ring_write(own_node_id(), REG_SYNC_THRESHOLD, 32'(peak));
    settle();
    send(window_send(window));
    drain();
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, 32'(peak) + 1);
    settle();
    send(window_send(window));
    drain();
    check_status_now("threshold above the peak");
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, 32'(DEFAULT_THRESHOLD));
    settle();

    // Early TLAST across the end of the search, the frequency estimate and the wait for the load, cycle by cycle
    // where the frequency estimate starts. Every abort follows a window with sync, so a result flag left over from
    // that window shows.
    gap_percent = 0;
    foreach (abort_offsets[step]) begin
      send(window_send(clean + step % clean_count));
      target = SEARCH_CYCLES + abort_offsets[step];
      send(early_send(clean + (step + 5) % clean_count, PAUSE_BEAT, PAUSE_BEAT,
                      target - (PAUSE_BEAT - SEARCH_START_BEAT)));
      drain();
      check_status_now($sformatf("abort %0d cycles after the search start", target));
    end

    // Noise windows cut after their search has ended
    for (int step = 0; step < 4; step++) begin
      window = find_window(base, count, 1'b0, step);
      target = SEARCH_CYCLES + 20 + 150 * step;
      send(early_send(window, PAUSE_BEAT + step, PAUSE_BEAT, target - (PAUSE_BEAT - SEARCH_START_BEAT)));
      drain();
      check_status_now("noise window cut after its search");
    end
    send(window_send(clean));
    drain();
    check_status_now("window after the aborts");
  endtask

  // READOUT
  int pattern_period [0:9] = '{2, 3, 3, 4, 4, 4, 5, 6, 7, 9};
  int pattern_low [0:9] = '{1, 1, 2, 1, 2, 3, 2, 3, 4, 5};
  int readout_bits [0:9] = '{4, 8, 12, 16, 20, 100, 416, 256, 124, 412};

  task automatic run_readout();
    int base;
    int count;
    int saturate;
    int saturate_count;
    int quiet;
    int quiet_count;
    load_case("mixed", base, count);
    load_case("saturate", saturate, saturate_count);
    load_case("nosync", quiet, quiet_count);
    power_on();
    foreign_percent = 50;
    ready_gap_after_last = 1'b0;

    // Periodic soft_ready patterns at several burst lengths
    for (int p = 0; p < 10; p++) begin
      ring_write((p % 2) ? BROADCAST : own_node_id(), REG_BURST_BITS, 32'(readout_bits[p]));
      settle();
      ready_period = pattern_period[p];
      ready_low = pattern_low[p];
      send(window_send(find_window(base, count, 1'b1, p)));
      drain();
    end
    ready_period = 0;

    // soft_ready low for a while at each word of a burst
    ring_write(BROADCAST, REG_BURST_BITS, 32'd40);
    settle();
    for (int word = 0; word <= 10; word++) begin
      ready_drop_word = word;
      ready_drop_cycles = 1 + word % 6;
      send(window_send(find_window(base, count, 1'b1, word)));
      drain();
    end

    // soft_ready low from before the result, raised at a random time
    for (int w = 0; w < 4; w++) begin
      ready_force_low = 1'b1;
      send(window_send(w < 2 ? find_window(quiet, quiet_count, w[0], w) : find_window(base, count, 1'b1, w)));
      wait_cycles(rand_range(3000, 6000));
      if (!window_held()) error("a result left with soft_ready low");
      ready_force_low = 1'b0;
      drain();
    end

    // Saturated reliability in the longest bursts, random soft_ready
    ring_write(BROADCAST, REG_BURST_BITS, 32'd416);
    settle();
    ready_percent = 60;
    ready_gap_after_last = 1'b1;
    for (int w = 0; w < saturate_count; w++) begin
      send(window_send(saturate + w));
      drain();
      check_status_now(window_name[saturate + w]);
    end
    if (bursts_done != 10 + 11 + 3 + saturate_count) error($sformatf("%0d bursts in the readout run", bursts_done));
  endtask

  // SETTINGS AND REGISTER RING
  task automatic run_settings();
    int base;
    int count;
    int other;
    logic [31:0] value;
    logic [31:0] values [$];
    realtime target;
    load_case("workload", base, count);
    power_on();
    foreign_percent = 30;

    // Every register, unknown and unaligned addresses
    read_all();
    for (int a = 0; a < 8; a++) ring_read(own_node_id(), 8'(8'h1C + 4 * a), value);
    ring_read(own_node_id(), 8'h05, value);
    ring_read(own_node_id(), 8'h01, value);
    ring_read(own_node_id(), 8'hFC, value);

    // BURST_BITS write rule over every bit, at the node and by broadcast
    values = '{32'h0, 32'h3, 32'h1FF, 32'h1A0, 32'h1A3, 32'h1A4, 32'h1A8, 32'h19C, 32'hFFFF_FE64, 32'h0000_0202};
    for (int b = 0; b < 32; b++) values.push_back(32'h1 << b);
    for (int i = 0; i < 8; i++) values.push_back(rand32());
    foreach (values[i]) begin
      ring_write((i % 3 == 0) ? BROADCAST : own_node_id(), REG_BURST_BITS, values[i]);
      ring_read(own_node_id(), REG_BURST_BITS, value);
    end

    // SYNC_THRESHOLD over every bit
    for (int b = 0; b < 32; b++) begin
      ring_write((b % 2) ? BROADCAST : own_node_id(), REG_SYNC_THRESHOLD, (32'h1 << b) | (rand32() & 32'hE000_0000));
      ring_read(own_node_id(), REG_SYNC_THRESHOLD, value);
    end
    ring_write(own_node_id(), REG_SYNC_THRESHOLD, 32'(DEFAULT_THRESHOLD));
    ring_write(own_node_id(), REG_BURST_BITS, 32'd256);

    // Writes that must be ignored, reads that must pass unchanged
    other = (part + 1) % 4 + 1;
    ring_write(own_node_id(), REG_ID, 32'h1234_5678);
    ring_write(own_node_id(), REG_STATUS, 32'hFFFF_FFFF);
    ring_write(own_node_id(), REG_WINDOWS, 32'h1234_5678);
    ring_write(own_node_id(), REG_LAST_PEAK, 32'h1234_5678);
    ring_write(own_node_id(), 8'h05, 32'd8);
    ring_write(own_node_id(), 8'h1C, 32'd8);
    ring_write(0, REG_BURST_BITS, 32'd8);
    ring_write(other, REG_BURST_BITS, 32'd8);
    ring_write(other, REG_SYNC_THRESHOLD, 32'd8);
    ring_write(5, REG_BURST_BITS, 32'd8);
    ring_write(6, REG_SYNC_THRESHOLD, 32'd8);
    for (int node = 0; node < 8; node++) begin
      ring_read(node, REG_ID, value);
      ring_read(node, REG_BURST_BITS, value);
    end
    read_all();

    // Frames cut short, then frames back to back
    for (int length = 1; length <= 5; length++) begin
      push_frame(1'b1, (length % 2) ? BROADCAST : own_node_id(), REG_BURST_BITS, 32'd8, length);
      push_idle(rand_range(1, 3));
      push_frame(1'b0, own_node_id(), (length % 2) ? REG_ID : REG_BURST_BITS, rand32(), length);
      push_idle(1);
    end
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, 32'd100, 6);
    push_frame(1'b0, own_node_id(), REG_BURST_BITS, rand32(), 6);
    push_frame(1'b1, BROADCAST, REG_BURST_BITS, 32'd60, 6);
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, 32'd64, 6);
    push_frame(1'b0, own_node_id(), REG_BURST_BITS, rand32(), 6);
    push_frame(1'b1, own_node_id(), REG_SYNC_THRESHOLD, 32'h0000_F000, 6);
    push_frame(1'b0, 7, REG_SYNC_THRESHOLD, rand32(), 6);
    push_frame(1'b0, own_node_id(), REG_SYNC_THRESHOLD, rand32(), 6);
    push_frame(1'b0, 5, REG_ID, rand32(), 6);
    push_frame(1'b0, 6, REG_ID, rand32(), 6);
    push_frame(1'b0, own_node_id(), REG_ID, rand32(), 6);
    push_idle(2);
    ring_flush();
    read_all();

    // Burst lengths taken by windows
    ring_write(BROADCAST, REG_SYNC_THRESHOLD, 32'(DEFAULT_THRESHOLD));
    foreach (readout_bits[i]) begin
      if (i % 3 != 0) continue;
      ring_write(own_node_id(), REG_BURST_BITS, 32'(readout_bits[i]));
      settle();
      send(window_send(base + i));
      drain();
    end

    // A window 24 ring cycles after the write's last byte takes the new value
    for (int i = 0; i < 3; i++) begin
      ring_write((i == 1) ? BROADCAST : own_node_id(), REG_BURST_BITS, 32'(4 * rand_range(10, 100)));
      target = ring_last_drive + SETTLE_RING_CYCLES * ring_period_ns;
      while ($realtime + clk_period_ns / 2.0 < target) @(negedge clk);
      send(window_send(base + 4 + i));
      drain();
    end

    // A write that lands while a window loads applies from the next window
    for (int i = 0; i < 3; i++) begin
      ring_write(own_node_id(), REG_BURST_BITS, 32'd200);
      settle();
      send(window_send(base + 8 + i));
      while (!window_held()) @(negedge clk);
      wait_cycles(rand_range(i * 300, i * 300 + 300));
      if (i == 2) ring_write(BROADCAST, REG_SYNC_THRESHOLD, 32'h1FFF_FFFF);
      ring_write((i == 1) ? BROADCAST : own_node_id(), REG_BURST_BITS, 32'd120);
      while (window_held()) @(negedge clk);
      settle();
      if (i == 2) ring_write(own_node_id(), REG_SYNC_THRESHOLD, 32'(DEFAULT_THRESHOLD));
      settle();
      send(window_send(base + 12 + i));
      drain();
    end

    // Writes in flight: the last of several quick writes reaches the clk copy
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, 32'd8, 6);
    push_idle(2);
    push_frame(1'b1, BROADCAST, REG_BURST_BITS, 32'd12, 6);
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, 32'd16, 6);
    push_idle(4);
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, 32'd332, 6);
    ring_flush();
    settle();
    send(window_send(base + 16));
    drain();
    check_status_now("end of the settings run");
  endtask

  // CORE RESET
  task automatic run_reset_core();
    int base;
    int count;
    int next;
    longint start;
    logic [31:0] value;
    load_case("mixed", base, count);
    power_on();
    foreign_percent = 40;
    gap_percent = 2;
    ready_percent = 80;
    next = 0;

    // rst_n in each phase of a window, a ring read across it
    for (int round = 0; round < 6; round++) begin
      ring_write(own_node_id(), REG_BURST_BITS, 32'(64 + 32 * round));
      settle();
      send(window_send(base + next % count));
      next++;
      if (round == 5) ready_force_low = 1'b1;
      wait_cycles(round == 5 ? 4500 : rand_range(10 + 700 * round, 700 + 700 * round));
      push_frame(1'b0, own_node_id(), (round % 2) ? REG_BURST_BITS : REG_WINDOWS, rand32(), 6);
      wait_ring_cycles(round % 3);
      core_reset(RESET_CYCLES_MIN, cycle + rand_range(0, 8));
      ready_force_low = 1'b0;
      ring_flush();
      wait_settings_valid();
      check_status_now("status after rst_n");
      send(window_send(base + next % count));
      next++;
      drain();
    end

    // rst_n in each cycle of a settings transfer, and so of the status transfer beside it
    foreign_percent = 20;
    gap_percent = 0;
    ready_percent = 100;
    for (int offset = 0; offset < 56; offset++) begin
      write_last_byte(32'((offset % 2) ? 60 : 112));
      core_reset(RESET_CYCLES_MIN, cycle + offset - 4);
      wait_settings_valid();
      ring_read(own_node_id(), REG_WINDOWS, value);
      ring_read(own_node_id(), REG_STATUS, value);
      settle();
      send(window_send(find_window(base, count, 1'b1, offset)));
      drain();
    end
    check_status_now("end of the core reset run");
  endtask

  // RING RESET
  task automatic run_reset_ring();
    int base;
    int count;
    int next;
    longint start;
    logic [31:0] value;
    load_case("mixed", base, count);
    power_on();
    foreign_percent = 40;
    gap_percent = 2;
    ready_percent = 80;
    next = 0;

    // ring_rst_n while a window runs, which completes with its own settings
    for (int round = 0; round < 5; round++) begin
      ring_write(own_node_id(), REG_BURST_BITS, 32'(32 + 48 * round));
      settle();
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      wait_cycles(rand_range(10 + 700 * round, 700 + 700 * round));
      push_frame(round[0], own_node_id(), REG_BURST_BITS, 32'd8, 6);
      ring_reset(RESET_CYCLES_MIN, ring_cycle + rand_range(1, 4));
      drain();
      check_status_now("status after ring_rst_n");
    end

    // Windows whose first beat comes close to the assertion
    for (int offset = -10; offset <= 4; offset += 2) begin
      ring_write(own_node_id(), REG_BURST_BITS, 32'd20);
      settle();
      start = cycle + 20;
      ring_reset_length = RESET_CYCLES_MIN;
      ring_reset_at_core = start;
      send(window_send(find_window(base, count, 1'b1, next)));
      send_queue[send_queue.size() - 1].start_at = start + offset;
      next++;
      drain();
    end

    // ring_rst_n in each ring cycle of a settings transfer
    foreign_percent = 20;
    gap_percent = 0;
    ready_percent = 100;
    for (int offset = 0; offset < 16; offset++) begin
      write_last_byte(32'd48);
      ring_reset(RESET_CYCLES_MIN, ring_cycle + offset - 1);
      wait_settings_valid();
      ring_read(own_node_id(), REG_WINDOWS, value);
      ring_read(own_node_id(), REG_LAST_PEAK, value);
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      drain();
    end

    // A write frame at each of the first four edges after release
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      ring_frame_after_release(edge_number, 32'(40 + 4 * edge_number));
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      drain();
    end
    check_status_now("end of the ring reset run");
  endtask

  // A write frame whose byte 0 is at ring_in on the given rising edge after ring_rst_n release
  task automatic ring_frame_after_release(int edge_number, logic [31:0] bits);
    int done;
    logic [31:0] value;
    done = ring_resets_done;
    ring_reset_length = RESET_CYCLES_MIN;
    ring_reset_at = ring_cycle + 2;
    while (ring_rst_n) @(negedge ring_clk);
    ring_send_from = 64'h7FFF_FFFF_FFFF_FFFF;
    push_frame(1'b1, own_node_id(), REG_BURST_BITS, bits, 6);
    push_idle(1);
    while (ring_resets_done == done) @(negedge ring_clk);
    ring_send_from = ring_release_ring_cycle + edge_number - 1;
    ring_flush();
    ring_send_from = 0;
    if (edge_number == FIRST_FRAME_EDGE - 1) begin
      either_pending = 1'b1;
      either_address = REG_BURST_BITS;
      either_data = bits;
      either_drive = ring_last_drive;
    end
    wait_settings_valid();
    ring_read(own_node_id(), REG_BURST_BITS, value);
    $display("write frame at edge %0d after ring_rst_n release: BURST_BITS reads %0d", edge_number, value);
    settle();
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    int base;
    int count;
    int next;
    int core_done;
    int ring_done;
    int lead;
    logic [31:0] value;
    load_case("mixed", base, count);
    power_on();
    foreign_percent = 40;
    gap_percent = 2;
    ready_percent = 75;
    next = 0;
    for (int round = 0; round < 8; round++) begin
      ring_write(own_node_id(), REG_BURST_BITS, 32'(16 + 40 * round));
      ring_write(own_node_id(), REG_SYNC_THRESHOLD, 32'h0000_F000);
      settle();
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      wait_cycles(rand_range(10, 3500));
      core_done = core_resets_done;
      ring_done = ring_resets_done;
      lead = rand_range(-30, 30);
      ring_reset_length = RESET_CYCLES_MIN;
      core_reset_length = RESET_CYCLES_MIN;
      if (round == 0) begin
        ring_reset_at_core = cycle + 1;
        core_reset_at = cycle + 1;
      end else if (lead < 0) begin
        ring_reset_at_core = cycle + 1;
        core_reset_at = cycle + 1 - lead;
      end else begin
        core_reset_at = cycle + 1;
        ring_reset_at_core = cycle + 1 + lead;
      end
      while (core_resets_done == core_done || ring_resets_done == ring_done) @(negedge clk);
      wait_settings_valid();
      read_all();
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      drain();
    end

    // Both resets in each ring cycle of a settings transfer
    foreign_percent = 20;
    gap_percent = 0;
    ready_percent = 100;
    for (int offset = 0; offset < 12; offset++) begin
      write_last_byte(32'd88);
      core_done = core_resets_done;
      ring_done = ring_resets_done;
      ring_reset_length = RESET_CYCLES_MIN;
      core_reset_length = RESET_CYCLES_MIN;
      ring_reset_at = ring_cycle + offset - 1;
      while (ring_rst_n) @(negedge clk);
      core_reset_at = cycle + rand_range(0, 3);
      while (core_resets_done == core_done || ring_resets_done == ring_done) @(negedge clk);
      wait_settings_valid();
      ring_read(own_node_id(), REG_WINDOWS, value);
      send(window_send(find_window(base, count, 1'b1, next)));
      next++;
      drain();
    end
    check_status_now("end of the both resets run");
  endtask

  // RESET RELEASE
  // Own beats in the two cycles after rst_n release, which the chain drops, a write frame at the 3rd ring_clk edge
  // after ring_rst_n release, and a write during rst_n, which follows the reload.
  task automatic run_reset_release();
    int base;
    int count;
    int done;
    realtime written;
    load_case("workload", base, count);
    power_on();
    max_errors = 40;
    foreign_percent = 30;
    send(window_send(base));
    drain();

    done = core_resets_done;
    core_reset_length = RESET_CYCLES_MIN;
    core_reset_at = cycle + 2;
    while (core_reset_at >= 0) @(negedge clk);
    stray_from = core_assert_cycle + RESET_CYCLES_MIN;
    stray_left = 2;
    while (core_resets_done == done) @(negedge clk);
    wait_cycles(4);
    if (stray_left != 0) error("own beats after rst_n release were not offered");
    stray_from = -1;
    wait_settings_valid();
    send(window_send(base + 1));
    drain();
    check_status_now("window after the dropped beats");

    ring_frame_after_release(3, 32'd52);
    send(window_send(base + 2));
    drain();

    // A write taken during a long rst_n
    core_reset_length = 400;
    core_reset_at = cycle + 1;
    wait_cycles(20);
    ring_write(BROADCAST, REG_BURST_BITS, 32'd144);
    written = ring_last_drive;
    while (!rst_n) @(negedge clk);
    wait_settings_valid();
    $display("settings_valid rose %0d ring cycles after the write during rst_n",
             int'(($realtime - written) / ring_period_ns));
    send(window_send(base + 3));
    drain();
    settle();
    send(window_send(base + 4));
    drain();
    check_status_now("end of the reset release run");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_fail("no +test= given");
    end
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    part = part & 3;
    part_id = 2'(part);
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    if (rng_state == 0) rng_state = 32'h1;
    void'(rand32());
    ring_phase_ns = real'(rand_range(1, 39999)) / 1000.0;
    $display("test %s seed %0d part %0d: clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.3f ns", test_name, seed, part,
             clk_period_ns, ring_period_ns, ring_phase_ns);
    status_reset();
    status_now.idle = 1'b1;
    status_push(0.0);
    settings_defaults(0.0, 0.0);
    ready_history = '{default: 1'b0};

    // Both resets fall before the first clock edge
    core_reset_length = 6;
    core_assert_cycle = 0;
    ring_reset_length = RESET_CYCLES_MIN;
    ring_assert_ring_cycle = 0;
    zero_from.push_back(0.0);
    zero_until.push_back(1.0e12);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "doppler": run_doppler();
      "span": run_span();
      "nosync": run_nosync();
      "readout": run_readout();
      "settings": run_settings();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "reset_release": run_reset_release();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (ring_checked == 0) error("ring output never checked");
    $display("results %0d: %0d bursts, %0d without sync; soft_ready low in %0d cycles", results_done, bursts_done,
             empties_done, ready_low_cycles);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
