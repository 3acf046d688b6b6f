`timescale 1ns/1ps

// the bench may not write files under sign-off, so this wrapper is kept out of the design file and reads the
// bench's pin variables from outside
module at_speed_recorder;

  tb_uwbrx bench ();

  string pattern_file = "";
  int out = 0;
  int errors = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void record_error(string what);
    errors++;
    if (errors <= 20)
      $display("AT-SPEED RECORD FAIL [%0.3f ns] %s", $realtime, what);
  endfunction

  initial begin
    if (!$value$plusargs("at_speed_pattern=%s", pattern_file) || pattern_file == "") begin
      $display("AT-SPEED RECORD FAIL no +at_speed_pattern=FILE given");
      $fatal(1, "no pattern file");
    end
    out = $fopen(pattern_file, "w");
    if (out == 0)
      $fatal(1, "can't write %s", pattern_file);
    #0.001;
    $fdisplay(out, "burst %s %0d %0.3f", bench.test_name, bench.seed, bench.core_period);
    $fdisplay(out, "pin rst_core_n 0 %0d", bench.rst_core_pin);
    $fdisplay(out, "pin rst_sample_n 0 %0d", bench.rst_sample_pin);
    $fdisplay(out, "pin rst_host_n 0 %0d", bench.rst_host_pin);
    $fdisplay(out, "pin test_mode 0 %0d", bench.test_mode_pin);
    $fdisplay(out, "pin scan_en 0 %0d", bench.scan_en_pin);
    $fdisplay(out, "pin time_sync 0 %0d", bench.time_sync_pin);
  end

  // clocks, as runs of equal half periods
  wire [2:0] clocks = {bench.clk_host, bench.clk_sample, bench.clk_core};
  string clock_names[3] = '{"clk_core", "clk_sample", "clk_host"};
  bit level[3] = '{0, 0, 0};
  longint run_start[3] = '{0, 0, 0};
  longint run_half[3] = '{-1, -1, -1};
  longint run_count[3] = '{0, 0, 0};
  bit run_level[3] = '{0, 0, 0};
  longint last_change[3] = '{0, 0, 0};

  function automatic void close_run(int k);
    if (run_count[k] > 0)
      $fdisplay(out, "clock %s %0d %0d %0d %0d", clock_names[k], run_start[k], run_half[k] < 0 ? 0 : run_half[k],
                run_count[k], run_level[k]);
    run_count[k] = 0;
    run_half[k] = -1;
  endfunction

  function automatic void clock_change(int k, bit value);
    longint t;
    if (value === level[k])
      return;
    level[k] = value;
    t = now_ps();
    if (run_count[k] == 1) begin
      run_half[k] = t - run_start[k];
      run_count[k] = 2;
    end
    else if (run_count[k] > 1 && t - last_change[k] == run_half[k])
      run_count[k]++;
    else begin
      close_run(k);
      run_start[k] = t;
      run_level[k] = value;
      run_count[k] = 1;
    end
    last_change[k] = t;
  endfunction

  always @(clocks[0]) clock_change(0, clocks[0]);
  always @(clocks[1]) clock_change(1, clocks[1]);
  always @(clocks[2]) clock_change(2, clocks[2]);

  // the pattern holds the functional mode alone
  always @(bench.test_mode_pin or bench.scan_en_pin)
    if (bench.test_mode_pin !== 1'b0 || bench.scan_en_pin !== 1'b0)
      record_error($sformatf("test_mode %b, scan_en %b: the pattern holds the functional mode alone",
                             bench.test_mode_pin, bench.scan_en_pin));

  // pins driven outside any clock
  always @(bench.rst_core_pin) $fdisplay(out, "pin rst_core_n %0d %0d", now_ps(), bench.rst_core_pin);
  always @(bench.rst_sample_pin) $fdisplay(out, "pin rst_sample_n %0d %0d", now_ps(), bench.rst_sample_pin);
  always @(bench.rst_host_pin) $fdisplay(out, "pin rst_host_n %0d %0d", now_ps(), bench.rst_host_pin);
  always @(bench.test_mode_pin) $fdisplay(out, "pin test_mode %0d %0d", now_ps(), bench.test_mode_pin);
  always @(bench.scan_en_pin) $fdisplay(out, "pin scan_en %0d %0d", now_ps(), bench.scan_en_pin);
  always @(bench.time_sync_pin) $fdisplay(out, "pin time_sync %0d %0d", now_ps(), bench.time_sync_pin);

  // each group of synchronous inputs must change at one delay after its clock's rising edge, which the pattern
  // gives once
  longint sample_rise = -1;
  longint host_rise = -1;
  longint drive_offset[3] = '{-1, -1, -1};
  string drive_names[3] = '{"sample", "host_rx", "host_tx_ready"};

  function automatic void input_change(int group, longint rise);
    longint offset;
    if (rise < 0)
      return;
    offset = now_ps() - rise;
    if (drive_offset[group] < 0)
      drive_offset[group] = offset;
    else if (offset != drive_offset[group])
      record_error($sformatf("%s pins changed %0d ps after their clock edge, where %0d ps was seen before",
                             drive_names[group], offset, drive_offset[group]));
  endfunction

  always @(bench.sample_i_pin or bench.sample_q_pin or bench.sample_valid_pin) input_change(0, sample_rise);
  always @(bench.host_rx_data_pin or bench.host_rx_valid_pin) input_change(1, host_rise);
  always @(bench.host_tx_ready) input_change(2, host_rise);

  // sample words, one line for each rising edge of the sample clock
  longint sample_edge = 0;

  always @(posedge bench.clk_sample) begin
    sample_rise = now_ps();
    $fdisplay(out, "s %0d %04x %04x %0d", sample_edge, bench.sample_i_pin, bench.sample_q_pin, bench.sample_valid_pin);
    sample_edge++;
  end

  // host port at each rising edge of the host clock, with the die's outputs as they stood before the edge
  longint host_edge = 0;
  int last_ready = -1;
  bit byte_open = 0;
  longint offered_edge = 0;
  logic [7:0] offered_byte = 0;
  logic [7:0] held_byte = 0;
  longint bytes_in = 0;
  longint bytes_out = 0;

  function automatic logic rx_ready_before_edge();
    return (bench.rx_ready_changed == $realtime) ? bench.rx_ready_before : bench.rx_ready_now;
  endfunction

  function automatic logic tx_valid_before_edge();
    return (bench.tx_valid_changed == $realtime) ? bench.tx_valid_before : bench.tx_valid_now;
  endfunction

  function automatic logic [7:0] tx_data_before_edge();
    return (bench.tx_data_changed == $realtime) ? bench.tx_data_before : bench.tx_data_now;
  endfunction

  always @(posedge bench.clk_host) begin
    host_rise = now_ps();
    if (int'(bench.host_tx_ready) != last_ready) begin
      last_ready = int'(bench.host_tx_ready);
      $fdisplay(out, "ready %0d %0d", host_edge, bench.host_tx_ready);
    end

    // a byte is offered until the die takes it
    if (bench.host_rx_valid_pin === 1'b1) begin
      if (!byte_open) begin
        byte_open = 1;
        offered_edge = host_edge;
        offered_byte = bench.host_rx_data_pin;
        held_byte = offered_byte;
      end
      else if (bench.host_rx_data_pin !== offered_byte)
        record_error($sformatf("host byte 0x%02x offered at host edge %0d was replaced by 0x%02x before it was taken",
                               offered_byte, offered_edge, bench.host_rx_data_pin));
      if (rx_ready_before_edge() === 1'b1) begin
        $fdisplay(out, "in %0d %02x", offered_edge, offered_byte);
        bytes_in++;
        byte_open = 0;
      end
    end
    else if (byte_open) begin
      record_error($sformatf("host byte 0x%02x offered at host edge %0d was withdrawn before it was taken",
                             offered_byte, offered_edge));
      byte_open = 0;
    end
    else if (bench.host_rx_data_pin !== held_byte)
      record_error($sformatf("host_rx_data 0x%02x at host edge %0d with host_rx_valid low, where a byte is driven only with valid",
                             bench.host_rx_data_pin, host_edge));

    if (tx_valid_before_edge() === 1'b1 && bench.host_tx_ready) begin
      $fdisplay(out, "out %0d %02x", host_edge, tx_data_before_edge());
      bytes_out++;
    end
    host_edge++;
  end

  final begin
    if (out != 0) begin
      for (int k = 0; k < 3; k++)
        close_run(k);
      for (int k = 0; k < 3; k++)
        if (drive_offset[k] < 0)
          record_error($sformatf("no change of the %s pins was seen, so their drive time is unknown", drive_names[k]));
        else
          $fdisplay(out, "drive %s %0d", drive_names[k], drive_offset[k]);
      if (bytes_out != bench.tx_bytes + bench.test_bytes)
        record_error($sformatf("%0d host bytes recorded out, the bench took %0d", bytes_out,
                               bench.tx_bytes + bench.test_bytes));
      if (byte_open)
        record_error($sformatf("host byte 0x%02x offered at host edge %0d was never taken", offered_byte, offered_edge));
      $fdisplay(out, "end %0d %0d %0d %0d %0d %0d", now_ps(), bench.checks, bench.failures, sample_edge, host_edge,
                errors);
      $fclose(out);
      $display("at_speed_recorder: %0d sample edges, %0d host edges, %0d bytes in, %0d bytes out, %0d errors",
               sample_edge, host_edge, bytes_in, bytes_out, errors);
      if (errors == 0)
        $display("AT-SPEED RECORD PASS");
    end
  end

endmodule
