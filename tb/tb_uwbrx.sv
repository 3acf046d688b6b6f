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

  logic irq_now = 0;
  logic irq_before = 0;
  realtime irq_changed = -1.0;

  always @(irq) begin
    irq_before = irq_now;
    irq_now = irq;
    irq_changed = $realtime;
  end

  function automatic logic irq_at_edge();
    return (irq_changed == $realtime) ? irq_before : irq_now;
  endfunction

  // run setup
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.518;
  real sample_period = 10.016;
  real host_period = 20.0;
  real watchdog_us = 2000.0;
  real watchdog_scale = 1.0;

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
  bit time_sync_grid = 0;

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

  // the byte on offer ends its packet; in ready mode 4 the host holds each such byte for four edges
  bit offered_last = 0;
  int offered_kind = 0;
  int hold_edges = 0;
  bit hold_irq_low = 0;
  bit irq_low_run = 0;
  bit watch_after_move = 0;
  int moved_kind = 0;
  int quiet_edges = 0;
  bit irq_fell = 0;
  int held_packets[6];
  int held_irq_low[6];
  int held_last[6];
  int held_irq_stuck[6];

  // receiver steps on the status pins
  bit steps_on = 0;
  bit [2:0] step_state = 0;
  realtime step_time[$];
  int step_from[$];
  int step_to[$];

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
  real functional_period = 7.518;
  real test_period = 40.0;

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

  // every decided symbol must equal the sent one, also in a frame with a carrier or rate offset
  bit exact_data = 0;

  // least reset low times
  real min_low_core = 60.0;
  real min_low_sample = 31.0;
  real min_low_host = 60.0;
  int drop_scan_edges = 24;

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

    // The first symbol judged is the first whose filter output at fp_bin follows the search's start.
    // That output leaves the filter 31 to 46 samples after its last sample is on the bus, so a start
    // seen within the band below gives a second candidate, tried when the first does not match.
    function void search_start(longint s0, int fp_bin, output int first, output int other);
      longint last_sample;
      last_sample = s0 + longint'(fp_bin) + 480;
      first = int'((5 * search_word - 40 - last_sample) / SYMBOL_SAMPLES) + 1;
      other = first;
      if (last_sample + longint'(SYMBOL_SAMPLES) * first + 28 <= 5 * search_word)
        other = first + 1;
      else if (last_sample + longint'(SYMBOL_SAMPLES) * (first - 1) + 52 > 5 * search_word)
        other = first - 1;
    endfunction

    // report of a frame, against the model and what was sent
    task check_report(input tx_frame frame, input string what, input bit against_sent, input real limit_ns,
                      input bit use_dumps, output reception rx, output bit ok);
      out_packet packet;
      longint ts_die;
      longint ts_bench;
      longint base;
      longint last_symbol;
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
      int first_judged;
      int other_judged;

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
        // The detected half ended a whole pass before the delimiter search began. The bound keeps out
        // a later half whose peak, noise and first path read the same, as short halves at low noise
        // and halves inside a long preamble can.
        last_symbol = (5 * search_word - 480 - model.least_detection_samples(sample_period) - rx.s0) / SYMBOL_SAMPLES - 1;
        if (last_symbol > rx.match_symbol - 1)
          last_symbol = rx.match_symbol - 1;
        rx.half = find_half(rx.s0, last_symbol, rx.match_symbol - model.sfd_timeout - 3 * n_symbols - 80, n_symbols, peak, peak_bin, noise, fp_bin);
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
      search_start(rx.s0, fp_bin, first_judged, other_judged);
      found = model.sfd_search(rx.s0, first_judged, fp_bin, rx.half.le.ref_i, rx.half.le.ref_q, model_match);
      if ((found == 0 || model_match != rx.match_symbol) && other_judged != first_judged) begin
        first_judged = other_judged;
        found = model.sfd_search(rx.s0, first_judged, fp_bin, rx.half.le.ref_i, rx.half.le.ref_q, model_match);
      end
      if (found != 0 && model_match == rx.match_symbol)
        pass($sformatf("%s: delimiter matches in symbol %0d, %0d symbols after the half, judged from symbol %0d", what, rx.match_symbol, rx.match_symbol - rx.half.first - n_symbols + 1, first_judged));
      else
        fail($sformatf("%s: the model's delimiter search from symbol %0d does not match in symbol %0d", what, first_judged, rx.match_symbol));
    endtask

    task check_data(input tx_frame frame, input reception rx, input string what, input bit against_sent,
                              input bit allow_lost, input real limit_ns, output int lost_packets, output bit ok);
      bit model_pos[$];
      bit model_pol[$];
      int offsets[$];
      out_packet packet;
      int symbols;
      int expected_packets;
      int got;
      int symbol;

      // Int counters of the packet loop below read as zero after the loop in sign-off's simulator
      // (Verilator 5.046), so no mismatch ever failed these checks there. Queue sizes count instead.
      int taken[$];
      int decided[$];
      int model_differing[$];
      int sent_differing[$];
      bit pos;
      bit pol;

      symbols = model.data_symbols;
      expected_packets = (symbols + 15) / 16;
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
        taken.push_back(p);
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
            if (model_differing.size() < 4)
              note($sformatf("%s: symbol %0d decided (%0d,%0d), model (%0d,%0d), loop offset %0d", what, symbol, pos, pol, model_pos[symbol], model_pol[symbol], offsets[symbol]));
            model_differing.push_back(symbol);
          end
          if (against_sent) begin
            if (pos != frame.position[symbol] || pol != frame.polarity[symbol])
              sent_differing.push_back(symbol);
            else
              hop_seen[pos][frame.hop[symbol]]++;
          end
          decided.push_back(symbol);
          symbol++;
        end
      end
      lost_packets = expected_packets - taken.size();
      if (taken.size() == 0) begin
        wait_index(rx.ts_bench + model.data_offset + longint'(DATA_SYMBOL_SAMPLES) * symbols + 1000);
        model.data_phase(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin, model_pos, model_pol, offsets);
      end
      if (model_differing.size() == 0)
        pass($sformatf("%s: %0d decided symbols equal the model (loop offset ends at %0d)", what, decided.size(), offsets.size() > 0 ? offsets[offsets.size() - 1] : 0));
      else
        fail($sformatf("%s: %0d of %0d decided symbols differ from the model", what, model_differing.size(), decided.size()));
      if (against_sent) begin
        // an offset frame may lose a symbol in a hundred while the loops settle, as the model does too
        if (sent_differing.size() == 0 || (!exact_data && (frame.ppm != 0.0 || frame.data_ppm != 0.0 || frame.carrier_hz != 0.0) && sent_differing.size() * 100 <= decided.size()))
          pass($sformatf("%s: %0d of %0d decided symbols equal the sent ones", what, decided.size() - sent_differing.size(), decided.size()));
        else
          fail($sformatf("%s: %0d of %0d decided symbols differ from the sent ones", what, sent_differing.size(), decided.size()));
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
      int scrambler_seed;
      int offset;
      random_code(code_pos, code_neg);

      // one draw a statement, the seed first, so that every simulator takes the same values
      scrambler_seed = random.range(1, 32767);
      offset = random.range(0, 600);
      configure(code_pos, code_neg, acc, 256, 32'hFF08_00B4, {16'(496 + offset), 16'(data_symbols)}, 32'(scrambler_seed));

      // the first-path threshold at six times the noise, so that a noise bin ahead of the path never wins
      if (model.peak_ratio != 8'h30 || model.fp_ratio != 8'h30 || model.noise_gap != 32 || model.search_len != 8)
        reg_write(4, 32'h0820_3030);
      if (model.tmpl_groups != 8 || model.tmpl_pre != 4)
        reg_write(8, 32'h0000_0408);

      // the loop threshold well above what the chip signs' own early and late sidelobes add up to over a frame
      if (model.dll_thresh != 512)
        reg_write(10, 32'd512);
    endtask

    function int count_packets(int kind);
      int count;
      count = 0;
      foreach (inbox[k])
        if (inbox[k].kind == kind)
          count++;
      return count;
    endfunction

    task stream_and_measure(input string what, input real window_us, input bit figures, input bit spacing);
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
      realtime give_up;
      longint firsts[$];
      longint starts[$];
      longint arrivals[$];
      longint gap;
      int pass_end;
      int least_gap;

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

      // The window must see whole dumps leave the host port, so a host clock slower than 20 ns stretches it by
      // the same factor.
      if (host_period > 20.0)
        window_us = window_us * host_period / 20.0;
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

      // three whole dumps give two spacings
      if (spacing) begin
        give_up = $realtime + 140000.0;
        while (count_packets(PKT_CIR) < 12 && $realtime < give_up)
          @(posedge clk_host);
      end

      stop_reception(32'h1C);
      #20000;

      // the model's pass and dump spacing at this run's sample and core clocks
      pass_end = model.pass_end_symbol(sample_period, model.pass_reads(0), model.acc_symbols);
      least_gap = model.dump_spacing(sample_period, model.pass_reads(0), model.acc_symbols);
      if (spacing) begin
        note($sformatf("%s: %0.3f core cycles a symbol, %0.2f of them free; a pass of %0d reads ends in symbol %0d of its half's count and the next half is tested %0d symbols after a dumped one at the earliest",
                       what, model.symbol_cycles(sample_period), model.free_cycles(sample_period), model.pass_reads(0), pass_end, least_gap));
        if (pass_end == 2 * model.acc_symbols)
          pass($sformatf("%s: at %0.2f MS/s, %0.2f%% of capacity, a pass outlasts the next half, which is discarded", what, 5000.0 / sample_period, 500000.0 / sample_period / model.capacity_msps()));
        else
          fail($sformatf("%s: at %0.2f MS/s, %0.2f%% of capacity, a pass ends in symbol %0d, within the next half, so the run is not near capacity", what, 5000.0 / sample_period, 500000.0 / sample_period / model.capacity_msps(), pass_end));
      end

      // every dump against the model, S0 taken from the strongest path
      gather_dumps();
      if (figures && pending_dumps.size() < 2)
        fail($sformatf("%s: only %0d cir dumps arrived", what, pending_dumps.size()));
      peak_index = frame.start + frame.tap_delay[0];
      while (pending_dumps.size() > 0) begin
        dump = pending_dumps.pop_front();
        if (check_dump_by_peak(dump, peak_index, 16, what, half)) begin
          firsts.push_back(half.first);
          starts.push_back(half.s0 + longint'(SYMBOL_SAMPLES) * (half.first + pass_end));
          arrivals.push_back(dump.arrival_index);
        end
      end

      // Near capacity a pass that begins when a half completes ends in the first symbol of the half
      // after next, so that half is dumped at the earliest. The dump then needs more port-A reads
      // than the rest of that half leaves free, so the half is not tested either.
      if (spacing) begin
        if (firsts.size() < 3)
          fail($sformatf("%s: %0d cir dumps matched the model, three are needed for their spacing", what, firsts.size()));
        for (int k = 1; k < firsts.size(); k++) begin
          gap = firsts[k] - firsts[k - 1];
          if (gap % model.acc_symbols == 0 && gap >= least_gap)
            pass($sformatf("%s: dumped halves from symbols %0d and %0d, %0d halves apart", what, firsts[k - 1], firsts[k], gap / model.acc_symbols));
          else
            fail($sformatf("%s: dumped halves from symbols %0d and %0d are %0d symbols apart, where a multiple of %0d from %0d up is due", what, firsts[k - 1], firsts[k], gap, model.acc_symbols, least_gap));
        end
        foreach (firsts[k])
          if (arrivals[k] > starts[k])
            pass($sformatf("%s: first segment of the half from symbol %0d arrived %0d samples after symbol %0d began", what, firsts[k], arrivals[k] - starts[k], firsts[k] + pass_end));
          else
            fail($sformatf("%s: first segment of the half from symbol %0d arrived at sample %0d, before symbol %0d began at %0d", what, firsts[k], arrivals[k], firsts[k] + pass_end, starts[k]));
      end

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
      stream_and_measure("workload", 80.0, 1, 0);
    endtask

    task run_capacity();
      watchdog_us = 300.0;
      power_up();
      stream_and_measure("capacity", 60.0, 0, 1);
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
      string place;
      string what;

      for (int c = 0; c < 3; c++) begin
        frame_setup(16, 16);
        reg_write(4, {2'd0, 6'(lengths[c]), 1'b0, 7'(gaps[c]), 16'h3030});
        start_reception(32'h18, enable_index);
        s0 = enable_index;
        for (int k = 0; k < 3; k++) begin
          peak_bin = 4 * peak_groups[c][k] + peak_lanes[c][k];
          first_bin = 4 * int'(wrap_mod(peak_groups[c][k] - backs[c][k], 124)) + first_lanes[c][k];
          // a string variable, because Verilator pads a conditional between two literals to the longer one
          place = "at";
          if (k == 0)
            place = "near";
          what = $sformatf("noise gap %0d, search %0d, peak %s bin %0d, first path %s bin %0d", gaps[c], lengths[c], place, peak_bin, place, first_bin);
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

    // Spans of one to sixteen groups: weak single-path frames whose span peaks at 64 to 127
    // (scale 4), and the bench's usual frames with a span that ends before the first path, so
    // that it holds noise alone (scale 1 or 2).
    task template_spans();
      int groups[7] = '{1, 4, 2, 16, 1, 3, 2};
      int pres[7] = '{3, 15, 4, 8, 15, 15, 12};
      int peaks[7] = '{110, 110, 110, 120, 0, 0, 0};
      int scale_seen[2][13];
      tx_frame frame;
      longint enable_index;
      reception rx;
      real angle;
      real larger;
      int t_i[64];
      int t_q[64];
      int kt;
      int largest;
      int missing[$];
      string what;

      foreach (scale_seen[parity, k])
        scale_seen[parity][k] = 0;
      foreach (groups[c]) begin
        frame_setup(16, 48);
        reg_write(8, {20'd0, 4'(pres[c]), 3'd0, 5'(groups[c])});
        frame = make_frame(now_index() + 3000, 60, model.data_symbols);
        if (peaks[c] > 0) begin
          // detection at three times the noise, for a peak well below the bench's usual frames
          reg_write(4, 32'h0820_3018);
          reg_write(5, 32'd32);
          angle = TWO_PI * random.uniform();
          larger = (iabs(int'(1000.0 * $cos(angle))) > iabs(int'(1000.0 * $sin(angle)))) ? $cos(angle) : $sin(angle);
          if (larger < 0.0)
            larger = -larger;
          frame.tap_delay.delete();
          frame.tap_i.delete();
          frame.tap_q.delete();
          frame.add_tap(random.range(0, 5), real'(peaks[c]) / 230.0 / larger * $cos(angle), real'(peaks[c]) / 230.0 / larger * $sin(angle));
        end
        launch(frame);
        start_reception(32'h18, enable_index);
        what = $sformatf("template of %0d groups from %0d bins ahead", groups[c], pres[c]);
        receive_frame(frame, what, 0, 0, rx);
        if (rx != null && rx.half != null && rx.half.found) begin
          model.build_template(rx.half.ci, rx.half.cq, rx.half.le.fp_bin, t_i, t_q, kt);
          largest = 0;
          for (int r = 0; r < 4 * groups[c]; r++) begin
            int bin;
            bin = int'(wrap_mod(rx.half.le.fp_bin - pres[c] + r, SYMBOL_SAMPLES));
            if (iabs(rx.half.ci[bin]) > largest)
              largest = iabs(rx.half.ci[bin]);
            if (iabs(rx.half.cq[bin]) > largest)
              largest = iabs(rx.half.cq[bin]);
          end
          note($sformatf("%s: span peaks at %0d, scale %0d", what, largest, kt));
          scale_seen[groups[c] % 2][kt]++;
        end
        stop_reception(32'h18);
      end

      // the builds must have reached scale 4 at both parities of tmpl_groups, and a small scale at an odd one
      if (scale_seen[0][4] == 0)
        missing.push_back(0);
      if (scale_seen[1][4] == 0)
        missing.push_back(1);
      if (scale_seen[1][1] + scale_seen[1][2] == 0)
        missing.push_back(2);
      if (missing.size() == 0)
        pass("template spans: builds of scale 4 at odd and even tmpl_groups, and of scale 1 or 2 at odd ones");
      else
        fail($sformatf("template spans: %0d of the three wanted scales were never built", missing.size()));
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
      template_spans();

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
      longint stop_index;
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

      // Shortest delimiter and data offset while dumps are pending. The time-out is the longest,
      // because the half detected may hold only the first preamble symbols, and the first symbol
      // judged follows the pass, whose length moves with the core clock.
      reg_write(6, 32'hFF04_000B);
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
      stop_index = now_index();
      #30000;
      gather_dumps();
      if (rx != null && rx.half != null) begin
        while (pending_dumps.size() > 0)
          check_dump_against(pending_dumps.pop_front(), rx.s0, 16, "short delimiter");
        dump_cut_by_stop(rx.s0, stop_index, "short delimiter");
      end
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
      irq_through_last_bytes();
      expect_quiet("irq at held last bytes", 5000.0);
      ranging_only_order();
      expect_quiet("ranging-only frame", 5000.0);
    endtask

    // With dump_every_half set, the half that listening accumulates first after a frame is tested and
    // dumped. A stop that comes after that half has completed abandons its dump, so the segments
    // already written arrive alone. They must be the first ones, equal to the model's half.
    task dump_cut_by_stop(input longint s0, input longint stop_index, input string what);
      out_packet segments[$];
      symbol_cir entry;
      int sum_i[496];
      int sum_q[496];
      longint restart;
      longint first;
      longint done_index;
      bit order_ok;
      bit same;
      bit matched;

      for (int k = 0; k < inbox.size(); k++)
        if (inbox[k].kind == PKT_CIR) begin
          segments.push_back(inbox[k]);
          inbox.delete(k);
          k--;
        end
      if (segments.size() == 0)
        return;
      order_ok = segments.size() < 4;
      foreach (segments[k])
        if (segments[k].field != k || segments[k].length != 124)
          order_ok = 0;
      if (!order_ok) begin
        fail($sformatf("%s: %0d cir segments after the frame, which are not the first segments of one dump", what, segments.size()));
        return;
      end

      // listening restarts at the first bin group 0 after the frame's last state change
      restart = (5 * listen_word - 483 - s0) / SYMBOL_SAMPLES + 1;
      matched = 0;
      for (first = restart - 1; first <= restart + 1 && !matched; first++) begin
        foreach (sum_i[b]) begin
          sum_i[b] = 0;
          sum_q[b] = 0;
        end
        for (longint symbol = first; symbol < first + model.acc_symbols; symbol++) begin
          entry = symbol_bins(s0, symbol);
          foreach (sum_i[b]) begin
            sum_i[b] += entry.ci[b];
            sum_q[b] += entry.cq[b];
          end
        end
        same = 1;
        foreach (segments[k])
          for (int n = 0; n < 124; n++)
            if (int'($signed(segments[k].words[n][15:0])) != sum_i[124 * k + n] || int'($signed(segments[k].words[n][31:16])) != sum_q[124 * k + n])
              same = 0;
        if (same) begin
          matched = 1;
          done_index = s0 + longint'(SYMBOL_SAMPLES) * (first + model.acc_symbols);
          if (done_index <= stop_index)
            pass($sformatf("%s: segments 0 to %0d of the dump of symbols %0d to %0d, the half after listening restarted, equal the model, and the stop abandoned the rest",
                           what, segments.size() - 1, first, first + model.acc_symbols - 1));
          else
            fail($sformatf("%s: segments 0 to %0d of the dump of symbols %0d to %0d, a half that completes at sample %0d, after the stop at %0d",
                           what, segments.size() - 1, first, first + model.acc_symbols - 1, done_index, stop_index));
        end
      end
      if (!matched)
        fail($sformatf("%s: %0d cir segments after the frame equal no half of %0d symbols from listening's restart near symbol %0d", what, segments.size(), model.acc_symbols, restart));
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


    // a weak data phase at 1 kHz with phase tracking, where the reference holds few bits
    // and every update of it decides later polarities
    task phase_reference();
      tx_frame frame;
      longint enable_index;
      reception rx;
      int symbols;

      symbols = 400;
      frame_setup(16, symbols);
      frame = make_frame(now_index() + 3000, 80, symbols);
      frame.carrier_hz = 1000.0;
      frame.phase0 = TWO_PI * random.uniform();
      frame.data_gain = 0.08;
      launch(frame);
      start_reception(32'h18, enable_index);
      receive_frame(frame, "weak data at 1 kHz", 0, 0, rx);
      stop_reception(32'h18);
    endtask

    // A 1 kHz carrier offset with halves of 256 symbols, whose template holds the carrier phase of
    // the detecting half's middle. The preamble starts as the first half after the fill begins, so
    // that this half detects it. The delimiter comes at the end of the leading-edge bound and three
    // symbols more, with the data 65535 samples later, and then about 150 symbols after the half.
    task carrier_late_delimiter();
      int bound;
      int preambles[2];
      int offsets[2];
      tx_frame frame;
      longint planned;
      longint enable_index;
      reception rx;
      real angle;
      string what;

      bound = (core_period > 7.0) ? 22 : 5;
      preambles = '{257 + bound + 3, 257 + 150 - 8};
      offsets = '{65535, 496};
      fe.noise_sigma = 0.3;
      exact_data = 1;
      foreach (preambles[k]) begin
        what = $sformatf("1 kHz, delimiter %0d symbols after a half of 256, data_offset %0d", preambles[k] + 7 - 257, offsets[k]);
        frame_setup(256, 100);
        reg_write(7, {16'(offsets[k]), 16'd100});
        planned = now_index() + 1500;
        frame = make_frame(planned, preambles[k], 100);
        angle = TWO_PI * random.uniform();
        frame.tap_delay.delete();
        frame.tap_i.delete();
        frame.tap_q.delete();
        frame.add_tap(random.range(0, 5), 2.6 * $cos(angle), 2.6 * $sin(angle));
        frame.carrier_hz = 1000.0;
        frame.phase0 = TWO_PI * random.uniform();
        launch(frame);
        wait_index(planned - 85);
        start_reception(32'h18, enable_index);
        receive_frame(frame, what, 1, 0, rx);
        stop_reception(32'h18);
      end
      exact_data = 0;
      fe.noise_sigma = 0.35;
    endtask

    task run_impairments();
      tx_frame frame;
      longint enable_index;
      reception rx;
      real clean;
      real offset;
      real loss_db;
      int long_symbols;

      watchdog_us = 5500.0;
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
      phase_reference();
      carrier_late_delimiter();
      expect_quiet("impairments", 5000.0);
    endtask

    task pulse_time_sync(output longint expected_word);
      longint first_word;
      #(sample_period * random.uniform() + 0.1);
      time_sync = 1;

      // The pin follows a non-blocking assignment. Waiting for it keeps a sample clock edge in
      // this same time step, which the design samples before the pin changes, out of the count.
      wait (time_sync_pin === 1'b1);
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
      lost_back_to_back();
      expect_quiet("lost back to back", 5000.0);
      lost_after_waiting();
      expect_quiet("lost after waiting", 5000.0);
      lost_while_waiting("lost while waiting", 0, 66, 98, 0, 0);
      time_sync_burst();
      expect_quiet("time_sync at the least spacing", 5000.0);
      gap_after_frame_end();
      gap_after_match();
    endtask

    // sample FIFO overflow while listening
    task sample_overflow();
      tx_frame frame;
      longint enable_index;
      longint old_offset;
      real burst_period;
      real fill_ns;
      reception rx;
      bit [31:0] value;
      bit ok;

      // 8.5 ns at 133 MHz, 10.6 % above capacity, and the same share above it at any core clock
      burst_period = 8.5 * core_period / 7.518;
      fill_ns = model.overflow_ns(burst_period);
      if (fill_ns > 0.0 && fill_ns < 1500.0)
        pass($sformatf("sample overflow while listening: %0.2f MS/s against a capacity of %0.1f MS/s fills the sample FIFO in %0.0f ns", 5000.0 / burst_period, model.capacity_msps(), fill_ns));
      else
        fail($sformatf("sample overflow while listening: %0.2f MS/s against a capacity of %0.1f MS/s does not fill the sample FIFO within half the burst", 5000.0 / burst_period, model.capacity_msps()));

      start_reception(32'h18, enable_index);
      wait (status[2:0] == 3'd2);
      #3000;
      lost_seen = 0;
      error_flag_seen = 0;
      sample_period = burst_period;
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
      real core_part;

      // The port opens on host edges, so the core part of the bound (the core's reset synchronizer
      // after a core reset, the core edge that frees the request after the others) rounds up to whole
      // host periods, and the rest is five host periods.
      released = $realtime;
      core_part = (which == 0) ? 2.0 * core_period : core_period;
      bound = host_period * $ceil(core_part / host_period) + 5.0 * host_period;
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
      // both times lie on the 1 ps grid, so the compare allows for the rounding of their difference
      if (accepted - released <= bound + 0.0005)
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
        note("scan: the shift overwrites the host half, so the fetch and the clock gate cases with scan_en at 1 are not judged on this netlist");
      end
      else if (known && high_seen == 8'h00) begin
        note($sformatf("scan: host_tx_data stays low through %0d shifts, the tie-off of the unstitched scan outputs", 2 * shifts));
        fetch_with_scan_en();
        sample_fifo_gates();
        receive_path_gates();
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

    // the host and sample domains stay in reset while test_mode falls and their
    // clocks change, and the bridges then clear both halves of every crossing; the
    // core domain is not reset, so what scan_en loaded there can be read
    task leave_test_mode_keeping_core();
      rst_sample_n = 0;
      rst_host_n = 0;
      #(core_period);
      test_mode = 0;
      host_on_core = 0;
      core_period = functional_period;
      #(3.0 * host_period + 10.0);
      rst_sample_n = 1;
      rst_host_n = 1;
      #2000;
      disturbed = $realtime;
      decoder.clear();
      decode_output = 1;
    endtask

    task return_to_test_mode();
      decode_output = 0;
      test_mode = 1;
      core_period = test_period;
      host_on_core = 1;
      #400;
      test_mode_reset();
    endtask

    // the core held in reset after a sample reset keeps the first eight words in the
    // sample FIFO; time_sync toggles in every core cycle, while the FIFO fills or
    // while scan_en is 1, and marks every other word
    task hold_sample_words(input int shift, input bit marks_in_fill, input int scan_edges, output longint bytes);
      longint bytes_before;

      test_mode_reset();
      rst_core_n = 0;

      // fill
      @(posedge clk_core);
      for (int cycle = 0; cycle < 40; cycle++) begin
        #(0.5 * core_period);
        if (cycle == 0)
          rst_sample_n = 0;
        if (cycle == 4)
          rst_sample_n = 1;
        time_sync = marks_in_fill && ((cycle + shift) % 2 == 0);
        @(posedge clk_core);
      end
      #(0.5 * core_period);
      time_sync = 0;
      repeat (8) @(posedge clk_core);

      // rewrite
      if (scan_edges > 0) begin
        @(posedge clk_core);
        for (int cycle = 0; cycle <= scan_edges; cycle++) begin
          #(0.25 * core_period);
          scan_en = (cycle < scan_edges);
          #(0.25 * core_period);
          time_sync = !marks_in_fill && cycle < scan_edges && ((cycle + shift) % 2 == 0);
          @(posedge clk_core);
        end
      end
      repeat (8) @(posedge clk_core);

      // the core reads the eight held words
      #(0.5 * core_period);
      bytes_before = test_bytes;
      rst_core_n = 1;
      #8000;
      bytes = test_bytes - bytes_before;
    endtask

    // a scan_en pulse after time_sync has been low must clear every mark of the
    // fill, so no time-sync packet follows the core's release
    // the first two words after a sample reset never carry a mark, so entries 0
    // and 1 are checked the other way round: a pulse that ends on a marked word
    // marks all eight entries, and each mark gives a time-sync packet (14 bytes
    // with the small indexes of test mode) or counts in ERRORS.dropped
    task sample_fifo_gates();
      longint bytes;
      bit [31:0] value;
      bit ok;
      int marks[2];
      string what;

      tx_ready_mode = 1;
      for (int shift = 0; shift < 2; shift++) begin
        what = $sformatf("test mode: full sample FIFO with time_sync marks from word %0d", shift);
        hold_sample_words(shift, 1, 0, bytes);
        if (bytes >= 14)
          pass($sformatf("%s: %0d bytes sent after the core reset", what, bytes));
        else
          fail($sformatf("%s: %0d bytes sent after the core reset, fewer than one time-sync packet", what, bytes));
        hold_sample_words(shift, 1, 4, bytes);
        expect_equal({what, ", rewritten with scan_en at 1: bytes sent after the core reset, where no word keeps a mark"}, bytes, 0);
      end

      for (int shift = 0; shift < 2; shift++) begin
        hold_sample_words(shift, 0, 8, bytes);
        leave_test_mode_keeping_core();
        reg_read(8'h11, value, ok);
        marks[shift] = -1;
        if (ok && bytes % 14 == 0)
          marks[shift] = bytes / 14 + value[23:16];
        else if (ok)
          fail($sformatf("test mode: %0d bytes after the core reset are not whole time-sync packets", bytes));
        note($sformatf("test mode: sample FIFO rewritten as time_sync toggles from word %0d: %0d bytes, ERRORS.dropped %0d", shift, bytes, value[23:16]));
        return_to_test_mode();
      end
      if ((marks[0] == 8 && marks[1] == 0) || (marks[0] == 0 && marks[1] == 8))
        pass($sformatf("test mode: sample FIFO rewritten with scan_en at 1 as time_sync toggles: %0d and %0d marked words", marks[0], marks[1]));
      else
        fail($sformatf("test mode: sample FIFO rewritten with scan_en at 1 as time_sync toggles: %0d and %0d marked words, where every entry takes the last word's mark", marks[0], marks[1]));
      test_mode_reset();
    endtask

    // the receive FIFO's head at each entry in turn, every entry holding 0x00, then
    // scan_en at 1 with host_rx_data held at a byte b loads {b, b, b, b} through the
    // head and the parser's data word into registers 0x01 to 0x0A; CODE_POS and
    // ERRORS are read in every pass, and every register for two complementary bytes
    task receive_path_gates();
      byte unsigned levels[8] = '{8'hA5, 8'h3C, 8'hC3, 8'h96, 8'h69, 8'h0F, 8'hF0, 8'h5A};
      int edges[8] = '{12, 45, 78, 111, 144, 177, 210, 300};
      byte unsigned filler[$];
      bit [31:0] word;
      bit [7:0] count;
      bit sent;
      string what;

      tx_ready_mode = 1;
      foreach (levels[head]) begin
        bit all_registers;
        all_registers = (head == 0 || head == 7);
        what = $sformatf("test mode: receive FIFO head at entry %0d, host_rx_data 0x%02x through %0d edges of scan_en", head, levels[head], edges[head]);
        test_mode_reset();

        // head at the entry
        filler.delete();
        repeat (8 + head)
          filler.push_back(8'h00);
        host_send(filler, 5000.0, sent);
        if (!sent)
          fail($sformatf("%s: host port did not take the filler bytes", what));
        #1000;

        host_rx_data = levels[head];
        repeat (4) @(posedge clk_core);
        #(0.25 * core_period);
        scan_en = 1;
        repeat (edges[head]) @(posedge clk_core);
        #(0.25 * core_period);
        scan_en = 0;
        repeat (4) @(posedge clk_core);
        leave_test_mode_keeping_core();

        // what a write of the data word gives each register
        word = {4{levels[head]}};
        for (int addr = 1; addr <= 10; addr++)
          void'(model.write_register(8'(addr), word));
        count = 8'(edges[head]);
        if (all_registers) begin
          expect_register(8'h00, 32'h18, {what, ", CTRL kept"});
          for (int addr = 1; addr <= 10; addr++)
            expect_register(addr, model.read_register(8'(addr)), what);
        end
        else
          expect_register(8'h01, model.read_register(8'h01), what);
        expect_register(8'h11, {8'd0, count, count, count}, what);
        return_to_test_mode();
      end
      host_rx_data = 0;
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
      realtime give_up;
      longint bytes_before;
      byte unsigned body[$];

      functional_period = core_period;
      decode_output = 0;
      tx_ready_mode = 0;
      cut_allowed = 1;
      test_mode = 1;
      core_period = test_period;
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

    // ERRORS.dropped after a core reset in each cycle of a drop. Three time-sync marks wait
    // through a host reset and a fourth replaces the last of them, which counts one drop. Words
    // with sample_valid low empty the gearbox, the sample clock stops while the core empties the
    // sample FIFO, the core clock stops while the fourth mark and the words around it are written,
    // and the sample clock stops again after five words, so that every pass restarts the core
    // clock on the same FIFO and gearbox contents. Pass k
    // asserts the core reset a quarter period after rising core edge k, the first edge after the
    // restart being edge 0. The passes span drop_scan_edges edges, from before the mark leaves the
    // FIFO to well after its drop reaches the counter, and after each of them ERRORS.dropped must
    // read 0. A pass with no core reset must count the drop.
    task drop_pass(input int k, input string what, output int dropped);
      longint word;
      int counted;

      read_dropped(counted);
      #(host_period / 2.0 + 3.0);
      cut_allowed = 1;
      rst_host_n = 0;
      #20;
      for (int m = 0; m < 3; m++) begin
        time_sync_pulse(word);
        #(time_sync_least());
      end
      #(8.0 * sample_period);
      fe.gap_start.push_back(bus_word + 1);
      fe.gap_end.push_back(bus_word + 41);
      #(8.0 * sample_period);
      sample_run = 0;
      #(24.0 * core_period);
      core_run = 0;
      #(2.0 * core_period);
      time_sync = 1;
      sample_run = 1;
      repeat (5) @(posedge clk_sample);
      sample_run = 0;
      #(2.0 * sample_period);
      time_sync = 0;
      core_run = 1;
      if (k >= 0) begin
        repeat (k + 1) @(posedge clk_core);
        #(core_period / 4.0);
        pulse_reset(0, min_low_core);
        sample_run = 1;
        #200;
        rst_host_n = 1;
        access_after_release(2, what);
      end else begin
        repeat (drop_scan_edges) @(posedge clk_core);
        sample_run = 1;
        #200;
        rst_host_n = 1;
        access_after_release(2, what);
        wait_packets(PKT_TIME_SYNC, 3, 20000.0);
        #2000;
        expect_equal($sformatf("%s: time-sync packets", what), count_packets(PKT_TIME_SYNC), 3);
        dropped = -1;
      end
      read_dropped(dropped);
      if (k < 0)
        dropped = dropped - counted;
      inbox.delete();
    endtask

    task drop_through_core_reset();
      int dropped;
      int cleared;
      string what;

      watchdog_us = watchdog_us + 20.0 * (drop_scan_edges + 1);
      what = "fourth time-sync mark through a host reset, no core reset";
      drop_pass(-1, what, dropped);
      expect_equal($sformatf("%s: drops counted in ERRORS.dropped", what), dropped, 1);
      cleared = 0;
      for (int k = 0; k < drop_scan_edges; k++) begin
        what = $sformatf("core reset after rising core edge %0d of the fourth time-sync mark", k);
        drop_pass(k, what, dropped);
        if (dropped == 0)
          cleared++;
        else
          fail($sformatf("%s: ERRORS.dropped reads %0d after the core reset, expected 0", what, dropped));
      end
      if (cleared == drop_scan_edges)
        pass($sformatf("ERRORS.dropped reads 0 after a core reset at each of %0d core edges of a drop", drop_scan_edges));
      reconfigure_after_core_reset("core resets through a drop");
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
      expect_register(8'h11, 32'h0, "ERRORS after power-up");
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
      time_sync_through_host_reset(3);
      time_sync_through_host_reset(4);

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

      drop_through_core_reset();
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
      expected = {5'd0, 11'(model.dll_offset), 8'(EV_FRAME_DONE), 8'd2};
      reg_read(8'h10, value, ok);
      if (!ok)
        return;
      if (value == expected)
        pass($sformatf("%s: STATUS reads 0x%08x, loop offset %0d as in the model", what, value, model.dll_offset));
      else
        fail($sformatf("%s: STATUS reads 0x%08x (loop offset %0d), expected 0x%08x (offset %0d)", what, value, int'($signed(value[26:16])), expected, model.dll_offset));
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
        values.push_back(int'($signed(packet.words[0][26:16])));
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

    // Ten clean frames at the reset values but for the code, ACC 16 and DATA, each of 128 data
    // symbols on one path of (1.4, 2.45) with 0.3 of noise, then four with a template of 16 groups
    // from 15 bins ahead. Every data symbol must be decided as sent. Each preamble starts as the
    // first half after the fill begins, so that a whole half of preamble is detected.
    task clean_frames();
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      tx_frame frame;
      longint planned;
      longint enable_index;
      reception rx;
      int delay;
      string what;

      fe.noise_sigma = 0.3;
      random_code(code_pos, code_neg);
      reg_write(1, code_pos);
      reg_write(2, code_neg);
      reg_write(3, 32'd16);
      reg_write(7, {16'd496, 16'd128});
      for (int k = 0; k < 14; k++) begin
        if (k == 10)
          reg_write(8, 32'h0000_0F10);
        what = $sformatf("clean frame %0d, template of %0d groups from %0d bins ahead", k, model.tmpl_groups, model.tmpl_pre);
        planned = now_index() + 1500;
        frame = make_frame(planned, 45, 128);
        delay = frame.tap_delay[0];
        frame.tap_delay.delete();
        frame.tap_i.delete();
        frame.tap_q.delete();
        frame.add_tap(delay, 1.4, 2.45);
        launch(frame);
        wait_index(planned - 85);
        start_reception(32'h18, enable_index);
        receive_frame(frame, what, 1, 0, rx);
        stop_reception(32'h18);
      end
      reg_write(8, reset_value(8'h08));
    endtask

    // The data timing drifts 0.4 samples a data symbol, late and then early, over 680 symbols,
    // so that the loop offset passes +255 and -256. The path is a pulse of three samples, on
    // which the loop follows that drift, losing a symbol in a few hundred where it steps. An
    // early drift keeps the loop about a sample late of it, and the model itself then decides a
    // few percent of the symbols otherwise than sent, so that frame is judged against the model
    // and its offsets alone. Without noise a half that
    // holds the preamble's first symbols can place fp_bin on a sidelobe, so each preamble
    // starts as the first half after the fill begins.
    task drift_past_range();
      real drifts[2] = '{0.4, -0.4};
      tx_frame frame;
      longint planned;
      longint enable_index;
      reception rx;
      real angle;
      real ideal;
      bit pos[$];
      bit pol[$];
      int offsets[$];
      int delay;
      int farthest;
      int differing;
      int last;
      string what;

      fe.noise_sigma = 0.0;
      foreach (drifts[k]) begin
        what = $sformatf("data timing drifting %0.1f samples a symbol", drifts[k]);
        frame_setup(16, 680);
        reg_write(10, 32'd24);
        planned = now_index() + 1500;
        frame = make_frame(planned, 45, model.data_symbols);
        delay = frame.tap_delay[0];
        angle = TWO_PI * random.uniform();
        frame.tap_delay.delete();
        frame.tap_i.delete();
        frame.tap_q.delete();
        frame.add_tap(delay, 1.35 * $cos(angle), 1.35 * $sin(angle));
        frame.add_tap(delay + 1, 2.7 * $cos(angle), 2.7 * $sin(angle));
        frame.add_tap(delay + 2, 1.35 * $cos(angle), 1.35 * $sin(angle));
        frame.data_ppm = drifts[k] / real'(DATA_SYMBOL_SAMPLES) * 1.0e6;
        launch(frame);
        wait_index(planned - 85);
        start_reception(32'h18, enable_index);
        receive_frame(frame, what, drifts[k] > 0.0, 0, rx);
        check_status_after_frame(what);
        stop_reception(32'h18);
        if (rx == null || rx.half == null || !rx.half.found)
          continue;

        // the model's loop against the drift that was sent
        model.data_phase(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin, pos, pol, offsets);
        farthest = 0;
        differing = 0;
        foreach (offsets[d]) begin
          if (iabs(offsets[d]) > iabs(farthest))
            farthest = offsets[d];
          if (pos[d] != frame.position[d] || pol[d] != frame.polarity[d])
            differing++;
        end
        last = model.data_symbols - 1;
        ideal = frame.burst_index(last, 0) - real'(rx.ts_bench + model.data_offset + DATA_SYMBOL_SAMPLES * last + 16 * frame.hop[last]);
        if ((farthest > 255 || farthest < -256) && real'(offsets[last]) - ideal <= 2.0 && ideal - real'(offsets[last]) <= 2.0)
          pass($sformatf("%s: the model's loop offset reaches %0d and ends at %0d, the data %0.1f samples off", what, farthest, offsets[last], ideal));
        else
          fail($sformatf("%s: the model's loop offset reaches %0d and ends at %0d, the data %0.1f samples off, where it must pass +255 or -256 and follow", what, farthest, offsets[last], ideal));
        note($sformatf("%s: the model decides %0d of %0d symbols otherwise than sent", what, differing, offsets.size()));
      end
    endtask

    // The transmitter's data timing drifts 20 ppm over 27000 data symbols at the recommended
    // settings, one clean path. The data phase lasts 28 ms, longer than the model's sample store,
    // so the model decides each symbol as its data packet arrives.
    task run_drift_long();
      tx_frame frame;
      longint planned;
      longint enable_index;
      reception rx;
      out_packet packet;
      bit ok;
      bit got;
      bit pos;
      bit pol;
      int offset;
      int symbol;
      int model_differing[$];
      int sent_differing[$];
      int farthest[$];
      real ideal;
      string what;

      watchdog_us = 40000.0;
      power_up();
      fe.noise_sigma = 0.0;
      what = "20 ppm data timing, 27000 symbols";
      frame_setup(64, 27000);
      planned = now_index() + 1500;
      frame = make_frame(planned, 100, model.data_symbols);
      frame.tap_delay.delete();
      frame.tap_i.delete();
      frame.tap_q.delete();
      frame.add_tap(random.range(0, 5), 2.7 * $cos(1.0), 2.7 * $sin(1.0));
      frame.data_ppm = 20.0;
      launch(frame);
      wait_index(planned - 85);
      start_reception(32'h18, enable_index);
      check_report(frame, what, 1, frame_end_ns(frame) + 150000.0, 0, rx, ok);
      if (!ok) begin
        finish_run();
        return;
      end
      model.data_begin(rx.ts_bench, rx.half.ci, rx.half.cq, rx.half.le.fp_bin);
      farthest.push_back(0);
      symbol = 0;
      while (symbol < model.data_symbols) begin
        take_packet(PKT_DATA, 200000.0, packet, got);
        if (!got) begin
          fail($sformatf("%s: no data packet after symbol %0d", what, symbol));
          break;
        end
        for (int k = 0; k < packet.field && symbol < model.data_symbols; k++) begin
          model.data_symbol(pos, pol, offset);
          if (offset > farthest[0])
            farthest[0] = offset;
          if (packet.words[0][2 * k] != pos || packet.words[0][2 * k + 1] != pol) begin
            if (model_differing.size() < 4)
              note($sformatf("%s: symbol %0d decided (%0d,%0d), model (%0d,%0d), loop offset %0d", what, symbol, packet.words[0][2 * k], packet.words[0][2 * k + 1], pos, pol, offset));
            model_differing.push_back(symbol);
          end
          if (packet.words[0][2 * k] != frame.position[symbol] || packet.words[0][2 * k + 1] != frame.polarity[symbol])
            sent_differing.push_back(symbol);
          symbol++;
        end
        if (symbol % 4096 == 0)
          note($sformatf("%s: %0d symbols decided, loop offset %0d", what, symbol, offset));
      end
      ideal = frame.burst_index(symbol - 1, 0) - real'(rx.ts_bench + model.data_offset + DATA_SYMBOL_SAMPLES * (symbol - 1) + 16 * frame.hop[symbol - 1]);
      if (model_differing.size() == 0)
        pass($sformatf("%s: %0d decided symbols equal the model, loop offset up to %0d", what, symbol, farthest[0]));
      else
        fail($sformatf("%s: %0d of %0d decided symbols differ from the model", what, model_differing.size(), symbol));
      // as in every frame with a rate offset, a symbol in a hundred may be lost where the loop steps
      if (sent_differing.size() * 100 <= symbol)
        pass($sformatf("%s: %0d of %0d decided symbols equal the sent ones", what, symbol - sent_differing.size(), symbol));
      else
        fail($sformatf("%s: %0d of %0d decided symbols differ from the sent ones, the first at symbol %0d", what, sent_differing.size(), symbol, sent_differing[0]));
      if (farthest[0] > 255 && real'(offset) - ideal <= 1.0 && ideal - real'(offset) <= 1.0)
        pass($sformatf("%s: the loop offset passes +255 and ends at %0d, the data %0.2f samples late", what, offset, ideal));
      else
        fail($sformatf("%s: the loop offset reaches %0d and ends at %0d, the data %0.2f samples late", what, farthest[0], offset, ideal));
      check_event(EV_FRAME_DONE, model.data_symbols, 0, what, 200000.0);
      check_status_after_frame(what);
      stop_reception(32'h18);
      expect_quiet("drift_long", 5000.0);
    endtask

    task run_data();
      watchdog_us = 6000.0;
      power_up();
      clean_frames();
      drift_past_range();
      expect_quiet("data", 5000.0);
    endtask

    function bit [31:0] reset_value(int addr);
      case (addr)
        8'h00: return 32'h18;
        8'h03: return 32'd64;
        8'h04: return 32'h0820_3030;
        8'h05: return 32'd256;
        8'h06: return 32'h4008_00B4;
        8'h07: return 32'h01F0_0010;
        8'h08: return 32'h0000_0408;
        8'h09: return 32'h1;
        8'h0A: return 32'd512;
        8'h12: return 32'h5557_4231;
        default: return 32'h0;
      endcase
    endfunction

    // REV reads the model's revision, before and after a write to it
    task check_revision();
      expect_register(8'h13, model.read_register(8'h13), "REV");
      reg_write(8'h13, 32'hA5A5_A5A5);
      expect_register(8'h13, model.read_register(8'h13), "REV after a write");
    endtask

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
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0;
        patterns[2] = random.next();
        patterns[3] = random.next();
        patterns[4] = random.next() & 32'h00FF_00FF;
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
      check_revision();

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
      lost_owed_at_event();
      expect_quiet("lost owed at the event", 5000.0);
      lost_while_waiting("lost while waiting at the event", 1, 66, 98, 66, 98);
      time_sync_during_segment();
      expect_quiet("time_sync while a segment streams", 5000.0);
    endtask

    // report behind a data packet
    // replies fill the buffer exactly, so the two replies read out make room for the waiting time-sync
    // packet, which goes ahead of the report, and then for the first data packet only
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
      tx_budget = 20;
      tx_ready_mode = 3;
      wait_index(sent_ts + model.data_offset + 16 * DATA_SYMBOL_SAMPLES + 3000);
      expect_equal("report behind a data packet: bytes read while the report waited", 20 - tx_budget, 20);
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

    // data packets of one frame lost back to back
    // reads are sent until one waits for room, so the buffer is full before the frame starts and
    // stays full, with the host reading nothing, until the frame has ended
    // Of the three packets of 33 symbols the last two are lost one data symbol apart. Only the
    // count before the last loss is judged by the event, because the event follows the last loss.
    task lost_back_to_back();
      tx_frame frame;
      longint enable_index;
      reception rx;
      out_packet packet;
      byte unsigned body[$];
      byte unsigned line[$];
      int sent[$];
      int replies[$];
      int expected_lost;
      realtime ready_low_since;
      bit blocked;
      bit ok;

      frame_setup(16, 33);
      start_reception(32'h18, enable_index);
      tx_ready_mode = 0;
      body = {8'h02, 8'h12};
      frame_bytes(body, line);
      blocked = 0;
      fork
        begin
          for (int k = 0; k < 300 && !blocked; k++) begin
            host_send(line, 1000000.0, ok);
            if (!ok) begin
              fail("lost back to back: a read was never taken");
              blocked = 1;
            end
            else
              sent.push_back(k);
          end
        end
        begin
          ready_low_since = $realtime;
          while ($realtime < ready_low_since + 5000.0) begin
            @(posedge clk_host);
            if (host_rx_ready !== 1'b0)
              ready_low_since = $realtime;
          end
          blocked = 1;
          frame = make_frame(now_index() + 2000, 60, model.data_symbols);
          launch(frame);
          wait_index(frame.last_index + 5000);
          if (host_rx_ready === 1'b0)
            pass("lost back to back: host_rx_ready low through the frame while a reply waited");
          else
            fail("lost back to back: host_rx_ready rose while the buffer stayed full");
          tx_ready_mode = 1;
        end
      join
      #60000;

      // the model's count: with the buffer full, every data packet of the frame is lost
      expected_lost = (model.data_symbols + 15) / 16;
      foreach (sent[k]) begin
        take_packet(PKT_REPLY, 1000.0, packet, ok);
        if (ok && packet.words[0] == 32'h5557_4231)
          replies.push_back(k);
      end
      expect_equal($sformatf("lost back to back: replies to %0d reads", sent.size()), replies.size(), sent.size());
      check_report(frame, "lost back to back", 1, 1000.0, 0, rx, ok);
      if (find_packet(PKT_DATA) >= 0)
        fail("lost back to back: a data packet was written while a reply waited for room");
      check_event(EV_FRAME_DONE, model.data_symbols, expected_lost, "lost back to back", 1000.0);
      stop_reception(32'h18);
    endtask

    // data packets ready while CIR segment 0 streams into the buffer's last free words
    // Segment 0 holds its room from its start, so the packet of symbols 0 to 15 finds none and is
    // lost, and so is the packet of symbols 16 to 19.
    task lost_after_waiting();
      lost_behind_segment("lost after waiting", 20, 15, 50, 0, 0);
    endtask

    // a gap in sample_valid during data symbol 16 while segment 0 streams
    // The packet of symbols 0 to 15 is lost for want of room before event 0x03 ends the frame,
    // and counts in it.
    task lost_owed_at_event();
      lost_behind_segment("lost owed at the event", 20, 15, 125, 1, 575);
    endtask

    // Reads are sent until one waits, so the buffer is full to within a word, and from then on
    // the host reads whole replies only. Those reads leave room for the report and then for
    // segment 0 alone, whose last two words come free in the data phase shortly before the
    // packet that ends with symbol release_symbol is ready, so that segment 0 streams when this
    // packet is judged.
    task lost_behind_segment(input string what, input int data_symbols, input int release_symbol, input int release_offset,
                             input bit cut, input int cut_offset);
      tx_frame frame;
      longint enable_index;
      longint release_index;
      realtime give_up;
      reception rx;
      out_buffer_model buffer;
      int sent;
      int replies[$];
      int expected_lost;
      int packets;
      int decided;
      int code;
      longint gap_word;
      int malformed;
      bit [31:0] value;
      bit ok;

      reg_read(8'h11, value, ok);
      malformed = value[7:0];
      frame_setup(16, data_symbols);
      start_reception(32'h1A, enable_index);
      fill_with_replies(what, sent, ok);
      if (!ok)
        return;
      note($sformatf("%s: read %0d waits for room with the host reading nothing", what, sent));

      // The full buffer leaves 0 or 1 word. The count must not depend on which.
      decided = cut ? release_symbol + 1 : model.data_symbols;
      code = cut ? EV_GAP : EV_FRAME_DONE;
      packets = (decided + 15) / 16;
      for (int left = 0; left < 2; left++) begin
        buffer = new(left);
        buffer.offer(out_buffer_model::REPLY, 2);
        buffer.read(122);
        for (int segment = 0; segment < 4; segment++)
          buffer.offer(out_buffer_model::CIR, 125);
        buffer.offer(out_buffer_model::REPORT, 5);
        buffer.read(8);
        if (buffer.waiting_words.size() != 4)
          fail($sformatf("%s: the model writes segment 0 before the data phase", what));
        buffer.read(2);
        if (buffer.waiting_words.size() != 3)
          fail($sformatf("%s: the model leaves segment 0 waiting after the last reply", what));
        for (int p = 0; p < packets; p++)
          buffer.offer_data();
        buffer.offer(out_buffer_model::EVENT, 2);
        if (left == 0)
          expected_lost = buffer.lost;
        else if (buffer.lost != expected_lost)
          fail($sformatf("%s: the model counts %0d or %0d lost, by the word that the full buffer leaves", what, expected_lost, buffer.lost));
      end

      // room for the waiting reply, the report and 115 words more
      read_replies(61, what, ok);
      frame = make_frame(now_index() + 2000, 60, model.data_symbols);
      launch(frame);

      // gap from cut_offset samples after window 1 of release_symbol, once the packet of its
      // symbols has been judged
      if (cut) begin
        gap_word = (longint'($floor(frame.burst_index(release_symbol, 1))) + cut_offset) / 5;
        fe.gap_start.push_back(gap_word);
        fe.gap_end.push_back(gap_word + 1);
      end
      while (status[2:0] !== 3'd4 && now_index() < frame.last_index)
        @(posedge clk_core);
      if (status[2:0] !== 3'd4) begin
        fail($sformatf("%s: the receiver never entered the data phase", what));
        tx_ready_mode = 1;
        return;
      end
      #1000;
      read_replies(4, what, ok);

      // The last reply makes room for segment 0. The documents give no time from a window to its
      // data packet, so the read starts release_offset samples after window 1 of release_symbol
      // reaches the pins, so that segment 0 streams when the packet is judged.
      release_index = longint'($floor(frame.burst_index(release_symbol, 1))) + release_offset;
      if (now_index() >= release_index)
        fail($sformatf("%s: the reads before the last one ran past its time", what));
      wait_index(release_index);
      read_replies(1, what, ok);
      note($sformatf("%s: last reply read from bench index %0d, window 1 of data symbol %0d at %0.1f", what, release_index, release_symbol, frame.burst_index(release_symbol, 1)));

      wait_index(frame.last_index + 5000);
      tx_ready_mode = 1;
      give_up = $realtime + 200000.0;
      while (find_packet(PKT_EVENT) < 0 && $realtime < give_up)
        @(posedge clk_host);
      foreach (inbox[k])
        if (inbox[k].kind == PKT_REPLY && inbox[k].field == 8'h12 && inbox[k].words[0] == 32'h5557_4231)
          replies.push_back(k);
      expect_equal($sformatf("%s: replies to %0d reads", what, sent), replies.size(), sent);
      for (int k = inbox.size() - 1; k >= 0; k--)
        if (inbox[k].kind == PKT_REPLY)
          inbox.delete(k);
      check_report(frame, what, 1, 1000.0, 1, rx, ok);
      if (find_packet(PKT_DATA) >= 0)
        fail($sformatf("%s: a data packet was written, so segment 0 had not begun when it was ready", what));
      check_event(code, decided, expected_lost, what, 1000.0);
      stop_reception(32'h18);
      reg_read(8'h11, value, ok);
      if (ok)
        expect_equal($sformatf("%s: ERRORS.malformed after the filler bytes", what), value[7:0], malformed);
    endtask

    // the frame's first data packet ready while a time-sync packet takes the buffer's last words
    // The documents give no time from a window to its data packet, nor from an edge or a gap to
    // its request, so the frames find them. Frames halve the span of edge offsets between the
    // first data packet lost behind the time-sync packet (low) and written ahead of it (high).
    // At the last low the time-sync packet was started just ahead of the data packet, which then
    // waited for the writer and found no room. With cut set, frames with the edge there then halve
    // the span of gap offsets between a frame cut before data symbol 15 and one cut after it, so
    // that the event is raised while that packet waits.
    task lost_while_waiting(input string what, input bit cut, input int edge_low, input int edge_high,
                            input int gap_low, input int gap_high);
      string name;
      int low;
      int high;
      int middle;
      int edge_at;
      int decided;
      bit written;
      bit seen_low;
      bit seen_high;

      watchdog_us = watchdog_us + 2500.0;
      frame_setup(16, 20);
      reg_write(7, {16'd496, 16'd20});
      low = edge_low;
      high = edge_high;
      seen_low = 0;
      seen_high = 0;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        name = $sformatf("%s, edge %0d words after window 1 of data symbol 15", what, middle);
        waiting_frame(name, 0, middle, 0, written, decided);
        if (written) begin
          high = middle;
          seen_high = 1;
        end
        else begin
          low = middle;
          seen_low = 1;
        end
      end
      if (!seen_low || !seen_high) begin
        fail($sformatf("%s: edges from %0d to %0d words after window 1 of data symbol 15 never put the time-sync packet %s the first data packet", what, edge_low, edge_high, seen_low ? "behind" : "ahead of"));
        return;
      end
      note($sformatf("%s: the first data packet is written behind a time-sync edge %0d words after window 1 of data symbol 15 and ahead of one %0d words after it", what, low, high));
      if (!cut)
        return;

      edge_at = low;
      low = gap_low;
      high = gap_high;
      seen_low = 0;
      seen_high = 0;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        name = $sformatf("%s, edge %0d and gap %0d words after window 1 of data symbol 15", what, edge_at, middle);
        waiting_frame(name, 1, edge_at, middle, written, decided);
        if (decided >= 16) begin
          high = middle;
          seen_high = 1;
        end
        else begin
          low = middle;
          seen_low = 1;
        end
      end
      if (!seen_low || !seen_high)
        fail($sformatf("%s: gaps from %0d to %0d words after window 1 of data symbol 15 never cut the frame %s data symbol 15", what, gap_low, gap_high, seen_low ? "after" : "before"));
    endtask

    // Reads are sent until one waits, so the buffer is full to within a word, with the host
    // reading nothing from then on.
    task fill_with_replies(input string what, output int sent, output bit ok);
      byte unsigned body[$];
      byte unsigned line[$];
      byte unsigned filler[$];
      bit waited;
      bit filler_ok;

      sent = 0;
      tx_ready_mode = 0;
      body = {8'h02, 8'h12};
      frame_bytes(body, line);
      for (int k = 0; k < 250; k++) begin
        host_send(line, 20000.0, ok);
        if (!ok) begin
          fail($sformatf("%s: read %0d not taken with the buffer short of full", what, k));
          tx_ready_mode = 1;
          return;
        end
        sent++;
      end

      // bytes outside a packet are discarded at once, unless a read ahead of them waits for room
      for (int k = 0; k < 16; k++)
        filler.push_back(8'h00);
      waited = 0;
      for (int k = 0; k < 20 && !waited; k++) begin
        host_send(line, 20000.0, ok);
        if (!ok) begin
          fail($sformatf("%s: read %0d not taken", what, sent));
          tx_ready_mode = 1;
          return;
        end
        sent++;
        fork
          host_send(filler, 1.0e7, filler_ok);
        join_none
        #3000;
        waited = sender_busy;
      end
      ok = waited;
      if (!waited) begin
        fail($sformatf("%s: no read waited for room after %0d reads", what, sent));
        tx_ready_mode = 1;
      end
    endtask

    // One frame of lost_while_waiting. The buffer is filled, and five replies read leave room for
    // the waiting reply, the frame's report and three or four words more. A time_sync edge marks
    // the word edge_offset words after window 1 of data symbol 15, and its packet then takes the
    // last three of those words. With cut set, a word with sample_valid low gap_offset words after
    // that window ends the frame with event 0x03. Whatever the order in which the first data
    // packet and the time-sync packet were written, every data packet of the frame must come out
    // or count in the event. written and decided tell the search what the frame showed.
    task waiting_frame(input string what, input bit cut, input int edge_offset, input int gap_offset,
                       output bit written, output int decided);
      tx_frame frame;
      reception rx;
      out_packet packet;
      longint window_word;
      longint sync_word;
      realtime give_up;
      int sent;
      int replies;
      int malformed;
      int dropped;
      int dropped_after;
      int packets;
      int received;
      int lost;
      int data_lost;
      bit [31:0] value;
      bit ok;

      written = 0;
      decided = -1;
      reg_read(8'h11, value, ok);
      malformed = value[7:0];
      dropped = value[23:16];
      start_reception(32'h18, sync_word);
      fill_with_replies(what, sent, ok);
      if (!ok)
        return;
      read_replies(5, what, ok);
      frame = make_frame(now_index() + 2000, 48, model.data_symbols);
      launch(frame);
      window_word = longint'($floor(frame.burst_index(15, 1))) / 5;
      if (cut) begin
        fe.gap_start.push_back(window_word + gap_offset);
        fe.gap_end.push_back(window_word + gap_offset + 1);
      end

      // the rising edge one word ahead of the word that it marks
      while (bus_word < window_word + edge_offset - 1)
        @(posedge clk_sample);
      #1;
      time_sync_pulse(sync_word);

      wait_index(frame.last_index + 2000);
      tx_ready_mode = 1;
      give_up = $realtime + 200000.0;
      while (find_packet(PKT_EVENT) < 0 && $realtime < give_up)
        @(posedge clk_host);
      #3000;
      note($sformatf("%s: %s", what, inbox_text()));
      replies = 0;
      for (int k = inbox.size() - 1; k >= 0; k--)
        if (inbox[k].kind == PKT_REPLY) begin
          if (inbox[k].field == 8'h12 && inbox[k].words[0] == 32'h5557_4231)
            replies++;
          inbox.delete(k);
        end
      expect_equal($sformatf("%s: replies to %0d reads", what, sent), replies, sent);
      written = 0;
      foreach (inbox[k])
        if (inbox[k].kind == PKT_DATA && inbox[k].field == 16)
          written = 1;
      received = count_packets(PKT_DATA);
      check_report(frame, what, 1, 1000.0, 0, rx, ok);
      if (ok)
        check_data(frame, rx, what, 1, 1, 1000.0, data_lost, ok);
      check_time_sync(sync_word, what);

      // the exact count: every data packet that the frame's symbols filled and that did not come out
      take_packet(PKT_EVENT, 1000.0, packet, ok);
      if (!ok)
        fail($sformatf("%s: no event", what));
      else begin
        decided = packet.words[0][15:0];
        lost = packet.words[0][23:16];
        packets = cut ? decided / 16 : (decided + 15) / 16;
        if (packet.field != (cut ? EV_GAP : EV_FRAME_DONE) || packet.words[0][31:24] != 0)
          fail($sformatf("%s: event 0x%02x, expected 0x%02x", what, packet.field, cut ? EV_GAP : EV_FRAME_DONE));
        else if (!cut && decided != model.data_symbols)
          fail($sformatf("%s: event 0x01 counts %0d symbols, expected %0d", what, decided, model.data_symbols));
        else if (lost == packets - received)
          pass($sformatf("%s: event 0x%02x, %0d symbols, %0d of %0d data packets lost and counted", what, packet.field, decided, lost, packets));
        else
          fail($sformatf("%s: event 0x%02x with %0d symbols counts %0d lost, %0d of %0d data packets came out", what, packet.field, decided, lost, received, packets));
      end
      stop_reception(32'h18);
      reg_read(8'h11, value, ok);
      if (ok) begin
        expect_equal($sformatf("%s: ERRORS.malformed after the filler bytes", what), value[7:0], malformed);
        expect_equal($sformatf("%s: ERRORS.dropped", what), value[23:16], dropped);
      end
      expect_quiet(what, 1000.0);
    endtask

    // whole replies to reads of ID, with the host port held after them
    task read_replies(input int count, input string what, output bit ok);
      byte unsigned body[$];
      byte unsigned line[$];
      realtime give_up;
      int bytes;
      body = {8'h13, 8'h12, 8'h00, 8'h01, 8'h55, 8'h57, 8'h42, 8'h31};
      frame_bytes(body, line);
      bytes = line.size() * count;
      tx_budget = bytes;
      tx_ready_mode = 3;
      give_up = $realtime + 4.0 * host_period * bytes + 5000.0;
      while (tx_budget > 0 && $realtime < give_up)
        @(posedge clk_host);
      ok = tx_budget == 0;
      if (!ok)
        fail($sformatf("%s: %0d of %0d bytes of replies read", what, bytes - tx_budget, bytes));
    endtask

    // packets in the inbox, in the order in which they arrived
    function string inbox_text();
      string text;
      text = "";
      foreach (inbox[k])
        text = {text, (k == 0) ? "" : ", ", $sformatf("%s 0x%02x", inbox[k].name(), inbox[k].field)};
      return text;
    endfunction

    // place in the inbox of the n-th packet of a kind, and of a field unless field is -1
    function int place_of(int kind, int field, int n);
      int count;
      count = 0;
      foreach (inbox[k])
        if (inbox[k].kind == kind && (field < 0 || inbox[k].field == field)) begin
          if (count == n)
            return k;
          count++;
        end
      return -1;
    endfunction

    task wait_packets(input int kind, input int count, input real limit_ns);
      realtime give_up;
      give_up = $realtime + limit_ns;
      while (count_packets(kind) < count && $realtime < give_up)
        @(posedge clk_host);
    endtask

    task read_dropped(output int dropped);
      bit [31:0] value;
      bit ok;
      reg_read(8'h11, value, ok);
      dropped = ok ? int'(value[23:16]) : -1;
    endtask

    // The least high or low time of time_sync is two sample periods. At the bench's own clocks
    // the pulses slide half a nanosecond against the sample clock, so that their edges meet every
    // phase of it. On the tester's grid they are exactly two periods from mid-period to mid-period,
    // because a sliding edge would come within the tester's margin of a sample edge.
    function real time_sync_least();
      return time_sync_grid ? 2.0 * sample_period : 2.0 * sample_period + 0.5;
    endfunction

    function real time_sync_spacing();
      return time_sync_grid ? 4.0 * sample_period : 4.0 * sample_period + 1.0;
    endfunction

    // the middle of the current sample period, or of the next one if it has passed
    task sample_middle();
      realtime middle;
      middle = last_sample_edge + sample_period / 2.0;
      if ($realtime > middle + 0.001) begin
        @(posedge clk_sample);
        middle = $realtime + sample_period / 2.0;
      end
      #(middle - $realtime);
    endtask

    // a time_sync pulse from now, or from the next mid-period on the tester's grid, high for the least time
    task time_sync_pulse(output longint expected_word);
      realtime rise;
      if (time_sync_grid)
        sample_middle();
      rise = $realtime;
      time_sync = 1;
      wait (time_sync_pin === 1'b1);
      @(posedge clk_sample);
      expected_word = bus_word + 1;
      #(rise + time_sync_least() - $realtime);
      time_sync = 0;
    endtask

    // The host takes every byte at once except the last one of each packet, which it holds for
    // four edges. The long data offset lets the host read the whole dump before the first data
    // packet, so that every kind is at some time the last packet in the buffer.
    task irq_through_last_bytes();
      string what;
      tx_frame frame;
      longint enable_index;
      longint word;
      reception rx;
      int kind;

      what = "irq at held last bytes";
      watchdog_us = watchdog_us + 400.0;
      #3000;
      foreach (held_packets[k]) begin
        held_packets[k] = 0;
        held_irq_low[k] = 0;
        held_last[k] = 0;
        held_irq_stuck[k] = 0;
      end
      tx_ready_mode = 4;
      expect_register(8'h12, 32'h5557_4231, what);
      #2000;
      pulse_time_sync(word);
      check_time_sync(word, what);
      frame_setup(16, 32);
      reg_write(7, {16'd20000, 16'd32});
      frame = make_frame(now_index() + 3000, 80, model.data_symbols);
      launch(frame);
      start_reception(32'h1A, enable_index);
      receive_frame(frame, what, 1, 1, rx);
      stop_reception(32'h1A);
      #3000;
      tx_ready_mode = 1;

      for (int k = 0; k < 6; k++) begin
        kind = PKT_REPORT + k;
        if (held_last[k] == 0)
          fail($sformatf("%s: no type 0x%02x packet was held at its last byte as the last packet in the buffer (%0d held)", what, kind, held_packets[k]));
        if (held_irq_low[k] == 0)
          pass($sformatf("%s: irq high through the hold at the last byte of %0d type 0x%02x packets, %0d of them the last in the buffer", what, held_packets[k], kind, held_last[k]));
        else
          fail($sformatf("%s: irq fell while the last byte was offered and not taken, at %0d of %0d type 0x%02x packets", what, held_irq_low[k], held_packets[k], kind));
        if (held_irq_stuck[k] != 0)
          fail($sformatf("%s: irq still high three edges after the last byte of the last packet moved, at %0d of %0d type 0x%02x packets", what, held_irq_stuck[k], held_last[k], kind));
      end
    endtask

    // a ranging-only frame, whose event comes out behind its report
    task ranging_only_order();
      string what;
      tx_frame frame;
      longint enable_index;
      reception rx;
      int report;
      int event_place;
      bit ok;

      what = "ranging-only frame";
      watchdog_us = watchdog_us + 200.0;
      frame_setup(16, 0);
      reg_write(7, {16'd496, 16'd0});
      frame = make_frame(now_index() + 3000, 80, 0);
      launch(frame);
      start_reception(32'h18, enable_index);
      wait_packets(PKT_EVENT, 1, frame_end_ns(frame) + 100000.0);
      #3000;
      report = place_of(PKT_REPORT, -1, 0);
      event_place = place_of(PKT_EVENT, -1, 0);
      if (report >= 0 && event_place > report)
        pass($sformatf("%s: report, then the event", what));
      else
        fail($sformatf("%s: the frame's event came out ahead of its report (%s)", what, inbox_text()));
      check_report(frame, what, 1, 1000.0, 0, rx, ok);
      check_event(EV_FRAME_DONE, 0, 0, what, 1000.0);
      stop_reception(32'h18);
    endtask

    // Rising edges at the least spacing with rst_host_n held low through all of them. The output
    // buffer writes nothing until the host half is released, so the first two packets wait in its
    // two stores and the third in its request. Time-sync packets not yet written outlive a host
    // reset. A fourth edge replaces the waiting third request, which is dropped and counted, and
    // its own packet then waits in the request.
    task time_sync_through_host_reset(input int edges);
      string what;
      longint words[$];
      longint word;
      int kept[$];
      int dropped;
      int dropped_after;

      what = $sformatf("%0d time_sync edges through a host reset", edges);
      watchdog_us = watchdog_us + 100.0;
      read_dropped(dropped);
      #2000;
      cut_allowed = 1;
      rst_host_n = 0;
      #20;
      for (int k = 0; k < edges; k++) begin
        time_sync_pulse(word);
        words.push_back(word);
        #(time_sync_least());
      end

      // the reset is held until the last edge's request has long reached the core
      #(8.0 * sample_period);
      rst_host_n = 1;
      access_after_release(2, what);

      for (int k = 0; k < edges; k++)
        if (k < 2 || k == edges - 1)
          kept.push_back(k);
      wait_packets(PKT_TIME_SYNC, kept.size(), 20000.0);
      #2000;
      expect_equal($sformatf("%s: time-sync packets", what), count_packets(PKT_TIME_SYNC), kept.size());
      foreach (kept[k])
        check_time_sync(words[kept[k]], $sformatf("%s, edge %0d", what, kept[k]));
      read_dropped(dropped_after);
      expect_equal($sformatf("%s: ERRORS.dropped", what), dropped_after, dropped + edges - kept.size());
    endtask

    // Six rising edges with time_sync high and low for the least time each. Each edge's packet
    // must come out, in order, and none is counted dropped.
    task time_sync_burst();
      string what;
      longint expected[$];
      longint word;
      int dropped;
      int dropped_after;

      what = "time_sync at the least spacing";
      watchdog_us = watchdog_us + 100.0;
      read_dropped(dropped);
      #(sample_period * random.uniform() + 0.1);
      for (int k = 0; k < 6; k++) begin
        time_sync_pulse(word);
        expected.push_back(word);
        #(time_sync_least());
      end
      wait_packets(PKT_TIME_SYNC, 6, 20000.0);
      #2000;
      expect_equal($sformatf("%s: time-sync packets for 6 edges", what), count_packets(PKT_TIME_SYNC), 6);
      foreach (expected[k])
        check_time_sync(expected[k], $sformatf("%s, edge %0d of 6", what, k));
      read_dropped(dropped_after);
      expect_equal($sformatf("%s: ERRORS.dropped", what), dropped_after, dropped);
    endtask

    // A word with sample_valid low that the core sees one cycle after the receiver steps from
    // from_state to to_state (status pins). The first frame places the gap a thousand samples
    // after the step's anchor, which gives the distance in core cycles. Each later frame moves the
    // gap against the frame by one sample from what the frame before it showed on the status pins,
    // and the case ends at the first frame whose gap met that cycle. Every frame is checked
    // against the rules, whatever cycle its gap met.
    task gap_behind_step(input string what, input int data_symbols, input int from_state, input int to_state, output int found);
      tx_frame frame;
      longint enable_index;
      longint start;
      longint anchor;
      longint gap_word;
      string name;
      reception rx;
      int distance;
      int lead;
      int residue;
      int step;
      int cycles;
      int dropped;
      int dropped_after;
      int lost;
      int events;
      int report;
      int data_place;
      int first_event;
      int second_event;
      bit calibrated;
      bit hit;
      bit ok;

      watchdog_us = watchdog_us + 1200.0;
      frame_setup(16, data_symbols);
      reg_write(7, {16'd496, 16'(data_symbols)});
      start_reception(32'h18, enable_index);
      distance = 1000;
      calibrated = 0;
      hit = 0;
      found = -1;
      for (int attempt = 0; attempt < 16 && !hit; attempt++) begin
        name = $sformatf("%s, frame %0d", what, attempt);
        read_dropped(dropped);
        wait (status[2:0] == 3'd2);

        // the first path of the last delimiter symbol residue samples after a word boundary
        lead = (distance + 4) / 5;
        residue = 5 * lead - distance;
        frame = make_frame(0, 48, data_symbols);
        start = now_index() + 3000;
        frame.start = start - wrap_mod(start + frame.tap_delay[0] + longint'(48 + model.sfd_len - 1) * SYMBOL_SAMPLES, 5) + residue;
        launch(frame);
        anchor = longint'(frame.true_ts()) - residue;
        if (from_state == 4)
          anchor += model.data_offset + longint'(DATA_SYMBOL_SAMPLES) * data_symbols;
        gap_word = anchor / 5 + lead;
        fe.gap_start.push_back(gap_word);
        fe.gap_end.push_back(gap_word + 1);
        step_time.delete();
        step_from.delete();
        step_to.delete();
        steps_on = 1;
        wait_index(5 * gap_word + 1000);
        steps_on = 0;

        // the step and the gap's step to fill right behind it
        step = -1;
        foreach (step_time[k])
          if (step < 0 && step_from[k] == from_state && step_to[k] == to_state)
            step = k;
        cycles = 0;
        if (step >= 0 && step + 1 < step_time.size() && step_from[step + 1] == to_state && step_to[step + 1] == 1)
          cycles = int'((step_time[step + 1] - step_time[step]) / core_period);
        if (cycles > 0)
          note($sformatf("%s: gap %0d samples after the anchor, seen %0d core cycles after the step from %0d to %0d", name, distance, cycles, from_state, to_state));
        else
          note($sformatf("%s: gap %0d samples after the anchor, seen before the step from %0d to %0d (steps %s)", name, distance, from_state, to_state, list_text(step_to)));

        // the frame's packets: one event, or two when the gap follows the end of the frame
        events = (from_state == 4 && cycles > 0) ? 2 : 1;
        wait_packets(PKT_EVENT, events, 60000.0);
        #3000;
        report = place_of(PKT_REPORT, -1, 0);
        data_place = place_of(PKT_DATA, -1, 0);
        first_event = place_of(PKT_EVENT, -1, 0);
        second_event = place_of(PKT_EVENT, -1, 1);
        if (cycles > 0 && from_state == 3) begin
          if (report >= 0 && first_event > report && data_place < 0)
            pass($sformatf("%s: report, then the event", name));
          else
            fail($sformatf("%s: expected the report and then the event, seen %s", name, inbox_text()));
          check_report(frame, name, 1, 1000.0, 0, rx, ok);
          check_event(EV_GAP, 0, 0, name, 1000.0);
        end
        else if (cycles > 0) begin
          if (report >= 0 && data_place > report && first_event > data_place && second_event > first_event)
            pass($sformatf("%s: report, data, then both events", name));
          else
            fail($sformatf("%s: expected the report, the data packet and two events, seen %s", name, inbox_text()));
          check_report(frame, name, 1, 1000.0, 0, rx, ok);
          if (ok)
            check_data(frame, rx, name, 1, 0, 1000.0, lost, ok);
          check_event(EV_FRAME_DONE, data_symbols, 0, name, 1000.0);
          check_event(EV_GAP, 0, 0, $sformatf("%s, gap after the frame", name), 1000.0);
        end
        else begin
          // a gap ahead of the step cuts the frame, whose packets are only noted
          note($sformatf("%s: %s", name, inbox_text()));
          inbox.delete();
        end
        read_dropped(dropped_after);
        expect_equal($sformatf("%s: ERRORS.dropped", name), dropped_after, dropped);
        expect_quiet(name, 1000.0);

        // the next gap, a sample at a time once the first frame has given the distance
        if (cycles == 1) begin
          hit = 1;
          found = distance;
          pass($sformatf("%s: the gap was seen one core cycle after the step from %0d to %0d", name, from_state, to_state));
        end
        else if (cycles > 1) begin
          distance -= calibrated ? 1 : int'($floor(real'(cycles - 1) * core_period * 5.0 / sample_period));
          calibrated = 1;
        end
        else
          distance += calibrated ? 1 : 500;
      end
      stop_reception(32'h18);
      if (!hit)
        fail($sformatf("%s: no frame of sixteen placed its gap one core cycle after the step from %0d to %0d", what, from_state, to_state));
    endtask

    // a gap one core cycle after the delimiter match: the event follows the frame's report
    task gap_after_match();
      int distance;
      gap_behind_step("gap after the match", 16, 3, 4, distance);
      if (distance >= 0)
        time_sync_behind_report(distance);
    endtask

    // a gap one core cycle after a frame's end: both events come out and none is dropped
    task gap_after_frame_end();
      int distance;
      gap_behind_step("gap after the frame's end", 3, 4, 2, distance);
    endtask

    // Six time_sync edges at the least spacing across the report and the event of ranging-only
    // frames. The gap case before has found the distance from the first path of the last delimiter
    // symbol to the word that the core sees one cycle after the match. The report is requested
    // five cycles after the match and the event follows it, so the first edge marks a word from
    // none to three words behind that one, a word further in each frame. The edges come every four
    // words, so the four frames line them up against every phase of the writer's work on the two
    // packets.
    task time_sync_behind_report(input int distance);
      string what;
      string name;
      tx_frame frame;
      longint enable_index;
      longint start;
      longint word_after_match;
      longint expected[$];
      longint word;
      realtime first_rise;
      reception rx;
      int lead;
      int residue;
      int dropped;
      int dropped_after;
      int report;
      int event_place;
      bit ok;

      what = "time_sync behind a report";
      watchdog_us = watchdog_us + 600.0;
      frame_setup(16, 0);
      reg_write(7, {16'd496, 16'd0});
      start_reception(32'h18, enable_index);
      lead = (distance + 4) / 5;
      residue = 5 * lead - distance;
      for (int shift = 0; shift < 4; shift++) begin
        name = $sformatf("%s, first mark %0d words behind the match", what, shift);
        read_dropped(dropped);
        wait (status[2:0] == 3'd2);
        frame = make_frame(0, 48, 0);
        start = now_index() + 3000;
        frame.start = start - wrap_mod(start + frame.tap_delay[0] + longint'(48 + model.sfd_len - 1) * SYMBOL_SAMPLES, 5) + residue;
        launch(frame);
        word_after_match = (longint'(frame.true_ts()) - residue) / 5 + lead;

        // the first rising edge one word ahead of the word that it marks
        expected.delete();
        while (bus_word < word_after_match + shift - 1)
          @(posedge clk_sample);
        #1;
        first_rise = $realtime;
        for (int k = 0; k < 6; k++) begin
          #(first_rise + k * time_sync_spacing() - $realtime);
          time_sync_pulse(word);
          expected.push_back(word);
        end
        wait_packets(PKT_EVENT, 1, 100000.0);
        wait_packets(PKT_TIME_SYNC, 6, 10000.0);
        #3000;
        note($sformatf("%s: %s", name, inbox_text()));
        report = place_of(PKT_REPORT, -1, 0);
        event_place = place_of(PKT_EVENT, -1, 0);
        if (report >= 0 && event_place > report)
          pass($sformatf("%s: report, then the event", name));
        else
          fail($sformatf("%s: expected the report and then the event, seen %s", name, inbox_text()));
        expect_equal($sformatf("%s: time-sync packets for 6 edges", name), count_packets(PKT_TIME_SYNC), 6);
        foreach (expected[k])
          if (count_packets(PKT_TIME_SYNC) > 0)
            check_time_sync(expected[k], $sformatf("%s, edge %0d", name, k));
          else
            fail($sformatf("%s, edge %0d: no time-sync packet", name, k));
        check_report(frame, name, 1, 1000.0, 0, rx, ok);
        check_event(EV_FRAME_DONE, 0, 0, name, 1000.0);
        read_dropped(dropped_after);
        expect_equal($sformatf("%s: ERRORS.dropped", name), dropped_after, dropped);
        expect_quiet(name, 1000.0);
      end
      stop_reception(32'h18);
    endtask

    // the first bytes of a CIR segment 0 at the host port
    task wait_segment_start(input string what, output bit ok);
      realtime give_up;
      give_up = $realtime + 200000.0;
      ok = 0;
      while (!ok && $realtime < give_up) begin
        @(posedge clk_host);
        #1;
        ok = decoder.in_packet && decoder.body.size() >= 2 && decoder.body[0] == PKT_CIR && decoder.body[1] == 0;
      end
      if (!ok)
        fail($sformatf("%s: no CIR segment 0 began at the host port", what));
    endtask

    // Edges of time_sync at the given offsets from the moment the first bytes of a segment 0 reach
    // the host port. Segment 1 is then being written, and each segment takes at least 124 core
    // cycles, because the dump reads at most one group every four cycles. Allowing 400 ns from the
    // end of segment 0 to its bytes at the port and from an edge to its request, an edge's packet
    // is written behind segment 1 at the earliest and behind the segment streaming at its latest
    // request time at the latest. Every packet must come out, in that span.
    task edges_in_dump(input string what, input real offsets[$], input longint peak_index, output half_result half);
      longint words[$];
      longint word;
      realtime seen;
      cir_dump dump;
      int segments[4];
      int sync_place;
      int latest;
      bit in_order;
      bit ok;

      half = null;
      wait_segment_start(what, ok);
      if (!ok)
        return;
      seen = $realtime;
      foreach (offsets[k]) begin
        #(seen + offsets[k] - $realtime);
        time_sync_pulse(word);
        words.push_back(word);
      end
      wait_packets(PKT_CIR, 4, 100000.0);
      wait_packets(PKT_TIME_SYNC, offsets.size(), 20000.0);
      #2000;

      foreach (segments[s])
        segments[s] = place_of(PKT_CIR, s, 0);
      in_order = segments[0] >= 0 && segments[1] > segments[0] && segments[2] > segments[1] && segments[3] > segments[2];
      foreach (offsets[k]) begin
        sync_place = place_of(PKT_TIME_SYNC, -1, k);
        latest = 1 + int'($floor((offsets[k] + 400.0) / (124.0 * core_period)));
        if (sync_place < segments[1] || (k > 0 && sync_place < place_of(PKT_TIME_SYNC, -1, k - 1)) || (latest < 3 && sync_place > segments[latest + 1]))
          in_order = 0;
      end
      if (in_order)
        pass($sformatf("%s: %s", what, inbox_text()));
      else
        fail($sformatf("%s: expected segments 0 to 3 with the %0d time-sync packets in order behind segment 1, each before the segment after the latest that can stream at its edge, seen %s", what, offsets.size(), inbox_text()));
      expect_equal($sformatf("%s: time-sync packets for %0d edges", what, offsets.size()), count_packets(PKT_TIME_SYNC), offsets.size());
      foreach (words[k])
        if (count_packets(PKT_TIME_SYNC) > 0)
          check_time_sync(words[k], $sformatf("%s, edge %0d", what, k));
        else
          fail($sformatf("%s, edge %0d: no time-sync packet", what, k));
      take_dump(1000.0, dump, ok);
      if (ok && !check_dump_by_peak(dump, peak_index, 64, what, half))
        half = null;
    endtask

    // the first count bins of a dump against the model's halves of n_symbols ending from last down
    function bit match_dump_start(longint s0, longint last, int n_symbols, cir_dump dump, int count, output longint first);
      symbol_cir entry;
      int sum_i[496];
      int sum_q[496];
      bit same;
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
      for (longint end_symbol = last; end_symbol > last - 300 && end_symbol - n_symbols >= 0; end_symbol--) begin
        same = 1;
        for (int b = 0; b < count; b++)
          if (sum_i[b] != dump.ci[b] || sum_q[b] != dump.cq[b])
            same = 0;
        if (same) begin
          first = end_symbol - n_symbols + 1;
          return 1;
        end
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
      return 0;
    endfunction

    // A stop while segment 1 streams, with a time-sync packet written behind it. Segment 1 is
    // completed with words of 0 and the time-sync packet is kept. The stop's write takes a few
    // hundred nanoseconds, well inside the 124 core cycles of segment 1.
    task stop_behind_sync(input string what, input longint s0);
      longint word;
      cir_dump dump;
      out_packet packet;
      longint first;
      int segments[4];
      int sync_place;
      int kept;
      bit ok;

      wait_segment_start(what, ok);
      if (!ok)
        return;
      time_sync_pulse(word);
      stop_reception(32'h1C);
      wait_packets(PKT_TIME_SYNC, 1, 60000.0);
      #5000;
      foreach (segments[s])
        segments[s] = place_of(PKT_CIR, s, 0);
      sync_place = place_of(PKT_TIME_SYNC, -1, 0);
      if (segments[0] >= 0 && segments[1] > segments[0] && sync_place > segments[1] && segments[2] < 0 && segments[3] < 0)
        pass($sformatf("%s: %s", what, inbox_text()));
      else
        fail($sformatf("%s: expected segments 0 and 1 and the time-sync packet, seen %s", what, inbox_text()));
      if (sync_place >= 0)
        check_time_sync(word, what);
      if (segments[0] < 0 || segments[1] < 0) begin
        inbox.delete();
        return;
      end

      // the words of segment 1 that the dump wrote before the stop, then words of 0
      dump = new();
      for (int segment = 0; segment < 2; segment++) begin
        take_packet(PKT_CIR, 1000.0, packet, ok);
        if (segment == 0)
          dump.arrival_index = packet.arrival_index;
        for (int n = 0; n < 124 && n < packet.length; n++) begin
          dump.ci[124 * segment + n] = int'($signed(packet.words[n][15:0]));
          dump.cq[124 * segment + n] = int'($signed(packet.words[n][31:16]));
        end
      end
      kept = 248;
      while (kept > 124 && dump.ci[kept - 1] == 0 && dump.cq[kept - 1] == 0)
        kept--;
      if (kept < 248)
        pass($sformatf("%s: segment 1 ends in %0d words of 0", what, 248 - kept));
      else
        fail($sformatf("%s: segment 1 has no words of 0 at its end, so the stop did not cut it", what));
      if (match_dump_start(s0, (dump.arrival_index - s0) / SYMBOL_SAMPLES - 1, 64, dump, kept, first))
        pass($sformatf("%s: segment 0 and the first %0d words of segment 1 equal the model's half of symbols %0d to %0d", what, kept - 124, first, first + 63));
      else
        fail($sformatf("%s: segment 0 and the first %0d words of segment 1 match no half of 64 symbols in the model", what, kept - 124));
    endtask

    // two edges 0.8 us apart, then six at the least spacing, each group while a dump streams, then a stop
    task time_sync_during_segment();
      string what;
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      tx_frame frame;
      longint enable_index;
      half_result half;
      real offsets[$];
      int dropped;
      int dropped_after;

      what = "time_sync while a segment streams";
      watchdog_us = watchdog_us + 600.0;
      read_dropped(dropped);
      random_code(code_pos, code_neg);
      configure(code_pos, code_neg, 64, 32'h1FFFF, 32'h4008_00B4, 32'h01F0_0010, 32'h1);

      // a preamble that is never detected, so that the dumps hold a known half
      frame = make_frame(now_index() + 2000, 1000000, 0);
      frame.sfd_len = 0;
      launch(frame);
      wait_index(frame.start);
      start_reception(32'h1C, enable_index);
      offsets = '{0.0, 800.0};
      edges_in_dump($sformatf("%s, two edges 0.8 us apart", what), offsets, frame.start + frame.tap_delay[0], half);
      offsets.delete();
      for (int k = 0; k < 6; k++)
        offsets.push_back(k * time_sync_spacing());
      edges_in_dump($sformatf("%s, six edges at the least spacing", what), offsets, frame.start + frame.tap_delay[0], half);
      if (half != null)
        stop_behind_sync($sformatf("%s, stop behind a time-sync packet", what), half.s0);
      else
        fail($sformatf("%s: no dump matched the model, so the stop is not tried", what));
      stop_reception(32'h1C);
      frame.last_index = now_index();
      #5000;
      read_dropped(dropped_after);
      expect_equal($sformatf("%s: ERRORS.dropped", what), dropped_after, dropped);
    endtask

    // one frame from a fresh enable, its report, data and loop offset against the model
    task receive_from_enable(input tx_frame frame, input longint planned, input string what, input bit against_sent, output reception rx);
      longint enable_index;
      int values[$];
      realtime stamps[$];

      launch(frame);
      wait_index(planned - 85);
      start_reception(32'h18, enable_index);
      fork
        receive_frame(frame, what, against_sent, 0, rx);
        watch_offset(values, stamps);
      join
      if (rx != null && rx.half != null && rx.half.found)
        check_offset_series(what, rx, frame, values, stamps);
      check_status_after_frame(what);
      stop_reception(32'h18);
    endtask

    function void replace_paths(tx_frame frame, int delays[$], real gains[$]);
      real angle;
      frame.tap_delay.delete();
      frame.tap_i.delete();
      frame.tap_q.delete();
      foreach (delays[p]) begin
        angle = TWO_PI * random.uniform();
        frame.add_tap(delays[p], gains[p] * $cos(angle), gains[p] * $sin(angle));
      end
    endfunction

    // frames at the reset values, with the code the only register written
    task run_defaults();
      int starts[4] = '{-250, 0, 180, 420};
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      tx_frame frame;
      longint planned;
      reception rx;
      int delay;
      int later;
      string what;

      watchdog_us = 1500.0;
      power_up();
      fe.noise_sigma = 0.35;

      // the two thresholds as the frames meet them
      expect_register(8'h04, reset_value(8'h04), "reset value");
      expect_register(8'h0A, reset_value(8'h0A), "reset value");
      random_code(code_pos, code_neg);
      reg_write(1, code_pos);
      reg_write(2, code_neg);

      // The delimiter time-out of 64 symbols counts from a search that begins after a half of 64,
      // so each frame starts near a fresh enable and its preamble of 100 symbols fills the first half.
      foreach (starts[k]) begin
        planned = now_index() + 1500;
        frame = make_frame(planned + starts[k], 100, model.data_symbols);
        receive_from_enable(frame, planned, $sformatf("reset values, start %s", signed_text(starts[k])), 1, rx);
      end

      // weak first path ahead of the bench's channel, at 9.9 dB and at -14 dB to the noise
      planned = now_index() + 1500;
      frame = make_frame(planned, 100, model.data_symbols);
      delay = frame.tap_delay[0];
      later = random.range(6, 24);
      replace_paths(frame, '{delay, delay + later, delay + later + random.range(3, 5)}, '{1.1, 2.7, 0.7});
      receive_from_enable(frame, planned, $sformatf("reset values, first path of 1.1 %0d samples ahead", later), 1, rx);

      // A first path at -14 dB is taken at three times the noise and passed over at six times in
      // most frames, so ts is not judged and the bin taken is only noted.
      planned = now_index() + 1500;
      frame = make_frame(planned, 100, model.data_symbols);
      delay = frame.tap_delay[0];
      later = random.range(6, 24);
      replace_paths(frame, '{delay, delay + later, delay + later + random.range(3, 5)}, '{0.07, 2.7, 0.7});
      what = $sformatf("reset values, first path of 0.07 %0d samples ahead", later);
      receive_from_enable(frame, planned, what, 0, rx);
      if (rx != null && rx.half != null && rx.half.found)
        note($sformatf("%s: fp_bin %0d, sent first path in bin %0d", what, rx.half.le.fp_bin, wrap_mod(frame.start + delay - rx.s0, SYMBOL_SAMPLES)));

      // a second path one sample behind the first, which pulls the loop late
      planned = now_index() + 1500;
      frame = make_frame(planned, 100, model.data_symbols);
      delay = frame.tap_delay[0];
      replace_paths(frame, '{delay, delay + 1, delay + random.range(8, 13)}, '{2.7, 1.5, 0.7});
      receive_from_enable(frame, planned, "reset values, second path one sample behind", 1, rx);
      expect_quiet("defaults", 5000.0);
    endtask

    // the segments that a stop left, then a read of ID. A reply that does not come means the buffer
    // waits on a segment that the stop abandoned.
    task port_after_stop(input string what, output int segments);
      byte unsigned body[$];
      out_packet packet;
      realtime give_up;
      int quiet;
      bit in_order;
      bit ok;

      // port quiet for 64 edges
      give_up = $realtime + 60000.0;
      quiet = 0;
      while (quiet < 64 && $realtime < give_up) begin
        @(posedge clk_host);
        quiet = (tx_valid_at_edge() === 1'b1) ? 0 : quiet + 1;
      end
      if (quiet < 64)
        fail($sformatf("%s: the host port still sends 60 us after the stop", what));

      // first segments of one dump, in order

      segments = count_packets(PKT_CIR);
      in_order = segments == inbox.size() && segments < 4;
      foreach (inbox[k])
        if (inbox[k].kind != PKT_CIR || inbox[k].field != k || inbox[k].length != 124)
          in_order = 0;
      if (!in_order)
        fail($sformatf("%s: expected the first segments of one dump alone, seen %s", what, inbox_text()));
      inbox.delete();

      // read of ID
      body = {8'h02, 8'h12};
      send_body(body, $sformatf("%s, read of ID", what));
      take_packet(PKT_REPLY, 5000.0, packet, ok);
      if (!ok)
        fail($sformatf("%s: no reply to the read of ID within 5 us, %0d segments before it", what, segments));
      else if (packet.field != 8'h12 || packet.words[0] != 32'h5557_4231 || inbox.size() != 0)
        fail($sformatf("%s: reply of field 0x%02x and value 0x%08x to the read of ID, %0d packets with it", what, packet.field, packet.words[0], inbox.size()));
      else
        pass($sformatf("%s: %0d segments, then ID read back", what, segments));
      inbox.delete();
    endtask

    // The buffer takes the request of segment 2 in the cycle after the last word of segment 1, and the
    // first bytes of segment 0 reach the port as segment 1 starts. Each stop is timed from those bytes
    // and moved toward the end of segment 1, which a segment 1 at the port shows it passed, by a step
    // that halves at each turn. The clocks meet in a new phase at every enable, so the attempts around
    // that end land on different core cycles.
    task run_abort_scan();
      string what;
      bit [31:0] code_pos;
      bit [31:0] code_neg;
      longint enable_index;
      longint first_byte;
      int lead;
      int step;
      int segments;
      bit late;
      bit was_late;
      bit ok;

      watchdog_us = 4000.0;
      power_up();
      random_code(code_pos, code_neg);
      configure(code_pos, code_neg, 16, 32'h1FFFF, 32'h4008_00B4, 32'h01F0_0010, 32'h1);

      lead = 0;
      step = 32;
      was_late = 0;
      for (int attempt = 1; attempt <= 64 && failures == 0; attempt++) begin
        what = $sformatf("abort scan, attempt %0d", attempt);
        start_reception(32'h1C, enable_index);
        wait_segment_start(what, ok);
        if (!ok)
          return;
        first_byte = host_edges;
        while (host_edges < first_byte + lead)
          @(posedge clk_host);
        note($sformatf("%s: stop sent %0d clk_host edges after the first byte of segment 0", what, lead));
        stop_reception(32'h1C);
        port_after_stop(what, segments);

        // toward the end of segment 1
        late = segments > 1;
        if (late != was_late && step > 1)
          step = step / 2;
        lead = late ? lead - step : lead + step;
        was_late = late;
      end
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
    offered_last = host_tx_valid === 1'b1 && decoder.completes(host_tx_data);
    if (offered_last)
      offered_kind = decoder.body[0];
    case (tx_ready_mode)
      0: host_tx_ready = 0;
      1: host_tx_ready = 1;
      3: host_tx_ready = tx_budget > 0;
      4: host_tx_ready = !offered_last || hold_edges >= 4;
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

  // a byte on offer belongs to a complete packet that is not fully read, so irq is high with it
  always @(posedge clk_host) begin
    if (monitors_armed && rst_core_n && rst_host_n && !test_mode && !host_on_core && decode_output
        && tx_valid_at_edge() === 1'b1 && irq_at_edge() !== 1'b1) begin
      if (!irq_low_run)
        tb.fail($sformatf("irq low at a clk_host edge while host_tx_valid offers byte 0x%02x%s", tx_data_at_edge(),
                          offered_last ? $sformatf(", the last byte of a type 0x%02x packet", offered_kind) : ""));
      irq_low_run = 1;
    end
    else
      irq_low_run = 0;
  end

  // Last bytes held by the host in ready mode 4. A packet counts as the last one in the buffer when
  // no byte is offered for six edges after its last byte moved, which is longer than the fetch of a
  // word that was already visible.
  always @(posedge clk_host) begin
    if (tx_ready_mode == 4 && monitors_armed && rst_core_n && rst_host_n) begin
      if (offered_last && tx_valid_at_edge() === 1'b1 && !host_tx_ready) begin
        hold_edges++;
        if (irq_at_edge() !== 1'b1)
          hold_irq_low = 1;
      end
      else if (offered_last && tx_valid_at_edge() === 1'b1) begin
        if (hold_edges == 4 && offered_kind >= PKT_REPORT && offered_kind <= PKT_EVENT) begin
          held_packets[offered_kind - PKT_REPORT]++;
          if (hold_irq_low)
            held_irq_low[offered_kind - PKT_REPORT]++;
          watch_after_move = 1;
          moved_kind = offered_kind;
          quiet_edges = 0;
          irq_fell = 0;
        end
        hold_edges = 0;
        hold_irq_low = 0;
      end
      else if (watch_after_move) begin
        if (tx_valid_at_edge() === 1'b1)
          watch_after_move = 0;
        else begin
          quiet_edges++;
          if (quiet_edges <= 3 && irq_at_edge() === 1'b0)
            irq_fell = 1;
          if (quiet_edges == 6) begin
            held_last[moved_kind - PKT_REPORT]++;
            if (!irq_fell)
              held_irq_stuck[moved_kind - PKT_REPORT]++;
            watch_after_move = 0;
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (steps_on && status[2:0] !== step_state) begin
      step_time.push_back($realtime);
      step_from.push_back(step_state);
      step_to.push_back(status[2:0]);
    end
    step_state = status[2:0];
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("host_period_ns=%f", host_period));
    void'($value$plusargs("watchdog_scale=%f", watchdog_scale));
    model = new();
    model.set_defaults();
    model.core_period = core_period;

    // 530.8 MS/s at 133 MHz, and the same share of capacity at any core clock
    if (test_name == "capacity")
      sample_period = 9.42 * core_period / 7.518;
    void'($value$plusargs("sample_period_ns=%f", sample_period));
    steady_sample_period = sample_period;
    random = new(seed);
    core_phase = core_period * random.uniform();
    sample_phase = sample_period * random.uniform();
    host_phase = host_period * random.uniform();

    // A tester pattern sets the phases on its own grid. They replace the drawn ones, so every later draw is
    // the same with or without them.
    void'($value$plusargs("core_phase_ns=%f", core_phase));
    void'($value$plusargs("sample_phase_ns=%f", sample_phase));
    void'($value$plusargs("host_phase_ns=%f", host_phase));
    time_sync_grid = $test$plusargs("time_sync_grid");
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
      "data": tb.run_data();
      "drift_long": tb.run_drift_long();
      "timing": tb.run_timing();
      "resets": tb.run_resets();
      "config": tb.run_config();
      "defaults": tb.run_defaults();
      "abort_scan": tb.run_abort_scan();
      default: tb.fail($sformatf("unknown test %s", test_name));
    endcase
    tb.finish_run();
  end

  initial begin
    #1;
    // a tester pattern recorded at a slower sample clock stretches every run's watchdog by the same factor
    while ($realtime < watchdog_us * watchdog_scale * 1000.0)
      #1000;
    tb.fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us * watchdog_scale));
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
