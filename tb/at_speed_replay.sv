`timescale 1ns/1ps

module at_speed_replay;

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
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_host_n(rst_host_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .time_sync(time_sync),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_valid(sample_valid),
    .fe_ctrl(fe_ctrl),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .irq(irq),
    .status(status)
  );

  // pattern
  typedef struct {
    string name;
    int seed;
    real period_ns;
    longint end_ps;
    longint drive_ps[3];
    int clock_first, clock_count;
    int pin_first, pin_count;
    int sample_first, sample_count;
    int ready_first, ready_count;
    int in_first, in_count;
    int out_first, out_count;
  } burst_t;

  typedef struct {
    int clock;
    longint start_ps;
    longint half_ps;
    longint count;
    bit level;
  } clock_run_t;

  typedef struct {
    int pin;
    longint time_ps;
    bit value;
  } pin_event_t;

  typedef struct {
    logic [14:0] i;
    logic [14:0] q;
    logic valid;
  } sample_t;

  typedef struct {
    longint at_edge;
    logic [7:0] value;
  } host_byte_t;

  typedef struct {
    longint at_edge;
    bit value;
  } ready_run_t;

  burst_t bursts[$];
  clock_run_t clock_runs[$];
  pin_event_t pin_events[$];
  sample_t samples[$];
  ready_run_t ready_runs[$];
  host_byte_t bytes_in[$];
  host_byte_t bytes_out[$];

  string clock_names[3] = '{"clk_core", "clk_sample", "clk_host"};
  string pin_names[6] = '{"rst_core_n", "rst_sample_n", "rst_host_n", "test_mode", "scan_en", "time_sync"};
  string drive_names[3] = '{"sample", "host_rx", "host_tx_ready"};

  string pattern_file = "";
  real expected_period_ns = 6.25;
  real drain_ns = 2000.0;
  real gap_ns = 1000.0;
  int max_reports = 20;

  // a tester's clock placement, moved by up to the pattern's margin against the core clock
  real shift_ns[3] = '{0.0, 0.0, 0.0};
  longint shift_ps[3] = '{0, 0, 0};

  int failures = 0;
  longint compared = 0;
  longint shift_least = 0;
  longint shift_most = 0;
  longint expected_total = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string what);
    failures++;
    if (failures <= max_reports)
      $display("AT-SPEED FAIL [%0.3f ns] %s", $realtime, what);
  endfunction

  function automatic void stop(string what);
    $display("AT-SPEED FAIL %s", what);
    $fatal(1, "%s", what);
  endfunction

  function automatic int name_index(string names[], string name);
    foreach (names[k])
      if (names[k] == name)
        return k;
    return -1;
  endfunction

  // a line that does not parse, or a burst without its end line, clocks, drive times or sample words, stops
  // the replay
  task automatic load_pattern();
    int fd;
    int line_number;
    string line;
    string tag;
    string name;
    int number;
    longint a;
    longint b;
    longint c;
    longint d;
    logic [14:0] si;
    logic [14:0] sq;
    int value;
    bit open;
    bit header;
    burst_t burst;
    bit seen_clock[3];
    fd = $fopen(pattern_file, "r");
    if (fd == 0)
      stop($sformatf("can't read the pattern %s", pattern_file));
    line_number = 0;
    open = 0;
    header = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", tag));
      if (!header) begin
        if (tag != "pattern" || $sscanf(line, "pattern %s %d", name, number) != 2 || name != "uwbrx_at_speed"
            || number != 1)
          stop($sformatf("%s line %0d: not an at-speed pattern of format 1: %s", pattern_file, line_number, line));
        header = 1;
        continue;
      end
      if (tag == "burst") begin
        if (open)
          stop($sformatf("%s line %0d: burst %s has no end line", pattern_file, line_number, burst.name));
        if ($sscanf(line, "burst %s %d %f", burst.name, burst.seed, burst.period_ns) != 3)
          stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
        burst.end_ps = -1;
        burst.clock_count = 0;
        burst.pin_count = 0;
        burst.sample_count = 0;
        burst.ready_count = 0;
        burst.in_count = 0;
        burst.out_count = 0;
        burst.drive_ps = '{-1, -1, -1};
        burst.clock_first = clock_runs.size();
        burst.pin_first = pin_events.size();
        burst.sample_first = samples.size();
        burst.ready_first = ready_runs.size();
        burst.in_first = bytes_in.size();
        burst.out_first = bytes_out.size();
        seen_clock = '{0, 0, 0};
        open = 1;
        continue;
      end
      if (!open)
        stop($sformatf("%s line %0d: a record outside any burst: %s", pattern_file, line_number, line));
      case (tag)
        "clock": begin
          clock_run_t run;
          if ($sscanf(line, "clock %s %d %d %d %d", name, a, b, c, value) != 5 || name_index(clock_names, name) < 0
              || a < 0 || b < 0 || c < 1 || (c > 1 && b == 0) || value > 1)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          run.clock = name_index(clock_names, name);
          run.start_ps = a;
          run.half_ps = b;
          run.count = c;
          run.level = value[0];
          clock_runs.push_back(run);
          seen_clock[run.clock] = 1;
        end
        "pin": begin
          pin_event_t event_record;
          if ($sscanf(line, "pin %s %d %d", name, a, value) != 3 || name_index(pin_names, name) < 0 || a < 0
              || value > 1)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          event_record.pin = name_index(pin_names, name);
          event_record.time_ps = a;
          event_record.value = value[0];
          if (pin_events.size() > burst.pin_first && pin_events[$].time_ps > a)
            stop($sformatf("%s line %0d: pin events out of time order", pattern_file, line_number));
          pin_events.push_back(event_record);
        end
        "s": begin
          sample_t word;
          if ($sscanf(line, "s %d %h %h %d", a, si, sq, value) != 4 || value > 1)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          if (a != samples.size() - burst.sample_first)
            stop($sformatf("%s line %0d: sample edge %0d where edge %0d was due", pattern_file, line_number, a,
                           samples.size() - burst.sample_first));
          word.i = si;
          word.q = sq;
          word.valid = value[0];
          samples.push_back(word);
        end
        "ready": begin
          ready_run_t run;
          if ($sscanf(line, "ready %d %d", a, value) != 2 || a < 0 || value > 1)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          run.at_edge = a;
          run.value = value[0];
          ready_runs.push_back(run);
        end
        "in", "out": begin
          host_byte_t host_byte;
          if ($sscanf(line, "%s %d %h", name, a, value) != 3 || a < 0 || value > 255)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          host_byte.at_edge = a;
          host_byte.value = 8'(value);
          if (tag == "in")
            bytes_in.push_back(host_byte);
          else
            bytes_out.push_back(host_byte);
        end
        "drive": begin
          if ($sscanf(line, "drive %s %d", name, a) != 2 || name_index(drive_names, name) < 0 || a <= 0)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          number = name_index(drive_names, name);
          burst.drive_ps[number] = a;
        end
        "end": begin
          if ($sscanf(line, "end %d", a) != 1 || a <= 0)
            stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
          burst.end_ps = a;
          burst.clock_count = clock_runs.size() - burst.clock_first;
          burst.pin_count = pin_events.size() - burst.pin_first;
          burst.sample_count = samples.size() - burst.sample_first;
          burst.ready_count = ready_runs.size() - burst.ready_first;
          burst.in_count = bytes_in.size() - burst.in_first;
          burst.out_count = bytes_out.size() - burst.out_first;
          foreach (seen_clock[k])
            if (!seen_clock[k])
              stop($sformatf("burst %s has no %s", burst.name, clock_names[k]));
          foreach (burst.drive_ps[k])
            if (burst.drive_ps[k] < 0)
              stop($sformatf("burst %s has no drive time for the %s pins", burst.name, drive_names[k]));
          if (burst.sample_count == 0 || burst.ready_count == 0)
            stop($sformatf("burst %s has no sample words or no host_tx_ready", burst.name));
          bursts.push_back(burst);
          open = 0;
        end
        default: stop($sformatf("%s line %0d: unparsed line: %s", pattern_file, line_number, line));
      endcase
    end
    $fclose(fd);
    if (!header)
      stop($sformatf("%s holds no pattern", pattern_file));
    if (open)
      stop($sformatf("%s ends inside burst %s, with no end line", pattern_file, burst.name));
    if (bursts.size() == 0)
      stop($sformatf("%s holds no burst", pattern_file));
    foreach (bursts[k]) begin
      if (bursts[k].period_ns < expected_period_ns - 0.0005 || bursts[k].period_ns > expected_period_ns + 0.0005)
        stop($sformatf("burst %s was written at clk_core %0.3f ns, not %0.3f ns", bursts[k].name,
                       bursts[k].period_ns, expected_period_ns));
      expected_total += bursts[k].out_count;
    end
    if (expected_total == 0)
      stop($sformatf("%s expects no host byte out, so it compares nothing", pattern_file));
  endtask

  // burst in progress, and its origin on the simulation's time line
  int current = -1;
  longint origin_ps = 0;
  bit active = 0;

  task automatic wait_until(longint burst_time_ps);
    longint delay;
    delay = origin_ps + burst_time_ps - now_ps();
    if (delay > 0)
      #(real'(delay) / 1000.0);
  endtask

  task automatic drive_clock(int k, bit value);
    case (k)
      0: clk_core = value;
      1: clk_sample = value;
      default: clk_host = value;
    endcase
  endtask

  for (genvar k = 0; k < 3; k++) begin : clocks
    initial begin
      for (int b = 0; ; b++) begin
        wait (current == b);
        for (int r = bursts[b].clock_first; r < bursts[b].clock_first + bursts[b].clock_count; r++) begin
          if (clock_runs[r].clock != k)
            continue;
          for (longint n = 0; n < clock_runs[r].count; n++) begin
            wait_until(clock_runs[r].start_ps + n * clock_runs[r].half_ps + shift_ps[k]);
            drive_clock(k, clock_runs[r].level ^ n[0]);
          end
        end
      end
    end
  end

  task automatic drive_pin(int k, bit value);
    case (k)
      0: rst_core_n = value;
      1: rst_sample_n = value;
      2: rst_host_n = value;
      3: test_mode = value;
      4: scan_en = value;
      default: time_sync = value;
    endcase
  endtask

  initial begin
    for (int b = 0; ; b++) begin
      wait (current == b);
      for (int e = bursts[b].pin_first; e < bursts[b].pin_first + bursts[b].pin_count; e++) begin
        wait_until(pin_events[e].time_ps);
        drive_pin(pin_events[e].pin, pin_events[e].value);
      end
    end
  end

  // sample words: the word that edge n takes is driven the recorded time after edge n - 1
  longint sample_edge = 0;

  function automatic void drive_sample(longint number);
    int index;
    if (number >= bursts[current].sample_count)
      return;
    index = bursts[current].sample_first + int'(number);
    sample_i = samples[index].i;
    sample_q = samples[index].q;
    sample_valid = samples[index].valid;
  endfunction

  always @(posedge clk_sample) begin
    if (active) begin
      sample_edge++;
      #(real'(bursts[current].drive_ps[0]) / 1000.0);
      drive_sample(sample_edge);
    end
  end

  // die outputs as they stood before the current time step, as the bench reads them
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

  // Bytes in are offered in order and held until the die takes them, and bytes out are compared in order
  // wherever valid and ready are high at an edge, because a tester can't hold the crossings to the cycle.
  longint host_edge = 0;
  int next_in = 0;
  int next_out = 0;
  int next_ready = 0;
  bit in_reset = 1;

  function automatic void drive_ready(longint number);
    int last;
    last = bursts[current].ready_first + bursts[current].ready_count;
    while (next_ready + 1 < last && ready_runs[next_ready + 1].at_edge <= number)
      next_ready++;
    host_tx_ready = (ready_runs[next_ready].at_edge <= number) ? ready_runs[next_ready].value : 1'b0;
  endfunction

  function automatic void drive_host_byte(longint number);
    if (next_in < bursts[current].in_first + bursts[current].in_count && bytes_in[next_in].at_edge <= number) begin
      host_rx_data = bytes_in[next_in].value;
      host_rx_valid = 1;
    end
    else
      host_rx_valid = 0;
  endfunction

  always @(posedge clk_host) begin
    logic ready_seen;
    logic valid_seen;
    logic [7:0] data_seen;
    if (active) begin
      ready_seen = (rx_ready_changed == $realtime) ? rx_ready_before : rx_ready_now;
      valid_seen = (tx_valid_changed == $realtime) ? tx_valid_before : tx_valid_now;
      data_seen = (tx_data_changed == $realtime) ? tx_data_before : tx_data_now;
      in_reset = !(rst_core_n && rst_host_n);
      if (!in_reset && $isunknown(valid_seen))
        fail($sformatf("burst %s: host_tx_valid unknown at host edge %0d", bursts[current].name, host_edge));
      if (valid_seen === 1'b1 && host_tx_ready === 1'b1) begin
        if (next_out >= bursts[current].out_first + bursts[current].out_count)
          fail($sformatf("burst %s: host byte 0x%02x at host edge %0d, after all %0d expected bytes",
                         bursts[current].name, data_seen, host_edge, bursts[current].out_count));
        else begin
          compared++;
          if (host_edge - bytes_out[next_out].at_edge < shift_least)
            shift_least = host_edge - bytes_out[next_out].at_edge;
          if (host_edge - bytes_out[next_out].at_edge > shift_most)
            shift_most = host_edge - bytes_out[next_out].at_edge;
          if (data_seen !== bytes_out[next_out].value)
            fail($sformatf("burst %s: host byte %0d at host edge %0d is 0x%02x, expected 0x%02x (recorded at edge %0d)",
                           bursts[current].name, next_out - bursts[current].out_first, host_edge, data_seen,
                           bytes_out[next_out].value, bytes_out[next_out].at_edge));
        end
        next_out++;
      end
      if (host_rx_valid === 1'b1 && ready_seen === 1'b1)
        next_in++;
      host_edge++;
      fork
        begin
          #(real'(bursts[current].drive_ps[2]) / 1000.0);
          drive_ready(host_edge);
        end
        begin
          #(real'(bursts[current].drive_ps[1]) / 1000.0);
          drive_host_byte(host_edge);
        end
      join
    end
  end

  initial begin
    void'($value$plusargs("at_speed_pattern=%s", pattern_file));
    void'($value$plusargs("at_speed_period_ns=%f", expected_period_ns));
    void'($value$plusargs("at_speed_drain_ns=%f", drain_ns));
    void'($value$plusargs("at_speed_shift_core_ns=%f", shift_ns[0]));
    void'($value$plusargs("at_speed_shift_sample_ns=%f", shift_ns[1]));
    void'($value$plusargs("at_speed_shift_host_ns=%f", shift_ns[2]));
    if (pattern_file == "")
      stop("no +at_speed_pattern=FILE given");
    load_pattern();
    foreach (shift_ns[k]) begin
      shift_ps[k] = longint'(shift_ns[k] * 1000.0);
      foreach (bursts[b])
        for (int r = bursts[b].clock_first; r < bursts[b].clock_first + bursts[b].clock_count; r++)
          if (clock_runs[r].clock == k && clock_runs[r].start_ps + shift_ps[k] < 0)
            stop($sformatf("burst %s: %s moved by %0.3f ns starts before the burst", bursts[b].name,
                           clock_names[k], shift_ns[k]));
    end
    $display("at_speed_replay: %s, %0d bursts, clk_core %0.3f ns, %0d host bytes out expected", pattern_file,
             bursts.size(), expected_period_ns, expected_total);
    $display("at_speed_replay: clocks moved by %0.3f ns (clk_core), %0.3f ns (clk_sample), %0.3f ns (clk_host)",
             shift_ns[0], shift_ns[1], shift_ns[2]);

    foreach (bursts[b]) begin
      int failures_before;
      longint compared_before;
      failures_before = failures;
      compared_before = compared;
      shift_least = 0;
      shift_most = 0;
      origin_ps = now_ps();
      sample_edge = 0;
      host_edge = 0;
      next_in = bursts[b].in_first;
      next_out = bursts[b].out_first;
      next_ready = bursts[b].ready_first;
      clk_core = 0;
      clk_sample = 0;
      clk_host = 0;
      current = b;
      drive_sample(0);
      drive_ready(0);
      drive_host_byte(0);
      active = 1;
      wait_until(bursts[b].end_ps + longint'(drain_ns * 1000.0));
      active = 0;
      if (next_out != bursts[b].out_first + bursts[b].out_count)
        fail($sformatf("burst %s: %0d of %0d expected host bytes came out", bursts[b].name,
                       next_out - bursts[b].out_first, bursts[b].out_count));
      if (next_in != bursts[b].in_first + bursts[b].in_count)
        fail($sformatf("burst %s: the die took %0d of %0d host bytes in", bursts[b].name,
                       next_in - bursts[b].in_first, bursts[b].in_count));
      $display("at_speed_replay: burst %s (seed %0d), %0.1f us, %0d sample words, %0d bytes in, %0d of %0d bytes out compared, %0d to %0d host edges from the recording, %0d failures",
               bursts[b].name, bursts[b].seed, real'(bursts[b].end_ps) / 1.0e6, bursts[b].sample_count,
               next_in - bursts[b].in_first, compared - compared_before, bursts[b].out_count, shift_least,
               shift_most, failures - failures_before);
      #(gap_ns);
    end

    $display("at_speed_replay: %0d of %0d host bytes compared, %0d failures", compared, expected_total, failures);
    if (failures == 0 && compared == expected_total && compared > 0)
      $display("AT-SPEED PASS");
    else begin
      $display("AT-SPEED FAIL %0d failures, %0d of %0d host bytes compared", failures, compared, expected_total);
      $fatal(1, "at-speed replay failed");
    end
    $finish;
  end

endmodule
