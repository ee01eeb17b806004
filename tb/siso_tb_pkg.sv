// Katsura-SISO testbench package

package siso_tb_pkg;

  import siso_pkg::*;

  typedef struct packed {
    logic [14:0] length;
    logic [15:0] tap0;
    logic [15:0] tap1;
    logic [63:0] energy;
    logic [7:0] scale;
  } config_t;

  typedef struct packed {
    logic [1:0] tag;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [14:0] count;
    logic [4:0] flags;
  } status_t;

  // Status word flags
  localparam int FLAG_REFUSED = 0;
  localparam int FLAG_UNKNOWN = 1;
  localparam int FLAG_DROPPED = 2;
  localparam int FLAG_CUT = 3;
  localparam int FLAG_DISCARDED = 4;

  localparam int XC[8] = '{32, 23, 0, -23, -32, -23, 0, 23};
  localparam int XS[8] = '{0, 23, 32, 23, 0, -23, -32, -23};
  localparam int METRIC_MASK = (1 << METRIC_BITS) - 1;
  localparam int METRIC_HALF = 1 << (METRIC_BITS - 1);
  localparam int LATENCY_LIMIT = 560;

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0t ns: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR further errors are not printed");
  endfunction

  function automatic config_t reset_config();
    config_t settings;
    settings.length = RESET_FRAME_LENGTH;
    settings.tap0 = RESET_TAP0;
    settings.tap1 = RESET_TAP1;
    settings.energy = RESET_ENERGY;
    settings.scale = RESET_LLR_SCALE;
    return settings;
  endfunction

  function automatic bit length_allowed(logic [14:0] length);
    return length != 0 && length[1:0] == 2'b00 && length <= 15'd32764;
  endfunction

  // Arithmetic

  function automatic int saturate(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int metric_signed(int value);
    int wrapped = value & METRIC_MASK;
    return wrapped >= METRIC_HALF ? wrapped - (1 << METRIC_BITS) : wrapped;
  endfunction

  function automatic int gray(int s);
    return s ^ (s >> 1);
  endfunction

  function automatic void correlate(input logic [15:0] symbol, input logic [15:0] tap,
                                    output int product_real, output int product_imag);
    int y_i = int'($signed(symbol[15:8]));
    int y_q = int'($signed(symbol[7:0]));
    int h_i = int'($signed(tap[7:0]));
    int h_q = int'($signed(tap[15:8]));
    product_real = saturate((y_i * h_i + y_q * h_q) >>> 6, 8);
    product_imag = saturate((y_q * h_i - y_i * h_q) >>> 6, 8);
  endfunction

  // Branch number 8 s + s' joins state s' to state s
  function automatic void branch_metrics(input logic [15:0] symbol, input config_t settings,
                                         output int gamma[64]);
    int c0r, c0i, c1r, c1i;
    int table_a[8];
    int table_b[8];
    correlate(symbol, settings.tap0, c0r, c0i);
    correlate(symbol, settings.tap1, c1r, c1i);
    for (int s = 0; s < 8; s++) begin
      table_a[s] = (c0r * XC[s] + c0i * XS[s]) >>> 5;
      table_b[s] = (c1r * XC[s] + c1i * XS[s]) >>> 5;
    end
    for (int s = 0; s < 8; s++)
      for (int sp = 0; sp < 8; sp++)
        gamma[8 * s + sp] = table_a[s] + table_b[sp] - int'(settings.energy[8 * ((s - sp) & 7) +: 8]);
  endfunction

  function automatic int modulo_max(int best, int candidate);
    if (((candidate - best) & METRIC_MASK) < METRIC_HALF)
      return candidate & METRIC_MASK;
    return best & METRIC_MASK;
  endfunction

  function automatic void forward_step(input int old_metric[8], input int gamma[64],
                                       output int new_metric[8]);
    for (int s = 0; s < 8; s++) begin
      int best = (old_metric[0] + gamma[8 * s]) & METRIC_MASK;
      for (int sp = 1; sp < 8; sp++)
        best = modulo_max(best, old_metric[sp] + gamma[8 * s + sp]);
      new_metric[s] = best;
    end
  endfunction

  function automatic void backward_step(input int old_metric[8], input int gamma[64],
                                        output int new_metric[8]);
    for (int sp = 0; sp < 8; sp++) begin
      int best = (old_metric[0] + gamma[sp]) & METRIC_MASK;
      for (int s = 1; s < 8; s++)
        best = modulo_max(best, old_metric[s] + gamma[8 * s + sp]);
      new_metric[sp] = best;
    end
  endfunction

  function automatic logic [17:0] combine(input int alpha[8], input int gamma[64], input int beta[8],
                                          input logic [7:0] scale);
    int alpha_norm[8];
    int beta_norm[8];
    int kept_sum[4];
    int kept_state[4];
    int listed = 0;
    logic [17:0] llrs = '0;

    for (int s = 0; s < 8; s++) begin
      alpha_norm[s] = metric_signed(alpha[s] - alpha[0]);
      beta_norm[s] = metric_signed(beta[s] - beta[0]);
    end

    // Keep the four best branches, lower number first on ties
    for (int branch = 0; branch < 64; branch++) begin
      int sum = alpha_norm[branch % 8] + gamma[branch] + beta_norm[branch / 8];
      int place = listed;
      while (place > 0 && sum > kept_sum[place - 1])
        place--;
      if (place < 4) begin
        for (int move = (listed < 4 ? listed : 3); move > place; move--) begin
          kept_sum[move] = kept_sum[move - 1];
          kept_state[move] = kept_state[move - 1];
        end
        kept_sum[place] = sum;
        kept_state[place] = branch / 8;
        if (listed < 4)
          listed++;
      end
    end

    // Give each bit the gap to the first disagreeing entry
    for (int i = 0; i < 3; i++) begin
      int bit_value = (gray(kept_state[0]) >> i) & 1;
      int magnitude = LLR_MAX;
      int llr;
      for (int j = 1; j < 4; j++) begin
        if (((gray(kept_state[j]) >> i) & 1) != bit_value) begin
          int scaled = ((kept_sum[0] - kept_sum[j]) * int'(scale)) >> 6;
          magnitude = scaled < LLR_MAX ? scaled : LLR_MAX;
          break;
        end
      end
      llr = bit_value ? -magnitude : magnitude;
      llrs[6 * i +: 6] = llr[5:0];
    end
    return llrs;
  endfunction

  function automatic void detect_frame(input logic [15:0] symbols[$], input int length,
                                       input config_t settings, output logic [17:0] llrs[]);
    int windows = (length + WINDOW_SYMBOLS - 1) / WINDOW_SYMBOLS;
    int gammas[];
    int alphas[];
    llrs = new[length];
    gammas = new[(WINDOW_SYMBOLS + HEAD_SYMBOLS) * 64];
    alphas = new[WINDOW_SYMBOLS * 8];

    for (int w = 0; w < windows; w++) begin
      int first = w * WINDOW_SYMBOLS;
      int size = length - first < WINDOW_SYMBOLS ? length - first : WINDOW_SYMBOLS;
      int left = length - first - size;
      int head = left < HEAD_SYMBOLS ? left : HEAD_SYMBOLS;
      int metric[8];
      int next_metric[8];
      int gamma[64];
      int alpha[8];

      // Branch metrics of the window and its head
      for (int k = 0; k < size + head; k++) begin
        branch_metrics(symbols[first + k], settings, gamma);
        for (int n = 0; n < 64; n++)
          gammas[64 * k + n] = gamma[n];
      end

      // Forward pass from equal metrics, keeping alpha_k-1
      metric = '{default: 0};
      for (int k = 0; k < size; k++) begin
        for (int s = 0; s < 8; s++)
          alphas[8 * k + s] = metric[s];
        for (int n = 0; n < 64; n++)
          gamma[n] = gammas[64 * k + n];
        forward_step(metric, gamma, next_metric);
        metric = next_metric;
      end

      // Acquisition over the head in reverse
      metric = '{default: 0};
      for (int k = size + head - 1; k >= size; k--) begin
        for (int n = 0; n < 64; n++)
          gamma[n] = gammas[64 * k + n];
        backward_step(metric, gamma, next_metric);
        metric = next_metric;
      end

      // Backward pass with the combine
      for (int k = size - 1; k >= 0; k--) begin
        for (int n = 0; n < 64; n++)
          gamma[n] = gammas[64 * k + n];
        for (int s = 0; s < 8; s++)
          alpha[s] = alphas[8 * k + s];
        llrs[first + k] = combine(alpha, gamma, metric, settings.scale);
        backward_step(metric, gamma, next_metric);
        metric = next_metric;
      end
    end
  endfunction

  // Stimulus

  // A plain xorshift generator keeps every run repeatable from its seed alone.
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function real gaussian();
      real sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  class Channel;
    real h0_real;
    real h0_imag;
    real h1_real;
    real h1_imag;
    real amplitude;
    real sigma;
    int previous;
    bit raw;

    function new(real h0_real, real h0_imag, real h1_real, real h1_imag, real amplitude, real es_n0_db);
      real energy = h0_real * h0_real + h0_imag * h0_imag + h1_real * h1_real + h1_imag * h1_imag;
      this.h0_real = h0_real;
      this.h0_imag = h0_imag;
      this.h1_real = h1_real;
      this.h1_imag = h1_imag;
      this.amplitude = amplitude;
      sigma = amplitude * $sqrt(energy / (2.0 * (10.0 ** (es_n0_db / 10.0))));
      previous = 0;
      raw = 0;
    endfunction

    static function logic [7:0] quantize(real value);
      int rounded = int'($floor(value + 0.5));
      return 8'(saturate(rounded, 8));
    endfunction

    // Match the taps and energy table to the channel
    function config_t settings(logic [14:0] length, logic [7:0] scale);
      config_t result;
      real coupling_real = h0_real * h1_real + h0_imag * h1_imag;
      real coupling_imag = h0_imag * h1_real - h0_real * h1_imag;
      real coupling = $sqrt(coupling_real * coupling_real + coupling_imag * coupling_imag);
      result.length = length;
      result.tap0 = {quantize(64.0 * h0_imag), quantize(64.0 * h0_real)};
      result.tap1 = {quantize(64.0 * h1_imag), quantize(64.0 * h1_real)};
      for (int d = 0; d < 8; d++) begin
        real angle = 3.14159265358979 * d / 4.0;
        real value = amplitude * (coupling + coupling_real * $cos(angle) - coupling_imag * $sin(angle));
        int rounded = int'($floor(value + 0.5));
        result.energy[8 * d +: 8] = 8'(rounded < 0 ? 0 : (rounded > 255 ? 255 : rounded));
      end
      result.scale = scale;
      return result;
    endfunction

    function logic [15:0] symbol(Random rng);
      int x;
      real angle_now;
      real angle_before;
      real y_i;
      real y_q;
      if (raw)
        return 16'(rng.next());
      x = rng.range(0, 7);
      angle_now = 3.14159265358979 * x / 4.0;
      angle_before = 3.14159265358979 * previous / 4.0;
      y_i = amplitude * (h0_real * $cos(angle_now) - h0_imag * $sin(angle_now)
                         + h1_real * $cos(angle_before) - h1_imag * $sin(angle_before));
      y_q = amplitude * (h0_real * $sin(angle_now) + h0_imag * $cos(angle_now)
                         + h1_real * $sin(angle_before) + h1_imag * $cos(angle_before));
      previous = x;
      return {quantize(y_i + sigma * rng.gaussian()), quantize(y_q + sigma * rng.gaussian())};
    endfunction
  endclass

  function automatic config_t random_config(Random rng, logic [14:0] length);
    config_t result;
    result.length = length;
    result.tap0 = 16'(rng.next());
    result.tap1 = 16'(rng.next());
    result.energy = {rng.next(), rng.next()};
    result.scale = 8'(rng.next());
    return result;
  endfunction

  // Scoreboard

  class FrameRecord;
    int serial;
    int number;
    int target;
    config_t settings;
    logic [15:0] symbols[$];
    longint beat_cycle[$];
    longint beat_gaps[$];
    bit closed;
    int received;
    logic [17:0] expected[];
    logic [17:0] got[];
    bit seen[];

    function new(int serial, int number, config_t settings);
      this.serial = serial;
      this.number = number;
      this.settings = settings;
      target = int'(settings.length);
      closed = 0;
      received = 0;
      got = new[target];
      seen = new[target];
    endfunction

    function int length();
      return symbols.size();
    endfunction

    function bit complete();
      return closed && received == symbols.size();
    endfunction

    function string name();
      return $sformatf("frame %0d (number %0d)", serial, number);
    endfunction

    // Window plan as far as the symbols received so far allow
    function int window_size(int w);
      int left = symbols.size() - WINDOW_SYMBOLS * w;
      return left < WINDOW_SYMBOLS ? left : WINDOW_SYMBOLS;
    endfunction

    function int head_beats(int w);
      int left;
      if (!closed)
        return HEAD_WORDS;
      left = symbols.size() - WINDOW_SYMBOLS * (w + 1);
      if (left <= 0)
        return 0;
      return (left < HEAD_SYMBOLS ? left : HEAD_SYMBOLS) / SYMBOLS_PER_BEAT;
    endfunction

    function void check(int index);
      if (got[index] !== expected[index])
        fail($sformatf("%s symbol %0d: LLR %05h, expected %05h", name(), index, got[index], expected[index]));
    endfunction

    function void close();
      closed = 1;
      detect_frame(symbols, symbols.size(), settings, expected);
      for (int index = 0; index < symbols.size(); index++)
        if (seen[index])
          check(index);
    endfunction
  endclass

  class Scoreboard;
    config_t applied;
    config_t staged;
    FrameRecord open_frame;
    FrameRecord frames[$];
    int frame_count;
    bit packet_open;
    bit length_written;
    logic [14:0] length_value;
    bit unknown_address;
    logic [4:0] flags;
    int packets;
    status_t expected_status[$];

    FrameRecord lane_frame[ENGINES];
    int lane_next[ENGINES];
    longint lane_last_cycle[ENGINES];
    longint lane_window_start[ENGINES];
    bit lane_free[ENGINES];

    longint llrs_checked;
    longint last_llr_cycle;
    int windows_done;
    int free_windows;
    int free_full_windows;
    int latency_free;
    int latency_loaded;
    int status_words;
    int frames_closed;
    int frames_cut;

    function new();
      reset();
      llrs_checked = 0;
      last_llr_cycle = 0;
      windows_done = 0;
      free_windows = 0;
      free_full_windows = 0;
      latency_free = 0;
      latency_loaded = 0;
      status_words = 0;
      frames_closed = 0;
      frames_cut = 0;
    endfunction

    // Forget everything in flight, as rst_n does
    function void reset();
      applied = reset_config();
      staged = applied;
      open_frame = null;
      frames.delete();
      frame_count = 0;
      packet_open = 0;
      length_written = 0;
      length_value = '0;
      unknown_address = 0;
      flags = '0;
      packets = 0;
      expected_status.delete();
      for (int e = 0; e < ENGINES; e++) begin
        lane_frame[e] = null;
        lane_next[e] = 0;
        lane_last_cycle[e] = 0;
        lane_window_start[e] = -1;
        lane_free[e] = 0;
      end
    endfunction

    function int outstanding();
      return frames.size() + expected_status.size();
    endfunction

    function bit status_pending();
      return expected_status.size() != 0;
    endfunction

    function void close_open_frame(bit cut);
      if (open_frame == null)
        return;
      if (cut) begin
        flags[FLAG_CUT] = 1;
        frames_cut++;
      end
      open_frame.close();
      frames_closed++;
      open_frame = null;
    endfunction

    function void add_symbols(logic [63:0] data, longint cycle, longint gaps);
      for (int j = 0; j < SYMBOLS_PER_BEAT; j++)
        open_frame.symbols.push_back(data[16 * j +: 16]);
      open_frame.beat_cycle.push_back(cycle);
      open_frame.beat_gaps.push_back(gaps);
      if (open_frame.length() == open_frame.target)
        close_open_frame(0);
    endfunction

    // Follow the input stream beat by beat. The gap count is the number of
    // cycles so far in which the bench held in_valid low.
    function void take_beat(beat_t beat, longint cycle, longint gaps);
      if (status_pending())
        fail("a beat was taken before the status word of the last packet left");

      case (beat.tag)
        TAG_FRAME: begin
          FrameRecord record;
          if (packet_open) begin
            packet_open = 0;
            flags[FLAG_DROPPED] = 1;
          end
          close_open_frame(1);
          record = new(frame_count, frame_count % 8, applied);
          frame_count++;
          frames.push_back(record);
          open_frame = record;
          add_symbols(beat.data, cycle, gaps);
        end

        TAG_DATA: begin
          if (open_frame != null)
            add_symbols(beat.data, cycle, gaps);
          else
            flags[FLAG_DISCARDED] = 1;
        end

        default: begin
          logic [7:0] address = beat.data[39:32];
          logic [31:0] value = beat.data[31:0];
          close_open_frame(1);
          if (!packet_open) begin
            packet_open = 1;
            staged = applied;
            length_written = 0;
            unknown_address = 0;
          end
          case (address)
            REG_FRAME_LENGTH: begin
              length_written = 1;
              length_value = value[14:0];
            end
            REG_TAP0: staged.tap0 = value[15:0];
            REG_TAP1: staged.tap1 = value[15:0];
            REG_ENERGY_LOW: staged.energy[31:0] = value;
            REG_ENERGY_HIGH: staged.energy[63:32] = value;
            REG_LLR_SCALE: staged.scale = value[7:0];
            default: unknown_address = 1;
          endcase
          if (beat.tag == TAG_CONFIG_LAST) begin
            status_t status;
            packet_open = 0;
            flags[FLAG_REFUSED] = length_written && !length_allowed(length_value);
            flags[FLAG_UNKNOWN] = unknown_address;
            if (length_written && length_allowed(length_value))
              staged.length = length_value;
            applied = staged;
            packets++;
            status.count = 15'(packets);
            status.flags = flags;
            expected_status.push_back(status);
            flags = '0;
          end
        end
      endcase
    endfunction

    // An LLR goes to the oldest frame of its number that still has LLRs to
    // come. Were two frames of one number on the lanes at once, the newer
    // one's LLRs would land on the older one and fail there.
    function FrameRecord find(int number);
      foreach (frames[i])
        if (frames[i].number == number)
          return frames[i];
      return null;
    endfunction

    function void remove_complete();
      for (int i = frames.size() - 1; i >= 0; i--)
        if (frames[i].complete())
          frames.delete(i);
    endfunction

    // A window found its engine free when the window before it on the same
    // lane had started to come out by the cycle its first beat was taken, and
    // in_valid then stayed high up to its last own or head beat. The backward
    // pass starts only after the forward pass, so the engine had no forward
    // pass left to finish. Beats that in_ready held back still count, because
    // the credits that throttle the input belong to the design.
    function bit found_free(int lane, FrameRecord record, int w);
      int first_beat = WINDOW_WORDS * w;
      int beats = (record.window_size(w) + SYMBOLS_PER_BEAT - 1) / SYMBOLS_PER_BEAT + record.head_beats(w);
      if (lane_window_start[lane] > record.beat_cycle[first_beat])
        return 0;
      if (first_beat + beats > record.beat_cycle.size())
        return 0;
      return record.beat_gaps[first_beat + beats - 1] == record.beat_gaps[first_beat];
    endfunction

    function void lane_value(int lane, logic [17:0] llr, int index, int number, longint cycle);
      FrameRecord record = find(number);
      int w = index / WINDOW_SYMBOLS;

      if (record == null) begin
        fail($sformatf("lane %0d: LLR of index %0d for frame number %0d, which has none to come",
                       lane, index, number));
        return;
      end
      if (index >= record.length()) begin
        fail($sformatf("lane %0d: index %0d beyond the %0d symbols of %s", lane, index, record.length(),
                       record.name()));
        return;
      end

      // Check the order on the lane
      if (lane_frame[lane] != null) begin
        if (record != lane_frame[lane] || index != lane_next[lane])
          fail($sformatf("lane %0d: index %0d of %s, expected index %0d of %s", lane, index, record.name(),
                         lane_next[lane], lane_frame[lane].name()));
        else if (cycle != lane_last_cycle[lane] + 1)
          fail($sformatf("lane %0d: gap of %0d cycles inside a window", lane, cycle - lane_last_cycle[lane] - 1));
      end else begin
        int top = WINDOW_SYMBOLS * w + record.window_size(w) - 1;
        if (index != top || (!record.closed && record.window_size(w) < WINDOW_SYMBOLS))
          fail($sformatf("lane %0d: window %0d of %s starts at index %0d, expected %0d", lane, w,
                         record.name(), index, top));
        lane_free[lane] = found_free(lane, record, w);
        lane_window_start[lane] = cycle;
        lane_frame[lane] = record;
      end

      // Check the value
      if (record.seen[index]) begin
        fail($sformatf("lane %0d: index %0d of %s came out twice", lane, index, record.name()));
      end else begin
        record.seen[index] = 1;
        record.got[index] = llr;
        record.received++;
        llrs_checked++;
        last_llr_cycle = cycle;
        if (record.closed)
          record.check(index);
      end

      // Close the window at its first symbol
      lane_last_cycle[lane] = cycle;
      lane_next[lane] = index - 1;
      if (index % WINDOW_SYMBOLS == 0) begin
        int latency = int'(cycle - record.beat_cycle[WINDOW_WORDS * w]);
        windows_done++;
        if (latency > latency_loaded)
          latency_loaded = latency;
        if (lane_free[lane]) begin
          free_windows++;

          // Hold every free window to the limit, but take the figure from full
          // windows alone, since a short window's passes are shorter
          if (record.window_size(w) == WINDOW_SYMBOLS) begin
            free_full_windows++;
            if (latency > latency_free)
              latency_free = latency;
          end
          if (latency > LATENCY_LIMIT)
            fail($sformatf("window %0d of %s took %0d cycles, over the limit of %0d", w, record.name(),
                           latency, LATENCY_LIMIT));
        end
        lane_frame[lane] = null;
      end
      if (record.complete())
        remove_complete();
    endfunction

    function void status_value(logic [17:0] llr, int index, int number);
      status_t expected;
      if (expected_status.size() == 0) begin
        fail($sformatf("status word (count %0d, flags %05b) without a packet", index, llr[4:0]));
        return;
      end
      expected = expected_status.pop_front();
      status_words++;
      if (frames.size() != 0)
        fail($sformatf("status word left while %s still had %0d LLRs to come", frames[0].name(),
                       frames[0].length() - frames[0].received));
      if (index != int'(expected.count) || llr[4:0] !== expected.flags || llr[17:5] !== '0 || number != 0)
        fail($sformatf("status word count %0d flags %05b (upper %0h, frame %0d), expected count %0d flags %05b",
                       index, llr[4:0], llr[17:5], number, expected.count, expected.flags));
      else
        $display("  status word %0d: flags %05b", index, llr[4:0]);
    endfunction

    function void finish();
      if (open_frame != null)
        fail($sformatf("%s is still open with %0d of %0d symbols", open_frame.name(), open_frame.length(),
                       open_frame.target));
      foreach (frames[i])
        if (frames[i] != open_frame)
          fail($sformatf("%s: %0d of %0d LLRs never came out", frames[i].name(),
                         frames[i].length() - frames[i].received, frames[i].length()));
      if (expected_status.size() != 0)
        fail($sformatf("%0d status words never came out", expected_status.size()));
    endfunction
  endclass

endpackage
