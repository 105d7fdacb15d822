// Testbench models
`timescale 1ns/1ps

package twb_tb_pkg;

  // Every function here is kept out of line. Inlined into each caller, they made the simulator's
  // generated code several times larger and its compile take minutes.

  localparam int     CARRIERS   = 12;
  localparam longint SAMPLE_TC  = 128;
  localparam longint WORD_TC    = 256;
  localparam longint ONE_SAMPLE = 64'd128 << 16;
  localparam longint RING_SPAN  = 64'd672 << 23;
  localparam longint CORR_LIMIT = 64'd64 << 16;

  // Lane control words
  localparam logic [17:0] WORD_SKIP  = {2'b11, 16'h1C1C};
  localparam logic [17:0] WORD_ALIGN = {2'b11, 16'h7C7C};
  localparam logic [17:0] WORD_SOF   = {2'b11, 16'hFBFB};
  localparam logic [17:0] WORD_EOF   = {2'b11, 16'hFDFD};
  localparam logic [17:0] WORD_BAD_K = {2'b11, 16'hBCBC};

  // Global registers
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_LOOP_GAIN       = 12'h008;
  localparam logic [11:0] REG_FRAME_LOG2      = 12'h00C;
  localparam logic [11:0] REG_LINK_STATUS     = 12'h010;
  localparam logic [11:0] REG_ALIGN_LOSS      = 12'h014;
  localparam logic [11:0] REG_DESKEW_OVERFLOW = 12'h018;
  localparam logic [11:0] REG_FRAME_GOOD      = 12'h01C;
  localparam logic [11:0] REG_FRAME_ERROR     = 12'h020;
  localparam logic [11:0] REG_TS_ERROR        = 12'h024;
  localparam logic [11:0] REG_EB_OVERFLOW0    = 12'h028;
  localparam logic [11:0] REG_QUEUE_OVERRUN   = 12'h038;
  localparam logic [11:0] REG_CARRIER_ENABLE  = 12'h040;
  localparam logic [11:0] REG_TRACK_ENABLE    = 12'h044;

  // Carrier register offsets
  localparam logic [11:0] CAR_BASE_LO        = 12'h00;
  localparam logic [11:0] CAR_BASE_HI        = 12'h04;
  localparam logic [11:0] CAR_START_LO       = 12'h08;
  localparam logic [11:0] CAR_START_HI       = 12'h0C;
  localparam logic [11:0] CAR_DELAY_LO       = 12'h10;
  localparam logic [11:0] CAR_DELAY_HI       = 12'h14;
  localparam logic [11:0] CAR_DRIFT          = 12'h18;
  localparam logic [11:0] CAR_DOPPLER        = 12'h1C;
  localparam logic [11:0] CAR_DOPPLER_GAIN   = 12'h20;
  localparam logic [11:0] CAR_UNDERRUN       = 12'h24;
  localparam logic [11:0] CAR_LATE           = 12'h28;
  localparam logic [11:0] CAR_OVERRUN        = 12'h2C;
  localparam logic [11:0] CAR_TRACK_DELAY_LO = 12'h30;
  localparam logic [11:0] CAR_TRACK_DELAY_HI = 12'h34;
  localparam logic [11:0] CAR_TRACK_DRIFT    = 12'h38;
  localparam logic [11:0] CAR_TRACK_DOPPLER  = 12'h3C;

  localparam logic [31:0] ID_VALUE = 32'h5457_4201;

  function automatic logic [11:0] carrier_reg(int carrier, logic [11:0] offset);
    /* verilator no_inline_task */
    return 12'h100 + 12'(carrier * 'h40) + offset;
  endfunction

  function automatic logic [11:0] table_reg(int pipe, int index);
    /* verilator no_inline_task */
    return 12'h400 + 12'(pipe * 'h400) + 12'(index * 4);
  endfunction

  // Saturation
  function automatic longint sat_range(longint value, longint low, longint high);
    /* verilator no_inline_task */
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    /* verilator no_inline_task */
    return sat_range(value, -32768, 32767);
  endfunction

  function automatic longint sat32(longint value);
    /* verilator no_inline_task */
    return sat_range(value, -64'sd2147483648, 64'sd2147483647);
  endfunction

  function automatic longint wrap48(longint value);
    /* verilator no_inline_task */
    longint masked;
    masked = value & 64'h0000_FFFF_FFFF_FFFF;
    if (masked[47]) masked = masked | 64'hFFFF_0000_0000_0000;
    return masked;
  endfunction

  function automatic longint wrap32(longint value);
    /* verilator no_inline_task */
    return longint'(int'(value));
  endfunction

  // Cubic Farrow filter on one component
  function automatic longint farrow(longint a, longint b, longint c, longint d, longint mu);
    /* verilator no_inline_task */
    longint d1, d2, d3, m2, m3, p1, p2, p3, s, y;
    d1 = -2 * a - 3 * b + 6 * c - d;
    d2 = 3 * a - 6 * b + 3 * c;
    d3 = -a + 3 * b - 3 * c + d;
    m2 = (mu * mu) >> 16;
    m3 = (m2 * mu) >> 16;
    p1 = (d1 * mu) >>> 16;
    p2 = (d2 * m2) >>> 16;
    p3 = (d3 * m3) >>> 16;
    s = p1 + p2 + p3;
    y = b + ((s * 10923 + 32768) >>> 16);
    return sat16(y);
  endfunction

  // Phase rotator, returns {I, Q}
  function automatic logic [31:0] rotate(longint i, longint q, longint cosine, longint sine);
    /* verilator no_inline_task */
    longint i_out, q_out;
    i_out = sat16((i * cosine - q * sine + 16384) >>> 15);
    q_out = sat16((i * sine + q * cosine + 16384) >>> 15);
    return {i_out[15:0], q_out[15:0]};
  endfunction

  // Sine table word {cos, sin}
  function automatic logic [31:0] table_word(int index);
    /* verilator no_inline_task */
    real angle;
    longint cosine, sine;
    angle = 2.0 * 3.14159265358979323846 * real'(index) / 256.0;
    cosine = longint'($floor(32767.0 * $cos(angle) + 0.5));
    sine = longint'($floor(32767.0 * $sin(angle) + 0.5));
    return {cosine[15:0], sine[15:0]};
  endfunction

  // Position accumulator step on the ring, as the pipeline holds it
  function automatic longint ring_step(longint position, longint drift, longint corr);
    /* verilator no_inline_task */
    longint next;
    next = position + ONE_SAMPLE - drift - corr;
    if (next >= RING_SPAN) next = next - RING_SPAN;
    if (next < 0) next = next + RING_SPAN;
    return next;
  endfunction

  // Tracking loop state of one carrier
  typedef struct {
    longint d;
    longint s;
    longint f;
    int     h;
    int     count;
    longint history [16];
    longint corr;
  } track_state_t;

  function automatic track_state_t track_init(longint delay, longint drift, longint doppler);
    /* verilator no_inline_task */
    track_state_t state;
    state.d = wrap48(delay);
    state.s = wrap32(drift);
    state.f = wrap32(doppler);
    state.h = 0;
    state.count = 0;
    state.corr = 0;
    for (int slot = 0; slot < 16; slot++) state.history[slot] = 0;
    return state;
  endfunction

  function automatic track_state_t track_update(track_state_t state, longint m, int frame_log2,
                                                int gain_d, int gain_s, longint doppler_gain);
    /* verilator no_inline_task */
    track_state_t next;
    longint e, m16, s_meas, correction;
    next = state;
    e = sat32((((m + 2048) <<< 16) - state.d) >>> 8);
    m16 = state.history[state.count % 16];
    if (state.h == 16) begin
      s_meas = sat32(((m - m16) <<< 16) >>> (4 + frame_log2));
      next.s = sat32(state.s + ((s_meas - state.s) >>> gain_s));
    end

    // Advance d by the limited correction, the one that the pipeline applies
    correction = sat_range((e <<< 8) >>> gain_d, -CORR_LIMIT, CORR_LIMIT);
    next.d = wrap48(state.d + (next.s <<< frame_log2) + correction);
    next.corr = correction;
    next.f = sat32((next.s * doppler_gain) >>> 16);
    next.h = (state.h < 16) ? state.h + 1 : 16;
    next.history[state.count % 16] = m;
    next.count = state.count + 1;
    return next;
  endfunction

  // Mixing function for sample values
  function automatic logic [63:0] mix64(logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Input sample n of a carrier session, {I, Q}
  function automatic logic [31:0] sample_value(int seed, int session, int carrier, int kind,
                                               int amplitude, longint n);
    /* verilator no_inline_task */
    logic [63:0] z;
    longint i, q;
    real angle;
    z = mix64({seed[15:0], session[15:0], carrier[7:0], 24'(n)} ^ 64'(n >>> 24));
    case (kind)
      0: begin
        i = longint'($signed(z[47:32]));
        q = longint'($signed(z[15:0]));
      end
      1: begin
        i = (longint'($signed(z[47:32])) * amplitude) >>> 15;
        q = (longint'($signed(z[15:0])) * amplitude) >>> 15;
      end
      default: begin
        angle = 2.0 * 3.14159265358979323846 * (real'(n) * real'(carrier + 1) / 97.0 + real'(session) / 7.0);
        i = longint'($floor(real'(amplitude) * $cos(angle) + 0.5)) + longint'($signed(z[35:32]));
        q = longint'($floor(real'(amplitude) * $sin(angle) + 0.5)) + longint'($signed(z[3:0]));
      end
    endcase
    return {i[15:0], q[15:0]};
  endfunction

  // Random numbers from a state that the caller keeps
  function automatic logic [63:0] rand_next(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state + 64'h2545_F491_4F6C_DD1D;
    return mix64(state);
  endfunction

  function automatic longint rand_between(inout logic [63:0] state, input longint low, input longint high);
    /* verilator no_inline_task */
    return low + longint'(rand_next(state) % 64'(high - low + 1));
  endfunction

  // Interpolated and rotated output of four taps
  function automatic logic [31:0] interpolate_taps(logic [31:0] a, logic [31:0] b, logic [31:0] x, logic [31:0] d,
                                                   longint mu, logic [31:0] entry);
    longint i, q;
    i = farrow(longint'($signed(a[31:16])), longint'($signed(b[31:16])), longint'($signed(x[31:16])),
               longint'($signed(d[31:16])), mu);
    q = farrow(longint'($signed(a[15:0])), longint'($signed(b[15:0])), longint'($signed(x[15:0])),
               longint'($signed(d[15:0])), mu);
    return rotate(i, q, longint'($signed(entry[31:16])), longint'($signed(entry[15:0])));
  endfunction

  // Interpolated and rotated output for one input position
  function automatic logic [31:0] interpolate_sample(int seed, int session, int carrier, int kind, int amplitude,
                                                     longint position, logic [31:0] entry);
    /* verilator no_inline_task */
    longint n;
    longint mu;
    n = position >>> 23;
    mu = (position >>> 7) & 64'hFFFF;
    return interpolate_taps(sample_value(seed, session, carrier, kind, amplitude, n - 1),
                            sample_value(seed, session, carrier, kind, amplitude, n),
                            sample_value(seed, session, carrier, kind, amplitude, n + 1),
                            sample_value(seed, session, carrier, kind, amplitude, n + 2), mu, entry);
  endfunction

  // Release time of the first output sample whose taps reach word w
  function automatic longint first_need(longint start_position, longint step, longint start, longint word);
    /* verilator no_inline_task */
    longint target;
    longint k;
    target = (2 * word - 2) <<< 23;
    if (target <= start_position) k = 0;
    else k = (target - start_position + step - 1) / step;
    return start + SAMPLE_TC * k;
  endfunction

  // Whitespace-separated words of a line, comment marks dropped
  function automatic int split_line(string line, output string words [32]);
    /* verilator no_inline_task */
    int n;
    int i;
    int from;
    n = 0;
    i = 0;
    while (i < line.len() && n < 32) begin
      while (i < line.len() && (line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" ||
                                line.getc(i) == "\r" || line.getc(i) == "#")) i++;
      if (i >= line.len()) break;
      from = i;
      while (i < line.len() && !(line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" ||
                                 line.getc(i) == "\r")) i++;
      words[n] = line.substr(from, i - 1);
      n = n + 1;
    end
    return n;
  endfunction

  // Rows of a vector file, columns found by the names on its last comment line; -1 if unreadable
  function automatic int read_vectors(string path, string wanted [16], int wanted_n, output longint rows [][16]);
    /* verilator no_inline_task */
    int fd;
    string line;
    string names [32];
    string words [32];
    int name_n;
    int word_n;
    int index [16];
    int n;
    longint value;
    rows = new[0];
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    name_n = 0;
    n = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line.getc(0) == "#") begin
        name_n = split_line(line, names);
        continue;
      end
      word_n = split_line(line, words);
      if (word_n == 0) continue;
      if (n == 0) begin
        for (int j = 0; j < wanted_n; j++) begin
          index[j] = -1;
          for (int k = 0; k < name_n; k++) if (names[k] == wanted[j]) index[j] = k;
          if (index[j] < 0) begin
            $fclose(fd);
            return -1;
          end
        end
      end
      rows = new[n + 1](rows);
      for (int j = 0; j < wanted_n; j++) begin
        value = 0;
        void'($sscanf(words[index[j]], "%d", value));
        rows[n][j] = value;
      end
      n = n + 1;
    end
    $fclose(fd);
    return n;
  endfunction

endpackage
