package barbel_model_pkg;

  typedef logic [47:0] phase_t;
  typedef logic signed [127:0] wide_t;

  localparam int HYPOTHESES = 2048;
  localparam int CODE_WORDS = 512;
  localparam int CODE_CHIPS = 32768;
  localparam longint NOMINAL_RATE = 64'h1_0000_0000;
  localparam longint RATE_LIMIT = 64'h1_FFFF_FFFF;
  localparam longint SUM24_LIMIT = 64'd8388607;
  localparam real PI = 3.14159265358979323846;

  // REVISION of release 2.1: major release 2, minor release 1, metal revision 0
  localparam logic [7:0] RELEASE_MAJOR = 8'd2;
  localparam logic [7:0] RELEASE_MINOR = 8'd1;
  localparam logic [7:0] METAL_REVISION = 8'd0;
  localparam logic [31:0] REVISION_VALUE = {8'h00, RELEASE_MAJOR, RELEASE_MINOR, METAL_REVISION};

  // arithmetic helpers

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat24(longint value);
    return clamp(value, -SUM24_LIMIT, SUM24_LIMIT);
  endfunction

  function automatic wide_t sat_wide(wide_t value, int bits);
    wide_t limit;
    limit = (wide_t'(1) <<< (bits - 1)) - 1;
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // rates clamp to [0, 2^33 - 1]
  function automatic phase_t sat_rate(wide_t value);
    if (value < 0) return '0;
    if (value > wide_t'(RATE_LIMIT)) return phase_t'(RATE_LIMIT);
    return phase_t'(value);
  endfunction

  function automatic wide_t signed48(logic [47:0] value);
    return wide_t'($signed(value));
  endfunction

  function automatic int round_half_away(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(0.5 - value));
  endfunction

  // sine and cosine tables

  int cos127_table[256];
  int sin127_table[256];
  int cos511_table[256];
  int sin511_table[256];
  bit tables_ready = 1'b0;

  function automatic void build_tables();
    real angle;
    for (int p = 0; p < 256; p++) begin
      angle = 2.0 * PI * real'(p) / 256.0;
      cos127_table[p] = round_half_away(127.0 * $cos(angle));
      sin127_table[p] = round_half_away(127.0 * $sin(angle));
      cos511_table[p] = round_half_away(511.0 * $cos(angle));
      sin511_table[p] = round_half_away(511.0 * $sin(angle));
    end
    tables_ready = 1'b1;
  endfunction

  function automatic void rotate(input int sample_i, input int sample_q, input int angle,
                                 output int out_i, output int out_q);
    int c;
    int s;
    if (!tables_ready) build_tables();
    c = cos127_table[angle & 255];
    s = sin127_table[angle & 255];
    out_i = int'(clamp(longint'((sample_i * c + sample_q * s + 64) >>> 7), -128, 127));
    out_q = int'(clamp(longint'((sample_q * c - sample_i * s + 64) >>> 7), -128, 127));
  endfunction

  function automatic int byte_value(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int tenbit_value(logic [9:0] value);
    return int'($signed(value));
  endfunction

  // code memories

  class barbel_code;
    logic [63:0] words[CODE_WORDS];

    function new();
      foreach (words[i]) words[i] = '0;
    endfunction

    function bit chip(int index);
      logic [14:0] position;
      position = index[14:0];
      return words[position[14:6]][position[5:0]];
    endfunction

    // chip_m(P): bit P[38:33] of word P[47:39]
    function bit chip_at(phase_t phase);
      return words[phase[47:39]][phase[38:33]];
    endfunction

    function int sign_at(phase_t phase);
      return chip_at(phase) ? -1 : 1;
    endfunction

    function void set_chip(int index, bit value);
      logic [14:0] position;
      position = index[14:0];
      words[position[14:6]][position[5:0]] = value;
    endfunction

    // 32-bit half h of the memory, as written at offset 4h
    function logic [31:0] half_word(int half);
      logic [63:0] word;
      word = words[(half >> 1) & 511];
      return (half & 1) ? word[63:32] : word[31:0];
    endfunction

    // maximal-length sequence of x^15 + x^tap + 1, padded with one zero chip
    static function barbel_code lfsr(int unsigned seed, int tap);
      barbel_code code;
      logic [14:0] state;
      bit feedback;
      code = new();
      state = seed[14:0];
      if (state == '0) state = 15'h1;
      for (int i = 0; i < CODE_CHIPS - 1; i++) begin
        code.set_chip(i, state[0]);
        feedback = state[0] ^ state[tap];
        state = {feedback, state[14:1]};
      end
      code.set_chip(CODE_CHIPS - 1, 1'b0);
      return code;
    endfunction

    static function barbel_code alternating();
      barbel_code code;
      code = new();
      for (int i = 0; i < CODE_CHIPS; i++) code.set_chip(i, i[0]);
      return code;
    endfunction
  endclass

  // recorded ADC port, one entry for each core cycle from c = 0

  class adc_record;
    bit valid[$];
    logic [63:0] data[$];

    function void push(bit word_valid, logic [63:0] word);
      valid.push_back(word_valid);
      data.push_back(word);
    endfunction

    function int size();
      return valid.size();
    endfunction

    function bit valid_at(longint cycle);
      if (cycle < 0 || cycle >= valid.size()) return 1'b0;
      return valid[cycle];
    endfunction

    function int sample_i(longint cycle, int k);
      logic [63:0] word;
      word = data[cycle];
      return byte_value(word[16 * k +: 8]);
    endfunction

    function int sample_q(longint cycle, int k);
      logic [63:0] word;
      word = data[cycle];
      return byte_value(word[16 * k + 8 +: 8]);
    endfunction

    // the stream as a design that pauses on invalid cycles from the given cycle on would see it
    function adc_record without_gaps(longint from_cycle);
      adc_record compact;
      compact = new();
      foreach (valid[c]) begin
        if (valid[c] || c < from_cycle) compact.push(valid[c], data[c]);
      end
      return compact;
    endfunction
  endclass

  // front end: carrier removal with restarts at each ACQ_START

  class frontend_model;
    longint restart_cycle[$];
    logic [31:0] restart_freq[$];

    function void restart(longint cycle, logic [31:0] freq);
      restart_cycle.push_back(cycle);
      restart_freq.push_back(freq);
    endfunction

    function logic [31:0] theta(longint cycle, int k);
      int chosen;
      longint offset;
      chosen = -1;
      foreach (restart_cycle[r]) begin
        if (restart_cycle[r] <= cycle) chosen = r;
      end
      if (chosen < 0) return '0;
      offset = 4 * (cycle - restart_cycle[chosen]) + k;
      return 32'(offset * longint'(restart_freq[chosen]));
    endfunction

    // rotated sample, zero for an invalid cycle
    function void sample(adc_record adc, longint cycle, int k, output int out_i, output int out_q);
      logic [31:0] angle;
      if (!adc.valid_at(cycle)) begin
        out_i = 0;
        out_q = 0;
        return;
      end
      angle = theta(cycle, k);
      rotate(adc.sample_i(cycle, k), adc.sample_q(cycle, k), int'(angle[31:24]), out_i, out_q);
    endfunction
  endclass

  // rotated samples of a run of cycles, indexed by sample position

  class rotated_block;
    longint first_cycle;
    longint cycles;
    int rot_i[];
    int rot_q[];
    bit uniform;
    int uniform_i;
    int uniform_q;
    longint unsigned sign_bits[];

    function new(adc_record adc, frontend_model fe, longint first, longint count);
      int yi;
      int yq;
      longint m;
      first_cycle = first;
      cycles = count;
      rot_i = new[4 * count];
      rot_q = new[4 * count];
      for (longint a = 0; a < count; a++) begin
        for (int k = 0; k < 4; k++) begin
          fe.sample(adc, first + a, k, yi, yq);
          rot_i[4 * a + k] = yi;
          rot_q[4 * a + k] = yq;
        end
      end
      classify();
    endfunction

    // every sample equal to +-(uniform_i, uniform_q) allows the packed correlation below
    function void classify();
      longint total;
      total = 4 * cycles;
      uniform = 1'b1;
      uniform_i = rot_i[0];
      uniform_q = rot_q[0];
      if (uniform_i < 0) begin
        uniform_i = -uniform_i;
        uniform_q = -uniform_q;
      end
      if (uniform_i == 0) uniform = 1'b0;
      sign_bits = new[(total + 63) / 64 + 1];
      foreach (sign_bits[w]) sign_bits[w] = '0;
      for (longint m = 0; m < total && uniform; m++) begin
        if (rot_i[m] == -uniform_i && rot_q[m] == -uniform_q) sign_bits[m / 64] |= (64'd1 << (m % 64));
        else if (rot_i[m] != uniform_i || rot_q[m] != uniform_q) uniform = 1'b0;
      end
    endfunction
  endclass

  // acquisition: lanes, dump arithmetic, store words and search

  class acq_model;
    int lanes;
    int dwells;
    int gap;
    int seg;
    int coh;
    int ncoh;
    int eshift;
    int threshold;
    logic [15:0] code_phase;
    phase_t rate;
    longint start;
    barbel_code code;

    longint store_i[HYPOTHESES];
    longint store_q[HYPOTHESES];
    longint store_n[HYPOTHESES];
    int peak_energy;
    int peak_hyp;
    int over_count;
    bit allow_packed;
    bit packed_used;
    longint lane_clamps;
    longint coherent_clamps;
    longint energy_clamps;
    longint noncoherent_clamps;

    function new(int lane_count);
      lanes = lane_count;
      dwells = (HYPOTHESES + lanes - 1) / lanes;
      gap = (lanes + 3 + 3) / 4 + 16;
      seg = 128;
      coh = 1;
      ncoh = 1;
      eshift = 16;
      threshold = 16'hFFFF;
      code_phase = '0;
      rate = phase_t'(NOMINAL_RATE);
      start = 0;
      allow_packed = 1'b1;
      packed_used = 1'b0;
    endfunction

    function longint dwell_length();
      return longint'(gap) + longint'(coh) * longint'(ncoh) * longint'(seg);
    endfunction

    function longint window_length();
      return longint'(dwells) * dwell_length();
    endfunction

    function longint dwell_start(int window, int dwell);
      return start + (longint'(window) * dwells + dwell) * dwell_length();
    endfunction

    function longint segment_start(int window, int dwell, int segment);
      return dwell_start(window, dwell) + gap + longint'(segment) * seg;
    endfunction

    // R(m) = ACQ_CODE_PHASE * 2^32 + (m - 4S) * ACQ_RATE
    function phase_t reference(longint position);
      return phase_t'((longint'(code_phase) <<< 32) + (position - 4 * start) * longint'(rate));
    endfunction

    // r_h(m) = chip_v(R(m - l) - d * LANES * 2^32), as +1 or -1
    function int replica(int hyp, longint position);
      int dwell;
      int lane;
      dwell = hyp / lanes;
      lane = hyp % lanes;
      return code.sign_at(reference(position - lane) - (phase_t'(dwell * lanes) << 32));
    endfunction

    // store update for one dump of segment j
    function void update(int hyp, int segment, longint dump_i, longint dump_q);
      int q;
      int g;
      longint energy;
      q = segment % coh;
      g = segment / coh;
      if (q == 0) begin
        store_i[hyp] = dump_i;
        store_q[hyp] = dump_q;
        if (g == 0) store_n[hyp] = 0;
      end else begin
        if (sat24(store_i[hyp] + dump_i) != store_i[hyp] + dump_i) coherent_clamps++;
        if (sat24(store_q[hyp] + dump_q) != store_q[hyp] + dump_q) coherent_clamps++;
        store_i[hyp] = sat24(store_i[hyp] + dump_i);
        store_q[hyp] = sat24(store_q[hyp] + dump_q);
      end
      if (q == coh - 1) begin
        energy = (store_i[hyp] * store_i[hyp] + store_q[hyp] * store_q[hyp]) >> eshift;
        if (energy > 16'hFFFF) begin
          energy = 16'hFFFF;
          energy_clamps++;
        end
        if (g == 0) store_n[hyp] = energy;
        else if (store_n[hyp] + energy > 16'hFFFF) begin
          store_n[hyp] = 16'hFFFF;
          noncoherent_clamps++;
        end else store_n[hyp] = store_n[hyp] + energy;
      end
    endfunction

    // all dumps of one window, then the search
    rotated_block block;
    int sign_ref[];
    longint unsigned ref_bits[];
    longint unsigned sample_bits[];

    function void run_window(int window, adc_record adc, frontend_model fe);
      longint first;
      longint last;
      longint ref_first;
      longint ref_count;
      longint dump_i;
      longint dump_q;
      bit packed_path;
      packed_used = 1'b0;
      lane_clamps = 0;
      coherent_clamps = 0;
      energy_clamps = 0;
      noncoherent_clamps = 0;
      for (int d = 0; d < dwells; d++) begin
        first = segment_start(window, d, 0);
        last = segment_start(window, d, coh * ncoh) - 1;
        if (last >= adc.size()) begin
          $display("model: window %0d dwell %0d needs ADC cycle %0d, only %0d recorded", window, d, last, adc.size());
          return;
        end
        block = new(adc, fe, first, last - first + 1);
        packed_path = block.uniform && allow_packed;
        if (packed_path) begin
          packed_used = 1'b1;
          sample_bits = block.sign_bits;
        end

        // reference of lane 0 of this dwell, from LANES - 1 samples before the first
        ref_first = 4 * first - (lanes - 1);
        ref_count = 4 * (last - first + 1) + lanes - 1;
        sign_ref = new[ref_count];
        ref_bits = new[(ref_count + 63) / 64 + 1];
        foreach (ref_bits[w]) ref_bits[w] = '0;
        for (longint x = 0; x < ref_count; x++) begin
          sign_ref[x] = code.sign_at(reference(ref_first + x) - (phase_t'(d * lanes) << 32));
          if (sign_ref[x] < 0) ref_bits[x / 64] |= (64'd1 << (x % 64));
        end

        for (int l = 0; l < lanes; l++) begin
          int hyp;
          hyp = d * lanes + l;
          for (int j = 0; j < coh * ncoh; j++) begin
            longint seg_first;
            seg_first = longint'(j) * seg;
            if (packed_path) lane_packed(l, seg_first, dump_i, dump_q);
            else lane_plain(l, seg_first, dump_i, dump_q);
            if (hyp < HYPOTHESES) update(hyp, j, dump_i, dump_q);
          end
        end
      end
      search();
    endfunction

    // one lane over one segment, cycle by cycle
    function void lane_plain(int lane, longint seg_first, output longint acc_i, output longint acc_q);
      longint base;
      int cycle_i;
      int cycle_q;
      int sign;
      acc_i = 0;
      acc_q = 0;
      for (longint a = seg_first; a < seg_first + seg; a++) begin
        cycle_i = 0;
        cycle_q = 0;
        for (int k = 0; k < 4; k++) begin
          base = 4 * a + k;
          sign = sign_ref[base + lanes - 1 - lane];
          cycle_i += sign * block.rot_i[base];
          cycle_q += sign * block.rot_q[base];
        end
        if (sat24(acc_i + cycle_i) != acc_i + cycle_i || sat24(acc_q + cycle_q) != acc_q + cycle_q) lane_clamps++;
        acc_i = sat24(acc_i + cycle_i);
        acc_q = sat24(acc_q + cycle_q);
      end
    endfunction

    // 64 bits of the sample signs (or of the reference) from a bit position
    function longint unsigned bits_at(bit from_reference, longint position);
      longint word;
      int shift;
      longint unsigned low;
      longint unsigned high;
      word = position / 64;
      shift = int'(position % 64);
      low = from_reference ? ref_bits[word] : sample_bits[word];
      if (shift == 0) return low;
      high = from_reference ? ref_bits[word + 1] : sample_bits[word + 1];
      return (low >> shift) | (high << (64 - shift));
    endfunction

    // the same sums for a uniform block: 16 cycles at a time where no saturation can occur
    function void lane_packed(int lane, longint seg_first, output longint acc_i, output longint acc_q);
      longint a;
      longint agree;
      longint unsigned mismatch;
      longint step_limit;
      longint unit_i;
      longint unit_q;
      int chunk;
      acc_i = 0;
      acc_q = 0;
      a = seg_first;
      unit_i = block.uniform_i;
      unit_q = block.uniform_q;
      step_limit = 4 * unit_i;
      if (unit_q > unit_i) step_limit = 4 * unit_q;
      if (-unit_q > unit_i) step_limit = -4 * unit_q;
      while (a < seg_first + seg) begin
        chunk = (seg_first + seg - a >= 16) ? 16 : int'(seg_first + seg - a);
        mismatch = bits_at(1'b0, 4 * a) ^ bits_at(1'b1, 4 * a + lanes - 1 - lane);
        if (chunk < 16) mismatch &= (64'd1 << (4 * chunk)) - 1;
        if ((acc_i < 0 ? -acc_i : acc_i) + step_limit * chunk <= SUM24_LIMIT &&
            (acc_q < 0 ? -acc_q : acc_q) + step_limit * chunk <= SUM24_LIMIT) begin
          agree = 4 * chunk - 2 * $countones(mismatch);
          acc_i += agree * unit_i;
          acc_q += agree * unit_q;
        end else begin
          for (int c = 0; c < chunk; c++) begin
            agree = 4 - 2 * $countones((mismatch >> (4 * c)) & 64'hF);
            if (sat24(acc_i + agree * unit_i) != acc_i + agree * unit_i ||
                sat24(acc_q + agree * unit_q) != acc_q + agree * unit_q) lane_clamps++;
            acc_i = sat24(acc_i + agree * unit_i);
            acc_q = sat24(acc_q + agree * unit_q);
          end
        end
        a += chunk;
      end
    endfunction

    function void search();
      peak_energy = -1;
      peak_hyp = 0;
      over_count = 0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (store_n[h] > peak_energy) begin
          peak_energy = int'(store_n[h]);
          peak_hyp = h;
        end
        if (store_n[h] > threshold) over_count++;
      end
    endfunction

    // {N[15:0], CQ[23:0], CI[23:0]}
    function logic [63:0] store_word(int hyp);
      logic [63:0] word;
      word[23:0] = store_i[hyp][23:0];
      word[47:24] = store_q[hyp][23:0];
      word[63:48] = store_n[hyp][15:0];
      return word;
    endfunction
  endclass

  // tracking correlators and loop filter

  class track_model;
    phase_t base_rate;
    logic [47:0] offset;
    int dshift;
    int k1;
    int k2;
    wide_t integrator;
    phase_t track_rate;
    phase_t agg_rate;

    function new();
      base_rate = phase_t'(NOMINAL_RATE);
      offset = '0;
      dshift = 16;
      k1 = 8;
      k2 = 2;
      clear();
    endfunction

    function void clear();
      integrator = '0;
      track_rate = base_rate;
      agg_rate = sat_rate(wide_t'(base_rate) + signed48(offset));
    endfunction

    // early, prompt and late sums of one ADC cycle; t0 is T of its sample 0
    static function void cycle_sums(adc_record adc, frontend_model fe, barbel_code code, longint cycle,
                                    phase_t t0, phase_t rate, inout longint sums[6]);
      int yi;
      int yq;
      phase_t t;
      int early;
      int prompt;
      int late;
      longint add[6];
      foreach (add[i]) add[i] = 0;
      for (int k = 0; k < 4; k++) begin
        fe.sample(adc, cycle, k, yi, yq);
        t = t0 + phase_t'(longint'(k) * longint'(rate));
        early = code.sign_at(t + (phase_t'(1) << 32));
        prompt = code.sign_at(t);
        late = code.sign_at(t - (phase_t'(1) << 32));
        add[0] += early * yi;
        add[1] += early * yq;
        add[2] += prompt * yi;
        add[3] += prompt * yq;
        add[4] += late * yi;
        add[5] += late * yq;
      end
      foreach (sums[i]) sums[i] = sat24(sums[i] + add[i]);
    endfunction

    // D = sat32((|E|^2 - |L|^2) >>> DSHIFT)
    function longint discriminator(longint early_i, longint early_q, longint late_i, longint late_q);
      wide_t power;
      power = wide_t'(early_i * early_i + early_q * early_q) - wide_t'(late_i * late_i + late_q * late_q);
      power = power >>> dshift;
      return longint'(sat_wide(power, 32));
    endfunction

    function void step(longint disc);
      wide_t scaled1;
      wide_t scaled2;
      scaled1 = wide_t'(disc) <<< k1;
      scaled2 = wide_t'(disc) <<< k2;
      integrator = sat_wide(integrator + scaled2, 48);
      track_rate = sat_rate(wide_t'(base_rate) + integrator + scaled1);
      agg_rate = sat_rate(wide_t'(track_rate) + signed48(offset));
    endfunction
  endclass

  // reference phase and tracking start as the core takes its commands

  class command_model;
    longint start[$];
    logic [15:0] start_phase[$];
    phase_t start_rate[$];
    longint track_pulse;
    phase_t track_load;
    phase_t track_rate;

    function new();
      track_pulse = -1;
      track_load = 'x;
      track_rate = 'x;
    endfunction

    // a CMD pulse in core cycle pulse, with the settings that it captures
    function void take(longint pulse, logic [5:0] bits, logic [15:0] code_phase, phase_t rate, int hyp);
      int used;
      if (bits[0] && !bits[1]) begin
        start.push_back(pulse + 2);
        start_phase.push_back(code_phase);
        start_rate.push_back(rate);
      end
      if (bits[2] && !bits[3]) begin
        used = in_use(4 * (pulse + 2));
        track_pulse = pulse;
        track_load = reference(4 * (pulse + 2)) - (phase_t'(hyp) << 32);
        track_rate = (used < 0) ? 'x : start_rate[used];
      end
    endfunction

    // the last acquisition whose start cycle S is at or before sample position m
    function int in_use(longint position);
      for (int i = start.size() - 1; i >= 0; i--) begin
        if (4 * start[i] <= position) return i;
      end
      return -1;
    endfunction

    // R(m) = ACQ_CODE_PHASE * 2^32 + (m - 4S) * ACQ_RATE, which a stop leaves running
    function phase_t reference(longint position);
      int used;
      used = in_use(position);
      if (used < 0) return 'x;
      return phase_t'((longint'(start_phase[used]) <<< 32) + (position - 4 * start[used]) * longint'(start_rate[used]));
    endfunction

    // T(m) after the last TRACK_START, loaded as T(4(s+2)) = R(4(s+2)) - h * 2^32, while no loop update moves TR
    function phase_t track(longint position);
      return track_load + phase_t'((position - 4 * (track_pulse + 2)) * longint'(track_rate));
    endfunction
  endclass

  // the tracking loop from a TRACK_START on, with integrations of TINT cycles from the quarter edge first_quarter,
  // and the tracked phase and aggressor rate that its updates give
  class loop_model;
    track_model filter;
    int tint;
    longint first_quarter;
    longint next_quarter;
    longint integrations;
    longint segment_from[$];
    phase_t segment_phase[$];
    phase_t segment_rate[$];
    longint agg_from[$];
    phase_t agg_rate[$];

    // T(4(pulse + 2)) is loaded, and T runs at the base rate before the first update, also back before the load
    function new(longint pulse, phase_t loaded, phase_t base, logic [47:0] rate_offset, int dshift, int k1, int k2,
                 int integration, longint first_quarter);
      filter = new();
      filter.base_rate = base;
      filter.offset = rate_offset;
      filter.dshift = dshift;
      filter.k1 = k1;
      filter.k2 = k2;
      filter.clear();
      tint = integration;
      this.first_quarter = first_quarter;
      next_quarter = first_quarter;
      integrations = 0;
      segment_from.push_back(4 * (pulse + 2));
      segment_phase.push_back(loaded);
      segment_rate.push_back(base);
      agg_from.push_back(pulse);
      agg_rate.push_back(filter.agg_rate);
    endfunction

    function int segment_of(longint position);
      int found;
      found = 0;
      foreach (segment_from[i]) begin
        if (segment_from[i] <= position) found = i;
      end
      return found;
    endfunction

    function phase_t track(longint position);
      int i;
      i = segment_of(position);
      return segment_phase[i] + phase_t'((position - segment_from[i]) * longint'(segment_rate[i]));
    endfunction

    // every integration whose ADC cycles are recorded up to last_cycle; an update moves T from sample 4(a_last + 14)
    // and the aggressor from the DAC word registered at edge a_last + 20
    function void run(adc_record adc, frontend_model fe, barbel_code code, longint last_cycle);
      longint sums[6];
      longint last;
      longint disc;
      longint position;
      while (next_quarter + tint - 6 <= last_cycle) begin
        last = next_quarter + tint - 6;
        foreach (sums[i]) sums[i] = 0;
        for (longint a = next_quarter - 5; a <= last; a++)
          track_model::cycle_sums(adc, fe, code, a, track(4 * a), segment_rate[segment_of(4 * a)], sums);
        disc = filter.discriminator(sums[0], sums[1], sums[4], sums[5]);
        filter.step(disc);
        position = 4 * (last + 14);
        segment_phase.push_back(track(position));
        segment_from.push_back(position);
        segment_rate.push_back(filter.track_rate);
        agg_from.push_back(last + 20);
        agg_rate.push_back(filter.agg_rate);
        next_quarter += tint;
        integrations++;
      end
    endfunction

    // A(0) of a following aggressor whose first valid word is registered at edge first_edge
    function phase_t agg_start(longint first_edge, logic [15:0] code_phase);
      phase_t step;
      step = track(4 * (first_edge - 13)) - track(4 * (first_edge - 14));
      return track(4 * (first_edge - 12)) + phase_t'(12 * step) + (phase_t'(code_phase) << 32);
    endfunction

    // whether a loop update changes AR for a word registered from edge from_edge to edge to_edge
    function bit rate_changed(longint from_edge, longint to_edge);
      foreach (agg_from[i]) begin
        if (i > 0 && agg_from[i] > from_edge && agg_from[i] <= to_edge && agg_rate[i] != agg_rate[i - 1]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // AR of the DAC word registered at edge at_edge
    function phase_t agg_rate_at(longint at_edge);
      phase_t rate;
      rate = agg_rate[0];
      foreach (agg_from[i]) begin
        if (agg_from[i] <= at_edge) rate = agg_rate[i];
      end
      return rate;
    endfunction
  endclass

  // aggressor output samples

  class agg_model;
    barbel_code code;
    phase_t phase;
    phase_t rate;
    logic [31:0] freq;
    int amplitude;
    longint index;

    function void start(barbel_code memory, phase_t first_phase, phase_t step, logic [31:0] doppler, int amp);
      code = memory;
      phase = first_phase;
      rate = step;
      freq = doppler;
      amplitude = amp;
      index = 0;
    endfunction

    static function phase_t open_loop_rate(logic [47:0] acq_rate, logic [47:0] rate_offset);
      return sat_rate(wide_t'(acq_rate) + signed48(rate_offset));
    endfunction

    // one sample {dQ, dI} for chip, Doppler phase and amplitude
    static function logic [19:0] sample_value(bit chip, logic [31:0] psi, int amp);
      int sign;
      int out_i;
      int out_q;
      logic [19:0] value;
      if (!tables_ready) build_tables();
      sign = chip ? -1 : 1;
      out_i = sign * ((amp * cos511_table[psi[31:24]] + 128) >>> 8);
      out_q = sign * ((amp * sin511_table[psi[31:24]] + 128) >>> 8);
      value[9:0] = out_i[9:0];
      value[19:10] = out_q[9:0];
      return value;
    endfunction

    // sample m = index at phase A(m); advances to m + 1
    function logic [19:0] next_sample();
      logic [19:0] value;
      logic [31:0] psi;
      psi = 32'(index * longint'(freq));
      value = sample_value(code.chip_at(phase), psi, amplitude);
      phase = phase + rate;
      index++;
      return value;
    endfunction
  endclass

  // event words

  function automatic logic [31:0] event_word(bit lock, logic [15:0] phase, logic [31:0] timestamp);
    return {lock, phase, timestamp[14:0]};
  endfunction

  function automatic bit event_lock(logic [31:0] word);
    return word[31];
  endfunction

  function automatic logic [15:0] event_phase(logic [31:0] word);
    return word[30:15];
  endfunction

  function automatic logic [14:0] event_time(logic [31:0] word);
    return word[14:0];
  endfunction

endpackage
