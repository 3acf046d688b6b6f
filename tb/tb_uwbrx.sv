`timescale 1ns/1ps

module tb_uwbrx;

  import uwbrx_tb_pkg::*;
  import uwbrx_model_pkg::*;

  // pins
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_host = 0;
  logic rst_core_n = 1;
  logic rst_sample_n = 1;
  logic rst_host_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic time_sync = 0;
  logic [14:0] sample_i = 0;
  logic [14:0] sample_q = 0;
  logic sample_valid = 0;
  wire [1:0] fe_ctrl;
  logic [7:0] host_rx_data = 0;
  logic host_rx_valid = 0;

  // the bench's tasks set the values above; these module processes put them
  // on the pins, because a simulator may not propagate a pin written from a
  // class method into the design's combinational logic before the next edge
  logic rst_core_pin = 1;
  logic rst_sample_pin = 1;
  logic rst_host_pin = 1;
  logic test_mode_pin = 0;
  logic scan_en_pin = 0;
  logic time_sync_pin = 0;
  logic [14:0] sample_i_pin = 0;
  logic [14:0] sample_q_pin = 0;
  logic sample_valid_pin = 0;
  logic [7:0] host_rx_data_pin = 0;
  logic host_rx_valid_pin = 0;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;
  logic host_tx_ready = 0;
  wire irq;
  wire [4:0] status;

  uwbrx_chip dut (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_host(clk_host),
    .rst_core_n(rst_core_pin),
    .rst_sample_n(rst_sample_pin),
    .rst_host_n(rst_host_pin),
    .test_mode(test_mode_pin),
    .scan_en(scan_en_pin),
    .time_sync(time_sync_pin),
    .sample_i(sample_i_pin),
    .sample_q(sample_q_pin),
    .sample_valid(sample_valid_pin),
    .fe_ctrl(fe_ctrl),
    .host_rx_data(host_rx_data_pin),
    .host_rx_valid(host_rx_valid_pin),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .irq(irq),
    .status(status)
  );

  // host port outputs as they stood before the current time step, so that a
  // clock edge never sees an output that the same edge has just changed
  logic rx_ready_now = 0;
  logic rx_ready_before = 0;
  realtime rx_ready_changed = -1.0;
  logic tx_valid_now = 0;
  logic tx_valid_before = 0;
  realtime tx_valid_changed = -1.0;
  logic [7:0] tx_data_now = 0;
  logic [7:0] tx_data_before = 0;
  realtime tx_data_changed = -1.0;

  always @(host_rx_ready) begin
    rx_ready_before = rx_ready_now;
    rx_ready_now = host_rx_ready;
    rx_ready_changed = $realtime;
  end

  always @(host_tx_valid) begin
    tx_valid_before = tx_valid_now;
    tx_valid_now = host_tx_valid;
    tx_valid_changed = $realtime;
  end

  always @(host_tx_data) begin
    tx_data_before = tx_data_now;
    tx_data_now = host_tx_data;
    tx_data_changed = $realtime;
  end

  function automatic logic rx_ready_at_edge();
    return (rx_ready_changed == $realtime) ? rx_ready_before : rx_ready_now;
  endfunction

  function automatic logic tx_valid_at_edge();
    return (tx_valid_changed == $realtime) ? tx_valid_before : tx_valid_now;
  endfunction

  function automatic logic [7:0] tx_data_at_edge();
    return (tx_data_changed == $realtime) ? tx_data_before : tx_data_now;
  endfunction

  // run setup
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.518;
  real sample_period = 10.016;
  real host_period = 20.0;
  real watchdog_us = 2000.0;

  uwbrx_model model;
  front_end fe;
  byte_decoder decoder;
  prng random;
  out_packet inbox[$];

  int failures = 0;
  int checks = 0;
  string failure_list[$];

  // clocks
  bit core_run = 1;
  bit sample_run = 1;
  bit host_run = 1;
  real core_phase;
  real sample_phase;
  real host_phase;

  // sample bus
  real sample_drive_ns = 6.0;
  longint bus_word = 0;
  longint sample_edges = 0;
  longint valid_edges = 0;
  realtime last_sample_edge = 0;

  // status pins, seen on every core edge
  bit monitors_armed = 0;
  bit lost_seen = 0;
  bit error_flag_seen = 0;
  bit [2:0] last_state = 0;
  longint listen_word = 0;
  longint search_word = 0;
  string state_log[$];

  // fill timing, unless a gap, lost word, sample reset or clock change disturbed it
  realtime fill_start = 0;
  bit fill_from_idle = 0;
  realtime disturbed = -1.0e9;
  real steady_sample_period = 10.016;
  int fills_checked = 0;

  // host port, die side out
  int tx_ready_mode = 1;
  int tx_budget = 0;
  real host_drive_ns = 4.0;
  longint tx_bytes = 0;
  longint host_edges = 0;
  bit cut_allowed = 0;
  int seen_cuts = 0;
  int seen_bad = 0;
  int seen_stray = 0;

  // no byte moves or is offered while a reset that reaches the host port is asserted
  bit reset_checks_armed = 0;

  // host port, die side in
  bit sender_busy = 0;

  // test mode
  bit host_on_core = 0;
  bit scan_drive = 0;
  bit scan_level = 0;
  bit decode_output = 1;
  longint test_bytes = 0;
  bit edge_checks = 0;
  realtime core_rise = -1.0;
  int late_changes = 0;

  // registers
  int expected_rejected = 0;

  // offset from bench sample index to die sample index
  longint index_offset = 0;
  bit offset_known = 0;
  longint release_word = 0;
  bit check_origin = 0;

  // filter outputs of single symbols, for finding which symbols a half holds
  symbol_cir cache[longint];
  longint cache_s0 = -1;

  cir_dump pending_dumps[$];
  int dumps_checked = 0;

  // hop positions decoded right, per window
  int hop_seen[2][8];

  // least reset low times
  real min_low_core = 60.0;
  real min_low_sample = 31.0;
  real min_low_host = 60.0;

  class bench;

    function string now_text();
      return $sformatf("%0.1f ns", $realtime);
    endfunction

    function void pass(string what);
      checks++;
      $display("[%s] ok   %s", now_text(), what);
    endfunction

    function void fail(string what);
      checks++;
      failures++;
      failure_list.push_back($sformatf("[%s] %s", now_text(), what));
      $display("BENCH FAIL [%s] %s", now_text(), what);
      $error("%s", what);
    endfunction

    function void expect_equal(string what, longint seen, longint expected);
      if (seen == expected)
        pass($sformatf("%s = %0d", what, seen));
      else
        fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
    endfunction

    function string signed_text(longint value);
      return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    function string list_text(int values[$]);
      string text;
      text = "";
      foreach (values[k])
        text = {text, (k == 0) ? "" : " ", $sformatf("%0d", values[k])};
      return text;
    endfunction

    function string complex_text(int re, int im);
      return (im < 0) ? $sformatf("%0d%0di", re, im) : $sformatf("%0d+%0di", re, im);
    endfunction

    function int iabs(int value);
      return (value < 0) ? -value : value;
    endfunction

    function void note(string what);
      $display("[%s]      %s", now_text(), what);
    endfunction

    // 121 groups of the front end's samples, with each end of the fill seen within a group time
    function void check_fill(real length_ns);
      real group_ns;
      group_ns = 0.8 * sample_period;
      if (steady_sample_period < 9.9 || disturbed > fill_start - 40.0 * sample_period)
        return;
      fills_checked++;
      if (length_ns >= 120.0 * group_ns && length_ns <= 122.0 * group_ns)
        pass($sformatf("fill from idle took %0.2f ns, %0.2f group times", length_ns, length_ns / group_ns));
      else
        fail($sformatf("fill from idle took %0.2f ns, %0.2f group times of the front end, where 121 groups were due", length_ns, length_ns / group_ns));
    endfunction

    function longint now_index();
      return 5 * bus_word;
    endfunction

    function void drive_word(longint word);
      int si;
      int sq;
      bit [14:0] bits_i;
      bit [14:0] bits_q;
      for (int k = 0; k < 5; k++) begin
        fe.sample(5 * word + k, si, sq);
        model.put_sample(5 * word + k, si, sq);
        bits_i[3 * k +: 3] = 3'(si);
        bits_q[3 * k +: 3] = 3'(sq);
      end
      sample_i = bits_i;
      sample_q = bits_q;
      sample_valid = fe.word_valid(word);
      if (word % 4096 == 0)
        fe.retire(5 * word - 40000);
    endfunction

    task wait_index(longint index);
      while (now_index() < index)
        @(posedge clk_sample);
    endtask

    function void show_packet(out_packet packet);
      case (packet.kind)
        PKT_REPORT: note($sformatf("report ts=%0d fp_bin=%0d peak_bin=%0d peak=%0d noise=%0d", {packet.words[1][31:24], packet.words[0]}, packet.words[1][8:0], packet.words[2][25:17], packet.words[2][16:0], packet.words[3][16:0]));
        PKT_DATA: note($sformatf("data packet, %0d symbols", packet.field));
        PKT_CIR: if (packet.field == 0) note("cir dump segment 0");
        PKT_REPLY: ;
        PKT_TIME_SYNC: note($sformatf("time-sync idx=%0d", {packet.words[1][7:0], packet.words[0]}));
        PKT_EVENT: note($sformatf("event 0x%02x symbols=%0d lost=%0d", packet.field, packet.words[0][15:0], packet.words[0][23:16]));
        default: fail($sformatf("output packet of unknown type 0x%02x", packet.kind));
      endcase
    endfunction

    task host_send(input byte unsigned line[$], input real limit_ns, output bit ok);
      realtime give_up;
      while (sender_busy)
        @(posedge clk_host);
      sender_busy = 1;
      ok = 1;
      give_up = $realtime + limit_ns;
      @(posedge clk_host);
      #(host_drive_ns);
      foreach (line[k]) begin
        host_rx_data = line[k];
        host_rx_valid = 1;
        forever begin
          @(posedge clk_host);
          if (rx_ready_at_edge() === 1'b1)
            break;
          if ($realtime > give_up) begin
            ok = 0;
            break;
          end
        end
        if (!ok)
          break;
        #(host_drive_ns);
      end
      host_rx_valid = 0;
      sender_busy = 0;
    endtask

    task send_body(input byte unsigned body[$], input string what);
      byte unsigned line[$];
      bit ok;
      frame_bytes(body, line);
      host_send(line, 50000.0, ok);
      if (!ok)
        fail($sformatf("%s: host port did not take the packet", what));
    endtask

    task send_raw(input byte unsigned line[$], input string what);
      bit ok;
      host_send(line, 50000.0, ok);
      if (!ok)
        fail($sformatf("%s: host port did not take the bytes", what));
    endtask

    function int find_packet(int kind);
      foreach (inbox[k])
        if (inbox[k].kind == kind)
          return k;
      return -1;
    endfunction

    task take_packet(input int kind, input real limit_ns, output out_packet packet, output bit ok);
      realtime give_up;
      int where;
      give_up = $realtime + limit_ns;
      ok = 0;
      packet = null;
      forever begin
        where = find_packet(kind);
        if (where >= 0) begin
          packet = inbox[where];
          inbox.delete(where);
          ok = 1;
          return;
        end
        if ($realtime > give_up)
          return;
        @(posedge clk_host);
      end
    endtask

    task reg_write(input int addr, input bit [31:0] data);
      byte unsigned body[$];
      body = {8'h01, 8'(addr), data[31:24], data[23:16], data[15:8], data[7:0]};
      send_body(body, $sformatf("write 0x%02x", addr));
      expected_rejected += model.write_register(8'(addr), data);
      if (addr == 1 || addr == 2)
        cache.delete();
    endtask

    task reg_read(input int addr, output bit [31:0] value, output bit ok);
      byte unsigned body[$];
      out_packet packet;
      body = {8'h02, 8'(addr)};
      send_body(body, $sformatf("read 0x%02x", addr));
      take_packet(PKT_REPLY, 200000.0, packet, ok);
      value = 0;
      if (!ok) begin
        fail($sformatf("no reply to the read of 0x%02x", addr));
        return;
      end
      if (packet.field != addr || packet.length != 1) begin
        fail($sformatf("reply to 0x%02x has field 0x%02x and %0d words", addr, packet.field, packet.length));
        ok = 0;
        return;
      end
      value = packet.words[0];
    endtask

    task expect_register(input int addr, input bit [31:0] expected, input string what);
      bit [31:0] value;
      bit ok;
      reg_read(addr, value, ok);
      if (!ok)
        return;
      if (value == expected)
        pass($sformatf("%s: register 0x%02x reads 0x%08x", what, addr, value));
      else
        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, addr, value, expected));
    endtask

    task configure(input bit [31:0] code_pos, input bit [31:0] code_neg, input int acc, input bit [31:0] peak_min,
                             input bit [31:0] sfd, input bit [31:0] data_reg, input bit [31:0] scrambler);
      reg_write(1, code_pos);
      reg_write(2, code_neg);
      reg_write(3, acc);
      reg_write(5, peak_min);
      reg_write(6, sfd);
      reg_write(7, data_reg);
      reg_write(9, scrambler);
    endtask

    // a perfect ternary code, sixteen non-zero chips on the ones of an m-sequence, cyclically shifted
    task random_code(output bit [31:0] code_pos, output bit [31:0] code_neg);
      int base[2][31] = '{'{-1, 0, 0, 0, 0, -1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, -1, 1, -1, 0, 0, 0, 1, 1, 0, 1, -1, -1, 0, 1, 0},
                          '{-1, 0, 0, 0, 0, 1, 0, 0, 1, 0, -1, 1, 0, 0, -1, -1, -1, 1, -1, 0, 0, 0, 1, -1, 0, -1, -1, -1, 0, 1, 0}};
      int pick;
      int shift;
      int sign;
      int chip;
      pick = random.below(2);
      shift = random.below(31);
      sign = random.below(2) ? -1 : 1;
      code_pos = 0;
      code_neg = 0;
      for (int m = 0; m < 31; m++) begin
        chip = sign * base[pick][(m + shift) % 31];
        if (chip > 0)
          code_pos[m] = 1;
        if (chip < 0)
          code_neg[m] = 1;
      end
    endtask

    // frames
    function tx_frame make_frame(longint start, int preamble_symbols, int data_symbols);
      tx_frame frame;
      int delay;
      real angle;
      frame = new();
      frame.start = start;
      frame.preamble_symbols = preamble_symbols;
      frame.set_code(model.code_pos, model.code_neg);
      frame.sfd_pattern = model.sfd_pattern;
      frame.sfd_len = model.sfd_len;
      frame.data_offset = model.data_offset;
      frame.data_symbols = data_symbols;
      frame.carrier_hz = 0.0;
      frame.phase0 = 0.0;
      frame.ppm = 0.0;
      delay = random.range(0, 5);
      angle = TWO_PI * random.uniform();
      frame.add_tap(delay, 2.7 * $cos(angle), 2.7 * $sin(angle));
      angle = TWO_PI * random.uniform();
      frame.add_tap(delay + random.range(3, 5), 1.2 * $cos(angle), 1.2 * $sin(angle));
      angle = TWO_PI * random.uniform();
      frame.add_tap(delay + random.range(8, 13), 0.7 * $cos(angle), 0.7 * $sin(angle));
      return frame;
    endfunction

    function void launch(tx_frame frame);
      frame.finish(15'(model.scr_seed), random);
      fe.frames.push_back(frame);
    endfunction

    function symbol_cir symbol_bins(longint s0, longint symbol);
      symbol_cir entry;
      if (s0 != cache_s0) begin
        cache.delete();
        cache_s0 = s0;
      end
      if (!cache.exists(symbol)) begin
        entry = new();
        model.accumulate(s0, int'(symbol), 1, entry.ci, entry.cq);
        cache[symbol] = entry;
      end
      return cache[symbol];
    endfunction

    function longint wrap_mod(longint value, longint modulus);
      longint result;
      result = value % modulus;
      if (result < 0)
        result += modulus;
      return result;
    endfunction

    // latest half first, a half of n symbols ending at any symbol from last down to earliest
    function half_result find_half(longint s0, longint last, longint earliest, int n_symbols, int peak, int peak_bin, int noise, int fp_bin);
      half_result result;
      symbol_cir entry;
      int sum_i[496];
      int sum_q[496];
      le_result_t le;
      result = new();
      result.found = 0;
      result.s0 = s0;
      result.n_symbols = n_symbols;
      if (earliest < n_symbols - 1)
        earliest = n_symbols - 1;
      if (last < earliest)
        return result;
      foreach (sum_i[b]) begin
        sum_i[b] = 0;
        sum_q[b] = 0;
      end
      for (longint s = last - n_symbols + 1; s <= last; s++) begin
        entry = symbol_bins(s0, s);
        foreach (sum_i[b]) begin
          sum_i[b] += entry.ci[b];
          sum_q[b] += entry.cq[b];
        end
      end
      for (longint end_symbol = last; end_symbol >= earliest; end_symbol--) begin
        le = model.leading_edge(sum_i, sum_q);
        if (le.detected != 0 && le.peak == peak && le.peak_bin == peak_bin && le.noise == noise && le.fp_bin == fp_bin) begin
          result.found = 1;
          result.first = end_symbol - n_symbols + 1;
          result.ci = sum_i;
          result.cq = sum_q;
          result.le = le;
          return result;
        end
        if (end_symbol - n_symbols < 0)
          break;
        entry = symbol_bins(s0, end_symbol);
        foreach (sum_i[b]) begin
          sum_i[b] -= entry.ci[b];
          sum_q[b] -= entry.cq[b];
        end
        entry = symbol_bins(s0, end_symbol - n_symbols);
        foreach (sum_i[b]) begin
          sum_i[b] += entry.ci[b];
          sum_q[b] += entry.cq[b];
        end
      end
      return result;
    endfunction

    function half_result match_dump(longint s0, longint last, longint earliest, int n_symbols, int dump_i[496], int dump_q[496]);
      half_result result;
      symbol_cir entry;
      int sum_i[496];
      int sum_q[496];
      bit same;
      result = new();
      result.found = 0;
      result.s0 = s0;
      result.n_symbols = n_symbols;
      if (earliest < n_symbols - 1)
        earliest = n_symbols - 1;
      if (last < earliest)
        return result;
      foreach (sum_i[b]) begin
        sum_i[b] = 0;
        sum_q[b] = 0;
      end
      for (longint s = last - n_symbols + 1; s <= last; s++) begin
        entry = symbol_bins(s0, s);
        foreach (sum_i[b]) begin
          sum_i[b] += entry.ci[b];
          sum_q[b] += entry.cq[b];
        end
      end
      for (longint end_symbol = last; end_symbol >= earliest; end_symbol--) begin
        same = 1;
        foreach (sum_i[b])
          if (sum_i[b] != dump_i[b] || sum_q[b] != dump_q[b]) begin
            same = 0;
            break;
          end
        if (same) begin
          result.found = 1;
          result.first = end_symbol - n_symbols + 1;
          result.ci = sum_i;
          result.cq = sum_q;
          return result;
        end
        if (end_symbol - n_symbols < 0)
          break;
        entry = symbol_bins(s0, end_symbol);
        foreach (sum_i[b]) begin
          sum_i[b] -= entry.ci[b];
          sum_q[b] -= entry.cq[b];
        end
        entry = symbol_bins(s0, end_symbol - n_symbols);
        foreach (sum_i[b]) begin
          sum_i[b] += entry.ci[b];
          sum_q[b] += entry.cq[b];
        end
      end
      return result;
    endfunction

    task take_dump(input real limit_ns, output cir_dump dump, output bit ok);
      out_packet packet;
      dump = new();
      ok = 1;
      for (int segment = 0; segment < 4; segment++) begin
        take_packet(PKT_CIR, limit_ns, packet, ok);
        if (!ok) begin
          fail($sformatf("cir dump: segment %0d missing", segment));
          return;
        end
        if (segment == 0) begin
          dump.arrival = packet.arrival;
          dump.arrival_index = packet.arrival_index;
        end
        if (packet.field != segment || packet.length != 124) begin
          fail($sformatf("cir dump: expected segment %0d of 124 words, seen segment %0d of %0d", segment, packet.field, packet.length));
          ok = 0;
          return;
        end
        for (int n = 0; n < 124; n++) begin
          dump.ci[124 * segment + n] = int'($signed(packet.words[n][15:0]));
          dump.cq[124 * segment + n] = int'($signed(packet.words[n][31:16]));
        end
      end
    endtask

    // collect whatever complete dumps have arrived
    task gather_dumps();
      cir_dump dump;
      bit ok;
      int count;
      count = 0;
      foreach (inbox[k])
        if (inbox[k].kind == PKT_CIR)
          count++;
      while (count >= 4) begin
        take_dump(1000.0, dump, ok);
        if (ok)
          pending_dumps.push_back(dump);
        count -= 4;
      end
    endtask

    function void check_dump_against(cir_dump dump, longint s0, int n_symbols, string what);
      half_result half;
      longint last;
      last = (dump.arrival_index - s0) / SYMBOL_SAMPLES - 1;
      half = match_dump(s0, last, last - 400, n_symbols, dump.ci, dump.cq);
      dumps_checked++;
      if (half.found)
        pass($sformatf("%s: cir dump equals the model's half of symbols %0d to %0d", what, half.first, half.first + n_symbols - 1));
      else
        fail($sformatf("%s: cir dump (bin 0 = %s) matches no half of %0d symbols in the model", what, complex_text(dump.ci[0], dump.cq[0]), n_symbols));
    endfunction

    // what the model makes of a frame when the die's bins line up with its first path
    function void model_view(tx_frame frame, string what);
      longint s0;
      longint last_sfd;
      int first;
      int ci[496];
      int cq[496];
      le_result_t le;
      int found;
      int match;
      bit pos[$];
      bit pol[$];
      int offsets[$];
      int wrong;
      s0 = wrap_mod(frame.start + frame.tap_delay[0], SYMBOL_SAMPLES);
      last_sfd = (longint'($floor(frame.true_ts() + 0.5)) - s0) / SYMBOL_SAMPLES;
      first = int'(last_sfd) - model.sfd_len - model.acc_symbols - 2;
      model.accumulate(s0, first, model.acc_symbols, ci, cq);
      le = model.leading_edge(ci, cq);
      found = model.sfd_search(s0, first + model.acc_symbols + 1, le.fp_bin, le.ref_i, le.ref_q, match);
      wrong = -1;
      if (found != 0) begin
        model.data_phase(s0 + SYMBOL_SAMPLES * match + le.fp_bin, ci, cq, le.fp_bin, pos, pol, offsets);
        wrong = 0;
        foreach (pos[d])
          if (pos[d] != frame.position[d] || pol[d] != frame.polarity[d])
            wrong++;
      end
      note($sformatf("%s: model on the sent frame: detected %0d, peak %0d at %0d, noise %0d, fp_bin %0d, delimiter %s at symbol %0d (sent %0d), %0d data symbols wrong",
                     what, le.detected, le.peak, le.peak_bin, le.noise, le.fp_bin, found != 0 ? "found" : "not found", match, last_sfd, wrong));
    endfunction

    // a dump whose S0 is unknown, placed by its strongest bin against a known path position
    function bit check_dump_by_peak(cir_dump dump, longint peak_index, int n_symbols, string what, output half_result half);
      longint s0;
      longint last;
      int best;
      int best_bin;
      best = -1;
      best_bin = 0;
      foreach (dump.ci[b])
        if (iabs(dump.ci[b]) + iabs(dump.cq[b]) > best) begin
          best = iabs(dump.ci[b]) + iabs(dump.cq[b]);
          best_bin = b;
        end
      dumps_checked++;
      for (int delta = 0; delta <= 4; delta++)
        for (int sign = -1; sign <= 1; sign += 2) begin
          s0 = wrap_mod(peak_index - best_bin + sign * delta, SYMBOL_SAMPLES);
          last = (dump.arrival_index - s0) / SYMBOL_SAMPLES - 1;
          half = match_dump(s0, last, last - 300, n_symbols, dump.ci, dump.cq);
          if (half.found) begin
            pass($sformatf("%s: cir dump equals the model's half of symbols %0d to %0d (S0 = %0d)", what, half.first, half.first + n_symbols - 1, s0));
            return 1;
          end
        end
      fail($sformatf("%s: cir dump (peak %0d at bin %0d) matches no half of %0d symbols in the model", what, best, best_bin, n_symbols));
      return 0;
    endfunction

    // report of a frame, against the model and what was sent
    task check_report(input tx_frame frame, input string what, input bit against_sent, input real limit_ns,
                      input bit use_dumps, output reception rx, output bit ok);
      out_packet packet;
      longint ts_die;
      longint ts_bench;
      longint base;
      int fp_bin;
      int peak_bin;
      int peak;
      int noise;
      real truth;
      longint sent_ts;
      int model_match;
      int found;
      int n_symbols;
      int whole_i[496];
      int whole_q[496];
      bit same;
      cir_dump dump;
      half_result candidate;
      realtime give_up;
      real latency;

      rx = new();
      take_packet(PKT_REPORT, limit_ns, packet, ok);
      if (!ok) begin
        fail($sformatf("%s: no report", what));
        model_view(frame, what);
        note($sformatf("%s: receiver states (ns:state) %p", what, state_log));
        gather_dumps();
        dump = null;
        if (pending_dumps.size() > 0)
          dump = pending_dumps.pop_back();
        if (dump != null && check_dump_by_peak(dump, frame.start + frame.tap_delay[0], model.acc_symbols, what, rx.half)) begin
          rx.half.le = model.leading_edge(rx.half.ci, rx.half.cq);
          found = model.sfd_search(rx.half.s0, int'(rx.half.first) + model.acc_symbols, rx.half.le.fp_bin, rx.half.le.ref_i, rx.half.le.ref_q, model_match);
          note($sformatf("%s: on the dumped half the model finds peak %0d at %0d, noise %0d, fp_bin %0d, reference %s, and the delimiter %s in symbol %0d",
                         what, rx.half.le.peak, rx.half.le.peak_bin, rx.half.le.noise, rx.half.le.fp_bin, complex_text(rx.half.le.ref_i, rx.half.le.ref_q), found != 0 ? "matching" : "not matching", model_match));
        end
        return;
      end
      if (packet.length != 4) begin
        fail($sformatf("%s: report has %0d words", what, packet.length));
        ok = 0;
        return;
      end
      foreach (rx.report_words[k])
        rx.report_words[k] = packet.words[k];
      ts_die = {packet.words[1][31:24], packet.words[0]};
      fp_bin = packet.words[1][8:0];
      peak_bin = packet.words[2][25:17];
      peak = packet.words[2][16:0];
      noise = packet.words[3][16:0];
      if (packet.words[1][23:9] != 0 || packet.words[2][31:26] != 0 || packet.words[3][31:17] != 0)
        fail($sformatf("%s: report has bits set outside its fields", what));

      truth = frame.true_ts();
      sent_ts = longint'($floor(truth + 0.5));
      if (!offset_known) begin
        index_offset = ts_die - sent_ts;
        offset_known = 1;
        note($sformatf("%s: die index = bench index %s (from this report)", what, signed_text(index_offset)));
        if (index_offset % 5 != 0)
          fail($sformatf("%s: index offset %0d is not a whole number of words", what, index_offset));

        // index 0 is the first word read after the core reset, a few words after its release
        if (check_origin) begin
          check_origin = 0;
          if (-index_offset / 5 >= release_word - 2 && -index_offset / 5 <= release_word + 40)
            pass($sformatf("%s: sample index 0 is bench word %0d, %0d words after the core reset's release", what, -index_offset / 5, -index_offset / 5 - release_word));
          else
            fail($sformatf("%s: sample index 0 is bench word %0d, the core reset was released at word %0d", what, -index_offset / 5, release_word));
        end
      end
      ts_bench = ts_die - index_offset;
      rx.ts_bench = ts_bench;

      if (against_sent) begin
        if ((frame.ppm == 0.0 && real'(ts_bench) == truth) || (frame.ppm != 0.0 && real'(ts_bench) - truth <= 1.0 && truth - real'(ts_bench) <= 1.0))
          pass($sformatf("%s: ts = sent first path %0.1f %s", what, truth, signed_text(index_offset)));
        else
          fail($sformatf("%s: ts %0d is bench index %0d, sent first path of the last delimiter symbol at %0.1f", what, ts_die, ts_bench, truth));
      end

      // S0 and the symbol of the match
      base = ts_bench - fp_bin;
      rx.s0 = wrap_mod(base, SYMBOL_SAMPLES);
      rx.match_symbol = (base - rx.s0) / SYMBOL_SAMPLES;
      n_symbols = model.acc_symbols;
      if (use_dumps) begin
        // every detection dumps its half, and the one whose leading edge gives this report is the detected half
        rx.half = null;
        give_up = $realtime + 200000.0;
        while (rx.half == null) begin
          gather_dumps();
          while (pending_dumps.size() > 0 && rx.half == null) begin
            dump = pending_dumps.pop_front();
            candidate = match_dump(rx.s0, rx.match_symbol - 1, rx.match_symbol - model.sfd_timeout - 3 * n_symbols - 80, n_symbols, dump.ci, dump.cq);
            dumps_checked++;
            if (!candidate.found) begin
              fail($sformatf("%s: cir dump matches no half of %0d symbols in the model", what, n_symbols));
              continue;
            end
            candidate.le = model.leading_edge(candidate.ci, candidate.cq);
            if (candidate.le.detected != 0 && candidate.le.peak == peak && candidate.le.peak_bin == peak_bin && candidate.le.noise == noise && candidate.le.fp_bin == fp_bin) begin
              rx.half = candidate;
              pass($sformatf("%s: cir dump of the detected half equals the model's half of symbols %0d to %0d", what, candidate.first, candidate.first + n_symbols - 1));
            end
            else begin
              pass($sformatf("%s: cir dump of an earlier detection equals the model's half of symbols %0d to %0d", what, candidate.first, candidate.first + n_symbols - 1));
            end
          end
          if (rx.half == null) begin
            if ($realtime > give_up) begin
              fail($sformatf("%s: no cir dump whose half gives the report (peak %0d at %0d, noise %0d, fp_bin %0d)", what, peak, peak_bin, noise, fp_bin));
              ok = 0;
              return;
            end
            @(posedge clk_host);
          end
        end
      end
      else begin
        rx.half = find_half(rx.s0, rx.match_symbol - 1, rx.match_symbol - model.sfd_timeout - 3 * n_symbols - 80, n_symbols, peak, peak_bin, noise, fp_bin);
      end
      if (!rx.half.found) begin
        fail($sformatf("%s: report (peak %0d at %0d, noise %0d, fp_bin %0d) matches no detected half of %0d symbols in the model", what, peak, peak_bin, noise, fp_bin, n_symbols));
        ok = 0;
        return;
      end
      pass($sformatf("%s: peak %0d, peak_bin %0d, noise %0d, fp_bin %0d equal the model for symbols %0d to %0d", what, peak, peak_bin, noise, fp_bin, rx.half.first, rx.half.first + n_symbols - 1));

      model.accumulate(rx.s0, int'(rx.half.first), n_symbols, whole_i, whole_q);
      same = 1;
      foreach (whole_i[b])
        if (whole_i[b] != rx.half.ci[b] || whole_q[b] != rx.half.cq[b])
          same = 0;
      if (!same)
        fail($sformatf("%s: bench's symbol sums disagree with the model's accumulation", what));

      latency = real'(5 * search_word - (rx.s0 + longint'(SYMBOL_SAMPLES) * (rx.half.first + n_symbols) + 480)) / real'(SYMBOL_SAMPLES);
      if (latency >= 0.0 && latency < real'(rx.match_symbol - rx.half.first))
        note($sformatf("%s: delimiter search began %0.1f symbols after the half's last filter output", what, latency));
      found = model.sfd_search(rx.s0, int'(rx.match_symbol) - model.sfd_len + 1, fp_bin, rx.half.le.ref_i, rx.half.le.ref_q, model_match);
      if (found != 0 && model_match == rx.match_symbol)
        pass($sformatf("%s: delimiter matches in symbol %0d, %0d symbols after the half", what, rx.match_symbol, rx.match_symbol - rx.half.first - n_symbols + 1));
      else
        fail($sformatf("%s: the model's delimiter signs do not match in symbol %0d", what, rx.match_symbol));
    endtask

    task check_data(input tx_frame frame, input reception rx, input string what, input bit against_sent,
                              input bit allow_lost, input real limit_ns, output int lost_packets, output bit ok);
      bit model_pos[$];
      bit model_pol[$];
      int offsets[$];
      out_packet packet;
      int symbols;
      int expected_packets;
      int received;
      int got;
      int model_wrong;
      int sent_wrong;
      int symbol;
      bit pos;
      bit pol;

      symbols = model.data_symbols;
      expected_packets = (symbols + 15) / 16;
      received = 0;
      model_wrong = 0;
      sent_wrong = 0;
      symbol = 0;
      ok = 1;
      lost_packets = 0;
      for (int p = 0; p < expected_packets; p++) begin
        take_packet(PKT_DATA, allow_lost ? 2000.0 : limit_ns, packet, got);
        if (!got) begin
          if (!allow_lost) begin
            fail($sformatf("%s: data packet %0d of %0d missing", what, p, expected_packets));
            ok = 0;
          end
          break;
        end
        received++;
        if (p == 0) begin
          // the model needs every sample of the data phase
          wait_index(rx.ts_bench + model.data_offset + longint'(DATA_SYMBOL_SAMPLES) * symbols + 1000);
          model.data_phase(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin, model_pos, model_pol, offsets);
        end
        if (packet.field != ((p == expected_packets - 1 && symbols % 16 != 0) ? symbols % 16 : 16) || packet.length != 1) begin
          fail($sformatf("%s: data packet %0d holds %0d symbols in %0d words", what, p, packet.field, packet.length));
          ok = 0;
        end
        for (int k = 0; k < packet.field && symbol < symbols; k++) begin
          pos = packet.words[0][2 * k];
          pol = packet.words[0][2 * k + 1];
          if (pos != model_pos[symbol] || pol != model_pol[symbol]) begin
            if (model_wrong < 4)
              note($sformatf("%s: symbol %0d decided (%0d,%0d), model (%0d,%0d), loop offset %0d", what, symbol, pos, pol, model_pos[symbol], model_pol[symbol], offsets[symbol]));
            model_wrong++;
          end
          if (against_sent) begin
            if (pos != frame.position[symbol] || pol != frame.polarity[symbol])
              sent_wrong++;
            else
              hop_seen[pos][frame.hop[symbol]]++;
          end
          symbol++;
        end
      end
      lost_packets = expected_packets - received;
      if (received == 0) begin
        wait_index(rx.ts_bench + model.data_offset + longint'(DATA_SYMBOL_SAMPLES) * symbols + 1000);
        model.data_phase(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin, model_pos, model_pol, offsets);
      end
      if (model_wrong == 0)
        pass($sformatf("%s: %0d decided symbols equal the model (loop offset ends at %0d)", what, symbol, offsets.size() > 0 ? offsets[offsets.size() - 1] : 0));
      else
        fail($sformatf("%s: %0d of %0d decided symbols differ from the model", what, model_wrong, symbol));
      if (against_sent) begin
        // an offset frame may lose a symbol in a hundred while the loops settle, as the model does too
        if (sent_wrong == 0 || ((frame.ppm != 0.0 || frame.carrier_hz != 0.0) && sent_wrong * 100 <= symbol))
          pass($sformatf("%s: %0d of %0d decided symbols equal the sent ones", what, symbol - sent_wrong, symbol));
        else
          fail($sformatf("%s: %0d of %0d decided symbols differ from the sent ones", what, sent_wrong, symbol));
        for (int d = 0; d < symbols; d++)
          if (model_pos[d] != frame.position[d] || model_pol[d] != frame.polarity[d]) begin
            note($sformatf("%s: the model itself decides symbol %0d differently from what was sent", what, d));
            break;
          end
      end
    endtask

    task check_event(input int code, input int symbols, input int lost, input string what, input real limit_ns);
      out_packet packet;
      bit ok;
      take_packet(PKT_EVENT, limit_ns, packet, ok);
      if (!ok) begin
        fail($sformatf("%s: no event 0x%02x", what, code));
        return;
      end
      if (packet.field == code && packet.length == 1 && packet.words[0][15:0] == symbols && packet.words[0][23:16] == lost && packet.words[0][31:24] == 0)
        pass($sformatf("%s: event 0x%02x, %0d symbols, %0d lost", what, code, symbols, lost));
      else
        fail($sformatf("%s: expected event 0x%02x with %0d symbols and %0d lost, seen 0x%02x with %0d symbols and %0d lost", what, code, symbols, lost, packet.field, packet.words[0][15:0], packet.words[0][23:16]));
    endtask

    function real frame_end_ns(tx_frame frame);
      return real'(frame.last_index - now_index()) / 5.0 * sample_period;
    endfunction

    // a whole frame: report, dump, data, event
    task receive_frame(input tx_frame frame, input string what, input bit against_sent, input bit dump_on_detect, output reception rx);
      bit ok;
      int lost;
      check_report(frame, what, against_sent, frame_end_ns(frame) + 150000.0, dump_on_detect, rx, ok);
      if (!ok) begin
        foreach (inbox[k])
          note($sformatf("%s: left over after the failure: %s packet, field 0x%02x", what, inbox[k].name(), inbox[k].field));
        inbox.delete();
        return;
      end
      check_data(frame, rx, what, against_sent, 0, frame_end_ns(frame) + 150000.0, lost, ok);
      check_event(EV_FRAME_DONE, model.data_symbols, 0, what, frame_end_ns(frame) + 150000.0);
    endtask

    // nothing left over
    task expect_quiet(input string what, input real settle_ns);
      #(settle_ns);
      if (inbox.size() == 0) begin
        pass($sformatf("%s: no further packets", what));
        return;
      end
      foreach (inbox[k])
        fail($sformatf("%s: unexpected %s packet (field 0x%02x)", what, inbox[k].name(), inbox[k].field));
      inbox.delete();
    endtask

    task pulse_reset(input int which, input real low_ns);
      if (which == 0 || which == 2)
        cut_allowed = 1;
      case (which)
        0: rst_core_n = 0;
        1: rst_sample_n = 0;
        default: rst_host_n = 0;
      endcase
      #(low_ns);
      case (which)
        0: rst_core_n = 1;
        1: rst_sample_n = 1;
        default: rst_host_n = 1;
      endcase
      if (which == 0) begin
        release_word = bus_word;
        check_origin = 1;
      end

      // words dropped by a sample reset move the origin, so only the index offset is found again
      if (which == 1)
        check_origin = 0;
    endtask

    task power_up();
      bit [31:0] value;
      bit ok;
      #1;
      rst_core_n = 0;
      rst_sample_n = 0;
      rst_host_n = 0;
      #1;
      reset_checks_armed = 1;
      #(100.0 + 40.0 * random.uniform());
      rst_core_n = 1;
      release_word = bus_word;
      check_origin = 1;
      #(20.0 + 20.0 * random.uniform());
      rst_sample_n = 1;
      #(10.0 * random.uniform());
      rst_host_n = 1;
      #300;
      monitors_armed = 1;
      tx_ready_mode = 1;
      expect_register(8'h12, 32'h5557_4231, "after power-up");
    endtask

    // a reception from idle, returning the enable's bench index
    task start_reception(input bit [31:0] ctrl, output longint enable_index);
      reg_write(0, ctrl | 32'h1);
      enable_index = now_index();
    endtask

    task stop_reception(input bit [31:0] ctrl);
      reg_write(0, ctrl & ~32'h1);
    endtask

    // defaults for a frame run
    task frame_setup(input int acc, input int data_symbols);
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      random_code(code_pos, code_neg);
      configure(code_pos, code_neg, acc, 256, 32'hFF08_00B4, {16'(496 + random.range(0, 600)), 16'(data_symbols)}, 32'(random.range(1, 32767)));

      // the first-path threshold at six times the noise, so that a noise bin ahead of the path never wins
      if (model.peak_ratio != 8'h30 || model.fp_ratio != 8'h30 || model.noise_gap != 32 || model.search_len != 8)
        reg_write(4, 32'h0820_3030);
      if (model.tmpl_groups != 8 || model.tmpl_pre != 4)
        reg_write(8, 32'h0000_0408);

      // the loop threshold well above what the chip signs' own early and late sidelobes add up to over a frame
      if (model.dll_thresh != 512)
        reg_write(10, 32'd512);
    endtask

    task stream_and_measure(input string what, input real window_us, input bit figures);
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      tx_frame frame;
      longint enable_index;
      realtime start_ns;
      realtime end_ns;
      longint bytes_start;
      longint edges_start;
      longint words_start;
      longint valid_start;
      longint window_words;
      longint window_valid_words;
      longint peak_index;
      int events;
      real rate;
      cir_dump dump;
      longint s0;
      int best;
      int best_bin;
      bit matched;
      half_result half;
      longint last;

      random_code(code_pos, code_neg);
      configure(code_pos, code_neg, 16, 32'h1FFFF, 32'h4008_00B4, 32'h01F0_0010, 32'h1);
      reg_write(4, 32'h0820_1830);

      // an endless preamble that is never detected
      frame = make_frame(now_index() + 2000, 1000000, 0);
      frame.sfd_len = 0;
      launch(frame);
      fe.noise_sigma = 0.35;
      wait_index(frame.start);
      start_reception(32'h1C, enable_index);

      // peak phase begins with the first dump on the host port
      bytes_start = tx_bytes;
      while (tx_bytes == bytes_start || status[2:0] != 3'd2)
        @(posedge clk_host);
      // the window runs over whole sample clocks, from one sample edge to another
      @(posedge clk_sample);
      #1;
      start_ns = last_sample_edge;
      words_start = sample_edges;
      valid_start = valid_edges;
      bytes_start = tx_bytes;
      edges_start = host_edges;
      lost_seen = 0;
      while ($realtime < start_ns + window_us * 1000.0) begin
        @(posedge clk_host);
        if (status[2:0] !== 3'd2)
          fail($sformatf("%s: receiver left listen (state %0d) during the peak phase", what, status[2:0]));
      end
      @(posedge clk_sample);
      #1;
      end_ns = last_sample_edge;
      window_words = sample_edges - words_start;
      window_valid_words = valid_edges - valid_start;

      rate = 5.0 * real'(window_valid_words) / (end_ns - start_ns) * 1000.0;
      note($sformatf("%s: %0d sample words with sample_valid in %0d sample clocks over %0.3f ns", what, window_valid_words, window_words, end_ns - start_ns));
      note($sformatf("%s: host port moved a byte in %0d of %0d host clocks (%0.1f%%)", what, tx_bytes - bytes_start, host_edges - edges_start, 100.0 * real'(tx_bytes - bytes_start) / real'(host_edges - edges_start)));
      if (lost_seen)
        fail($sformatf("%s: status[3] rose, a sample word was lost", what));
      else
        pass($sformatf("%s: no sample word lost over %0d words at %0.2f MS/s", what, window_words, rate));
      if (figures) begin
        $display("FIGURE sample_msps %0.3f", rate);
        $display("FIGURE peak_start_ns %0.1f", start_ns);
        $display("FIGURE peak_end_ns %0.1f", end_ns);
      end

      stop_reception(32'h1C);
      #20000;

      // every dump against the model, S0 taken from the strongest path
      gather_dumps();
      if (figures && pending_dumps.size() < 2)
        fail($sformatf("%s: only %0d cir dumps arrived", what, pending_dumps.size()));
      peak_index = frame.start + frame.tap_delay[0];
      while (pending_dumps.size() > 0)
        void'(check_dump_by_peak(pending_dumps.pop_front(), peak_index, 16, what, half));

      events = 0;
      foreach (inbox[k])
        if (inbox[k].kind == PKT_EVENT)
          events++;
      if (events == 0)
        pass($sformatf("%s: no event packet", what));
      else
        fail($sformatf("%s: %0d event packets while listening", what, events));
      inbox.delete();
    endtask

    task run_workload();
      watchdog_us = 400.0;
      power_up();
      stream_and_measure("workload", 80.0, 1);
    endtask

    task run_capacity();
      watchdog_us = 300.0;
      power_up();
      stream_and_measure("capacity", 60.0, 0);
    endtask

    // weak first path, stronger later one
    function tx_frame two_path_frame(longint s0, int first_bin, int later, int preamble_symbols);
      tx_frame frame;
      longint symbol;
      real angle;
      frame = make_frame(0, preamble_symbols, model.data_symbols);
      frame.tap_delay.delete();
      frame.tap_i.delete();
      frame.tap_q.delete();
      angle = TWO_PI * random.uniform();
      frame.add_tap(0, 1.1 * $cos(angle), 1.1 * $sin(angle));
      angle = TWO_PI * random.uniform();
      frame.add_tap(later, 2.7 * $cos(angle), 2.7 * $sin(angle));
      angle = TWO_PI * random.uniform();
      frame.add_tap(later + random.range(3, 5), 0.7 * $cos(angle), 0.7 * $sin(angle));
      symbol = (now_index() + 3000 - s0) / SYMBOL_SAMPLES + 1;
      frame.start = s0 + SYMBOL_SAMPLES * symbol + first_bin;
      return frame;
    endfunction

    // first-path search windows
    // the first frame of each setting finds S0, so its first path keeps a group inside the window
    task first_path_windows();
      int gaps[3] = '{100, 8, 60};
      int lengths[3] = '{1, 32, 9};
      int peak_groups[3][3] = '{'{31, 0, 15}, '{70, 20, 110}, '{60, 5, 65}};
      int backs[3][3] = '{'{0, 1, 2}, '{31, 32, 33}, '{8, 9, 10}};
      int peak_lanes[3][3] = '{'{3, 3, 1}, '{1, 2, 0}, '{0, 3, 1}};
      int first_lanes[3][3] = '{'{0, 0, 2}, '{2, 0, 3}, '{3, 1, 0}};
      tx_frame frame;
      longint enable_index;
      longint s0;
      reception rx;
      int peak_bin;
      int first_bin;
      string what;

      for (int c = 0; c < 3; c++) begin
        frame_setup(16, 16);
        reg_write(4, {2'd0, 6'(lengths[c]), 1'b0, 7'(gaps[c]), 16'h3030});
        start_reception(32'h18, enable_index);
        s0 = enable_index;
        for (int k = 0; k < 3; k++) begin
          peak_bin = 4 * peak_groups[c][k] + peak_lanes[c][k];
          first_bin = 4 * int'(wrap_mod(peak_groups[c][k] - backs[c][k], 124)) + first_lanes[c][k];
          what = $sformatf("noise gap %0d, search %0d, peak %s bin %0d, first path %s bin %0d", gaps[c], lengths[c], k == 0 ? "near" : "at", peak_bin, k == 0 ? "near" : "at", first_bin);
          frame = two_path_frame(s0, first_bin, int'(wrap_mod(peak_bin - first_bin, SYMBOL_SAMPLES)), 45);
          launch(frame);
          receive_frame(frame, what, 0, 0, rx);
          if (rx == null || rx.half == null || !rx.half.found)
            break;
          if (k > 0)
            expect_equal($sformatf("%s: fp_bin", what), rx.report_words[1][8:0], (backs[c][k] > lengths[c]) ? peak_bin : first_bin);
          s0 = rx.s0;
        end
        stop_reception(32'h18);
      end
    endtask

    task run_frames();
      int starts[6] = '{-300, -1, 0, 247, 249, 600};
      tx_frame frame;
      longint planned;
      longint enable_index;
      reception rx;
      int missing;

      watchdog_us = 2500.0;
      power_up();
      fe.noise_sigma = 0.35;
      foreach (starts[k]) begin
        frame_setup(16, 24);
        planned = now_index() + 1500;
        frame = make_frame(planned + starts[k], 80, model.data_symbols);
        launch(frame);
        wait_index(planned - 85);
        start_reception(32'h1A, enable_index);
        note($sformatf("start %s: preamble begins %s samples from the enable", signed_text(starts[k]), signed_text(frame.start - enable_index)));
        receive_frame(frame, $sformatf("start %s", signed_text(starts[k])), 1, 1, rx);
        stop_reception(32'h1A);
      end
      first_path_windows();

      missing = 0;
      for (int w = 0; w < 2; w++)
        for (int h = 0; h < 8; h++)
          if (hop_seen[w][h] == 0)
            missing++;
      if (missing == 0)
        pass("bursts at all eight hop positions in both windows decoded right");
      else
        fail($sformatf("%0d of 16 hop positions and windows never decoded right", missing));
      expect_quiet("frames", 5000.0);
    endtask

    task run_edges();
      tx_frame frame;
      tx_frame second;
      longint enable_index;
      longint start;
      longint symbol;
      reception rx;
      reception first_rx;
      int lost;
      bit ok;
      cir_dump dump;
      bit [31:0] value;

      watchdog_us = 2500.0;
      fe.valid_from = 1000000000;
      power_up();
      fe.noise_sigma = 0.35;

      // reception enabled before the sample stream starts
      frame_setup(16, 16);
      start_reception(32'h1A, enable_index);
      #2000;
      fe.valid_from = bus_word + 20;
      frame = make_frame(5 * fe.valid_from, 72, model.data_symbols);
      launch(frame);
      note($sformatf("stream starts at word %0d with the preamble", fe.valid_from));
      receive_frame(frame, "stream start", 1, 1, first_rx);

      // first path at bin 1, then at bin 494, in the same reception
      for (int k = 0; k < 2; k++) begin
        int target;
        target = (k == 0) ? 1 : 494;
        frame = make_frame(0, 80, model.data_symbols);
        symbol = (now_index() + 3000 - first_rx.s0) / SYMBOL_SAMPLES + 1;
        frame.start = first_rx.s0 + SYMBOL_SAMPLES * symbol + target - frame.tap_delay[0];
        launch(frame);
        receive_frame(frame, $sformatf("peak near bin %0d", target), 1, 1, rx);
        if (rx != null && rx.half != null && rx.half.found)
          expect_equal($sformatf("peak near bin %0d: reported peak_bin", target), rx.report_words[2][25:17], target);
      end

      // a frame four symbols before a window ends is detected too late
      stop_reception(32'h18);
      // a sixteen-symbol delimiter, so that noise or data after a missed one never matches by chance
      reg_write(5, 32'd96);
      reg_write(6, 32'h2810_B4C3);
      // a preamble from the enable on that outlasts the first half and a leading-edge pass of up to
      // sixteen symbols, and still brings its delimiter within the short time-out
      frame = make_frame(now_index() + 400, 40, model.data_symbols);
      launch(frame);
      start_reception(32'h18, enable_index);
      check_report(frame, "before the late frame", 1, frame_end_ns(frame) + 100000.0, 0, rx, ok);
      if (ok) begin
        // listening restarts at the first symbol whose bin 0 output follows the last decision
        symbol = (rx.ts_bench + model.data_offset + DATA_SYMBOL_SAMPLES * model.data_symbols - 483 - rx.s0 + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES;
        second = make_frame(0, 4, 0);
        second.start = rx.s0 + SYMBOL_SAMPLES * (symbol + model.acc_symbols - 4) - second.tap_delay[0];
        launch(second);
        check_data(frame, rx, "before the late frame", 1, 0, frame_end_ns(frame) + 100000.0, lost, ok);
        check_event(EV_FRAME_DONE, model.data_symbols, 0, "before the late frame", 100000.0);
        note($sformatf("late frame: listening restarted near symbol %0d (estimate %0d), preamble from symbol %0d", (5 * listen_word - 483 - rx.s0) / SYMBOL_SAMPLES + 1, symbol, symbol + model.acc_symbols - 4));
        check_event(EV_SFD_TIMEOUT, 0, 0, "late frame", frame_end_ns(second) + 120000.0);
        if (find_packet(PKT_REPORT) >= 0)
          fail("late frame: a report came for a frame whose delimiter had passed");

        // the next frame fills the second window after listening restarts, within the short time-out
        wait (status[2:0] == 3'd2);
        symbol = (5 * listen_word - 483 - rx.s0 + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES;
        frame = make_frame(0, 30, model.data_symbols);
        frame.start = rx.s0 + SYMBOL_SAMPLES * (symbol + model.acc_symbols + 2) - frame.tap_delay[0];
        launch(frame);
        receive_frame(frame, "frame after the time-out", 1, 0, rx);
      end
      stop_reception(32'h18);

      // shortest delimiter and data offset while dumps are pending
      reg_write(6, 32'h4004_000B);
      reg_write(7, {16'd496, 16'd16});
      reg_write(5, 32'd256);
      pending_dumps.delete();
      frame = make_frame(now_index() + 30000, 80, 16);
      launch(frame);
      start_reception(32'h1E, enable_index);
      check_report(frame, "short delimiter", 1, frame_end_ns(frame) + 150000.0, 1, rx, ok);
      if (ok) begin
        check_data(frame, rx, "short delimiter", 1, 0, frame_end_ns(frame) + 150000.0, lost, ok);
        check_event(EV_FRAME_DONE, 16, 0, "short delimiter", 150000.0);
      end
      stop_reception(32'h1E);
      #30000;
      gather_dumps();
      if (rx != null && rx.half != null)
        while (pending_dumps.size() > 0)
          check_dump_against(pending_dumps.pop_front(), rx.s0, 16, "short delimiter");
      expect_quiet("short delimiter", 1000.0);

      // full-scale samples, every chip +1, 256 symbols
      configure(32'h7FFF_FFFF, 32'h0, 256, 256, 32'hFF08_00B4, {16'd600, 16'd16}, 32'h1234);
      frame = make_frame(now_index() + 400, 300, 16);
      frame.tap_i.delete();
      frame.tap_q.delete();
      frame.tap_delay.delete();
      frame.add_tap(2, -9.0, 9.0);
      launch(frame);
      start_reception(32'h1A, enable_index);
      receive_frame(frame, "full scale", 0, 1, rx);
      if (rx != null && rx.half != null && rx.half.found)
        note($sformatf("full scale: peak %0d, largest bin %s", rx.half.le.peak, complex_text(rx.half.ci[rx.half.le.peak_bin], rx.half.cq[rx.half.le.peak_bin])));
      stop_reception(32'h1A);
      expect_quiet("edges", 5000.0);
    endtask

    function real preamble_share(tx_frame frame, half_result half);
      real first;
      real last;
      real begin_sample;
      real end_sample;
      real overlap;
      first = real'(half.s0 + SYMBOL_SAMPLES * half.first);
      last = first + real'(SYMBOL_SAMPLES * half.n_symbols);
      begin_sample = real'(frame.start + frame.tap_delay[0]);
      end_sample = begin_sample + real'(frame.preamble_chips) * frame.rate;
      overlap = ((last < end_sample) ? last : end_sample) - ((first > begin_sample) ? first : begin_sample);
      return (overlap > 0.0) ? overlap / real'(SYMBOL_SAMPLES) : 0.0;
    endfunction

    function real peak_per_symbol(tx_frame frame, reception rx);
      int b;
      real share;
      b = rx.half.le.peak_bin;
      share = preamble_share(frame, rx.half);
      if (share <= 0.0)
        return 0.0;
      return $sqrt(real'(rx.half.ci[b]) * real'(rx.half.ci[b]) + real'(rx.half.cq[b]) * real'(rx.half.cq[b])) / share;
    endfunction

    task run_impairments();
      tx_frame frame;
      longint enable_index;
      reception rx;
      real clean;
      real offset;
      real loss_db;
      int long_symbols;

      watchdog_us = 4000.0;
      power_up();
      fe.noise_sigma = 0.35;

      // clean reference
      frame_setup(64, 16);
      frame = make_frame(now_index() + 3000, 150, 16);
      launch(frame);
      start_reception(32'h18, enable_index);
      receive_frame(frame, "no carrier offset", 1, 0, rx);
      clean = (rx != null && rx.half != null && rx.half.found) ? peak_per_symbol(frame, rx) : 0.0;
      stop_reception(32'h18);

      // 1 kHz, long frame, phase tracking on
      long_symbols = 300;
      reg_write(7, {16'(model.data_offset), 16'(long_symbols)});
      frame = make_frame(now_index() + 3000, 150, long_symbols);
      frame.carrier_hz = 1000.0;
      frame.phase0 = TWO_PI * random.uniform();
      launch(frame);
      start_reception(32'h18, enable_index);
      receive_frame(frame, "1 kHz carrier offset", 1, 0, rx);
      offset = (rx != null && rx.half != null && rx.half.found) ? peak_per_symbol(frame, rx) : 0.0;
      if (clean > 0.0 && offset > 0.0) begin
        loss_db = 20.0 * $log10(clean / offset);
        if (loss_db <= 1.0)
          pass($sformatf("1 kHz carrier offset: peak per preamble symbol %0.1f against %0.1f, %0.2f dB below", offset, clean, loss_db));
        else
          fail($sformatf("1 kHz carrier offset: peak per preamble symbol %0.1f against %0.1f, %0.2f dB below", offset, clean, loss_db));
      end
      else begin
        fail("1 kHz carrier offset: no peak to compare");
      end
      stop_reception(32'h18);

      // 20 ppm chip rate
      // the preamble drifts too, so a short accumulation keeps the delimiter close to the detected half
      long_symbols = 400;
      reg_write(3, 32'd32);
      reg_write(7, {16'(model.data_offset), 16'(long_symbols)});
      frame = make_frame(now_index() + 400, 72, long_symbols);
      frame.ppm = 20.0;
      launch(frame);
      note($sformatf("20 ppm: %0d data symbols, the frame drifts %0.1f samples", long_symbols, real'(frame.total_chips) * 20.0e-6));
      start_reception(32'h18, enable_index);
      receive_frame(frame, "20 ppm chip rate", 1, 0, rx);
      stop_reception(32'h18);

      loop_tracking();
      expect_quiet("impairments", 5000.0);
    endtask

    task pulse_time_sync(output longint expected_word);
      longint first_word;
      #(sample_period * random.uniform() + 0.1);
      time_sync = 1;
      @(posedge clk_sample);
      first_word = bus_word;
      expected_word = first_word + 1;
      #(10.0 + 30.0 * random.uniform());
      time_sync = 0;
    endtask

    task check_time_sync(input longint expected_word, input string what);
      out_packet packet;
      bit ok;
      longint idx;
      longint word;
      take_packet(PKT_TIME_SYNC, 50000.0, packet, ok);
      if (!ok) begin
        fail($sformatf("%s: no time-sync packet", what));
        return;
      end
      idx = {packet.words[1][7:0], packet.words[0]};
      if (packet.length != 2 || packet.words[1][31:8] != 0) begin
        fail($sformatf("%s: time-sync packet malformed", what));
        return;
      end
      if ((idx - index_offset) % 5 != 0) begin
        fail($sformatf("%s: time-sync idx %0d is not the first sample of a word", what, idx));
        return;
      end
      word = (idx - index_offset) / 5;
      if (word >= expected_word && word <= expected_word + 1)
        pass($sformatf("%s: time-sync idx %0d marks the word %0d sample clocks after the edge", what, idx, word - expected_word + 2));
      else
        fail($sformatf("%s: time-sync idx %0d is word %0d, the edge at the pin allows words %0d to %0d", what, idx, word, expected_word, expected_word + 1));
    endtask

    task run_timing();
      tx_frame frame;
      longint enable_index;
      longint expected_word;
      reception rx;
      bit [31:0] value;
      bit ok;
      longint gap_word;

      watchdog_us = 1200.0;
      power_up();
      fe.noise_sigma = 0.35;

      // offset from a first report
      frame_setup(16, 16);
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      start_reception(32'h18, enable_index);
      receive_frame(frame, "timing reference frame", 1, 0, rx);

      // edges at random phases
      for (int k = 0; k < 12; k++) begin
        #(200.0 + 400.0 * random.uniform());
        pulse_time_sync(expected_word);
        check_time_sync(expected_word, $sformatf("time sync %0d", k));
      end

      // a gap while idle leaves the index counting
      stop_reception(32'h18);
      gap_word = bus_word + 40;
      fe.gap_start.push_back(gap_word);
      fe.gap_end.push_back(gap_word + 37);
      wait (bus_word >= gap_word + 15);
      pulse_time_sync(expected_word);
      check_time_sync(expected_word, "time sync inside an idle gap");
      wait (bus_word >= gap_word + 60);
      pulse_time_sync(expected_word);
      check_time_sync(expected_word, "time sync after an idle gap");

      // a gap while listening ends the reception with event 0x03
      start_reception(32'h18, enable_index);
      wait (status[2:0] == 3'd2);
      #5000;
      error_flag_seen = 0;
      gap_word = bus_word + 10;
      fe.gap_start.push_back(gap_word);
      fe.gap_end.push_back(gap_word + 3);
      check_event(EV_GAP, 0, 0, "gap while listening", 50000.0);
      if (error_flag_seen)
        pass("gap while listening: status[4] rose");
      else
        fail("gap while listening: status[4] never rose");
      reg_read(8'h10, value, ok);
      if (ok)
        expect_equal("gap while listening: STATUS last event code", value[15:8], EV_GAP);

      // a gap in the data phase ends the frame with event 0x03
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      check_report(frame, "frame cut by a gap", 1, frame_end_ns(frame) + 100000.0, 0, rx, ok);
      gap_word = (frame.start + longint'(frame.data_base) + 5 * DATA_SYMBOL_SAMPLES) / 5;
      fe.gap_start.push_back(gap_word);
      fe.gap_end.push_back(gap_word + 1);
      begin
        out_packet packet;
        bit got;
        take_packet(PKT_EVENT, frame_end_ns(frame) + 50000.0, packet, got);
        if (!got)
          fail("frame cut by a gap: no event");
        else if (packet.field == EV_GAP && packet.words[0][15:0] < 16)
          pass($sformatf("frame cut by a gap: event 0x03 after %0d data symbols", packet.words[0][15:0]));
        else
          fail($sformatf("frame cut by a gap: event 0x%02x after %0d data symbols", packet.field, packet.words[0][15:0]));
      end
      inbox.delete();

      // a time-sync edge inside a gap, during a reception
      wait (status[2:0] == 3'd2);
      #2000;
      gap_word = bus_word + 20;
      fe.gap_start.push_back(gap_word);
      fe.gap_end.push_back(gap_word + 30);
      wait (bus_word >= gap_word + 10);
      pulse_time_sync(expected_word);
      check_time_sync(expected_word, "time sync inside a gap while receiving");
      check_event(EV_GAP, 0, 0, "gap with a time-sync edge", 50000.0);

      // the index origin is unchanged after the gaps
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      receive_frame(frame, "frame after the gaps", 1, 0, rx);
      stop_reception(32'h18);
      expect_quiet("timing", 5000.0);
      sample_overflow();
      expect_quiet("sample overflow", 5000.0);
    endtask

    // sample FIFO overflow while listening
    task sample_overflow();
      tx_frame frame;
      longint enable_index;
      longint old_offset;
      reception rx;
      bit [31:0] value;
      bit ok;

      start_reception(32'h18, enable_index);
      wait (status[2:0] == 3'd2);
      #3000;
      lost_seen = 0;
      error_flag_seen = 0;
      sample_period = 8.5;
      #3000;
      sample_period = steady_sample_period;
      check_event(EV_OVERFLOW, 0, 0, "sample overflow while listening", 50000.0);
      if (lost_seen && error_flag_seen)
        pass("sample overflow while listening: status[3] and status[4] rose");
      else
        fail($sformatf("sample overflow while listening: status[3] %0s and status[4] %0s", lost_seen ? "rose" : "stayed low", error_flag_seen ? "rose" : "stayed low"));
      reg_read(8'h10, value, ok);
      if (ok && value[4:3] == 2'b11 && value[15:8] == EV_OVERFLOW && (value[2:0] == 3'd1 || value[2:0] == 3'd2))
        pass($sformatf("sample overflow while listening: STATUS reads 0x%08x", value));
      else if (ok)
        fail($sformatf("sample overflow while listening: STATUS reads 0x%08x, expected lost and error flags, event 0x04 and fill or listen", value));

      // flag held until a sample reset
      #5000;
      if (status[3] !== 1'b1)
        fail("sample overflow while listening: status[3] fell without a sample reset");
      wait (status[2:0] == 3'd2);
      pulse_reset(1, min_low_sample);
      check_event(EV_SAMPLE_RESET, 0, 0, "sample reset after the overflow", 20000.0);
      #2000;
      if (status[3] === 1'b0)
        pass("sample reset after the overflow: status[3] clear");
      else
        fail("sample reset after the overflow: status[3] still set");

      // lost words leave the index
      old_offset = index_offset;
      offset_known = 0;
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      receive_frame(frame, "frame after the overflow", 1, 0, rx);
      if (index_offset < old_offset)
        pass($sformatf("frame after the overflow: %0d words fewer in the die's index", (old_offset - index_offset) / 5));
      else
        fail($sformatf("frame after the overflow: index offset went from %0d to %0d", old_offset, index_offset));
      stop_reception(32'h18);
    endtask

    // a read whose first byte waits at the port from the first host cycle after the release
    task access_after_release(input int which, input string what);
      realtime released;
      realtime accepted;
      real bound;
      bit [31:0] value;
      bit ok;
      byte unsigned line[$];
      byte unsigned body[$];
      out_packet packet;
      real own;
      real far;

      released = $realtime;
      own = (which == 0) ? core_period : host_period;
      far = (which == 0) ? host_period : core_period;
      bound = 2.0 * own + 5.0 * ((own > far) ? own : far) + ((own > far) ? far : own);
      body = {8'h02, 8'h12};
      frame_bytes(body, line);
      @(posedge clk_host);
      #(host_drive_ns);
      host_rx_data = line[0];
      host_rx_valid = 1;
      forever begin
        @(posedge clk_host);
        if (rx_ready_at_edge() === 1'b1)
          break;
        if ($realtime > released + 20000.0)
          break;
      end
      accepted = $realtime;
      #(host_drive_ns);
      host_rx_valid = 0;
      if (accepted - released <= bound)
        pass($sformatf("%s: first byte taken %0.1f ns after the release (bound %0.1f)", what, accepted - released, bound));
      else
        fail($sformatf("%s: first byte taken %0.1f ns after the release, bound %0.1f ns", what, accepted - released, bound));
      line.delete(0);
      send_raw(line, what);
      take_packet(PKT_REPLY, 20000.0, packet, ok);
      if (ok && packet.field == 8'h12 && packet.words[0] == 32'h5557_4231)
        pass($sformatf("%s: read of ID answered", what));
      else
        fail($sformatf("%s: read of ID not answered right", what));
    endtask

    task reconfigure_after_core_reset(input string what);
      bit [31:0] value;
      bit ok;
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      code_pos = {1'b0, model.code_pos};
      code_neg = {1'b0, model.code_neg};
      model.set_defaults();
      expected_rejected = 0;
      cache.delete();
      expect_register(8'h00, 32'h18, $sformatf("%s: CTRL back at its reset value", what));
      expect_register(8'h05, 32'd256, $sformatf("%s: PEAK_MIN back at its reset value", what));
      offset_known = 0;
    endtask

    // all three resets in test mode
    task test_mode_reset();
      rst_core_n = 0;
      rst_sample_n = 0;
      rst_host_n = 0;
      #(3.0 * core_period + 10.0);
      rst_core_n = 1;
      rst_sample_n = 1;
      rst_host_n = 1;
      #2000;
      model.set_defaults();
      expected_rejected = 0;
      cache.delete();
    endtask

    // scan shift from sample_i[7:0] to host_tx_data[7:0]
    // the RTL ties the scan outputs low until the chains are stitched, and there
    // the logic keeps running through the shift with the SRAM enables held off
    task scan_in_test_mode();
      logic [7:0] high_seen;
      logic [7:0] level_end[2];
      bit known;

      // more shifts than the longest chain has flops and latches
      int shifts = 1400;

      monitors_armed = 0;
      high_seen = 0;
      known = 1;
      scan_drive = 1;
      @(posedge clk_core);
      #(0.25 * core_period);
      scan_en = 1;
      for (int phase = 0; phase < 2; phase++) begin
        scan_level = (phase == 0);
        repeat (shifts) begin
          @(posedge clk_core);
          #1;
          if ($isunknown(host_tx_data))
            known = 0;
          high_seen = high_seen | host_tx_data;
        end
        level_end[phase] = host_tx_data;
      end
      @(posedge clk_core);
      #(0.25 * core_period);
      scan_en = 0;
      scan_drive = 0;

      if (known && (level_end[0] ^ level_end[1]) == 8'hFF) begin
        pass($sformatf("scan: all eight chains pass the shifted level within %0d shifts", shifts));
        note("scan: the shift overwrites the host half, so the fetch with scan_en at 1 is not judged on this netlist");
      end
      else if (known && high_seen == 8'h00) begin
        note($sformatf("scan: host_tx_data stays low through %0d shifts, the tie-off of the unstitched scan outputs", 2 * shifts));
        fetch_with_scan_en();
      end
      else
        fail($sformatf("scan: host_tx_data neither tied low nor passing the shifted level (0x%02x after ones, 0x%02x after zeros)", level_end[0], level_end[1]));

      test_mode_reset();
      monitors_armed = 1;
    endtask

    // two replies of 0x7E7E_0001 wait with the host stalled, the first header in
    // the transmitter and the value fetched behind it
    // with scan_en at 1 the output SRAM is not read, so the next two fetches
    // repeat that value and the second packet leaves with it as header, two escapes longer
    task fetch_with_scan_en();
      longint bytes_before;
      byte unsigned body[$];

      tx_ready_mode = 0;
      reg_write(1, 32'h7E7E_0001);
      body = {8'h02, 8'h01};
      send_body(body, "test mode: first read of CODE_POS");
      send_body(body, "test mode: second read of CODE_POS");
      #2000;
      bytes_before = test_bytes;
      @(posedge clk_core);
      #(0.25 * core_period);
      scan_en = 1;
      tx_ready_mode = 1;
      #3000;
      expect_equal("test mode: bytes sent with scan_en at 1, where two fetches repeat the last word read", test_bytes - bytes_before, 26);
      @(posedge clk_core);
      #(0.25 * core_period);
      scan_en = 0;
    endtask

    // a host reset in test mode keeps the core half's packets and clears both
    // synchronizer stages of every pointer bit, so irq comes back on the same
    // core clock edge whatever the published pointer
    task reopen_at_pointers();
      int pointers[$];
      int edges[$];
      int written;
      bit same;
      byte unsigned body[$];

      // between them these pointers set Gray bits 2 to 8
      // reads go in fours, so that the receive FIFO's two halves still agree after each host reset
      pointers = '{8, 200, 336};
      written = 0;
      body = {8'h02, 8'h12};
      foreach (pointers[k]) begin
        int count;
        while (written < pointers[k]) begin
          send_body(body, "test mode: read of ID");
          written += 2;
        end
        #2000;
        @(posedge clk_core);
        #(0.25 * core_period);
        rst_host_n = 0;
        #(3.0 * core_period);
        rst_host_n = 1;
        count = 0;
        while (irq !== 1'b1 && count < 40) begin
          @(posedge clk_core);
          count++;
          #1;
        end
        edges.push_back(count);
      end

      same = edges[0] < 40;
      foreach (edges[k])
        same = same && (edges[k] == edges[0]);
      if (same)
        pass($sformatf("test mode: irq back %0d core clock edges after a host reset, at each of %s words published", edges[0], list_text(pointers)));
      else
        fail($sformatf("test mode: irq back %s core clock edges after host resets at %s words published", list_text(edges), list_text(pointers)));
    endtask

    // register exchange in test mode
    // host_tx_data carries scan outputs in test mode, so only the handshakes are counted
    task test_mode_exchange();
      real functional_period;
      realtime give_up;
      longint bytes_before;
      byte unsigned body[$];

      functional_period = core_period;
      decode_output = 0;
      tx_ready_mode = 0;
      cut_allowed = 1;
      test_mode = 1;
      core_period = 40.0;
      host_on_core = 1;
      #400;
      test_mode_reset();
      late_changes = 0;
      edge_checks = 1;

      reg_write(0, 32'h0000_0218);
      #1000;
      expect_equal("test mode: fe_ctrl pins after a CTRL write", fe_ctrl, 2'b10);

      // reply waiting
      body = {8'h02, 8'h12};
      send_body(body, "test mode: read of ID");
      give_up = $realtime + 5000.0;
      while (irq !== 1'b1 && $realtime < give_up)
        @(posedge clk_core);
      #(20.0 * core_period);
      if (irq === 1'b1 && host_tx_valid === 1'b1)
        pass("test mode: irq and host_tx_valid high while the reply waits");
      else
        fail($sformatf("test mode: irq %b and host_tx_valid %b while the reply waits", irq, host_tx_valid));

      // host reset between clock edges
      #(0.3 * core_period);
      edge_checks = 0;
      rst_host_n = 0;
      #1;
      if (irq === 1'b0 && host_tx_valid === 1'b0 && host_rx_ready === 1'b0)
        pass("test mode: irq, host_tx_valid and host_rx_ready low at once under a host reset");
      else
        fail($sformatf("test mode: irq %b, host_tx_valid %b, host_rx_ready %b under a host reset", irq, host_tx_valid, host_rx_ready));
      #(3.0 * core_period + 10.0);
      rst_host_n = 1;
      #2000;
      edge_checks = 1;

      // the Interface has the buffer emptied by a host reset, but in test mode the reply is sent
      // again, so what is left is drained and not judged
      bytes_before = test_bytes;
      tx_ready_mode = 1;
      #3000;
      note($sformatf("test mode: %0d bytes left in the output buffer after the host reset, not judged", test_bytes - bytes_before));

      // reopened port
      bytes_before = test_bytes;
      body = {8'h02, 8'h00};
      send_body(body, "test mode: read of CTRL");
      #3000;
      expect_equal("test mode: bytes of the CTRL reply", test_bytes - bytes_before, 10);
      if (irq !== 1'b0)
        fail("test mode: irq high after the reply was read");
      if (late_changes == 0)
        pass("test mode: host port, irq, fe_ctrl and status changed only on rising edges of clk_core");
      else
        fail($sformatf("test mode: %0d output changes away from a rising edge of clk_core", late_changes));
      edge_checks = 0;

      scan_in_test_mode();
      reopen_at_pointers();
      test_mode_reset();

      // back to normal operation
      test_mode = 0;
      host_on_core = 0;
      core_period = functional_period;
      disturbed = $realtime;
      #400;
      decoder.clear();
      decode_output = 1;
    endtask

    task run_resets();
      tx_frame frame;
      longint enable_index;
      reception rx;
      bit ok;
      bit [31:0] value;
      byte unsigned line[$];
      byte unsigned body[$];
      longint old_offset;
      longint words_before;
      out_packet packet;
      int lost;

      watchdog_us = 2500.0;
      power_up();
      fe.noise_sigma = 0.35;

      // a core reset abandons a partial configuration packet
      body = {8'h01, 8'h05, 8'h00, 8'h00, 8'h12, 8'h34};
      frame_bytes(body, line);
      send_raw(line[0:3], "partial write");
      #(7.0 + 10.0 * random.uniform());
      pulse_reset(0, min_low_core);
      access_after_release(0, "core reset after a partial write");
      send_raw(line[4:line.size() - 1], "rest of the partial write");
      reconfigure_after_core_reset("core reset after a partial write");

      // a host reset abandons a partial packet and keeps the configuration
      reg_write(5, 32'd300);
      send_raw(line[0:4], "partial write");
      #(3.0 + 15.0 * random.uniform());
      pulse_reset(2, min_low_host);
      access_after_release(2, "host reset after a partial write");
      send_raw(line[5:line.size() - 1], "rest of the partial write");
      expect_register(8'h05, 32'd300, "host reset keeps the configuration");

      // each reset at every point of a byte transfer
      for (int which = 0; which < 3; which += 2)
        for (int phase = 0; phase < 8; phase++) begin
          string what;
          what = $sformatf("%s reset %0.1f ns into a byte transfer", which == 0 ? "core" : "host", 5.0 * phase + 1.3);
          body = {8'h01, 8'h0A, 8'h00, 8'h00, 8'h00, 8'(phase + 1)};
          frame_bytes(body, line);
          fork
            begin
              bit sent;
              host_send(line, 400.0, sent);
            end
            begin
              @(posedge clk_host);
              @(posedge clk_host);
              @(posedge clk_host);
              #(5.0 * phase + 1.3);
              pulse_reset(which, which == 0 ? min_low_core : min_low_host);
            end
          join
          access_after_release(which, what);
          if (which == 0)
            reconfigure_after_core_reset(what);
        end

      // each reset in every cycle of a sample FIFO word while listening
      frame_setup(16, 16);
      start_reception(32'h18, enable_index);
      for (int phase = 0; phase < 6; phase++) begin
        string what;
        what = $sformatf("sample reset %0.1f ns after a sample edge", 1.7 * phase + 0.4);
        wait (status[2:0] == 3'd2);
        #3000;
        @(posedge clk_sample);
        #(1.7 * phase + 0.4);
        pulse_reset(1, min_low_sample);
        check_event(EV_SAMPLE_RESET, 0, 0, what, 20000.0);
        if (status[3] !== 1'b0)
          fail($sformatf("%s: status[3] set after the sample reset", what));
      end

      // a reception after the sample resets, index origin found again
      old_offset = index_offset;
      offset_known = 0;
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      receive_frame(frame, "frame after sample resets", 1, 0, rx);
      if (index_offset <= old_offset)
        pass($sformatf("sample resets dropped %0d words from the die's index", (old_offset - index_offset) / 5));
      else
        fail($sformatf("index offset grew from %0d to %0d across sample resets", old_offset, index_offset));

      // a sample reset in mid-frame
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      check_report(frame, "frame cut by a sample reset", 1, frame_end_ns(frame) + 100000.0, 0, rx, ok);
      wait_index(frame.start + frame.data_base + 6 * DATA_SYMBOL_SAMPLES);
      pulse_reset(1, min_low_sample);
      take_packet(PKT_EVENT, 50000.0, packet, ok);
      if (ok && packet.field == EV_SAMPLE_RESET)
        pass($sformatf("frame cut by a sample reset: event 0x05 after %0d data symbols", packet.words[0][15:0]));
      else
        fail("frame cut by a sample reset: no event 0x05");
      #20000;
      inbox.delete();

      // a host reset while a cir dump streams out
      stop_reception(32'h18);
      reg_write(3, 32'd16);
      start_reception(32'h1C, enable_index);
      while (find_packet(PKT_CIR) < 0)
        @(posedge clk_host);
      #(host_period * 37.0 + 7.0);
      pulse_reset(2, min_low_host);
      access_after_release(2, "host reset during a dump");
      stop_reception(32'h1C);
      #60000;
      inbox.delete();
      expect_register(8'h03, 32'd16, "host reset during a dump keeps the configuration");

      // a core reset while a cir dump streams out, then a clean packet
      start_reception(32'h1C, enable_index);
      while (find_packet(PKT_CIR) < 0)
        @(posedge clk_host);
      inbox.delete();
      #(host_period * 53.0 + 3.0);
      lost = decoder.cut_packets;
      pulse_reset(0, min_low_core);
      access_after_release(0, "core reset during a dump");
      if (decoder.cut_packets > lost || decoder.bad_packets > seen_bad - 1)
        pass("core reset during a dump: the cut packet was dropped and the next one is clean");
      reconfigure_after_core_reset("core reset during a dump");
      inbox.delete();

      // far clock stopped: host clock off through a core reset
      host_run = 0;
      #200;
      pulse_reset(0, min_low_core);
      #500;
      host_run = 1;
      access_after_release(0, "core reset with the host clock stopped");
      reconfigure_after_core_reset("core reset with the host clock stopped");

      // core clock off through a host reset
      core_run = 0;
      #200;
      pulse_reset(2, min_low_host);
      #500;
      core_run = 1;
      access_after_release(2, "host reset with the core clock stopped");

      // core clock off through a sample reset, then the sample clock off through a core reset
      core_run = 0;
      #200;
      pulse_reset(1, min_low_sample);
      #500;
      core_run = 1;
      access_after_release(1, "sample reset with the core clock stopped");
      sample_run = 0;
      #200;
      pulse_reset(0, min_low_core);
      #500;
      sample_run = 1;
      access_after_release(0, "core reset with the sample clock stopped");
      reconfigure_after_core_reset("core reset with the sample clock stopped");
      inbox.delete();

      // the lost-word flag from the stopped core clock clears with a sample reset
      pulse_reset(1, min_low_sample);
      #2000;
      if (status[3] === 1'b0)
        pass("status[3] clear after a sample reset");
      else
        fail("status[3] still set after a sample reset");

      test_mode_exchange();

      // all three together at their least lengths
      cut_allowed = 1;
      rst_core_n = 0;
      rst_sample_n = 0;
      rst_host_n = 0;
      #(min_low_host);
      rst_sample_n = 1;
      rst_core_n = 1;
      rst_host_n = 1;
      release_word = bus_word;
      check_origin = 1;
      access_after_release(0, "all three resets together");
      reconfigure_after_core_reset("all three resets together");

      // a full reception afterwards
      frame_setup(16, 16);
      frame = make_frame(now_index() + 3000, 80, 16);
      launch(frame);
      start_reception(32'h18, enable_index);
      receive_frame(frame, "frame after all resets", 1, 0, rx);
      stop_reception(32'h18);
      expect_quiet("resets", 5000.0);
    endtask

    // STATUS after a frame
    task check_status_after_frame(input string what);
      bit [31:0] value;
      bit ok;
      bit [31:0] expected;
      expected = {7'd0, 9'(model.dll_offset), 8'(EV_FRAME_DONE), 8'd2};
      reg_read(8'h10, value, ok);
      if (!ok)
        return;
      if (value == expected)
        pass($sformatf("%s: STATUS reads 0x%08x, loop offset %0d as in the model", what, value, model.dll_offset));
      else
        fail($sformatf("%s: STATUS reads 0x%08x (loop offset %0d), expected 0x%08x (offset %0d)", what, value, int'($signed(value[24:16])), expected, model.dll_offset));
    endtask

    // STATUS every 200 ns through a data phase
    task watch_offset(output int values[$], output realtime stamps[$]);
      byte unsigned body[$];
      byte unsigned line[$];
      out_packet packet;
      realtime stop_at;
      realtime give_up;
      bit ok;
      int sent;

      values.delete();
      stamps.delete();
      give_up = $realtime + 400000.0;
      while (status[2:0] !== 3'd4 && $realtime < give_up)
        @(posedge clk_core);
      body = {8'h02, 8'h10};
      frame_bytes(body, line);
      stop_at = 0.0;
      sent = 0;
      while (stop_at == 0.0 || $realtime < stop_at) begin
        host_send(line, 20000.0, ok);
        if (!ok) begin
          fail("loop offset reads: a read was not taken");
          return;
        end
        stamps.push_back($realtime - host_drive_ns);
        sent++;
        if (stop_at == 0.0 && (status[2:0] !== 3'd4 || $realtime > give_up))
          stop_at = $realtime + 1000.0;
        #200.0;
      end
      for (int k = 0; k < sent; k++) begin
        take_packet(PKT_REPLY, 20000.0, packet, ok);
        if (!ok || packet.field != 8'h10) begin
          fail($sformatf("loop offset reads: reply %0d of %0d missing", k, sent));
          return;
        end
        values.push_back(int'($signed(packet.words[0][24:16])));
      end
    endtask

    // loop offset steps against the model
    function void check_offset_series(string what, reception rx, tx_frame frame, int values[$], realtime stamps[$]);
      bit pos[$];
      bit pol[$];
      int offsets[$];
      int after[$];
      int model_steps[$];
      int model_symbols[$];
      int die_steps[$];
      int die_reads[$];
      real sample_ns;
      real slack;
      real low;
      real high;
      real window_ns;
      int symbol;

      model.data_phase(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin, pos, pol, offsets);
      foreach (offsets[d])
        after.push_back((d + 1 < offsets.size()) ? offsets[d + 1] : model.dll_offset);
      foreach (after[d])
        if (after[d] != ((d == 0) ? 0 : after[d - 1])) begin
          model_steps.push_back(after[d]);
          model_symbols.push_back(d);
        end

      if (values.size() == 0 || values[0] != 0) begin
        fail($sformatf("%s: first loop offset read in the data phase is %0d, not 0", what, values.size() > 0 ? values[0] : 999));
        return;
      end
      for (int k = 1; k < values.size(); k++)
        if (values[k] != values[k - 1]) begin
          die_steps.push_back(values[k]);
          die_reads.push_back(k);
        end
      if (die_steps != model_steps) begin
        fail($sformatf("%s: loop offset went through %s over %0d reads, the model through %s", what, list_text(die_steps), values.size(), list_text(model_steps)));
        return;
      end

      // every step a fixed time after its symbol's window 1
      sample_ns = sample_period / 5.0;
      slack = 4.0 * core_period + host_period;
      low = -1.0e12;
      high = 1.0e12;
      foreach (model_symbols[k]) begin
        symbol = model_symbols[k];
        window_ns = real'(model.data_offset + DATA_SYMBOL_SAMPLES * symbol + 256 + 16 * frame.hop[symbol] + offsets[symbol] - model.tmpl_pre) * sample_ns;
        if (stamps[die_reads[k] - 1] - window_ns - slack > low)
          low = stamps[die_reads[k] - 1] - window_ns - slack;
        if (stamps[die_reads[k]] - window_ns + slack < high)
          high = stamps[die_reads[k]] - window_ns + slack;
      end
      if (model_steps.size() == 0)
        pass($sformatf("%s: loop offset held at 0 over %0d reads, as in the model", what, values.size()));
      else if (low < high)
        pass($sformatf("%s: %0d loop offset steps over %0d reads, in the model's order and symbols (latency fits within %0.1f ns)", what, model_steps.size(), values.size(), high - low));
      else
        fail($sformatf("%s: the %0d loop offset steps fit no single latency after their symbols' windows (%0.1f ns apart)", what, model_steps.size(), low - high));
    endfunction

    // low loop thresholds
    task loop_tracking();
      int thresholds[6] = '{0, 2, 9, 30, 77, 200};
      real drifts[6] = '{0.0, 20.0, -20.0, 20.0, 0.0, -20.0};
      tx_frame frame;
      longint enable_index;
      reception rx;
      int values[$];
      realtime stamps[$];

      foreach (thresholds[k]) begin
        string what;
        what = $sformatf("loop threshold %0d, %0.0f ppm", thresholds[k], drifts[k]);
        frame_setup(16, 40 + 8 * k);
        reg_write(10, 32'(thresholds[k]));
        frame = make_frame(now_index() + 3000, 70, model.data_symbols);
        frame.ppm = drifts[k];
        launch(frame);
        start_reception(32'h18, enable_index);
        fork
          receive_frame(frame, what, 0, 0, rx);
          watch_offset(values, stamps);
        join
        if (rx != null && rx.half != null && rx.half.found)
          check_offset_series(what, rx, frame, values, stamps);
        check_status_after_frame(what);
        stop_reception(32'h18);
      end

      // loop off
      frame_setup(16, 48);
      reg_write(10, 32'd0);
      frame = make_frame(now_index() + 3000, 70, model.data_symbols);
      frame.ppm = 20.0;
      launch(frame);
      start_reception(32'h10, enable_index);
      receive_frame(frame, "loop off", 0, 0, rx);
      check_status_after_frame("loop off");
      stop_reception(32'h10);
    endtask

    function bit [31:0] reset_value(int addr);
      case (addr)
        8'h00: return 32'h18;
        8'h03: return 32'd64;
        8'h04: return 32'h0820_1830;
        8'h05: return 32'd256;
        8'h06: return 32'h4008_00B4;
        8'h07: return 32'h01F0_0010;
        8'h08: return 32'h0000_0408;
        8'h09: return 32'h1;
        8'h0A: return 32'd64;
        8'h12: return 32'h5557_4231;
        default: return 32'h0;
      endcase
    endfunction

    task run_config();
      int addresses[16] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h10, 8'h11, 8'h12, 8'h0B, 8'hFF};
      bit [31:0] patterns[5];
      bit [31:0] value;
      bit [31:0] data;
      bit ok;
      byte unsigned body[$];
      byte unsigned line[$];
      int malformed;
      tx_frame frame;
      longint enable_index;
      reception rx;
      int lost;
      int expected_packets;
      longint word;
      realtime ready_low_since;
      real ready_low_ns;
      out_packet packet;
      int received_data;
      bit stall_blocked;
      int stall_replies;
      int last;

      watchdog_us = 1500.0;
      power_up();
      fe.noise_sigma = 0.35;

      // reset values
      foreach (addresses[k])
        expect_register(addresses[k], reset_value(addresses[k]), "reset value");

      // writes and clamping
      for (int addr = 1; addr <= 10; addr++) begin
        patterns = '{32'hFFFF_FFFF, 32'h0, random.next(), random.next(), random.next() & 32'h00FF_00FF};
        foreach (patterns[k]) begin
          reg_write(addr, patterns[k]);
          expect_register(addr, model.read_register(8'(addr)), $sformatf("write 0x%08x", patterns[k]));
        end
      end
      reg_write(0, 32'hFFFF_FFFE);
      expect_register(0, 32'h0000_031E, "CTRL written with all ones but rx_enable");
      expect_equal("fe_ctrl pins", fe_ctrl, 2'b11);
      reg_write(0, 32'h0000_0118);
      expect_register(0, 32'h0000_0118, "CTRL with fe_ctrl 1");
      expect_equal("fe_ctrl pins", fe_ctrl, 2'b01);
      for (int addr = 8'h10; addr <= 8'h12; addr++)
        reg_write(addr, 32'hA5A5_A5A5);
      reg_write(8'h0B, 32'hA5A5_A5A5);
      expect_register(8'h10, 32'h0, "STATUS after a write");
      expect_register(8'h12, 32'h5557_4231, "ID after a write");
      expect_register(8'h0B, 32'h0, "unused address after a write");

      // escaped bytes in address, data, check byte and reply
      reg_write(1, 32'h7E7D_7E7D);
      expect_register(1, 32'h7E7D_7E7D, "escaped data bytes");
      data = {8'h11, 8'h22, 8'h33, 8'h00};
      data[7:0] = 8'h7E ^ 8'h01 ^ 8'h02 ^ data[31:24] ^ data[23:16] ^ data[15:8];
      reg_write(2, data);
      expect_register(2, data, "escaped check byte 0x7E");
      data[7:0] = 8'h7D ^ 8'h01 ^ 8'h02 ^ data[31:24] ^ data[23:16] ^ data[15:8];
      reg_write(2, data);
      expect_register(2, data, "escaped check byte 0x7D");
      expect_register(8'h7E, 32'h0, "escaped address 0x7E");
      expect_register(8'h7D, 32'h0, "escaped address 0x7D");

      // malformed packets
      reg_read(8'h11, value, ok);
      malformed = value[7:0];
      reg_write(5, 32'd500);
      body = {8'h01, 8'h05, 8'h00, 8'h00, 8'h01, 8'h11};
      frame_bytes(body, line);
      last = line.size() - 1;
      line[last] ^= 8'h40;
      send_raw(line, "bad check byte");
      body = {8'h03, 8'h05, 8'h00, 8'h00, 8'h01, 8'h11};
      frame_bytes(body, line);
      send_raw(line, "unknown type 0x03");
      body = {8'h00, 8'h05};
      frame_bytes(body, line);
      send_raw(line, "unknown type 0x00");
      body = {8'h01, 8'h05, 8'h00, 8'h00, 8'h01, 8'h11};
      frame_bytes(body, line);
      send_raw(line[0:4], "packet cut by a marker");
      body = {8'h02, 8'h05};
      frame_bytes(body, line);
      last = line.size() - 1;
      line[last] ^= 8'h01;
      send_raw(line, "read with a bad check byte");
      malformed += 5;
      expect_register(5, 32'd500, "malformed packets leave PEAK_MIN");
      reg_read(8'h11, value, ok);
      if (ok)
        expect_equal("ERRORS.malformed", value[7:0], malformed);
      if (find_packet(PKT_REPLY) >= 0)
        fail("a malformed read was answered");

      // writes rejected while receiving
      reg_read(8'h11, value, ok);
      expected_rejected = value[15:8];
      frame_setup(16, 16);
      start_reception(32'h18, enable_index);
      for (int addr = 1; addr <= 10; addr++)
        reg_write(addr, 32'h0000_0020);
      reg_write(0, 32'h0000_0219);
      expect_register(0, 32'h0000_0219, "CTRL written while receiving");
      expect_equal("fe_ctrl pins written while receiving", fe_ctrl, 2'b10);
      for (int addr = 1; addr <= 10; addr++)
        expect_register(addr, model.read_register(8'(addr)), "write rejected while receiving");
      reg_read(8'h11, value, ok);
      if (ok)
        expect_equal("ERRORS.rejected", value[15:8], expected_rejected);
      stop_reception(32'h18);

      // the host stalls: replies fill the buffer, then a frame's data packets are lost
      frame_setup(16, 64);
      tx_ready_mode = 0;
      frame = make_frame(now_index() + 40000, 80, 64);
      launch(frame);
      start_reception(32'h18, enable_index);
      stall_blocked = 0;
      stall_replies = 0;
      fork
        begin
          for (int k = 0; k < 320; k++) begin
            body = {8'h02, 8'h12};
            frame_bytes(body, line);
            host_send(line, 1000000.0, ok);
            if (!ok) begin
              fail("stall: a read was never taken");
              break;
            end
            stall_replies++;
          end
        end
        begin
          // blocked once host_rx_ready has stayed low for 5 us
          ready_low_since = $realtime;
          while ($realtime < ready_low_since + 5000.0) begin
            @(posedge clk_host);
            if (host_rx_ready !== 1'b0)
              ready_low_since = $realtime;
          end
          stall_blocked = 1;
          note($sformatf("stall: host_rx_ready low after %0d reads", stall_replies));
          if (irq === 1'b1)
            pass("stall: irq high while packets wait");
          else
            fail("stall: irq low while complete packets wait in the buffer");
          pulse_time_sync(word);
          #3000;
          pulse_time_sync(word);
          wait_index(frame.last_index + 10000);
          ready_low_ns = $realtime - ready_low_since;
          if (host_rx_ready === 1'b0)
            pass($sformatf("stall: host_rx_ready held low for %0.0f ns while a reply waited", ready_low_ns));
          else
            fail("stall: host_rx_ready rose while the buffer stayed full");
          tx_ready_mode = 1;
        end
      join
      #100000;
      stop_reception(32'h18);
      #20000;

      // what came out after the stall
      received_data = 0;
      for (int k = 0; k < stall_replies; k++) begin
        take_packet(PKT_REPLY, 1000.0, packet, ok);
        if (ok && packet.words[0] == 32'h5557_4231)
          received_data++;
      end
      if (received_data == stall_replies)
        pass($sformatf("stall: all %0d replies arrived", stall_replies));
      else
        fail($sformatf("stall: %0d replies to %0d reads arrived", received_data, stall_replies));
      check_report(frame, "stalled frame", 1, 1000.0, 0, rx, ok);
      expected_packets = 4;
      if (ok) begin
        check_data(frame, rx, "stalled frame", 1, 1, 1000.0, lost, ok);
        received_data = expected_packets - lost;
        take_packet(PKT_EVENT, 1000.0, packet, ok);
        if (!ok)
          fail("stalled frame: no event");
        else if (packet.field == EV_FRAME_DONE && packet.words[0][23:16] == lost && lost > 0)
          pass($sformatf("stalled frame: %0d data packets lost and counted in the event", lost));
        else
          fail($sformatf("stalled frame: event 0x%02x counts %0d lost, %0d of %0d data packets arrived", packet.field, packet.words[0][23:16], received_data, expected_packets));
      end
      take_packet(PKT_TIME_SYNC, 1000.0, packet, ok);
      if (ok)
        pass("stall: the waiting time-sync packet arrived");
      else
        fail("stall: the waiting time-sync packet is missing");
      if (find_packet(PKT_TIME_SYNC) >= 0)
        fail("stall: the second time-sync packet was not dropped");
      reg_read(8'h11, value, ok);
      if (ok) begin
        expect_equal("ERRORS.dropped", value[23:16], 1);
        expect_equal("ERRORS.malformed after the stall", value[7:0], malformed);
      end
      #2000;
      if (irq === 1'b0)
        pass("irq low with the buffer empty");
      else
        fail("irq high with the buffer empty");
      expect_quiet("config", 5000.0);
      report_behind_data();
      expect_quiet("report behind a data packet", 5000.0);
    endtask

    // report behind a data packet
    // replies fill the buffer exactly, so the one reply read out makes room for the first data packet only
    task report_behind_data();
      tx_frame frame;
      longint enable_index;
      longint sent_ts;
      reception rx;
      out_packet packet;
      byte unsigned body[$];
      byte unsigned line[$];
      int lost;
      int replies;
      int dropped;
      int first_data;
      int report;
      longint sync_word;
      longint dropped_word;
      bit [31:0] value;
      bit ok;

      reg_read(8'h11, value, ok);
      dropped = value[23:16];
      frame_setup(16, 32);
      start_reception(32'h18, enable_index);
      tx_ready_mode = 0;
      body = {8'h02, 8'h12};
      frame_bytes(body, line);
      for (int k = 0; k < 256; k++) begin
        host_send(line, 20000.0, ok);
        if (!ok) begin
          fail($sformatf("report behind a data packet: read %0d of 256 not taken with the buffer short of full", k));
          tx_ready_mode = 1;
          return;
        end
      end
      frame = make_frame(now_index() + 2000, 60, model.data_symbols);
      launch(frame);
      sent_ts = longint'($floor(frame.true_ts() + 0.5));

      // waiting time-sync packet
      pulse_time_sync(sync_word);
      #3000;
      pulse_time_sync(dropped_word);
      wait_index(sent_ts + 3000);
      tx_budget = 10;
      tx_ready_mode = 3;
      wait_index(sent_ts + model.data_offset + 16 * DATA_SYMBOL_SAMPLES + 3000);
      expect_equal("report behind a data packet: bytes read while the report waited", 10 - tx_budget, 10);
      tx_ready_mode = 1;
      wait_index(sent_ts + model.data_offset + 32 * DATA_SYMBOL_SAMPLES + 3000);
      #70000;

      first_data = find_packet(PKT_DATA);
      report = find_packet(PKT_REPORT);
      if (first_data >= 0 && report > first_data)
        pass("report behind a data packet: the first data packet came out ahead of the waiting report");
      else
        fail($sformatf("report behind a data packet: first data packet at %0d and report at %0d in the output", first_data, report));
      replies = 0;
      for (int k = 0; k < 256; k++) begin
        take_packet(PKT_REPLY, 1000.0, packet, ok);
        if (ok && packet.words[0] == 32'h5557_4231)
          replies++;
      end
      expect_equal("report behind a data packet: replies", replies, 256);
      check_time_sync(sync_word, "time-sync packet behind a data packet");
      if (find_packet(PKT_TIME_SYNC) >= 0)
        fail("time-sync packet behind a data packet: the second edge's packet was not dropped");
      check_report(frame, "report behind a data packet", 1, 1000.0, 0, rx, ok);
      if (ok) begin
        check_data(frame, rx, "report behind a data packet", 1, 0, 1000.0, lost, ok);
        check_event(EV_FRAME_DONE, model.data_symbols, 0, "report behind a data packet", 1000.0);
      end
      stop_reception(32'h18);
      reg_read(8'h11, value, ok);
      if (ok)
        expect_equal("report behind a data packet: ERRORS.dropped", value[23:16], dropped + 1);
    endtask

    function void finish_run();
      $display("tb_uwbrx: %0d checks, %0d failed, %0d cir dumps checked, %0d fills timed, %0d output packets, %0.1f us simulated", checks, failures, dumps_checked, fills_checked, decoder.good_packets, $realtime / 1000.0);
      if (failures == 0 && checks > 0) begin
        $display("BENCH PASS");
      end
      else begin
        foreach (failure_list[k])
          $display("  %s", failure_list[k]);
        $display("BENCH FAIL %0d of %0d checks", failures, checks);
      end
      $finish;
    endfunction

  endclass

  bench tb;

  initial begin
    wait (tb != null);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = core_run ? ~clk_core : 1'b0;
    end
  end

  initial begin
    wait (tb != null);
    #(sample_phase);
    forever begin
      #(sample_period / 2.0);
      clk_sample = sample_run ? ~clk_sample : 1'b0;
    end
  end

  initial begin
    wait (tb != null);
    #(host_phase);
    forever begin
      #(host_period / 2.0);
      if (!host_on_core)
        clk_host = host_run ? ~clk_host : 1'b0;
    end
  end

  always @(clk_core)
    if (host_on_core)
      clk_host = clk_core;

  // test mode output timing
  always @(posedge clk_core)
    core_rise = $realtime;

  always @(host_tx_valid or host_rx_ready or irq or fe_ctrl or status) begin
    realtime changed;
    changed = $realtime;
    #0.1;
    if (edge_checks && changed != core_rise)
      late_changes++;
  end

  initial begin
    wait (tb != null);
    tb.drive_word(0);
    forever begin
      @(posedge clk_sample);
      sample_edges++;
      last_sample_edge = $realtime;
      if (sample_valid && rst_sample_n)
        valid_edges++;
      #(sample_drive_ns);
      bus_word++;
      tb.drive_word(bus_word);
      if (!sample_valid || !rst_sample_n || !core_run || !sample_run || sample_period != steady_sample_period)
        disturbed = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (monitors_armed && rst_core_n) begin
      if (status[3] === 1'b1 || !sample_run) begin
        lost_seen = lost_seen | (status[3] === 1'b1);
        disturbed = $realtime;
      end
      if (status[4] === 1'b1)
        error_flag_seen = 1;
      if (status[2:0] !== last_state) begin
        state_log.push_back($sformatf("%0.0f:%0d", $realtime, status[2:0]));
        if (state_log.size() > 24)
          void'(state_log.pop_front());
        if (status[2:0] === 3'd2) begin
          listen_word = bus_word;
        end
        if (status[2:0] === 3'd3)
          search_word = bus_word;
        if (status[2:0] === 3'd1) begin
          fill_start = $realtime;
          fill_from_idle = (last_state == 3'd0);
        end
        if (status[2:0] === 3'd2 && last_state == 3'd1 && fill_from_idle)
          tb.check_fill($realtime - fill_start);
        last_state = status[2:0];
      end
    end
  end

  always @(posedge clk_host) begin
    #(host_drive_ns);
    case (tx_ready_mode)
      0: host_tx_ready = 0;
      1: host_tx_ready = 1;
      3: host_tx_ready = tx_budget > 0;
      default: host_tx_ready = random.below(4) != 0;
    endcase
  end

  always @(posedge clk_host) begin
    host_edges++;
    if (monitors_armed && rst_core_n && rst_host_n && $isunknown(tx_valid_at_edge()))
      tb.fail("host_tx_valid unknown");
    if (tx_valid_at_edge() === 1'b1 && host_tx_ready && !decode_output)
      test_bytes++;
    else if (tx_valid_at_edge() === 1'b1 && host_tx_ready) begin
      tx_bytes++;
      if (tx_ready_mode == 3)
        tx_budget--;
      decoder.push(tx_data_at_edge(), $realtime);
      if (decoder.cut_packets != seen_cuts) begin
        seen_cuts = decoder.cut_packets;
        if (cut_allowed)
          tb.note($sformatf("output packet cut by a reset, receiver resynchronized (%s)", decoder.last_problem));
        else
          tb.fail($sformatf("output framing: %s without a reset", decoder.last_problem));
      end
      if (decoder.bad_packets != seen_bad) begin
        seen_bad = decoder.bad_packets;
        if (cut_allowed)
          tb.note($sformatf("output packet damaged by a reset (%s)", decoder.last_problem));
        else
          tb.fail($sformatf("output framing: %s", decoder.last_problem));
      end
      if (decoder.stray_bytes != seen_stray) begin
        seen_stray = decoder.stray_bytes;
        if (!cut_allowed)
          tb.fail($sformatf("output byte 0x%02x outside any packet", tx_data_at_edge()));
      end
      while (decoder.done.size() > 0) begin
        out_packet packet;
        packet = decoder.done.pop_front();
        cut_allowed = 0;
        packet.arrival_index = tb.now_index();
        tb.show_packet(packet);
        inbox.push_back(packet);
      end
    end
  end

  always @(posedge clk_host) begin
    if (reset_checks_armed && (!rst_core_n || !rst_host_n)) begin
      if (host_rx_valid && rx_ready_at_edge() !== 1'b0)
        tb.fail("host_rx_ready not low while a reset reaching the host port is asserted");
      if (tx_valid_at_edge() !== 1'b0)
        tb.fail("host_tx_valid not low while a reset reaching the host port is asserted");
      if (irq !== 1'b0)
        tb.fail("irq not low while a reset reaching the host port is asserted");
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "capacity")
      sample_period = 9.42;
    steady_sample_period = sample_period;
    random = new(seed);
    core_phase = core_period * random.uniform();
    sample_phase = sample_period * random.uniform();
    host_phase = host_period * random.uniform();
    model = new();
    model.set_defaults();
    fe = new(longint'(seed) * 7919 + 17);
    decoder = new();
    tb = new();
    $display("tb_uwbrx: test %s, seed %0d, clk_core %0.3f ns, clk_sample %0.3f ns, clk_host %0.3f ns", test_name, seed, core_period, sample_period, host_period);

    case (test_name)
      "workload": tb.run_workload();
      "capacity": tb.run_capacity();
      "frames": tb.run_frames();
      "edges": tb.run_edges();
      "impairments": tb.run_impairments();
      "timing": tb.run_timing();
      "resets": tb.run_resets();
      "config": tb.run_config();
      default: tb.fail($sformatf("unknown test %s", test_name));
    endcase
    tb.finish_run();
  end

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    tb.fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    tb.finish_run();
  end

  // pins
  always @(rst_core_n) rst_core_pin <= rst_core_n;
  always @(rst_sample_n) rst_sample_pin <= rst_sample_n;
  always @(rst_host_n) rst_host_pin <= rst_host_n;
  always @(time_sync) time_sync_pin <= time_sync;
  always @(test_mode) test_mode_pin <= test_mode;
  always @(scan_en) scan_en_pin <= scan_en;

  // synchronous inputs reach their pins half a nanosecond after the tasks set them
  always @(posedge clk_sample) begin
    #(sample_drive_ns + 0.5);
    sample_i_pin <= scan_drive ? {sample_i[14:8], {8{scan_level}}} : sample_i;
    sample_q_pin <= sample_q;
    sample_valid_pin <= sample_valid;
  end

  always @(posedge clk_host) begin
    #(host_drive_ns + 0.5);
    host_rx_data_pin <= host_rx_data;
    host_rx_valid_pin <= host_rx_valid;
  end

endmodule
