package uwbrx_model_pkg;

  typedef struct {
    int detected;
    int peak;
    int peak_bin;
    int noise;
    int fp_bin;
    int ref_i;
    int ref_q;
  } le_result_t;

  class uwbrx_model;

    localparam int BINS = 496;
    localparam int GROUPS = 124;
    localparam int CHIPS = 31;
    localparam int SPREAD = 16;
    localparam int FILTER_SPAN = BINS + (CHIPS - 1) * SPREAD;
    localparam int DATA_SYMBOL = 512;
    localparam int WINDOW = 256;
    localparam int BURST = 16;
    localparam int SPAN_MAX = 64;
    localparam int STORE_BITS = 21;
    localparam int STORE_SIZE = 1 << STORE_BITS;
    localparam longint STORE_MASK = (longint'(1) << STORE_BITS) - 1;
    localparam int OFFSET_MAX = 1023;
    localparam int OFFSET_MIN = -1024;

    // control bits
    bit rx_enable;
    bit dump_on_detect;
    bit dump_every_half;
    bit dll_enable;
    bit phase_track;
    bit [1:0] fe_ctrl;

    // configuration registers
    bit [30:0] code_pos;
    bit [30:0] code_neg;
    int acc_symbols;
    int peak_ratio;
    int fp_ratio;
    int noise_gap;
    int search_len;
    int peak_min;
    bit [15:0] sfd_pattern;
    int sfd_len;
    int sfd_timeout;
    int data_symbols;
    int data_offset;
    int tmpl_groups;
    int tmpl_pre;
    bit [14:0] scr_seed;
    int dll_thresh;

    // REV of the release that the model stands for, not changed by a reset
    bit [31:0] revision = 32'h0000_3000;

    // sample store
    longint store_tag[];
    byte store_i[];
    byte store_q[];

    // delimiter reference (gI, gQ), and the data phase's starting reference that a match hands on
    int track_i;
    int track_q;
    int start_r;
    int start_i;

    // data phase state
    longint data_start;
    int data_count;
    bit [14:0] scrambler;
    int template_i[SPAN_MAX];
    int template_q[SPAN_MAX];
    int template_shift;
    int phase_r;
    int phase_i;
    int dll_offset;
    int dll_integ;
    int dll_err;
    int symbol_hop;
    bit [15:0] symbol_signs;
    int d_value[2];
    int e_value[2];
    int early_energy[2];
    int late_energy[2];
    int polarity_value;

    function new();
      store_tag = new[STORE_SIZE];
      store_i = new[STORE_SIZE];
      store_q = new[STORE_SIZE];
      clear_samples();
      set_defaults();
    endfunction

    function void set_defaults();
      rx_enable = 0;
      dump_on_detect = 0;
      dump_every_half = 0;
      dll_enable = 1;
      phase_track = 1;
      fe_ctrl = 0;
      code_pos = 0;
      code_neg = 0;
      acc_symbols = 64;
      peak_ratio = 48;
      fp_ratio = 48;
      noise_gap = 32;
      search_len = 8;
      peak_min = 256;
      sfd_pattern = 16'h00b4;
      sfd_len = 8;
      sfd_timeout = 64;
      data_symbols = 16;
      data_offset = 496;
      tmpl_groups = 8;
      tmpl_pre = 4;
      scr_seed = 1;
      dll_thresh = 512;
    endfunction

    // register access

    static function int clamp(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    // returns 1 for a write that the die rejects and counts in ERRORS.rejected
    function int write_register(bit [7:0] addr, bit [31:0] data);
      if (addr == 8'h00) begin
        rx_enable = data[0];
        dump_on_detect = data[1];
        dump_every_half = data[2];
        dll_enable = data[3];
        phase_track = data[4];
        fe_ctrl = data[9:8];
        return 0;
      end
      if (addr > 8'h0a) return 0;
      if (rx_enable) return 1;
      case (addr)
        8'h01: code_pos = data[30:0];
        8'h02: code_neg = data[30:0];
        8'h03: acc_symbols = clamp(int'(data[8:0]), 16, 256);
        8'h04: begin
          peak_ratio = int'(data[7:0]);
          fp_ratio = int'(data[15:8]);
          noise_gap = clamp(int'(data[22:16]), 0, 123);
          search_len = clamp(int'(data[29:24]), 1, 32);
        end
        8'h05: peak_min = int'(data[16:0]);
        8'h06: begin
          sfd_pattern = data[15:0];
          sfd_len = clamp(int'(data[20:16]), 4, 16);
          sfd_timeout = clamp(int'(data[31:24]), 1, 255);
        end
        8'h07: begin
          data_symbols = int'(data[15:0]);
          data_offset = clamp(int'(data[31:16]), 496, 65535);
        end
        8'h08: begin
          tmpl_groups = clamp(int'(data[4:0]), 1, 16);
          tmpl_pre = clamp(int'(data[11:8]), 1, 15);
        end
        8'h09: scr_seed = (data[14:0] == 0) ? 15'd1 : data[14:0];
        8'h0a: dll_thresh = int'(data[15:0]);
        default: ;
      endcase
      return 0;
    endfunction

    // status and error counters follow the reception history, which the
    // model does not keep, so reading them here is a bench error
    function bit [31:0] read_register(bit [7:0] addr);
      bit [31:0] value;
      value = 0;
      case (addr)
        8'h00: value = {22'd0, fe_ctrl, 3'd0, phase_track, dll_enable, dump_every_half, dump_on_detect, rx_enable};
        8'h01: value = {1'b0, code_pos};
        8'h02: value = {1'b0, code_neg};
        8'h03: value = 32'(acc_symbols);
        8'h04: value = {2'd0, 6'(search_len), 1'b0, 7'(noise_gap), 8'(fp_ratio), 8'(peak_ratio)};
        8'h05: value = 32'(peak_min);
        8'h06: value = {8'(sfd_timeout), 3'd0, 5'(sfd_len), sfd_pattern};
        8'h07: value = {16'(data_offset), 16'(data_symbols)};
        8'h08: value = {20'd0, 4'(tmpl_pre), 3'd0, 5'(tmpl_groups)};
        8'h09: value = {17'd0, scr_seed};
        8'h0a: value = 32'(dll_thresh);
        8'h10, 8'h11: $error("uwbrx_model: register 0x%02h is not modelled", addr);
        8'h12: value = 32'h5557_4231;
        8'h13: value = revision;
        default: ;
      endcase
      return value;
    endfunction

    // sample store

    function void clear_samples();
      foreach (store_tag[k]) store_tag[k] = -1;
    endfunction

    function void put_sample(longint idx, int si, int sq);
      int slot;
      if (si < -4 || si > 3 || sq < -4 || sq > 3)
        $error("uwbrx_model: sample %0d out of range (%0d, %0d)", idx, si, sq);
      slot = int'(idx & STORE_MASK);
      store_tag[slot] = idx;
      store_i[slot] = byte'(si);
      store_q[slot] = byte'(sq);
    endfunction

    function void get_sample(longint idx, output int si, output int sq);
      int slot;
      slot = int'(idx & STORE_MASK);
      if (idx >= 0 && store_tag[slot] == idx) begin
        si = int'(store_i[slot]);
        sq = int'(store_q[slot]);
      end else begin
        si = 0;
        sq = 0;
      end
    endfunction

    // arithmetic helpers

    static function int magnitude(int value);
      return (value < 0) ? -value : value;
    endfunction

    static function int wrap(int value, int modulus);
      int result;
      result = value % modulus;
      if (result < 0) result += modulus;
      return result;
    endfunction

    // least k from 0 to 12 with largest >>> k <= limit
    static function int scale_shift(int largest, int limit);
      for (int k = 0; k < 12; k++)
        if ((largest >>> k) <= limit) return k;
      return 12;
    endfunction

    // bins scaled to a few bits round toward zero
    static function int scale_down(int value, int shift);
      return (value < 0) ? -((-value) >> shift) : (value >> shift);
    endfunction

    // matched filter

    function int code_chip(int m);
      if (code_pos[m] && !code_neg[m]) return 1;
      if (code_neg[m] && !code_pos[m]) return -1;
      return 0;
    endfunction

    function void mf(longint n0, output int yi, output int yq);
      int si;
      int sq;
      int c;
      yi = 0;
      yq = 0;
      for (int m = 0; m < CHIPS; m++) begin
        c = code_chip(m);
        if (c != 0) begin
          get_sample(n0 + longint'(SPREAD * m), si, sq);
          yi += c * si;
          yq += c * sq;
        end
      end
    endfunction

    // accumulation

    // samples are summed over the symbols first and correlated once, which
    // gives the same exact sums as adding the filter outputs symbol by
    // symbol at a thirtieth of the cost
    function void accumulate(longint s0, int first_symbol, int n_symbols, output int cir_i[BINS], output int cir_q[BINS]);
      int fold_i[FILTER_SPAN];
      int fold_q[FILTER_SPAN];
      int chip[CHIPS];
      int si;
      int sq;
      longint base;

      foreach (fold_i[k]) begin
        fold_i[k] = 0;
        fold_q[k] = 0;
      end
      for (int s = first_symbol; s < first_symbol + n_symbols; s++) begin
        base = s0 + longint'(BINS) * longint'(s);
        for (int k = 0; k < FILTER_SPAN; k++) begin
          get_sample(base + longint'(k), si, sq);
          fold_i[k] += si;
          fold_q[k] += sq;
        end
      end

      for (int m = 0; m < CHIPS; m++) chip[m] = code_chip(m);
      for (int b = 0; b < BINS; b++) begin
        cir_i[b] = 0;
        cir_q[b] = 0;
        for (int m = 0; m < CHIPS; m++) begin
          cir_i[b] += chip[m] * fold_i[b + SPREAD * m];
          cir_q[b] += chip[m] * fold_q[b + SPREAD * m];
        end
      end
    endfunction

    // leading edge

    function le_result_t leading_edge(int cir_i[BINS], int cir_q[BINS]);
      le_result_t result;
      int mag[BINS];
      int peak_group;
      int first_group;
      int first_bin;
      int sum;
      int threshold;
      int bin;
      int shift;
      int largest;

      for (int b = 0; b < BINS; b++) mag[b] = magnitude(cir_i[b]) + magnitude(cir_q[b]);

      result.peak = mag[0];
      result.peak_bin = 0;
      for (int b = 1; b < BINS; b++) begin
        if (mag[b] > result.peak) begin
          result.peak = mag[b];
          result.peak_bin = b;
        end
      end
      peak_group = result.peak_bin / 4;

      first_group = wrap(peak_group + noise_gap, GROUPS);
      sum = 0;
      for (int g = 0; g < 16; g++)
        for (int j = 0; j < 4; j++)
          sum += mag[4 * wrap(first_group + g, GROUPS) + j];
      result.noise = sum >>> 6;

      result.detected = (result.peak >= peak_min && 8 * result.peak > result.noise * peak_ratio) ? 1 : 0;

      // scan back from the peak so that the earliest bin above thr is kept
      threshold = (result.noise * fp_ratio) >>> 3;
      first_bin = 4 * wrap(peak_group - search_len, GROUPS);
      result.fp_bin = result.peak_bin;
      for (int k = 4 * search_len + result.peak_bin % 4; k >= 0; k--) begin
        bin = (first_bin + k) % BINS;
        if (mag[bin] > threshold) result.fp_bin = bin;
      end

      largest = (magnitude(cir_i[result.fp_bin]) > magnitude(cir_q[result.fp_bin])) ? magnitude(cir_i[result.fp_bin]) : magnitude(cir_q[result.fp_bin]);
      shift = scale_shift(largest, 7);
      result.ref_i = scale_down(cir_i[result.fp_bin], shift);
      result.ref_q = scale_down(cir_q[result.fp_bin], shift);
      return result;
    endfunction

    // delimiter

    // sign of one judged symbol, after which the reference moves toward it
    function int sfd_sign(longint s0, int symbol, int fp_bin);
      int yi;
      int yq;
      int d;
      int sign;
      mf(s0 + longint'(BINS) * longint'(symbol) + longint'(fp_bin), yi, yq);
      d = yi * (track_i >>> 5) + yq * (track_q >>> 5);
      sign = (d < 0) ? 1 : 0;
      if (sign) begin
        yi = -yi;
        yq = -yq;
      end
      track_i = track_i + ((8 * yi - track_i) >>> 3);
      track_q = track_q + ((8 * yq - track_q) >>> 3);
      return sign;
    endfunction

    // The result depends on the first symbol judged, because the reference follows every symbol from
    // there. On a time-out match_symbol is the last symbol judged, where the search ends. A match
    // leaves the data phase's starting reference in start_r and start_i.
    function int sfd_search(longint s0, int first_symbol, int fp_bin, int ref_i, int ref_q, output int match_symbol);
      bit [15:0] signs;
      bit [15:0] mask;
      signs = 0;
      mask = 16'((32'd1 << sfd_len) - 1);
      track_i = 128 * ref_i;
      track_q = 128 * ref_q;
      for (int s = first_symbol; s < first_symbol + sfd_timeout; s++) begin
        signs = {signs[14:0], 1'(sfd_sign(s0, s, fp_bin))};
        if ((signs & mask) == (sfd_pattern & mask)) begin
          match_symbol = s;
          start_r = (track_i >>> 5) * ref_i + (track_q >>> 5) * ref_q;
          start_i = (track_q >>> 5) * ref_i - (track_i >>> 5) * ref_q;
          return 1;
        end
      end
      match_symbol = first_symbol + sfd_timeout - 1;
      return 0;
    endfunction

    function longint arrival_time(longint s0, int match_symbol, int fp_bin);
      return s0 + longint'(BINS) * longint'(match_symbol) + longint'(fp_bin);
    endfunction

    // scrambler

    function void scrambler_symbol(inout bit [14:0] state, output int hop, output bit [15:0] chip_sign);
      bit out;
      hop = 0;
      chip_sign = 0;
      for (int step = 0; step < 19; step++) begin
        out = state[13] ^ state[14];
        state = {state[13:0], out};
        if (step < 3) hop = 2 * hop + int'(out);
        else chip_sign[step - 3] = out;
      end
    endfunction

    function void tx_symbol(inout bit [14:0] state, output int hop, output bit [15:0] signs);
      scrambler_symbol(state, hop, signs);
    endfunction

    // sign (+1 or -1) of one burst chip of data symbol symbol from the seed
    function int tx_burst_sign(bit [14:0] seed, int symbol, int chip);
      bit [14:0] state;
      int hop;
      bit [15:0] signs;
      state = (seed == 0) ? 15'd1 : seed;
      for (int d = 0; d <= symbol; d++) scrambler_symbol(state, hop, signs);
      return signs[chip] ? -1 : 1;
    endfunction

    function int tx_hop(bit [14:0] seed, int symbol);
      bit [14:0] state;
      int hop;
      bit [15:0] signs;
      state = (seed == 0) ? 15'd1 : seed;
      for (int d = 0; d <= symbol; d++) scrambler_symbol(state, hop, signs);
      return hop;
    endfunction

    // template

    function void build_template(int cir_i[BINS], int cir_q[BINS], int fp_bin, output int t_i[SPAN_MAX], output int t_q[SPAN_MAX], output int kt);
      int span;
      int first_bin;
      int bin;
      int largest;

      span = 4 * tmpl_groups;
      first_bin = wrap(fp_bin - tmpl_pre, BINS);
      largest = 0;
      for (int r = 0; r < span; r++) begin
        bin = wrap(first_bin + r, BINS);
        if (magnitude(cir_i[bin]) > largest) largest = magnitude(cir_i[bin]);
        if (magnitude(cir_q[bin]) > largest) largest = magnitude(cir_q[bin]);
      end
      kt = scale_shift(largest, 7);

      for (int r = 0; r < SPAN_MAX; r++) begin
        bin = wrap(first_bin + r, BINS);
        t_i[r] = (r < span) ? scale_down(cir_i[bin], kt) : 0;
        t_q[r] = (r < span) ? scale_down(cir_q[bin], kt) : 0;
      end
    endfunction

    // despreading

    // z(r) for a window whose span starts at sample a
    function void despread(longint a, bit [15:0] signs, int r, output int zi, output int zq);
      int si;
      int sq;
      zi = 0;
      zq = 0;
      for (int i = 0; i < BURST; i++) begin
        get_sample(a + longint'(r + i), si, sq);
        zi += signs[i] ? -si : si;
        zq += signs[i] ? -sq : sq;
      end
    endfunction

    // data phase

    function void data_begin(longint ts, int cir_i[BINS], int cir_q[BINS], int fp_bin);
      build_template(cir_i, cir_q, fp_bin, template_i, template_q, template_shift);
      data_start = ts + longint'(data_offset);
      data_count = 0;
      scrambler = (scr_seed == 0) ? 15'd1 : scr_seed;
      phase_r = start_r;
      phase_i = start_i;
      dll_offset = 0;
      dll_integ = 0;
      dll_err = 0;
    endfunction

    // offset returns the loop offset that this symbol was despread with
    function void data_symbol(output bit pos, output bit pol, output int offset);
      int span;
      int zi;
      int zq;
      int early_i;
      int early_q;
      int late_i;
      int late_q;
      int energy[2];
      int shift;
      int ref_r;
      int ref_i;
      int u_r;
      int u_i;
      longint a;

      span = 4 * tmpl_groups;
      scrambler_symbol(scrambler, symbol_hop, symbol_signs);
      offset = dll_offset;

      for (int w = 0; w < 2; w++) begin
        a = data_start + longint'(DATA_SYMBOL) * longint'(data_count) + longint'(WINDOW * w + BURST * symbol_hop + dll_offset - tmpl_pre);
        d_value[w] = 0;
        e_value[w] = 0;
        for (int r = 0; r < span; r++) begin
          despread(a, symbol_signs, r, zi, zq);
          d_value[w] += template_i[r] * zi + template_q[r] * zq;
          e_value[w] += template_i[r] * zq - template_q[r] * zi;
        end
        despread(a, symbol_signs, tmpl_pre - 1, early_i, early_q);
        despread(a, symbol_signs, tmpl_pre + 1, late_i, late_q);
        early_energy[w] = magnitude(early_i) + magnitude(early_q);
        late_energy[w] = magnitude(late_i) + magnitude(late_q);
        energy[w] = magnitude(d_value[w]) + magnitude(e_value[w]);
      end

      // decisions
      pos = (energy[1] > energy[0]) ? 1'b1 : 1'b0;
      shift = scale_shift((magnitude(phase_r) > magnitude(phase_i)) ? magnitude(phase_r) : magnitude(phase_i), 127);
      ref_r = phase_r >>> shift;
      ref_i = phase_i >>> shift;
      polarity_value = d_value[pos] * ref_r + e_value[pos] * ref_i;
      pol = (polarity_value < 0) ? 1'b1 : 1'b0;

      // phase reference
      if (phase_track) begin
        u_r = pol ? -d_value[pos] : d_value[pos];
        u_i = pol ? -e_value[pos] : e_value[pos];
        phase_r = phase_r + ((u_r - phase_r) >>> 3);
        phase_i = phase_i + ((u_i - phase_i) >>> 3);
      end

      // delay-locked loop
      dll_err = late_energy[0] + late_energy[1] - early_energy[0] - early_energy[1];
      if (dll_enable) begin
        dll_integ += dll_err;
        if (dll_integ > dll_thresh) begin
          if (dll_offset < OFFSET_MAX) dll_offset++;
          dll_integ = 0;
        end else if (dll_integ < -dll_thresh) begin
          if (dll_offset > OFFSET_MIN) dll_offset--;
          dll_integ = 0;
        end
      end

      data_count++;
    endfunction

    function void data_phase(longint ts, int cir_i[BINS], int cir_q[BINS], int fp_bin, output bit pos[$], output bit pol[$], output int offsets[$]);
      bit symbol_pos;
      bit symbol_pol;
      int symbol_offset;
      pos.delete();
      pol.delete();
      offsets.delete();
      data_begin(ts, cir_i, cir_q, fp_bin);
      for (int d = 0; d < data_symbols; d++) begin
        data_symbol(symbol_pos, symbol_pol, symbol_offset);
        pos.push_back(symbol_pos);
        pol.push_back(symbol_pol);
        offsets.push_back(symbol_offset);
      end
    endfunction

    // core clock timing

    localparam int SAMPLE_FIFO_WORDS = 8;

    real core_period = 7.518;

    // four samples a core cycle
    function real capacity_msps();
      return 4000.0 / core_period;
    endfunction

    function real symbol_cycles(real sample_period);
      return real'(BINS) * sample_period / (5.0 * core_period);
    endfunction

    // port A cycles a symbol that accumulation leaves free, apart from a first symbol
    function real free_cycles(real sample_period);
      return symbol_cycles(sample_period) - real'(GROUPS);
    endfunction

    // port A reads of a leading-edge pass, with the longest search for a detection
    function int pass_reads(bit detected);
      return detected ? GROUPS + 16 + search_len + 1 + 2 : GROUPS + 16;
    endfunction

    // Least time in samples from a detected half's last filter output to the end of its pass. The
    // pass takes one read a core cycle at most, the search one read at least, and no fewer symbols
    // than its earliest end.
    function longint least_detection_samples(real sample_period);
      int reads;
      real by_reads;
      real by_symbols;
      reads = GROUPS + 16 + 1 + 2;
      by_reads = real'(reads) * core_period * 5.0 / sample_period;
      by_symbols = real'(BINS) * real'(pass_end_symbol(sample_period, reads, acc_symbols) - acc_symbols);
      return longint'($floor((by_reads > by_symbols) ? by_reads : by_symbols));
    endfunction

    // Free port A cycles from the symbol after a half completes up to the end of its k-th symbol. The
    // next half's first symbol writes without reading, so all of its cycles but the five before a pass
    // starts are free.
    function real free_through(real sample_period, int k);
      return symbol_cycles(sample_period) - 5.0 + free_cycles(sample_period) * real'(k);
    endfunction

    // Symbol, counted from the first symbol of half H, in which a pass on H of the given reads ends at
    // the earliest, leaving out the pass's steps without reads. When the next half completes first, it
    // is discarded and accumulated again, and the pass ends in that accumulation's first symbol.
    function int pass_end_symbol(real sample_period, int reads, int n_symbols);
      for (int k = 0; k < n_symbols; k++)
        if (free_through(sample_period, k) >= real'(reads))
          return n_symbols + k;
      return 2 * n_symbols;
    endfunction

    // Least spacing in symbols from a half dumped by dump_every_half to the next half tested. The dump
    // takes a read from every group and starts when the pass ends. The half accumulating then is
    // discarded when the dump still runs at its completion, since a dump reads the other half.
    function int dump_spacing(real sample_period, int reads, int n_symbols);
      int pass_end;
      int half_start;
      real left;
      pass_end = pass_end_symbol(sample_period, reads, n_symbols);
      half_start = (pass_end < 2 * n_symbols) ? n_symbols : 2 * n_symbols;
      if (half_start == n_symbols)
        left = free_through(sample_period, n_symbols - 1) - real'(reads);
      else
        left = free_through(sample_period, n_symbols - 1) - (real'(reads) - free_through(sample_period, n_symbols - 1));
      return (left >= real'(GROUPS)) ? half_start : half_start + n_symbols;
    endfunction

    // A sample word arrives every sample clock and the gearbox takes four fifths of one a core cycle,
    // so the FIFO fills only above capacity. Returns the time to fill it from empty, or 0 below capacity.
    function real overflow_ns(real sample_period);
      real excess;
      excess = 1.0 / sample_period - 0.8 / core_period;
      return (excess > 0.0) ? real'(SAMPLE_FIFO_WORDS) / excess : 0.0;
    endfunction

  endclass

  // Room of the output buffer by the Interface document (Output buffer), stepped in the order in
  // which a case has arranged its packets. A data packet that waits behind another write is
  // judged on the room after that write, so the case offers it after the write.
  class out_buffer_model;

    localparam int WORDS = 512;

    // order of priority
    localparam int REPORT = 1;
    localparam int EVENT = 2;
    localparam int TIME_SYNC = 3;
    localparam int REPLY = 4;
    localparam int CIR = 5;

    int held;
    int lost;
    int waiting_rank[$];
    int waiting_words[$];

    function new(int room_left);
      held = WORDS - room_left;
      lost = 0;
    endfunction

    function int room();
      return WORDS - held;
    endfunction

    function void offer(int rank, int words);
      int place;
      place = waiting_rank.size();
      foreach (waiting_rank[k])
        if (waiting_rank[k] > rank) begin
          place = k;
          break;
        end
      waiting_rank.insert(place, rank);
      waiting_words.insert(place, words);
      settle();
    endfunction

    function void offer_data();
      if (room() >= 2)
        held += 2;
      else if (lost < 255)
        lost++;
    endfunction

    function void read(int words);
      held -= words;
      settle();
    endfunction

    function void settle();
      while (waiting_words.size() > 0 && waiting_words[0] <= room()) begin
        held += waiting_words[0];
        void'(waiting_rank.pop_front());
        void'(waiting_words.pop_front());
      end
    endfunction

  endclass

endpackage
