`timescale 1ns/1ps

module measure_defaults;

  import uwbrx_model_pkg::*;
  import uwbrx_tb_pkg::*;

  uwbrx_model model;
  prng random;
  front_end fe;
  int frames;
  int data_frames;
  int seed;
  int spoil;
  int failures;
  int settings;
  longint next_start;

  int fp_ratios[3] = '{24, 32, 48};
  int dll_thresholds[3] = '{64, 192, 512};

  // a perfect ternary code as the bench draws them
  function automatic void random_code(output bit [30:0] code_pos, output bit [30:0] code_neg);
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
  endfunction

  function automatic void add_path(tx_frame frame, int delay, real amplitude);
    real angle;
    angle = TWO_PI * random.uniform();
    frame.add_tap(delay, amplitude * $cos(angle), amplitude * $sin(angle));
  endfunction

  // the bench's channel, or a weak first path ahead of a stronger one inside the search window
  function automatic tx_frame new_frame(int preamble_symbols, int data_symbols, real first_amplitude, real ppm);
    tx_frame frame;
    int later;
    bit [30:0] code_pos;
    bit [30:0] code_neg;
    random_code(code_pos, code_neg);
    model.code_pos = code_pos;
    model.code_neg = code_neg;
    frame = new();
    frame.start = next_start;
    frame.preamble_symbols = preamble_symbols;
    frame.set_code(code_pos, code_neg);
    frame.sfd_pattern = model.sfd_pattern;
    frame.sfd_len = model.sfd_len;
    frame.data_offset = model.data_offset;
    frame.data_symbols = data_symbols;
    frame.carrier_hz = 0.0;
    frame.phase0 = 0.0;
    frame.ppm = ppm;
    if (first_amplitude >= 2.7) begin
      add_path(frame, random.range(0, 5), 2.7);
      add_path(frame, frame.tap_delay[0] + random.range(3, 5), 1.2);
      add_path(frame, frame.tap_delay[0] + random.range(8, 13), 0.7);
    end
    else begin
      later = random.range(6, 24);
      add_path(frame, random.range(0, 5), first_amplitude);
      add_path(frame, frame.tap_delay[0] + later, 2.7);
      add_path(frame, frame.tap_delay[0] + later + random.range(3, 5), 0.7);
    end
    frame.finish(model.scr_seed, random);
    fe.frames.delete();
    fe.frames.push_back(frame);
    return frame;
  endfunction

  function automatic void fill(longint first, longint last);
    int si;
    int sq;
    for (longint n = first; n <= last; n++) begin
      fe.sample(n, si, sq);
      model.put_sample(n, si, sq);
    end
  endfunction

  // bin counting starts so that the first path lands in a random bin of symbol 1 of the preamble
  function automatic longint place_bins(tx_frame frame, output int true_bin);
    true_bin = random.below(496);
    return frame.start + frame.tap_delay[0] + 496 - true_bin;
  endfunction

  // first path: one accumulated half of acc_symbols, judged at every ratio
  function automatic void first_path(string channel, real first_amplitude, real sigma);
    int early[3];
    int exact[3];
    int late[3];
    int undetected[3];
    int cir_i[496];
    int cir_q[496];
    int true_bin;
    longint s0;
    tx_frame frame;
    le_result_t le;

    fe.noise_sigma = sigma;
    foreach (fp_ratios[r]) begin
      early[r] = 0;
      exact[r] = 0;
      late[r] = 0;
      undetected[r] = 0;
    end
    for (int f = 0; f < frames; f++) begin
      frame = new_frame(model.acc_symbols + 3, 0, first_amplitude, 0.0);
      s0 = place_bins(frame, true_bin);
      true_bin = (true_bin + spoil) % 496;
      fill(s0, s0 + 496 * model.acc_symbols + 480);
      model.accumulate(s0, 0, model.acc_symbols, cir_i, cir_q);
      foreach (fp_ratios[r]) begin
        model.fp_ratio = fp_ratios[r];
        le = model.leading_edge(cir_i, cir_q);
        if (le.detected == 0)
          undetected[r]++;
        else if (le.fp_bin == true_bin)
          exact[r]++;
        else if (uwbrx_model::wrap(true_bin - le.fp_bin, 496) <= 4 * model.search_len + 3)
          early[r]++;
        else
          late[r]++;
      end
      next_start = s0 + 496 * (model.acc_symbols + 4);
    end
    model.fp_ratio = 24;

    foreach (fp_ratios[r]) begin
      $display("FIGURE first_path channel=%s first=%0.1f sigma=%0.2f fp_ratio=%0d frames=%0d noise_bin=%0d exact=%0d missed=%0d undetected=%0d",
               channel, first_amplitude, sigma, fp_ratios[r], frames, early[r], exact[r], late[r], undetected[r]);
      if (sigma == 0.0 && exact[r] != frames) begin
        $display("MEASURE FAIL: without noise the first path was found in %0d of %0d frames at fp_ratio %0d", exact[r], frames, fp_ratios[r]);
        failures++;
      end
    end
    settings++;
  endfunction

  // loop: the whole reception on the model, the data phase run once at each threshold on the same samples;
  // a start error moves the data phase that many samples late, as a wrong first-path bin would
  function automatic void loop(real sigma, real ppm, int data_symbols, int start_error);
    int moved[3];
    int steps[3];
    int off_symbols[3];
    real worst[3];
    real distance;
    real largest;
    int wrong_bits[3];
    int pull_in_sum[3];
    int pull_in_worst[3];
    int not_pulled[3];
    int pull_in;
    int judged;
    int lost;
    int cir_i[496];
    int cir_q[496];
    int true_bin;
    int match;
    longint s0;
    longint ts;
    real ideal;
    tx_frame frame;
    le_result_t le;
    bit pos[$];
    bit pol[$];
    int offsets[$];

    fe.noise_sigma = sigma;
    model.data_symbols = data_symbols;
    foreach (dll_thresholds[t]) begin
      moved[t] = 0;
      steps[t] = 0;
      off_symbols[t] = 0;
      worst[t] = 0.0;
      wrong_bits[t] = 0;
      pull_in_sum[t] = 0;
      pull_in_worst[t] = 0;
      not_pulled[t] = 0;
    end
    judged = 0;
    lost = 0;
    for (int f = 0; f < data_frames; f++) begin
      frame = new_frame(model.acc_symbols + 6, data_symbols, 2.7, ppm);
      s0 = place_bins(frame, true_bin);
      fill(s0, frame.last_index + 16);
      next_start = frame.last_index + 2000;
      model.accumulate(s0, 0, model.acc_symbols, cir_i, cir_q);
      model.fp_ratio = 48;
      le = model.leading_edge(cir_i, cir_q);
      model.fp_ratio = 24;
      if (le.detected == 0 || model.sfd_search(s0, model.acc_symbols + 1, le.fp_bin, le.ref_i, le.ref_q, match) == 0) begin
        lost++;
        continue;
      end
      ts = model.arrival_time(s0, match, le.fp_bin) + start_error;
      judged++;
      foreach (dll_thresholds[t]) begin
        int previous;
        model.dll_thresh = dll_thresholds[t];
        model.data_phase(ts, cir_i, cir_q, le.fp_bin, pos, pol, offsets);
        previous = 0;
        largest = 0.0;
        pull_in = -1;
        for (int d = 0; d < data_symbols; d++) begin
          ideal = frame.burst_index(d, 0) - real'(ts + model.data_offset + 512 * d + 16 * frame.hop[d]);
          distance = real'(offsets[d]) - ideal;
          if (distance < 0.0)
            distance = -distance;
          if (distance >= 1.0)
            off_symbols[t]++;
          if (distance > largest)
            largest = distance;
          if (distance < 0.5 && pull_in < 0)
            pull_in = d;
          if (offsets[d] != previous)
            steps[t]++;
          previous = offsets[d];
          if (pos[d] != frame.position[d] || pol[d] != frame.polarity[d])
            wrong_bits[t]++;
        end
        if (largest >= 1.0)
          moved[t]++;
        if (largest > worst[t])
          worst[t] = largest;
        if (pull_in < 0) begin
          not_pulled[t]++;
        end
        else begin
          pull_in_sum[t] += pull_in;
          if (pull_in > pull_in_worst[t])
            pull_in_worst[t] = pull_in;
        end
      end
    end
    model.dll_thresh = 64;
    model.data_symbols = 16;

    foreach (dll_thresholds[t])
      $display("FIGURE loop sigma=%0.2f ppm=%0.0f start_error=%0d dll_thresh=%0d frames=%0d lost=%0d symbols=%0d frames_off=%0d steps=%0d symbols_off=%0d worst=%0.2f wrong_symbols=%0d pull_in_mean=%0.1f pull_in_worst=%0d not_pulled_in=%0d",
               sigma, ppm, start_error, dll_thresholds[t], judged, lost, judged * data_symbols, moved[t], steps[t], off_symbols[t], worst[t], wrong_bits[t],
               (judged > not_pulled[t]) ? real'(pull_in_sum[t]) / real'(judged - not_pulled[t]) : 0.0, pull_in_worst[t], not_pulled[t]);
    if (judged == 0) begin
      $display("MEASURE FAIL: no frame of the loop setting at sigma %0.2f, %0.0f ppm reached its data phase", sigma, ppm);
      failures++;
    end
    settings++;
  endfunction

  initial begin
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    fe = new(seed + 1000);
    if (!$value$plusargs("frames=%d", frames))
      frames = 200;
    if (!$value$plusargs("data_frames=%d", data_frames))
      data_frames = 50;
    if (!$value$plusargs("spoil_truth=%d", spoil))
      spoil = 0;
    failures = 0;
    settings = 0;
    next_start = 1000;

    // reset values but for the code, which a host must always write
    first_path("bench", 2.7, 0.0);
    first_path("bench", 2.7, 0.35);
    first_path("bench", 2.7, 0.7);
    first_path("bench", 2.7, 1.0);
    first_path("weak_first", 1.1, 0.35);
    first_path("weak_first", 0.5, 0.35);
    first_path("weak_first", 0.5, 0.7);
    first_path("weak_first", 0.5, 1.0);
    first_path("weak_first", 0.3, 0.7);
    first_path("weak_first", 0.2, 0.7);
    first_path("weak_first", 0.3, 1.0);
    first_path("weak_first", 0.2, 1.0);

    // the bench's 20 ppm case: 32 symbols a half, 400 data symbols
    model.acc_symbols = 32;
    loop(0.35, 0.0, 400, 0);
    loop(0.35, 20.0, 400, 0);
    loop(0.7, 0.0, 400, 0);
    loop(0.7, 20.0, 400, 0);

    // a whole sample late at the start
    loop(0.35, 0.0, 400, 1);

    $display("measure: %0d settings, %0d failed", settings, failures);
    if (failures != 0)
      $fatal(1, "MEASURE FAIL");
    $finish;
  end

endmodule
