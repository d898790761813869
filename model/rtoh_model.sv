`timescale 1ns/1ps
// RTOH reference model: line stream generator and expected behaviour of the block

package rtoh_model_pkg;

  // Geometry
  localparam int ROW_WORDS = 1080;
  localparam int FRAME_WORDS = 9720;
  localparam int TOH_WORDS = 36;
  localparam int RING = 64;

  localparam int K_J0 = 24;
  localparam int K_B1 = 1080;
  localparam int K_B2 = 4320;
  localparam int K_K1 = 4332;
  localparam int K_K2 = 4344;
  localparam int K_S1 = 8640;
  localparam int K_CAPTURE_LAST = 8675;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_K1K2 = 16'h0003;
  localparam logic [15:0] ADDR_S1 = 16'h0004;
  localparam logic [15:0] ADDR_J0 = 16'h0005;
  localparam logic [15:0] ADDR_J0_EXPECT = 16'h0006;
  localparam logic [15:0] ADDR_SNAPSHOT = 16'h0007;
  localparam logic [15:0] ADDR_B1_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_B2_ERRORS = 16'h0009;
  localparam logic [15:0] ADDR_FRAMES = 16'h000A;
  localparam logic [15:0] ADDR_FRAME_SLIPS = 16'h000B;
  localparam logic [15:0] ADDR_SRAM = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5254_4F48;
  localparam logic [7:0] J0_EXPECT_RESET = 8'h01;

  // Read-window slack in line cycles, for values whose internal update cycle is not a port event
  localparam int SLACK = 8;

  typedef logic [511:0] word_t;

  function automatic logic [7:0] lane(word_t w, int j);
    return w[511 - 8 * j -: 8];
  endfunction

  function automatic word_t with_lane(word_t w, int j, logic [7:0] v);
    word_t r = w;
    r[511 - 8 * j -: 8] = v;
    return r;
  endfunction

  function automatic logic [7:0] fold(word_t w);
    logic [7:0] x = 8'h00;
    for (int j = 0; j < 64; j++) x ^= w[511 - 8 * j -: 8];
    return x;
  endfunction

  function automatic word_t fill(logic [7:0] v);
    return {64{v}};
  endfunction

  function automatic word_t random_word();
    word_t w;
    for (int i = 0; i < 16; i++) w[32 * i +: 32] = $urandom;
    return w;
  endfunction

  function automatic int row_of(int k);
    return k / ROW_WORDS + 1;
  endfunction

  function automatic int col_of(int k);
    return k % ROW_WORDS;
  endfunction

  function automatic int word_index(int row, int col);
    return (row - 1) * ROW_WORDS + col;
  endfunction

  function automatic bit in_b2_window(int k);
    return !(k < 3 * ROW_WORDS && col_of(k) < TOH_WORDS);
  endfunction

  function automatic bit is_sdcc(int k);
    return row_of(k) == 3 && (col_of(k) == 0 || col_of(k) == 12 || col_of(k) == 24);
  endfunction

  function automatic bit is_ldcc(int k);
    int r = row_of(k);
    return r >= 6 && r <= 8 && (col_of(k) == 0 || col_of(k) == 12 || col_of(k) == 24);
  endfunction

  // Captured word number within a frame, or -1
  function automatic int capture_index(int k);
    int r = row_of(k);
    int c = col_of(k);
    if (c >= TOH_WORDS) return -1;
    if (r == 1) return (c >= 24) ? c - 24 : -1;
    return 12 + 36 * (r - 2) + c;
  endfunction

  // Rotation of the input pair by the phase
  function automatic word_t align(word_t first, word_t second, int phase);
    logic [1023:0] pair = {first, second};
    pair = pair << (8 * phase);
    return pair[1023:512];
  endfunction

  // Frame-synchronous keystream of x^7 + x^6 + 1, one table entry per start offset
  word_t key_table[127];

  function automatic void build_keys();
    bit s[127];
    for (int i = 0; i < 7; i++) s[i] = 1'b1;
    for (int i = 7; i < 127; i++) s[i] = s[i - 6] ^ s[i - 7];
    for (int o = 0; o < 127; o++)
      for (int x = 0; x < 512; x++) key_table[o][511 - x] = s[(o + x) % 127];
  endfunction

  function automatic word_t key_of(int k);
    if (k < TOH_WORDS) return '0;
    return key_table[(4 * (k - TOH_WORDS)) % 127];
  endfunction

  // SRAM placement of capture slices
  function automatic void capture_place(int c, int plane, output int macro, output int address);
    int q = plane % 4;
    int d;
    if (c < 448 && c % 4 == q) begin
      macro = 8 + plane / 4;
      address = c;
    end else begin
      d = ((c < 448 ? c : 448) - q + 3) / 4;
      macro = plane;
      address = c - d;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line generator

  typedef struct {
    word_t plain;
    int k;
    bit dirty;
  } sent_t;

  class line_gen;
    // settings taken at each frame start
    int next_phase = 0;
    int next_len = FRAME_WORDS;
    bit next_pulse = 1;
    logic [7:0] next_j0 = 8'h01;
    logic [7:0] next_k1 = 8'h00;
    logic [7:0] next_k2 = 8'h00;
    logic [7:0] next_s1 = 8'h00;
    word_t next_errors[int];
    bit toh_random = 1;

    // frame in progress
    bit running;
    int phase;
    int len;
    int k;
    bit pulse;
    logic [7:0] j0;
    logic [7:0] k1;
    logic [7:0] k2;
    logic [7:0] s1;
    word_t errors[int];
    int frames;
    int start_cycle;

    word_t last_sent;
    logic [7:0] b1_sum;
    logic [7:0] b1_send;
    word_t b2_sum[12];
    word_t b2_send[12];

    // error bookkeeping for the expected B1 and B2 counts
    logic [7:0] b1_error;
    logic [7:0] b1_error_prev;
    word_t b2_error[12];
    word_t b2_error_prev[12];
    bit prev_clean;
    int expect_b1_now;
    int expect_b2_now;
    int expect_b1[int];
    int expect_b2[int];

    sent_t history[16];

    function new();
      running = 0;
      frames = 0;
      last_sent = '0;
      b1_send = '0;
      for (int g = 0; g < 12; g++) b2_send[g] = '0;
    endfunction

    function void start();
      running = 1;
      k = -1;
      len = 0;
      phase = next_phase;
    endfunction

    function void stop();
      running = 0;
    endfunction

    function word_t content(int kk);
      int r = row_of(kk);
      int c = col_of(kk);
      word_t u;
      if (c >= TOH_WORDS) return random_word();
      u = toh_random ? random_word() : '0;
      if (r == 1) begin
        if (c < 12) u = fill(8'hF6);
        else if (c < 24) u = fill(8'h28);
        else if (c == 24) u = with_lane(u, 0, j0);
      end else if (r == 2 && c == 0) begin
        u = with_lane(u, 0, b1_send);
      end else if (r == 5 && c < 12) begin
        u = b2_send[c];
      end else if (r == 5 && c == 12) begin
        u = with_lane(u, 0, k1);
      end else if (r == 5 && c == 24) begin
        u = with_lane(u, 0, k2);
      end else if (r == 9 && c == 0) begin
        u = with_lane(u, 0, s1);
      end
      if (is_sdcc(kk) || is_ldcc(kk)) u = with_lane(u, 0, 8'($urandom));
      return u;
    endfunction

    function void new_frame(int cycle);
      bit phase_change = (next_phase != phase);
      prev_clean = (frames > 0) && (len == FRAME_WORDS) && !phase_change;
      if (frames > 0 && phase_change) history[(cycle - 1) % 16].dirty = 1;

      b1_send = b1_sum;
      b2_send = b2_sum;
      b1_error_prev = b1_error;
      b2_error_prev = b2_error;
      b1_sum = '0;
      b1_error = '0;
      for (int g = 0; g < 12; g++) begin
        b2_sum[g] = '0;
        b2_error[g] = '0;
      end

      phase = next_phase;
      len = next_len;
      pulse = next_pulse;
      j0 = next_j0;
      k1 = next_k1;
      k2 = next_k2;
      s1 = next_s1;
      errors = next_errors;
      next_errors.delete();
      frames++;
      start_cycle = cycle;
      expect_b2_now = 0;
      k = 0;
    endfunction

    // One input word for west cycle 'cycle'
    function void step(int cycle, output word_t w, output bit fp, output logic [5:0] ph);
      word_t plain;
      word_t scrambled;
      word_t mask;
      sent_t s;

      if (!running) begin
        w = random_word();
        fp = 1'b0;
        ph = 6'($urandom);
        s.plain = w;
        s.k = -1;
        s.dirty = 0;
        history[cycle % 16] = s;
        return;
      end

      k++;
      if (k >= len) new_frame(cycle);

      if (k < FRAME_WORDS) begin
        plain = content(k);
        if (in_b2_window(k)) b2_sum[k % 12] ^= plain;
        scrambled = plain ^ key_of(k);
        b1_sum ^= fold(scrambled);
        // Reading a missing key, even in the unused arm of ?:, adds it with a random value under
        // random initialisation, so the key is tested first
        mask = '0;
        if (errors.exists(k)) mask = errors[k];
        scrambled ^= mask;
        b1_error ^= fold(mask);
        if (in_b2_window(k)) b2_error[k % 12] ^= mask;
        if (k == K_B1) begin
          expect_b1_now = $countones(b1_error_prev ^ lane(mask, 0));
          if (prev_clean) expect_b1[start_cycle] = expect_b1_now;
        end
        if (k >= K_B2 && k < K_B2 + 12) expect_b2_now += $countones(b2_error_prev[k - K_B2] ^ mask);
        if (k == K_B2 + 11 && prev_clean) expect_b2[start_cycle] = expect_b2_now;
        s.plain = plain ^ mask;
        s.k = k;
      end else begin
        scrambled = random_word();
        s.plain = scrambled;
        s.k = -1;
      end
      s.dirty = 0;
      history[cycle % 16] = s;

      if (phase == 0) w = scrambled;
      else w = (scrambled >> (8 * phase)) | (last_sent << (512 - 8 * phase));
      last_sent = scrambled;
      fp = pulse && k == 0;
      ph = fp ? 6'(phase) : 6'($urandom);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Values over time, for reads whose exact line cycle is not known

  class value_log;
    int at[$];
    logic [31:0] value[$];

    function new(logic [31:0] v = 0);
      at.push_back(-1000000);
      value.push_back(v);
    endfunction

    function void set(int cycle, logic [31:0] v);
      if (value[$] == v) return;
      at.push_back(cycle);
      value.push_back(v);
      while (at.size() > 256) begin
        void'(at.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function logic [31:0] now();
      return value[$];
    endfunction

    // True if v was the value at some cycle of [first, last]
    function bit seen(logic [31:0] v, int first, int last);
      for (int i = 0; i < at.size(); i++) begin
        int end_at = (i + 1 < at.size()) ? at[i + 1] : 32'h7FFFFFFF;
        if (end_at > first && at[i] <= last && value[i] == v) return 1;
      end
      return 0;
    endfunction

    // Bit mask of the values bit b took over [first, last]: bit 0 for 0, bit 1 for 1
    function bit [1:0] bit_values(int b, int first, int last);
      bit [1:0] r = 0;
      for (int i = 0; i < at.size(); i++) begin
        int end_at = (i + 1 < at.size()) ? at[i + 1] : 32'h7FFFFFFF;
        if (end_at > first && at[i] <= last) r[value[i][b]] = 1;
      end
      return r;
    endfunction
  endclass

  // Live counter and its snapshot register. The snapshot cycle is only known to lie in the
  // access window, so each snapshot total is kept as a range and narrowed by every read.
  class counter_track;
    int event_at[$];
    longint event_total[$];
    longint total;
    longint range_low;
    longint range_high;
    longint prev_low;
    longint prev_high;
    bit pinned;
    longint pinned_value;
    int reset_at;

    function new();
      clear(-1000000);
    endfunction

    function void clear(int cycle);
      event_at.delete();
      event_total.delete();
      total = 0;
      range_low = 0;
      range_high = 0;
      prev_low = 0;
      prev_high = 0;
      pinned = 1;
      pinned_value = 0;
      reset_at = cycle;
    endfunction

    function void add(int cycle, int amount);
      if (amount == 0) return;
      total += amount;
      event_at.push_back(cycle);
      event_total.push_back(total);
    endfunction

    // Events counted before cycle t
    function longint count_before(int t);
      longint r = 0;
      for (int i = 0; i < event_at.size(); i++)
        if (event_at[i] < t) r = event_total[i];
      return r;
    endfunction

    function void snapshot(int first, int last);
      prev_low = range_low;
      prev_high = range_high;
      range_low = count_before(first - SLACK);
      range_high = count_before(last + SLACK + 1);
      pinned = 0;
    endfunction

    function bit read(longint v, int first);
      longint low;
      longint high;
      if (first <= reset_at + 2) return 1;
      if (pinned) return v == pinned_value;
      low = (prev_low + v > range_low) ? prev_low + v : range_low;
      high = (prev_high + v < range_high) ? prev_high + v : range_high;
      if (low > high) return 0;
      range_low = low;
      range_high = high;
      pinned = 1;
      pinned_value = v;
      return 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected outputs of one line cycle

  typedef struct {
    bit framed;
    int k;
    word_t data;
    bit sdcc_valid;
    logic [7:0] sdcc_data;
    bit ldcc_valid;
    logic [7:0] ldcc_data;
    bit rei_valid;
    int rei_count;
    bit alarm_b1;
    bit alarm_b2;
    bit alarm_aps;
    bit alarm_s1;
    bit alarm_frame;
    bit ais;
    bit rdi;
    bit j0_valid;
    logic [7:0] j0_value;
  } expect_t;

  localparam int CAP_IDLE = 0;
  localparam int CAP_WAIT = 1;
  localparam int CAP_FIRST = 2;
  localparam int CAP_BETWEEN = 3;
  localparam int CAP_SECOND = 4;

  class rtoh_model;
    int b2_width;
    expect_t ring[RING];
    string errors[$];

    // input pipeline
    bit in_reset;
    int release_cycle;
    bit prev_ok;
    word_t prev_word;
    bit prev_fp;
    logic [5:0] prev_phase;
    int phase;

    // frame counter
    bit framed;
    int k;
    bit began_with_pulse;
    bit results_valid;
    int frame_start_west;
    int frame_start_east;

    // B1 and B2
    logic [7:0] b1_sum;
    logic [7:0] b1_kept;
    word_t b2_acc[12];
    word_t b2_result[12];
    int b2_count;
    int b2_row5_east;
    int checks_b1;
    int checks_b2;
    int last_b1;
    int last_b2;
    int b1_due;
    int b1_across_start;

    // REI-L result waiting for row 5 word 48, which a frame start before then cancels
    bit b2_pending;
    int b2_due;
    int b2_pending_count;
    int b2_pending_west;
    int b2_cancelled;

    // monitors
    logic [7:0] k1_seen;
    logic [15:0] k_accepted;
    logic [15:0] k_candidate;
    int k_count;
    bit ais;
    int ais_count;
    bit rdi;
    int rdi_count;
    logic [7:0] s1_accepted;
    logic [7:0] s1_candidate;
    int s1_count;
    bit j0_valid;
    logic [7:0] j0_accepted;
    logic [7:0] j0_candidate;
    int j0_count;
    int aps_events;
    int s1_events;

    // capture
    int capture_state;
    bit capture_done;
    bit capture_aborted;
    int word24_at[$];
    int captures_done;
    int captures_aborted;

    // register values over time
    value_log log_framed;
    value_log log_valid;
    value_log log_ais;
    value_log log_rdi;
    value_log log_j0;
    value_log log_j0_expect;
    value_log log_k1k2;
    value_log log_s1;
    value_log log_capture;
    counter_track count_b1;
    counter_track count_b2;
    counter_track count_frames;
    counter_track count_slips;

    // J0_EXPECT as the line domain may hold it while a write is in flight
    logic [7:0] j0_expect;
    logic [7:0] j0_expect_other;
    int j0_expect_other_until;

    // SRAM contents with the window in which the last write may have happened
    logic [31:0] sram_now[10][512];
    logic [31:0] sram_old[10][512];
    bit sram_written[10][512];
    bit sram_old_known[10][512];
    int sram_first[10][512];
    int sram_last[10][512];

    // generator cross-check
    line_gen gen;

    int sram_reads_checked;
    int sram_reads_open;

    function new(int width, line_gen g);
      b2_width = width;
      gen = g;
      log_framed = new();
      log_valid = new();
      log_ais = new();
      log_rdi = new();
      log_j0 = new();
      log_j0_expect = new(J0_EXPECT_RESET);
      log_k1k2 = new();
      log_s1 = new();
      log_capture = new();
      count_b1 = new();
      count_b2 = new();
      count_frames = new();
      count_slips = new();
      for (int m = 0; m < 10; m++)
        for (int a = 0; a < 512; a++) begin
          sram_written[m][a] = 0;
          sram_old_known[m][a] = 0;
        end
      j0_expect = J0_EXPECT_RESET;
      j0_expect_other = J0_EXPECT_RESET;
      j0_expect_other_until = -1;
      checks_b1 = 0;
      checks_b2 = 0;
      b1_across_start = 0;
      b2_cancelled = 0;
      sram_reads_checked = 0;
      sram_reads_open = 0;
      aps_events = 0;
      s1_events = 0;
      captures_done = 0;
      captures_aborted = 0;
      clear_ring();
      reset_state(-1000000);
      in_reset = 1;
    endfunction

    function void clear_slot(int cycle);
      expect_t e;
      e.framed = 0;
      e.k = 0;
      e.data = '0;
      e.sdcc_valid = 0;
      e.sdcc_data = 0;
      e.ldcc_valid = 0;
      e.ldcc_data = 0;
      e.rei_valid = 0;
      e.rei_count = 0;
      e.alarm_b1 = 0;
      e.alarm_b2 = 0;
      e.alarm_aps = 0;
      e.alarm_s1 = 0;
      e.alarm_frame = 0;
      e.ais = 0;
      e.rdi = 0;
      e.j0_valid = 0;
      e.j0_value = 0;
      ring[cycle % RING] = e;
    endfunction

    function void clear_ring();
      for (int i = 0; i < RING; i++) clear_slot(i);
    endfunction

    function void reset_state(int cycle);
      prev_ok = 0;
      prev_fp = 0;
      phase = 0;
      framed = 0;
      k = 0;
      began_with_pulse = 0;
      results_valid = 0;
      b1_sum = 0;
      b1_kept = 0;
      b1_due = -1000000;
      b2_pending = 0;
      for (int g = 0; g < 12; g++) begin
        b2_acc[g] = '0;
        b2_result[g] = '0;
      end
      k1_seen = 0;
      k_accepted = 0;
      k_candidate = 0;
      k_count = 0;
      ais = 0;
      ais_count = 0;
      rdi = 0;
      rdi_count = 0;
      s1_accepted = 0;
      s1_candidate = 0;
      s1_count = 0;
      j0_valid = 0;
      j0_accepted = 0;
      j0_candidate = 0;
      j0_count = 0;
      capture_state = CAP_IDLE;
      capture_done = 0;
      capture_aborted = 0;
    endfunction

    // line_rst_n falls during cycle 'cycle'; outputs are 0 from the next cycle on
    function void line_reset(int cycle);
      if (capture_state != CAP_IDLE)
        for (int m = 0; m < 10; m++)
          for (int a = 0; a < (m < 8 ? 488 : 448); a++) sram_written[m][a] = 0;
      reset_state(cycle);
      clear_ring();
      in_reset = 1;
      log_framed.set(cycle, 0);
      log_valid.set(cycle, 0);
      log_ais.set(cycle, 0);
      log_rdi.set(cycle, 0);
      log_j0.set(cycle, 0);
      log_k1k2.set(cycle, 0);
      log_s1.set(cycle, 0);
      log_capture.set(cycle, 0);
      j0_expect = J0_EXPECT_RESET;
      log_j0_expect.set(cycle, J0_EXPECT_RESET);
      count_b1.clear(cycle);
      count_b2.clear(cycle);
      count_frames.clear(cycle);
      count_slips.clear(cycle);
    endfunction

    function void line_release(int cycle);
      in_reset = 0;
      release_cycle = cycle;
    endfunction

    function void note(string s);
      errors.push_back(s);
    endfunction

    // SRAM write, possible anywhere in [first, last]
    function void sram_write(int m, int a, logic [31:0] v, int first, int last);
      sram_old[m][a] = sram_now[m][a];
      sram_old_known[m][a] = sram_written[m][a];
      sram_now[m][a] = v;
      sram_written[m][a] = 1;
      sram_first[m][a] = first;
      sram_last[m][a] = last;
    endfunction

    function bit sram_read_ok(int m, int a, logic [31:0] v, int first, int last);
      bit ok = 0;
      if (!sram_written[m][a]) begin
        sram_reads_open++;
        return 1;
      end
      sram_reads_checked++;
      if (sram_first[m][a] <= last + SLACK && v == sram_now[m][a]) ok = 1;
      if (sram_last[m][a] >= first - SLACK) begin
        if (!sram_old_known[m][a]) ok = 1;
        else if (v == sram_old[m][a]) ok = 1;
      end
      return ok;
    endfunction

    // B2 results of one frame in the SRAM layout of the check width
    function logic result_bit(int plane, int n);
      return b2_result[n / 64][504 - 8 * (n % 64) + plane];
    endfunction

    function void write_b2_results(int t0, bit known);
      logic [31:0] v;
      if (b2_width == 256) begin
        for (int p = 0; p < 8; p++)
          for (int r = 0; r < 24; r++) begin
            for (int i = 0; i < 32; i++) v[i] = result_bit(p, 32 * r + i);
            b2_word(p, 488 + r, v, t0, known);
          end
        return;
      end

      // 320 bits a read: 32 from SRAM p, 8 from byte p mod 4 of SRAM 8 or 9; the last read is partial
      for (int p = 0; p < 8; p++)
        for (int r = 0; r < 20; r++) begin
          v = '0;
          for (int i = 0; i < 32; i++)
            if (r < 19) v[i] = result_bit(p, 40 * r + i);
            else if (i < 8) v[i] = result_bit(p, 760 + i);
          b2_word(p, 488 + r, v, t0, known);
        end
      // SRAMs 8 and 9 take words 448 to 466: the last read has no byte for them
      for (int m = 8; m < 10; m++)
        for (int r = 0; r < 19; r++) begin
          for (int q = 0; q < 4; q++)
            for (int i = 0; i < 8; i++) v[8 * q + i] = result_bit(4 * (m - 8) + q, 40 * r + 32 + i);
          b2_word(m, 448 + r, v, t0, known);
        end
    endfunction

    // Result words go out in row 1 words 0 to 23
    function void b2_word(int m, int a, logic [31:0] v, int t0, bit known);
      if (known) sram_write(m, a, v, t0 - 4, t0 + 27);
      else sram_written[m][a] = 0;
    endfunction

    function void capture_word(int t, int c, int half, word_t d);
      int m;
      int a;
      logic [31:0] v;
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 32; i++) v[i] = d[504 - 8 * (32 * half + i) + p];
        capture_place(c, p, m, a);
        sram_write(m, a, v, t - 4, t + 4);
      end
    endfunction

    function void set_capture_log(int t);
      log_capture.set(t, {29'b0, capture_aborted, capture_done, capture_state != CAP_IDLE});
    endfunction

    // Frame start seen at east cycle t
    function void frame_start(int t, bit pulse, int west_cycle);
      bit good = framed && k == FRAME_WORDS - 1;
      bit acquisition = !framed;
      bit misplaced = !acquisition && !(pulse && good);
      bit whole = began_with_pulse && pulse && good;

      results_valid = whole;
      log_valid.set(t, whole);
      if (t <= b1_due) b1_across_start++;
      if (b2_pending && t <= b2_due) begin
        ring[b2_due % RING].rei_valid = 0;
        ring[b2_due % RING].rei_count = 0;
        ring[b2_due % RING].alarm_b2 = 0;
        b2_pending = 0;
        b2_cancelled++;
      end
      began_with_pulse = pulse;
      count_frames.add(t, 1);
      if (misplaced) begin
        ring[t % RING].alarm_frame = 1;
        count_slips.add(t, 1);
        if (capture_state != CAP_IDLE) begin
          capture_state = CAP_IDLE;
          capture_aborted = 1;
          captures_aborted++;
          set_capture_log(t);
        end
      end
      if (acquisition) log_framed.set(t, 1);

      b1_kept = b1_sum;
      b2_result = b2_acc;
      write_b2_results(t, !acquisition);
      framed = 1;
      k = 0;
      frame_start_west = west_cycle;
      frame_start_east = t;
    endfunction

    // Inputs of west cycle u; makes the expectation of east cycle u + 4
    function void push(int u, word_t w, bit fp, logic [5:0] ph);
      int t = u + 4;
      expect_t e;
      word_t scrambled;
      word_t d;
      int g;

      if (in_reset) begin
        prev_ok = 0;
        prev_fp = 0;
        return;
      end
      if (b2_pending && t > b2_due) b2_commit();
      if (fp && u < release_cycle + 6) note($sformatf("bench: frame pulse at west cycle %0d too close to the line reset release", u));

      if (prev_ok) begin
        if (prev_fp) begin
          phase = prev_phase;
          frame_start(t, 1, u - 1);
        end else if (framed) begin
          k++;
          if (k == FRAME_WORDS) frame_start(t, 0, u - 1);
        end
      end

      if (prev_ok && framed) begin
        scrambled = align(prev_word, w, phase);
        d = scrambled ^ key_of(k);
        e = ring[t % RING];
        e.framed = 1;
        e.k = k;
        e.data = d;
        e.ais = ais;
        e.rdi = rdi;
        e.j0_valid = j0_valid;
        e.j0_value = j0_accepted;

        // generator cross-check
        begin
          sent_t s = gen.history[(u - 1) % 16];
          if (s.k >= 0 && s.k != k) note($sformatf("bench: generator word %0d against model word %0d at east cycle %0d", s.k, k, t));
          else if (s.k >= 0 && !s.dirty && s.plain != d) note($sformatf("bench: generator and model data differ at east cycle %0d word %0d", t, k));
        end

        // B1
        if (k == 0) b1_sum = fold(scrambled);
        else b1_sum ^= fold(scrambled);
        if (k == K_B1 && results_valid) begin
          last_b1 = $countones(b1_kept ^ lane(d, 0));
          checks_b1++;
          ring[(t + 4) % RING].alarm_b1 = last_b1 != 0;
          count_b1.add(t + 4, last_b1);
          b1_due = t + 4;
          if (gen.expect_b1.exists(frame_start_west)) begin
            if (gen.expect_b1[frame_start_west] != last_b1)
              note($sformatf("bench: B1 count %0d, generator expects %0d", last_b1, gen.expect_b1[frame_start_west]));
          end
        end

        // B2
        g = k % 12;
        if (in_b2_window(k)) begin
          if (k == TOH_WORDS + g) b2_acc[g] = d;
          else b2_acc[g] ^= d;
        end
        if (k >= K_B2 && k < K_B2 + 12) begin
          if (k == K_B2) begin
            b2_count = 0;
            b2_row5_east = t;
            b2_pending = results_valid;
            b2_due = t + 48;
            b2_pending_west = frame_start_west;
          end
          b2_count += $countones(d ^ b2_result[k - K_B2]);
          if (k == K_B2 + 11 && b2_pending) begin
            b2_pending_count = b2_count;
            ring[b2_due % RING].rei_valid = 1;
            ring[b2_due % RING].rei_count = b2_count;
            ring[b2_due % RING].alarm_b2 = b2_count != 0;
          end
        end

        // DCC
        if (is_sdcc(k)) begin
          e.sdcc_valid = 1;
          e.sdcc_data = lane(d, 0);
        end
        if (is_ldcc(k)) begin
          e.ldcc_valid = 1;
          e.ldcc_data = lane(d, 0);
        end
        ring[t % RING] = e;

        // monitors
        if (k == K_J0) monitor_j0(t, lane(d, 0));
        if (k == K_K1) k1_seen = lane(d, 0);
        if (k == K_K2) monitor_k(t, {k1_seen, lane(d, 0)});
        if (k == K_S1) monitor_s1(t, lane(d, 0));

        // capture
        if (k == 24) begin
          word24_at.push_back(t);
          if (word24_at.size() > 4) void'(word24_at.pop_front());
        end
        if (k == 24 && capture_state == CAP_WAIT) capture_state = CAP_FIRST;
        if (k == 24 && capture_state == CAP_BETWEEN) capture_state = CAP_SECOND;
        if ((capture_state == CAP_FIRST || capture_state == CAP_SECOND) && capture_index(k) >= 0) begin
          int half = (capture_state == CAP_SECOND);
          capture_word(t, 300 * half + capture_index(k), half, d);
          if (k == K_CAPTURE_LAST) begin
            if (half) begin
              capture_state = CAP_IDLE;
              capture_done = 1;
              captures_done++;
              set_capture_log(t);
            end else begin
              capture_state = CAP_BETWEEN;
            end
          end
        end
      end

      prev_ok = 1;
      prev_word = w;
      prev_fp = fp;
      prev_phase = ph;
    endfunction

    // No frame start came up to row 5 word 48, so the REI-L count stands
    function void b2_commit();
      b2_pending = 0;
      last_b2 = b2_pending_count;
      checks_b2++;
      count_b2.add(b2_due, b2_pending_count);
      if (gen.expect_b2.exists(b2_pending_west)) begin
        if (gen.expect_b2[b2_pending_west] != b2_pending_count)
          note($sformatf("bench: B2 count %0d, generator expects %0d", b2_pending_count, gen.expect_b2[b2_pending_west]));
      end
    endfunction

    function void monitor_j0(int t, logic [7:0] v);
      if (j0_count > 0 && v == j0_candidate) begin
        if (j0_count < 3) j0_count++;
      end else begin
        j0_candidate = v;
        j0_count = 1;
      end
      if (j0_count >= 3) begin
        j0_valid = 1;
        j0_accepted = v;
        log_j0.set(t + 1, {23'b0, 1'b1, v});
      end
    endfunction

    function void monitor_k(int t, logic [15:0] pair);
      logic [2:0] low = pair[2:0];
      if (k_count > 0 && pair == k_candidate) begin
        if (k_count < 3) k_count++;
      end else begin
        k_candidate = pair;
        k_count = 1;
      end
      if (k_count >= 3 && pair != k_accepted) begin
        k_accepted = pair;
        ring[(t + 1) % RING].alarm_aps = 1;
        aps_events++;
        log_k1k2.set(t + 1, {16'b0, pair});
      end

      if ((low == 3'b111) != ais) begin
        ais_count++;
        if (ais_count == 5) begin
          ais = !ais;
          ais_count = 0;
          log_ais.set(t + 1, ais);
        end
      end else begin
        ais_count = 0;
      end
      if ((low == 3'b110) != rdi) begin
        rdi_count++;
        if (rdi_count == 5) begin
          rdi = !rdi;
          rdi_count = 0;
          log_rdi.set(t + 1, rdi);
        end
      end else begin
        rdi_count = 0;
      end
    endfunction

    function void monitor_s1(int t, logic [7:0] v);
      if (s1_count > 0 && v == s1_candidate) begin
        if (s1_count < 8) s1_count++;
      end else begin
        s1_candidate = v;
        s1_count = 1;
      end
      if (s1_count >= 8 && v != s1_accepted) begin
        s1_accepted = v;
        ring[(t + 1) % RING].alarm_s1 = 1;
        s1_events++;
        log_s1.set(t + 1, {24'b0, v});
      end
    endfunction

    // TIM for a J0 state, with either J0_EXPECT value allowed while a write is in flight
    function bit tim_ok(bit tim, bit valid, logic [7:0] value, int cycle);
      if (tim == (valid && value != j0_expect)) return 1;
      if (cycle <= j0_expect_other_until && tim == (valid && value != j0_expect_other)) return 1;
      return 0;
    endfunction

    // ---- register port

    function void write_started(logic [15:0] addr, logic [31:0] data, int first);
      if (addr == ADDR_J0_EXPECT) begin
        j0_expect_other = data[7:0];
        j0_expect_other_until = 32'h7FFFFFFF;
      end
    endfunction

    // Write acknowledged; the access happened in [first, last]
    function void write_done(logic [15:0] addr, logic [31:0] data, int first, int last, bit line_in_reset);
      if (line_in_reset) begin
        j0_expect_other_until = last + 3;
        return;
      end
      case (addr)
        ADDR_J0_EXPECT: begin
          j0_expect_other = j0_expect;
          j0_expect_other_until = last + 3;
          j0_expect = data[7:0];
          log_j0_expect.set(last, {24'b0, data[7:0]});
        end
        ADDR_CAPTURE: begin
          if (data[0] && capture_state == CAP_IDLE) begin
            foreach (word24_at[i])
              if (word24_at[i] >= first - 6 && word24_at[i] <= last + 10)
                note("bench: capture request window meets a row 1 word 24");
            capture_state = CAP_WAIT;
            capture_done = 0;
            capture_aborted = 0;
            set_capture_log(last);
          end
        end
        ADDR_SNAPSHOT: begin
          count_b1.snapshot(first, last);
          count_b2.snapshot(first, last);
          count_frames.snapshot(first, last);
          count_slips.snapshot(first, last);
        end
        default: ;
      endcase
    endfunction

    // A J0_EXPECT write cut by a control reset: either value may now be held
    function void write_lost(logic [15:0] addr, logic [31:0] data);
      if (addr == ADDR_J0_EXPECT) begin
        j0_expect_other = data[7:0];
        j0_expect_other_until = 32'h7FFFFFFF;
      end
    endfunction

    // Returns an empty string when v is a right read of addr over [first, last]
    function string read_check(logic [15:0] addr, logic [31:0] v, int first, int last);
      int a = first - 3;
      int b = last + 3;
      bit ok;
      case (addr)
        ADDR_ID: ok = v == ID_VALUE;
        ADDR_CAPTURE: ok = log_capture.seen(v, a, b);
        ADDR_STATUS: begin
          bit [1:0] tim_values = 0;
          ok = v[31:5] == 0;
          ok &= log_framed.bit_values(0, a, b)[v[0]];
          ok &= log_valid.bit_values(0, a, b)[v[1]];
          ok &= log_ais.bit_values(0, a, b)[v[2]];
          ok &= log_rdi.bit_values(0, a, b)[v[3]];
          for (int i = 0; i < log_j0.at.size(); i++) begin
            int end_at = (i + 1 < log_j0.at.size()) ? log_j0.at[i + 1] : 32'h7FFFFFFF;
            if (end_at > a && log_j0.at[i] <= b) begin
              logic [8:0] j = log_j0.value[i][8:0];
              tim_values[j[8] && j[7:0] != j0_expect] = 1;
              if (b <= j0_expect_other_until + 3) tim_values[j[8] && j[7:0] != j0_expect_other] = 1;
              for (int x = 0; x < log_j0_expect.at.size(); x++) begin
                int x_end = (x + 1 < log_j0_expect.at.size()) ? log_j0_expect.at[x + 1] : 32'h7FFFFFFF;
                if (x_end > a && log_j0_expect.at[x] <= b) tim_values[j[8] && j[7:0] != log_j0_expect.value[x][7:0]] = 1;
              end
            end
          end
          ok &= tim_values[v[4]];
        end
        ADDR_K1K2: ok = log_k1k2.seen(v, a, b);
        ADDR_S1: ok = log_s1.seen(v, a, b);
        ADDR_J0: ok = log_j0.seen(v, a, b);
        ADDR_J0_EXPECT: begin
          ok = v[31:8] == 0 && (log_j0_expect.seen(v, a, b) || (j0_expect_other_until >= a && v[7:0] == j0_expect_other));
          if (ok && j0_expect_other_until == 32'h7FFFFFFF) begin
            j0_expect = v[7:0];
            j0_expect_other_until = last + 3;
            log_j0_expect.set(last, v);
          end
        end
        ADDR_SNAPSHOT: ok = 1;
        ADDR_B1_ERRORS: ok = count_b1.read(v, first);
        ADDR_B2_ERRORS: ok = count_b2.read(v, first);
        ADDR_FRAMES: ok = count_frames.read(v, first);
        ADDR_FRAME_SLIPS: ok = count_slips.read(v, first);
        default: begin
          if (addr >= ADDR_SRAM && addr < ADDR_SRAM + 16'd5120) begin
            int m = (addr - ADDR_SRAM) / 512;
            int w = (addr - ADDR_SRAM) % 512;
            ok = sram_read_ok(m, w, v, first, last);
          end else begin
            ok = v == 0;
          end
        end
      endcase
      if (ok) return "";
      return $sformatf("read of 0x%04h gave 0x%08h", addr, v);
    endfunction

  endclass

endpackage
