package alkaid_cdr_tb_pkg;

  localparam int LANES = 8;
  localparam int NODES = 16;

  localparam longint PHASE_ONE = 64'sd1 << 20;
  localparam longint FREQ_MIN = -512 * 256;
  localparam longint FREQ_MAX = 1536 * 256 - 1;
  localparam longint PROP_LIMIT = (64'sd1 << 18) - 1;

  // tile register map
  localparam int REG_CTRL = 0;
  localparam int REG_FFE0 = 1;
  localparam int REG_DFE = 5;
  localparam int REG_THRESH = 6;
  localparam int REG_FREQ = 7;
  localparam int REG_STATUS = 8;

  // capture register map
  localparam int CAP_CTRL = 0;
  localparam int CAP_ADDR = 1;
  localparam int CAP_STATUS = 2;
  localparam int CAP_DATA0 = 4;

  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_READY = 2;
  localparam int ST_REFUSED = 3;
  localparam int ST_CORE_RESET = 4;
  localparam int ST_PENDING = 5;
  localparam int ST_OVERRUN = 6;

  typedef logic [15:0] cfg_t [8];

  function automatic logic [15:0] tile_reg_mask(int addr);
    case (addr)
      REG_CTRL: return 16'h0ff1;
      1, 2, 3, 4, REG_DFE: return 16'h003f;
      REG_THRESH: return 16'h00ff;
      REG_FREQ: return 16'h0fff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] tile_reg_reset(int addr);
    case (addr)
      2: return 16'd16;
      REG_THRESH: return 16'd64;
      default: return 16'd0;
    endcase
  endfunction

  function automatic void default_cfg(output cfg_t cfg);
    for (int r = 0; r < 8; r++)
      cfg[r] = tile_reg_reset(r);
  endfunction

  function automatic longint floor_div(longint num, longint den);
    longint q;
    q = num / den;
    if ((num % den != 0) && ((num < 0) != (den < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint hi;
    longint lo;
    hi = (64'sd1 <<< (bits - 1)) - 1;
    lo = -(64'sd1 <<< (bits - 1));
    if (value > hi)
      return hi;
    if (value < lo)
      return lo;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint lo, longint hi);
    if (value < lo)
      return lo;
    if (value > hi)
      return hi;
    return value;
  endfunction

  function automatic longint sext(longint value, int bits);
    longint mask;
    mask = (64'sd1 <<< bits) - 1;
    value = value & mask;
    if (value >= (64'sd1 <<< (bits - 1)))
      value = value - (64'sd1 <<< bits);
    return value;
  endfunction

  function automatic int sample_of(logic [47:0] word, int index);
    return int'(sext(longint'(word[6*index +: 6]), 6));
  endfunction

  function automatic logic [1:0] gray_of(int level);
    case (level)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // cubic Lagrange in Farrow form over samples x(-1) .. x(2)
  function automatic int farrow(int xm1, int x0, int x1, int x2, int m);
    longint d;
    longint c0;
    longint c1;
    longint c2;
    longint c3;
    longint v0;
    longint v1;
    longint v2;
    d = floor_div(longint'(x2 - xm1) * 64 + 3, 6);
    c3 = d + (longint'(x0 - x1) <<< 5);
    c2 = (longint'(xm1 + x1) <<< 5) - (longint'(x0) <<< 6);
    c1 = (longint'(x1) <<< 6) - (longint'(x0 + xm1) <<< 5) - d;
    c0 = x0;
    v2 = c2 + ((c3 * m) >>> 7);
    v1 = c1 + ((v2 * m) >>> 7);
    v0 = (c0 <<< 6) + ((v1 * m) >>> 7);
    return int'(sat((v0 + 8) >>> 4, 8));
  endfunction

  // symbols kept by a packer between cycles, oldest in the low bits; unknown
  // marks leftover symbols that the bench cannot predict
  typedef struct packed {
    logic [3:0] count;
    logic [13:0] symbols;
    logic [13:0] unknown;
  } packer_t;

  function automatic packer_t packer_step(packer_t state, logic [3:0] count, logic [15:0] data,
                                          output logic valid, output logic [15:0] word, output logic [15:0] unknown);
    logic [29:0] queue;
    logic [29:0] wild;
    int total;
    queue = 30'(state.symbols) | (30'(data) << (2 * state.count));
    wild = 30'(state.unknown);
    total = state.count + count;
    valid = 1'b0;
    word = 16'h0000;
    unknown = 16'h0000;
    if (total >= 8) begin
      valid = 1'b1;
      word = queue[15:0];
      unknown = wild[15:0];
      queue = queue >> 16;
      wild = wild >> 16;
      total = total - 8;
    end
    state.count = 4'(total);
    state.symbols = 14'(queue & ((30'd1 << (2 * total)) - 1));
    state.unknown = 14'(wild & ((30'd1 << (2 * total)) - 1));
    return state;
  endfunction

  // one lane as the specification defines it, fed one valid word at a time
  // from the first word after the lane became active
  class lane_model;
    int ffe_taps;
    int taps [4];
    int h1;
    int thresh;
    int kp;
    int ki;

    longint phase;
    longint freq;
    bit held;

    int words;
    logic [47:0] word_in [4];
    int offset [4][8];
    int fraction [4][8];
    int count [4];
    longint error_sum [16];

    int last_y [2];
    int last_z;
    int last_level;

    function new(int ffe_taps);
      this.ffe_taps = ffe_taps;
    endfunction

    function void configure(cfg_t cfg);
      for (int t = 0; t < 4; t++)
        taps[t] = (t < ffe_taps) ? int'(sext(longint'(cfg[REG_FFE0 + t]), 6)) : 0;
      h1 = int'(sext(longint'(cfg[REG_DFE]), 6));
      thresh = int'(cfg[REG_THRESH][7:0]);
      kp = int'(cfg[REG_CTRL][7:4]);
      ki = int'(cfg[REG_CTRL][11:8]);
    endfunction

    function void start(logic [15:0] freq_register);
      phase = 0;
      freq = clamp(sext(longint'(freq_register), 12) <<< 8, FREQ_MIN, FREQ_MAX);
      held = 1'b0;
      words = 0;
      last_y[0] = 0;
      last_y[1] = 0;
      last_z = 0;
      last_level = 0;
    endfunction

    function int sample(int slot_word, int index);
      int source;
      source = slot_word;
      if (index < 0) begin
        source = slot_word - 1;
        index = index + 8;
      end else if (index > 7) begin
        source = slot_word + 1;
        index = index - 8;
      end
      if (source < 0 || source >= words)
        return 0;
      return sample_of(word_in[source % 4], index);
    endfunction

    function int interpolate(int slot_word, int slot);
      int base;
      base = slot + offset[slot_word % 4][slot];
      return farrow(sample(slot_word, base - 1), sample(slot_word, base), sample(slot_word, base + 1),
                    sample(slot_word, base + 2), fraction[slot_word % 4][slot]);
    endfunction

    function int history(int y [10], int index);
      if (index >= 0)
        return y[index];
      return last_y[-index - 1];
    endfunction

    // slot phases of the new word, then the loop update at the same edge
    function void phase_step(int n);
      longint f;
      longint slot_phase;
      longint e;
      longint prop;
      longint inc;
      longint next_phase;
      bit valid_e;
      bit held_before;
      f = freq >>> 8;
      for (int j = 0; j < 8; j++) begin
        slot_phase = phase + j * f;
        if (slot_phase < -PHASE_ONE)
          slot_phase = -PHASE_ONE;
        offset[n % 4][j] = int'(slot_phase >>> 20);
        fraction[n % 4][j] = int'((slot_phase >>> 13) & 127);
      end
      count[n % 4] = (phase + 7 * f >= PHASE_ONE) ? 7 : 8;

      valid_e = (n >= 13);
      e = valid_e ? error_sum[(n - 13) % 16] : 0;
      prop = valid_e ? clamp((e <<< kp) >>> 4, -PROP_LIMIT, PROP_LIMIT) : 0;
      inc = (e <<< ki) >>> 8;
      held_before = held;
      held = 1'b0;
      if (count[n % 4] == 7) begin
        next_phase = phase + 7 * f + prop - PHASE_ONE;
      end else begin
        next_phase = phase + 8 * f + prop;
        if (next_phase < -PHASE_ONE) begin
          next_phase = -PHASE_ONE;
          held = 1'b1;
        end
      end
      if (valid_e && !(held_before && inc < 0))
        freq = clamp(freq + inc, FREQ_MIN, FREQ_MAX);
      phase = next_phase;
    endfunction

    // takes word n (valid) and returns the tile output of word n - 1
    function bit push(logic [47:0] word, output logic [3:0] out_count, output logic [15:0] out_data);
      int n;
      int w;
      int y [10];
      int z [8];
      int levels [8];
      int symbols;
      int prev_level;
      longint u;
      longint acc;
      longint e;
      n = words;
      word_in[n % 4] = word;
      words = words + 1;
      phase_step(n);
      out_count = 4'd0;
      out_data = 16'h0000;
      if (n == 0)
        return 1'b0;

      w = n - 1;
      symbols = count[w % 4];
      for (int j = 0; j < symbols; j++)
        y[j] = interpolate(w, j);
      y[symbols] = interpolate(n, 0);

      for (int k = 0; k < symbols; k++) begin
        acc = longint'(taps[0]) * y[k + 1] + longint'(taps[1]) * y[k];
        acc = acc + longint'(taps[2]) * history(y, k - 1) + longint'(taps[3]) * history(y, k - 2);
        z[k] = int'(sat((acc + 8) >>> 4, 9));
      end

      prev_level = (w == 0) ? 0 : last_level;
      e = 0;
      for (int k = 0; k < symbols; k++) begin
        u = longint'(z[k]) - longint'(h1) * (2 * prev_level - 3);
        if (u < -thresh)
          levels[k] = 0;
        else if (u < 0)
          levels[k] = 1;
        else if (u < thresh)
          levels[k] = 2;
        else
          levels[k] = 3;
        if (k > 0)
          e = e + longint'(z[k]) * (2 * prev_level - 3) - longint'(z[k - 1]) * (2 * levels[k] - 3);
        else if (w > 0)
          e = e + longint'(z[0]) * (2 * prev_level - 3) - longint'(last_z) * (2 * levels[0] - 3);
        prev_level = levels[k];
        out_data[2*k +: 2] = gray_of(levels[k]);
      end
      out_count = 4'(symbols);
      error_sum[w % 16] = e;

      last_level = levels[symbols - 1];
      last_z = z[symbols - 1];
      last_y[0] = y[symbols - 1];
      last_y[1] = y[symbols - 2];
      return 1'b1;
    endfunction

  endclass

endpackage
