`timescale 1ns/1ps

package uwbrx_tb_pkg;

  import uwbrx_model_pkg::*;

  localparam int SYMBOL_SAMPLES = 496;
  localparam int DATA_SYMBOL_SAMPLES = 512;
  localparam real SAMPLE_RATE_HZ = 499.2e6;
  localparam real TWO_PI = 6.283185307179586;

  // packet types
  localparam int PKT_REPORT = 8'h10;
  localparam int PKT_DATA = 8'h11;
  localparam int PKT_CIR = 8'h12;
  localparam int PKT_REPLY = 8'h13;
  localparam int PKT_TIME_SYNC = 8'h14;
  localparam int PKT_EVENT = 8'h15;

  // event codes
  localparam int EV_FRAME_DONE = 8'h01;
  localparam int EV_SFD_TIMEOUT = 8'h02;
  localparam int EV_GAP = 8'h03;
  localparam int EV_OVERFLOW = 8'h04;
  localparam int EV_SAMPLE_RESET = 8'h05;
  localparam int EV_TEMPLATE_LATE = 8'h06;

  class prng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      bit [63:0] value;
      value = next();
      return int'(value % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      bit [63:0] value;
      value = next() >> 11;
      return real'(value) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
    endfunction
  endclass

  // scrambler, 19 steps a data symbol
  function automatic void scrambler_symbol(inout bit [14:0] state, output int hop, output bit [15:0] signs);
    bit out;
    hop = 0;
    signs = '0;
    for (int step = 0; step < 19; step++) begin
      out = state[13] ^ state[14];
      state = {state[13:0], out};
      if (step < 3)
        hop = hop * 2 + int'(out);
      else
        signs[step - 3] = out;
    end
  endfunction

  // byte framing
  function automatic void push_escaped(ref byte unsigned line[$], input byte unsigned value);
    if (value == 8'h7E || value == 8'h7D) begin
      line.push_back(8'h7D);
      line.push_back(value ^ 8'h20);
    end
    else begin
      line.push_back(value);
    end
  endfunction

  function automatic void frame_bytes(input byte unsigned body[$], output byte unsigned line[$]);
    byte unsigned check;
    check = 0;
    line.delete();
    line.push_back(8'h7E);
    foreach (body[k]) begin
      check ^= body[k];
      push_escaped(line, body[k]);
    end
    push_escaped(line, check);
  endfunction

  class out_packet;
    int kind;
    int field;
    int length;
    bit [31:0] words[$];
    realtime arrival;
    longint arrival_index;

    function string name();
      case (kind)
        PKT_REPORT: return "report";
        PKT_DATA: return "data";
        PKT_CIR: return "cir";
        PKT_REPLY: return "reply";
        PKT_TIME_SYNC: return "time-sync";
        PKT_EVENT: return "event";
        default: return $sformatf("type 0x%02x", kind);
      endcase
    endfunction
  endclass

  // receiver of the die's output, resynchronizing on markers
  class byte_decoder;
    bit in_packet;
    bit escape;
    byte unsigned body[$];
    int length;
    int cut_packets;
    int bad_packets;
    int stray_bytes;
    int good_packets;
    string last_problem;
    out_packet done[$];

    function void clear();
      in_packet = 0;
      escape = 0;
      body.delete();
    endfunction

    function void push(byte unsigned value, realtime now);
      byte unsigned check;
      out_packet packet;

      if (value == 8'h7E) begin
        if (in_packet && body.size() > 0) begin
          cut_packets++;
          last_problem = $sformatf("packet cut after %0d bytes", body.size());
        end
        in_packet = 1;
        escape = 0;
        body.delete();
        return;
      end

      if (!in_packet) begin
        stray_bytes++;
        return;
      end

      if (escape) begin
        value ^= 8'h20;
        escape = 0;
      end
      else if (value == 8'h7D) begin
        escape = 1;
        return;
      end
      body.push_back(value);

      if (body.size() == 4) begin
        length = {body[2], body[3]};
        if (length > 124) begin
          bad_packets++;
          last_problem = $sformatf("header 0x%02x%02x%02x%02x has length %0d", body[0], body[1], body[2], body[3], length);
          in_packet = 0;
          return;
        end
      end

      if (body.size() == 4 * length + 5 && body.size() >= 5) begin
        check = 0;
        foreach (body[k])
          check ^= body[k];
        in_packet = 0;
        if (check != 0) begin
          bad_packets++;
          last_problem = $sformatf("check byte wrong in type 0x%02x packet of %0d words", body[0], length);
          return;
        end
        packet = new();
        packet.kind = body[0];
        packet.field = body[1];
        packet.length = length;
        packet.arrival = now;
        for (int word = 0; word < length; word++)
          packet.words.push_back({body[4 + 4 * word], body[5 + 4 * word], body[6 + 4 * word], body[7 + 4 * word]});
        good_packets++;
        done.push_back(packet);
      end
    endfunction

    // the byte on offer would end the packet in progress
    function bit completes(byte unsigned value);
      if (!in_packet || body.size() < 4 || body.size() != 4 * length + 4)
        return 0;
      return escape || value != 8'h7D;
    endfunction
  endclass

  // one transmitted frame of the front end, before quantization
  class tx_frame;
    longint start;
    int preamble_symbols;
    int code[31];
    int sfd_pattern;
    int sfd_len;
    int data_offset;
    int data_symbols;
    bit position[];
    bit polarity[];
    int hop[];
    bit [15:0] signs[];
    int tap_delay[$];
    real tap_i[$];
    real tap_q[$];
    real carrier_hz;
    real phase0;
    real data_gain = 1.0;
    real ppm;
    real rate;

    // the data phase's own timing offset, on top of ppm
    real data_ppm;
    real data_rate;
    longint preamble_chips;
    longint sfd_end;
    longint data_base;
    longint total_chips;
    longint first_index;
    longint last_index;

    function void set_code(bit [30:0] code_pos, bit [30:0] code_neg);
      for (int m = 0; m < 31; m++)
        code[m] = (code_pos[m] && !code_neg[m]) ? 1 : ((code_neg[m] && !code_pos[m]) ? -1 : 0);
    endfunction

    function void add_tap(int delay, real gain_i, real gain_q);
      tap_delay.push_back(delay);
      tap_i.push_back(gain_i);
      tap_q.push_back(gain_q);
    endfunction

    function void finish(bit [14:0] seed, prng random);
      bit [14:0] state;
      int max_delay;
      state = (seed == 0) ? 15'd1 : seed;
      position = new[data_symbols];
      polarity = new[data_symbols];
      hop = new[data_symbols];
      signs = new[data_symbols];
      for (int d = 0; d < data_symbols; d++) begin
        scrambler_symbol(state, hop[d], signs[d]);
        position[d] = random.below(2);
        polarity[d] = random.below(2);
      end
      rate = 1.0 + ppm * 1.0e-6;
      data_rate = 1.0 + data_ppm * 1.0e-6;
      preamble_chips = longint'(preamble_symbols) * SYMBOL_SAMPLES;
      sfd_end = preamble_chips + longint'(sfd_len) * SYMBOL_SAMPLES;
      data_base = preamble_chips + longint'(sfd_len - 1) * SYMBOL_SAMPLES + data_offset;
      total_chips = (data_symbols > 0) ? data_base + longint'(data_symbols) * DATA_SYMBOL_SAMPLES : sfd_end;
      max_delay = 0;
      foreach (tap_delay[t])
        if (tap_delay[t] > max_delay)
          max_delay = tap_delay[t];
      first_index = start + tap_delay[0];
      last_index = start + longint'($ceil((real'(total_chips) + real'(longint'(data_symbols) * DATA_SYMBOL_SAMPLES) * (data_rate - 1.0)) * rate)) + max_delay + 2;
    endfunction

    // first-path index of the last delimiter symbol
    function real true_ts();
      return real'(start + tap_delay[0]) + real'(preamble_chips + longint'(sfd_len - 1) * SYMBOL_SAMPLES) * rate;
    endfunction

    // first-path index of data symbol d, window w, chip 0 of its burst
    function real burst_index(int d, int w);
      return real'(start + tap_delay[0]) + (real'(data_base) + real'(longint'(d) * DATA_SYMBOL_SAMPLES + 256 * w + 16 * hop[d]) * data_rate) * rate;
    endfunction

    function int chip(longint k);
      longint rel;
      int symbol;
      int offset;
      int value;
      if (k < 0 || k >= total_chips)
        return 0;
      if (k < preamble_chips) begin
        offset = int'(k % SYMBOL_SAMPLES);
        return (offset % 16 == 0) ? code[offset / 16] : 0;
      end
      if (k < sfd_end) begin
        symbol = int'((k - preamble_chips) / SYMBOL_SAMPLES);
        offset = int'((k - preamble_chips) % SYMBOL_SAMPLES);
        if (offset % 16 != 0)
          return 0;
        value = code[offset / 16];
        return sfd_pattern[sfd_len - 1 - symbol] ? -value : value;
      end
      rel = k - data_base;
      if (rel < 0 || data_symbols == 0)
        return 0;
      symbol = int'(rel / DATA_SYMBOL_SAMPLES);
      offset = int'(rel % DATA_SYMBOL_SAMPLES);
      if (symbol >= data_symbols)
        return 0;
      if (offset / 256 != int'(position[symbol]))
        return 0;
      offset = offset % 256 - 16 * hop[symbol];
      if (offset < 0 || offset >= 16)
        return 0;
      value = signs[symbol][offset] ? -1 : 1;
      return polarity[symbol] ? -value : value;
    endfunction

    function void add(longint n, output real out_i, output real out_q);
      real tau;
      real fraction;
      real value;
      real part_i;
      real part_q;
      real phase;
      longint k;
      part_i = 0.0;
      part_q = 0.0;
      foreach (tap_delay[t]) begin
        if (ppm == 0.0 && data_ppm == 0.0) begin
          value = real'(chip(n - start - tap_delay[t]));
        end
        else begin
          tau = real'(n - start - tap_delay[t]) / rate;
          if (data_ppm != 0.0 && tau > real'(data_base))
            tau = real'(data_base) + (tau - real'(data_base)) / data_rate;
          k = longint'($floor(tau));
          fraction = tau - real'(k);
          value = (1.0 - fraction) * real'(chip(k)) + fraction * real'(chip(k + 1));
        end
        if (data_gain != 1.0 && real'(n - start - tap_delay[t]) >= real'(data_base) * rate)
          value *= data_gain;
        if (value != 0.0) begin
          part_i += value * tap_i[t];
          part_q += value * tap_q[t];
        end
      end
      out_i = part_i;
      out_q = part_q;
      if (carrier_hz != 0.0 && (part_i != 0.0 || part_q != 0.0)) begin
        phase = phase0 + TWO_PI * carrier_hz * real'(n - start) / SAMPLE_RATE_HZ;
        out_i = part_i * $cos(phase) - part_q * $sin(phase);
        out_q = part_i * $sin(phase) + part_q * $cos(phase);
      end
    endfunction
  endclass

  // the front end: frames, noise, quantization, valid pattern
  class front_end;
    tx_frame frames[$];
    real noise_sigma;
    prng random;
    longint valid_from;
    longint gap_start[$];
    longint gap_end[$];

    function new(longint seed);
      random = new(seed);
      noise_sigma = 0.0;
      valid_from = 0;
    endfunction

    function int quantize(real value);
      int level;
      level = int'($floor(value + 0.5));
      if (level > 3)
        level = 3;
      if (level < -4)
        level = -4;
      return level;
    endfunction

    function void sample(longint n, output int si, output int sq);
      real sum_i;
      real sum_q;
      real part_i;
      real part_q;
      sum_i = 0.0;
      sum_q = 0.0;
      foreach (frames[f])
        if (n >= frames[f].first_index - 2 && n <= frames[f].last_index) begin
          frames[f].add(n, part_i, part_q);
          sum_i += part_i;
          sum_q += part_q;
        end
      if (noise_sigma > 0.0) begin
        sum_i += noise_sigma * random.gauss();
        sum_q += noise_sigma * random.gauss();
      end
      si = quantize(sum_i);
      sq = quantize(sum_q);
    endfunction

    function bit word_valid(longint word);
      if (word < valid_from)
        return 0;
      foreach (gap_start[g])
        if (word >= gap_start[g] && word < gap_end[g])
          return 0;
      return 1;
    endfunction

    function void retire(longint n);
      while (frames.size() > 0 && frames[0].last_index < n - 8)
        void'(frames.pop_front());
      while (gap_end.size() > 0 && gap_end[0] < n / 5 - 8) begin
        void'(gap_start.pop_front());
        void'(gap_end.pop_front());
      end
    endfunction
  endclass

  class symbol_cir;
    int ci[496];
    int cq[496];
  endclass

  class half_result;
    bit found;
    longint s0;
    longint first;
    int n_symbols;
    int ci[496];
    int cq[496];
    le_result_t le;
  endclass

  // the die's view of a reception: S0 and the detected half
  class reception;
    longint s0;
    longint match_symbol;
    longint ts_bench;
    half_result half;
    bit [31:0] report_words[4];
  endclass

  // CIR dumps
  class cir_dump;
    int ci[496];
    int cq[496];
    realtime arrival;
    longint arrival_index;
  endclass

endpackage
