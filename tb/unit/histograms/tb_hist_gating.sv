`timescale 1ns/1ps
module tb_hist_gating;

  localparam int FILES = 8;
  localparam int MAX_WINDOWS = 64;
  localparam int ZONE = 16;          // samples on each side of a window end kept back to back
  localparam int IDLE_CYCLES = 10;   // longest gap from a sample or request to its last macro edge
  localparam int SCAN_CYCLES = 48;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        pre_valid = 1'b0;
  logic        pre_path = 1'b0;
  logic [4:0]  pre_exp = '0;
  logic [15:0] pre_mant = '0;
  logic        post_valid0 = 1'b0;
  logic        post_valid1 = 1'b0;
  logic [4:0]  post_exp0 = '0;
  logic [4:0]  post_exp1 = '0;
  logic [15:0] post_mant0 = '0;
  logic [15:0] post_mant1 = '0;
  logic        hist_enable = 1'b1;
  logic [4:0]  hist_window = 5'd17;
  logic        pre_swap;
  logic        post_swap;
  logic [15:0] pre_seq;
  logic [15:0] post_seq;
  logic        rd_req = 1'b0;
  logic [11:0] rd_addr = '0;
  logic        rd_ack;
  logic [31:0] rd_data;

  cfr_histograms dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pre_valid   (pre_valid),
    .pre_path    (pre_path),
    .pre_exp     (pre_exp),
    .pre_mant    (pre_mant),
    .post_valid0 (post_valid0),
    .post_valid1 (post_valid1),
    .post_exp0   (post_exp0),
    .post_exp1   (post_exp1),
    .post_mant0  (post_mant0),
    .post_mant1  (post_mant1),
    .hist_enable (hist_enable),
    .hist_window (hist_window),
    .pre_swap    (pre_swap),
    .post_swap   (post_swap),
    .pre_seq     (pre_seq),
    .post_seq    (post_seq),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_ack      (rd_ack),
    .rd_data     (rd_data)
  );

  // CYCLE COUNT
  // Cycle c runs from edge c to edge c + 1, and inputs driven in it are
  // sampled at edge c + 1.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERRORS
  int errors = 0;
  int max_errors;
  bit finishing = 1'b0;
  string test_name;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // REFERENCE MODEL
  // Kind 0 is pre-clip, kind 1 post-interpolation. Window n of a kind
  // accumulates into slot n % 4 and fills bank n % 2.
  int          window_size;
  int          acc_count [2][2][4][128];
  longint      acc_sum   [2][2][4][128];
  bit          win_enable [2][MAX_WINDOWS];
  int          win_last [2][MAX_WINDOWS];   // cycle of the last path 0 sample
  int          win_swap [2][MAX_WINDOWS];   // cycle of the swap pulse
  int          windows_ended [2];
  int          swaps_seen [2];
  int          sample_index [2][2];
  int          file_activity [FILES];      // last cycle with a sample or read for each file
  int          zone_samples = 0;
  int          predicted_last [2];          // cycle of the last sample of the window ending next
  int          predicted_window [2];

  task automatic model_reset();
    for (int k = 0; k < 2; k++) begin
      windows_ended[k] = 0;
      swaps_seen[k] = 0;
      predicted_window[k] = -1;
      for (int n = 0; n < MAX_WINDOWS; n++) begin
        win_last[k][n] = -1;
        win_swap[k][n] = -1;
        win_enable[k][n] = 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        sample_index[k][p] = 0;
        for (int b = 0; b < 2; b++) begin
          file_activity[4 * k + 2 * p + b] = -1000;
        end
        for (int s = 0; s < 4; s++) begin
          for (int bin = 0; bin < 128; bin++) begin
            acc_count[k][p][s][bin] = 0;
            acc_sum[k][p][s][bin] = 0;
          end
        end
      end
    end
  endtask

  function automatic int bin_of(input int kind, input int exponent, input int mantissa);
    if (kind == 0) begin
      return exponent * 2 + ((mantissa >> 14) & 1);
    end
    return exponent * 4 + ((mantissa >> 13) & 3);
  endfunction

  task automatic model_sample(input int kind, input int path, input int exponent, input int mantissa);
    int index;
    int n;
    int slot;
    int bin;

    index = sample_index[kind][path];
    sample_index[kind][path]++;
    n = index / window_size;
    slot = n % 4;
    if (n >= MAX_WINDOWS) begin
      fail("reference model out of windows");
      return;
    end
    if (path == 0 && index % window_size == 0) begin
      win_enable[kind][n] = hist_enable;
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 128; b++) begin
          acc_count[kind][p][slot][b] = 0;
          acc_sum[kind][p][slot][b] = 0;
        end
      end
    end
    if (path == 0 && index % window_size == window_size - 1) begin
      win_last[kind][n] = cycle;
      windows_ended[kind] = n + 1;
    end
    bin = bin_of(kind, exponent, mantissa);
    if (win_enable[kind][n]) begin
      acc_count[kind][path][slot][bin]++;
      acc_sum[kind][path][slot][bin] += longint'(mantissa);
      file_activity[4 * kind + 2 * path + n % 2] = cycle;
    end
  endtask

  // Window frozen for a read requested in cycle r, or -1 while none has ended.
  // Requests in the two cycles before a window's last sample are never made.
  function automatic int frozen_window(input int kind, input int r);
    int n;
    n = -1;
    for (int w = 0; w < windows_ended[kind]; w++) begin
      if (win_last[kind][w] <= r) begin
        n = w;
      end
    end
    return n;
  endfunction

  function automatic logic [11:0] entry_addr(input int kind, input int path, input int bin, input int word);
    int base;
    if (kind == 0) begin
      base = (path == 0) ? 'h400 : 'h600;
    end else begin
      base = (path == 0) ? 'h800 : 'hC00;
    end
    return 12'(base + 8 * bin + 4 * word);
  endfunction

  function automatic int addr_kind(input logic [11:0] addr);
    return addr[11] ? 1 : 0;
  endfunction

  function automatic int addr_path(input logic [11:0] addr);
    return addr[11] ? int'(addr[10]) : int'(addr[9]);
  endfunction

  function automatic logic [31:0] expected_word(input logic [11:0] addr, input int r);
    int kind;
    int path;
    int bin;
    int n;
    int count;
    longint sum;

    kind = addr_kind(addr);
    path = addr_path(addr);
    bin = addr[11] ? int'(addr[9:3]) : int'(addr[8:3]);
    n = frozen_window(kind, r);
    count = 0;
    sum = 0;
    if (n >= 0) begin
      count = acc_count[kind][path][n % 4][bin];
      sum = acc_sum[kind][path][n % 4][bin];
    end
    return addr[2] ? {1'b0, 31'(sum >> 8)} : {8'(sum), 24'(count)};
  endfunction

  // STIMULUS
  bit          stream_on [2];
  bit          same_bin_zone = 1'b0;
  int          gap_odds = 24;        // one cycle in gap_odds idle outside the zones, 0 for none
  bit          enable_request = 1'b1;
  int          hot_bins [2][2][4];
  int          zone_bin [2][2];
  bit          pre_partner_due = 1'b0;
  bit          post_partner_due = 1'b0;

  function automatic bit in_zone(input int index);
    int position;
    position = index % window_size;
    return position >= window_size - ZONE || position < ZONE;
  endfunction

  task automatic bin_sample(input int kind, input int bin, output int exponent, output int mantissa);
    if (kind == 0) begin
      exponent = bin >> 1;
      mantissa = 'h8000 | ((bin & 1) << 14) | $urandom_range('h3FFF, 0);
    end else begin
      exponent = bin >> 2;
      mantissa = 'h8000 | ((bin & 3) << 13) | $urandom_range('h1FFF, 0);
    end
  endtask

  task automatic pick_sample(input int kind, input int path, output int exponent, output int mantissa);
    int index;
    int position;
    int bin;
    int choice;

    index = sample_index[kind][path];
    position = index % window_size;
    if (position == window_size - ZONE) begin
      zone_bin[kind][path] = hot_bins[kind][path][$urandom_range(3, 0)];
    end
    if (in_zone(index)) begin
      zone_samples++;
      if (same_bin_zone) begin
        bin = zone_bin[kind][path];
      end else begin
        bin = hot_bins[kind][path][$urandom_range(1, 0)];
      end
      bin_sample(kind, bin, exponent, mantissa);
      return;
    end
    choice = $urandom_range(99, 0);
    if (choice < 2) begin
      exponent = 0;
      mantissa = 0;
    end else if (choice < 88) begin
      bin_sample(kind, hot_bins[kind][path][$urandom_range(3, 0)], exponent, mantissa);
    end else begin
      bin_sample(kind, $urandom_range(kind == 0 ? 63 : 127, 0), exponent, mantissa);
    end
  endtask

  // Path 0 runs back to back near a window end, so its last sample is known
  task automatic predict_last(input int kind);
    int position;
    position = sample_index[kind][0] % window_size;
    if (position >= window_size - ZONE) begin
      predicted_last[kind] = cycle + (window_size - 1 - position) * (kind == 0 ? 2 : 1);
      predicted_window[kind] = sample_index[kind][0] / window_size;
    end
  endtask

  function automatic bit take_sample(input int kind);
    if (!stream_on[kind]) begin
      return 1'b0;
    end
    if (in_zone(sample_index[kind][0]) || gap_odds == 0) begin
      return 1'b1;
    end
    return $urandom_range(gap_odds - 1, 0) != 0;
  endfunction

  task automatic drive_pre();
    int exponent;
    int mantissa;
    logic [31:0] junk;

    if (!rst_n) begin
      pre_partner_due = 1'b0;
      pre_valid = 1'b0;
    end else if (pre_partner_due) begin
      pick_sample(0, 1, exponent, mantissa);
      pre_valid = 1'b1;
      pre_path = 1'b1;
      pre_exp = 5'(exponent);
      pre_mant = 16'(mantissa);
      model_sample(0, 1, exponent, mantissa);
      pre_partner_due = 1'b0;
    end else if (take_sample(0)) begin
      pick_sample(0, 0, exponent, mantissa);
      pre_valid = 1'b1;
      pre_path = 1'b0;
      pre_exp = 5'(exponent);
      pre_mant = 16'(mantissa);
      predict_last(0);
      model_sample(0, 0, exponent, mantissa);
      pre_partner_due = 1'b1;
    end else begin
      junk = $urandom;
      pre_valid = 1'b0;
      {pre_path, pre_exp, pre_mant} = junk[21:0];
    end
  endtask

  task automatic drive_post();
    int exponent;
    int mantissa;
    bit valid0;
    logic [31:0] junk;

    if (!rst_n) begin
      post_partner_due = 1'b0;
      post_valid0 = 1'b0;
      post_valid1 = 1'b0;
      return;
    end

    if (post_partner_due) begin
      pick_sample(1, 1, exponent, mantissa);
      post_valid1 = 1'b1;
      post_exp1 = 5'(exponent);
      post_mant1 = 16'(mantissa);
      model_sample(1, 1, exponent, mantissa);
    end else begin
      junk = $urandom;
      post_valid1 = 1'b0;
      {post_exp1, post_mant1} = junk[20:0];
    end

    valid0 = take_sample(1);
    if (valid0) begin
      pick_sample(1, 0, exponent, mantissa);
      post_valid0 = 1'b1;
      post_exp0 = 5'(exponent);
      post_mant0 = 16'(mantissa);
      predict_last(1);
      model_sample(1, 0, exponent, mantissa);
    end else begin
      junk = $urandom;
      post_valid0 = 1'b0;
      {post_exp0, post_mant0} = junk[20:0];
    end
    post_partner_due = valid0;
  endtask

  // READER
  logic [11:0] pre_queue [$];
  logic [11:0] post_queue [$];
  bit          reader_hold = 1'b0;
  bit          outstanding = 1'b0;
  int          read_cycle;
  logic [11:0] read_addr;
  int          read_plan_code;
  int          req_cycle = -10;
  bit          take_queue_post = 1'b0;

  int          reads_checked = 0;
  int          reads_plain = 0;
  int          reads_meeting_swap = 0;
  int          reads_zero_after_reset = 0;
  int          max_latency = 0;
  int          reads_dropped = 0;
  int          reads_in_reset = 0;
  int          release_reads = 0;
  bit          release_read_pending = 1'b0;

  // Planned reads at window ends. A code below 100 is the cycle of the
  // window's last sample plus the code, 100 and up the swap pulse plus
  // (code - 100). A read requested before the last sample may read either
  // window, but whole.
  localparam int PLANS = 8;
  localparam int QUEUED = -1000;

  bit          plan_on = 1'b0;
  int          plan_codes [2][PLANS] = '{'{101, 0, -1, -2, 100, 1, 2, 3}, '{0, 101, -2, -1, 100, 1, 2, 3}};
  int          plan_index [2];
  int          plan_window [2];
  int          plan_covered [2][PLANS];
  int          plan_old [2][PLANS];      // early reads that returned the window before
  int          plan_skipped = 0;

  task automatic queue_readout(input int kind);
    if (kind == 0) begin
      for (int a = 'h400; a < 'h800; a += 4) begin
        pre_queue.push_back(12'(a));
      end
    end else begin
      for (int a = 'h800; a < 'h1000; a += 4) begin
        post_queue.push_back(12'(a));
      end
    end
  endtask

  task automatic issue_read(input logic [11:0] addr, input int code);
    int kind;
    int n;

    kind = addr_kind(addr);
    n = frozen_window(kind, cycle);
    rd_req = 1'b1;
    rd_addr = addr;
    req_cycle = cycle;
    outstanding = 1'b1;
    read_cycle = cycle;
    read_addr = addr;
    read_plan_code = code;
    file_activity[4 * kind + 2 * addr_path(addr) + (n < 0 ? 1 : n % 2)] = cycle;
    if (code != QUEUED) begin
      file_activity[4 * kind + 2 * addr_path(addr)] = cycle;
      file_activity[4 * kind + 2 * addr_path(addr) + 1] = cycle;
    end
  endtask

  function automatic bit meets_swap(input int kind, input int r);
    for (int n = 0; n < windows_ended[kind]; n++) begin
      if (win_last[kind][n] <= r && (win_swap[kind][n] < 0 || r < win_swap[kind][n])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Queued reads stop ahead of every window end until its swap
  function automatic bit near_window_end();
    for (int k = 0; k < 2; k++) begin
      if (window_size - sample_index[k][0] % window_size <= 48) begin
        return 1'b1;
      end
      if (windows_ended[k] > swaps_seen[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Requested one or two cycles before the window's last sample
  task automatic finish_early_read(input int kind, input int latency);
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    int last;
    int index;

    last = read_cycle - read_plan_code;
    expected_old = expected_word(read_addr, read_cycle);
    expected_new = expected_word(read_addr, last);
    reads_checked++;
    reads_meeting_swap++;
    index = 0;
    for (int i = 0; i < PLANS; i++) begin
      if (plan_codes[kind][i] == read_plan_code) begin
        index = i;
      end
    end
    if (latency < 5 || latency > 9) begin
      fail($sformatf("read 0x%03h requested in cycle %0d before a window end: rd_ack after %0d cycles, expected 5 to 9", read_addr, read_cycle, latency));
    end
    if (rd_data === expected_old) begin
      plan_covered[kind][index]++;
      plan_old[kind][index]++;
    end else if (rd_data === expected_new) begin
      plan_covered[kind][index]++;
    end else begin
      fail($sformatf("read 0x%03h requested in cycle %0d, %0d before the last sample: got 0x%08h, expected 0x%08h (window %0d) or 0x%08h (window %0d)",
                     read_addr, read_cycle, -read_plan_code, rd_data, expected_old, frozen_window(kind, read_cycle), expected_new, frozen_window(kind, last)));
    end
    $display("INFO kind %0d read 0x%03h at last sample%0d of window %0d: rd_ack after %0d cycles, data 0x%08h, old 0x%08h, new 0x%08h",
             kind, read_addr, read_plan_code, frozen_window(kind, last), latency, rd_data, expected_old, expected_new);
    release_read_pending = 1'b0;
    outstanding = 1'b0;
  endtask

  task automatic finish_read();
    int kind;
    int latency;
    logic [31:0] expected;
    string reference;

    kind = addr_kind(read_addr);
    latency = cycle - read_cycle;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (read_plan_code < 0 && read_plan_code != QUEUED) begin
      finish_early_read(kind, latency);
      return;
    end
    if (meets_swap(kind, read_cycle)) begin
      reads_meeting_swap++;
      if (latency < 5 || latency > 9) begin
        fail($sformatf("read 0x%03h requested in cycle %0d meets a swap: rd_ack after %0d cycles, expected 5 to 9", read_addr, read_cycle, latency));
      end
    end else begin
      reads_plain++;
      if (latency != 5) begin
        fail($sformatf("read 0x%03h requested in cycle %0d: rd_ack after %0d cycles, expected 5", read_addr, read_cycle, latency));
      end
    end
    expected = expected_word(read_addr, read_cycle);
    reads_checked++;
    if (rd_data !== expected) begin
      fail($sformatf("read 0x%03h requested in cycle %0d: got 0x%08h, expected 0x%08h (window %0d)", read_addr, read_cycle, rd_data, expected, frozen_window(kind, read_cycle)));
    end else begin
      if (frozen_window(kind, read_cycle) < 0) begin
        reads_zero_after_reset++;
      end
      if (release_read_pending) begin
        release_reads++;
      end
      if (read_plan_code != QUEUED) begin
        for (int i = 0; i < PLANS; i++) begin
          if (plan_codes[kind][i] == read_plan_code) begin
            plan_covered[kind][i]++;
          end
        end
        reference = "last sample";
        if (read_plan_code >= 100) begin
          reference = "swap";
        end
        $display("INFO kind %0d read 0x%03h at %s+%0d of window %0d: rd_ack after %0d cycles, data 0x%08h",
                 kind, read_addr, reference, read_plan_code % 100, frozen_window(kind, read_cycle), latency, rd_data);
      end
    end
    release_read_pending = 1'b0;
    outstanding = 1'b0;
  endtask

  task automatic try_planned_read();
    int n;
    int code;
    bit due;
    int path;

    for (int k = 0; k < 2; k++) begin
      n = windows_ended[k] - 1;
      due = 1'b0;
      code = (plan_index[k] < PLANS) ? plan_codes[k][plan_index[k]] : 0;
      if (!outstanding && plan_index[k] < PLANS && code < 0) begin
        n = windows_ended[k];
        due = predicted_window[k] == n && n > plan_window[k] && cycle == predicted_last[k] + code;
      end else if (!outstanding && n >= 0 && n > plan_window[k] && plan_index[k] < PLANS) begin
        if (code < 100) begin
          due = (cycle == win_last[k][n] + code);
        end else if (code == 100) begin
          due = win_swap[k][n] < 0 && ((k == 0) ? pre_swap : post_swap) === 1'b1;
        end else begin
          due = win_swap[k][n] >= 0 && cycle == win_swap[k][n] + 1;
        end
      end
      if (due) begin
        path = $urandom_range(1, 0);
        issue_read(entry_addr(k, path, zone_bin[k][path], $urandom_range(1, 0)), code);
        plan_window[k] = n;
        plan_index[k]++;
      end
    end
  endtask

  task automatic skip_late_plans();
    int n;
    for (int k = 0; k < 2; k++) begin
      n = windows_ended[k] - 1;
      if (plan_on && n >= 0 && n > plan_window[k] && cycle > win_last[k][n] + 12) begin
        plan_window[k] = n;
        plan_skipped++;
        $display("INFO kind %0d planned read at window %0d end skipped, the port was busy", k, n);
      end
    end
  endtask

  task automatic reader_step();
    if (rd_req && cycle > req_cycle) begin
      rd_req = 1'b0;
    end

    if (!rst_n) begin
      if (rd_ack !== 1'b0) begin
        fail("rd_ack in reset");
      end
      if (outstanding) begin
        reads_dropped++;
        outstanding = 1'b0;
      end
      return;
    end

    if (rd_ack === 1'b1) begin
      if (outstanding) begin
        finish_read();
      end else begin
        fail("rd_ack without a read outstanding");
      end
    end else if (rd_ack !== 1'b0) begin
      fail("rd_ack unknown");
    end
    if (outstanding && cycle - read_cycle > 12) begin
      fail($sformatf("read 0x%03h requested in cycle %0d never acknowledged", read_addr, read_cycle));
      outstanding = 1'b0;
    end

    if (plan_on) begin
      try_planned_read();
      skip_late_plans();
    end

    if (!outstanding && !reader_hold && pre_queue.size() + post_queue.size() > 0 && !near_window_end()) begin
      if (take_queue_post && post_queue.size() > 0) begin
        issue_read(post_queue.pop_front(), QUEUED);
      end else if (pre_queue.size() > 0) begin
        issue_read(pre_queue.pop_front(), QUEUED);
      end else if (post_queue.size() > 0) begin
        issue_read(post_queue.pop_front(), QUEUED);
      end
      take_queue_post = !take_queue_post;
    end
  endtask

  // SWAPS AND SEQUENCE
  bit checks_on = 1'b0;
  int reset_cycles_checked = 0;
  int swap_latency_min = 99;
  int swap_latency_max = 0;

  task automatic check_swap(input int kind);
    logic swap;
    logic [15:0] seq;
    int n;
    int latency;

    swap = (kind == 0) ? pre_swap : post_swap;
    seq = (kind == 0) ? pre_seq : post_seq;
    n = swaps_seen[kind];
    if (swap === 1'b1) begin
      latency = (n < windows_ended[kind]) ? cycle - win_last[kind][n] : -1;
      if (latency >= 1 && latency <= 8) begin
        win_swap[kind][n] = cycle;
        swaps_seen[kind]++;
        swap_latency_min = (latency < swap_latency_min) ? latency : swap_latency_min;
        swap_latency_max = (latency > swap_latency_max) ? latency : swap_latency_max;
        queue_readout(kind);
        $display("INFO kind %0d swap %0d in cycle %0d, %0d cycles after the window's last sample", kind, swaps_seen[kind], cycle, latency);
      end else begin
        fail($sformatf("kind %0d swap pulse without a window end", kind));
      end
    end else if (swap !== 1'b0) begin
      fail($sformatf("kind %0d swap pulse unknown", kind));
    end
    n = swaps_seen[kind];
    if (n < windows_ended[kind] && cycle - win_last[kind][n] > 8) begin
      fail($sformatf("kind %0d window %0d ended in cycle %0d without a swap", kind, n, win_last[kind][n]));
      win_swap[kind][n] = cycle;
      swaps_seen[kind]++;
    end
    if (seq !== 16'(swaps_seen[kind])) begin
      fail($sformatf("kind %0d seq %0d, expected %0d", kind, seq, swaps_seen[kind]));
    end
  endtask

  task automatic monitor_step();
    if (!checks_on) begin
      return;
    end
    if (!rst_n) begin
      reset_cycles_checked++;
      if (pre_swap !== 1'b0 || post_swap !== 1'b0 || pre_seq !== 16'd0 || post_seq !== 16'd0) begin
        fail("swap or seq not cleared in reset");
      end
      return;
    end
    if (pre_swap === 1'b0 && post_swap === 1'b0 && windows_ended[0] == swaps_seen[0] && windows_ended[1] == swaps_seen[1]
        && pre_seq === 16'(swaps_seen[0]) && post_seq === 16'(swaps_seen[1])) begin
      return;
    end
    check_swap(0);
    check_swap(1);
  endtask

  // GATED CLOCKS OF THE REGISTER FILES
  // Files 0 to 3 are pre-clip path 0 bank 0, path 0 bank 1, path 1 bank 0
  // and path 1 bank 1, files 4 to 7 the same for post-interpolation.
  logic [FILES-1:0] file_gclk;
  logic [FILES-1:0] file_ren;
  logic [FILES-1:0] file_wen;

`define HIST_FILE(INDEX, HIST, BANK) \
  assign file_gclk[INDEX] = dut.HIST.g_bank[BANK].u_ram.gated_clk; \
  assign file_ren[INDEX] = dut.HIST.g_bank[BANK].u_ram.ren; \
  assign file_wen[INDEX] = dut.HIST.g_bank[BANK].u_ram.wen;

  `HIST_FILE(0, u_pre_hist0, 0)
  `HIST_FILE(1, u_pre_hist0, 1)
  `HIST_FILE(2, u_pre_hist1, 0)
  `HIST_FILE(3, u_pre_hist1, 1)
  `HIST_FILE(4, u_post_hist0, 0)
  `HIST_FILE(5, u_post_hist0, 1)
  `HIST_FILE(6, u_post_hist1, 0)
  `HIST_FILE(7, u_post_hist1, 1)

`undef HIST_FILE

  bit gate_checks_on = 1'b0;
  logic scan_before;
  logic rstn_before;
  logic rstn_earlier;

  int edges_checked = 0;
  int edges_gated_off = 0;
  int edges_passed = 0;
  int edges_in_reset = 0;
  int edges_idle = 0;
  int edges_scan = 0;
  int edges_passed_file [FILES];

  logic [FILES-1:0] ren_before;
  logic [FILES-1:0] wen_before;
  logic [FILES-1:0] rose = '0;        // gated_clk rose since the last check
  logic [FILES-1:0] rose_again = '0;

  // Values before each rising edge are taken at the falling edge
  always @(negedge clk) begin
    rstn_earlier = rstn_before;
    rstn_before = rst_n;
    scan_before = scan_en;
    ren_before = file_ren;
    wen_before = file_wen;
  end

  for (genvar i = 0; i < FILES; i++) begin : g_rise
    always @(posedge file_gclk[i]) begin
      if (rose[i]) begin
        rose_again[i] = 1'b1;
      end
      rose[i] = 1'b1;
    end
  end

  function automatic string file_name(input int file);
    string kind;
    kind = "post";
    if (file < 4) begin
      kind = "pre";
    end
    return $sformatf("%s%0d bank %0d", kind, (file / 2) % 2, file % 2);
  endfunction

  // Per-file messages, only after the vector check has found a miss
  task automatic report_files(input logic [FILES-1:0] passed, input logic [FILES-1:0] gclk_now, input logic [FILES-1:0] twice);
    for (int i = 0; i < FILES; i++) begin
      if (twice[i] || passed[i] !== gclk_now[i]) begin
        fail($sformatf("%s: gated_clk rose %0d times in the cycle and is %b after the edge", file_name(i), int'(passed[i]) + int'(twice[i]), gclk_now[i]));
      end
      if (scan_before === 1'b1) begin
        if (!passed[i]) begin
          fail($sformatf("%s: edge blocked with scan_en high", file_name(i)));
        end
        if (ren_before[i] !== 1'b0 || wen_before[i] !== 1'b0) begin
          fail($sformatf("%s: ren %b wen %b with scan_en high", file_name(i), ren_before[i], wen_before[i]));
        end
      end else if ((ren_before[i] ^ wen_before[i]) === 1'bx) begin
        fail($sformatf("%s: ren %b wen %b unknown at an edge", file_name(i), ren_before[i], wen_before[i]));
      end else if ((ren_before[i] || wen_before[i]) && !passed[i]) begin
        fail($sformatf("%s: ren %b wen %b on an edge its gate blocked", file_name(i), ren_before[i], wen_before[i]));
      end else if (!(ren_before[i] || wen_before[i]) && passed[i]) begin
        fail($sformatf("%s: edge passed without ren or wen", file_name(i)));
      end
    end
  endtask

  task automatic check_gates();
    logic [FILES-1:0] passed;
    logic [FILES-1:0] twice;
    logic [FILES-1:0] gclk_now;
    logic [FILES-1:0] access;
    int count;

    passed = rose;
    twice = rose_again;
    gclk_now = file_gclk;
    rose = '0;
    rose_again = '0;
    if (!gate_checks_on) begin
      return;
    end
    if (scan_before !== 1'b0 && scan_before !== 1'b1) begin
      fail("scan_en unknown");
      return;
    end

    if (scan_before) begin
      edges_scan += FILES;
      if (twice != '0 || gclk_now !== passed || passed !== '1 || (ren_before | wen_before) !== '0) begin
        report_files(passed, gclk_now, twice);
      end
      return;
    end

    access = ren_before | wen_before;
    if (twice != '0 || gclk_now !== passed || access !== passed) begin
      report_files(passed, gclk_now, twice);
    end
    count = $countones(passed);
    edges_checked += FILES;
    edges_passed += count;
    edges_gated_off += FILES - count;

    if (rstn_before === 1'b0 && rstn_earlier === 1'b0) begin
      edges_in_reset += FILES;
      if (passed != '0) begin
        fail($sformatf("gated_clk rose in reset on files %b", passed));
      end
    end else if (rstn_before === 1'b1) begin
      for (int i = 0; i < FILES; i++) begin
        if (passed[i]) begin
          edges_passed_file[i]++;
        end
        if (cycle - 1 - file_activity[i] > IDLE_CYCLES) begin
          edges_idle++;
          if (passed[i]) begin
            fail($sformatf("%s: edge passed with no sample or read for the file since cycle %0d", file_name(i), file_activity[i]));
          end
        end
      end
    end
  endtask

  // One process per cycle in a fixed order: the edge just taken is checked,
  // then samples are driven, then reads, then swaps are checked
  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      check_gates();
      hist_enable = enable_request;
      drive_pre();
      drive_post();
      reader_step();
      monitor_step();
    end
  end

  // TEST STEPS
  int windows;
  int max_cycles;
  int seed;
  int scan_readout_reads = 0;

  task automatic tick();
    @(posedge clk);
    #0.4;
    if (errors >= max_errors && !finishing) begin
      fail("too many errors, stopping");
      finish_test();
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_swaps(input int kind, input int count);
    while (swaps_seen[kind] < count) begin
      tick();
    end
  endtask

  task automatic wait_reads();
    while (pre_queue.size() > 0 || post_queue.size() > 0 || outstanding) begin
      tick();
    end
  endtask

  task automatic start_streams(input int pre_delay);
    stream_on[1] = 1'b1;
    ticks(pre_delay);
    stream_on[0] = 1'b1;
  endtask

  // rst_n is sampled low at four edges, with a read raised between them,
  // and released in the cycle this task returns, the first after reset.
  task automatic reset_unit(input bit enable_after);
    rst_n = 1'b0;
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    pre_queue.delete();
    post_queue.delete();
    ticks(2);
    rd_req = 1'b1;
    rd_addr = entry_addr(1, 0, hot_bins[1][0][0], 0);
    req_cycle = cycle;
    reads_in_reset++;
    ticks(2);
    enable_request = enable_after;
    model_reset();
    plan_window[0] = -1;
    plan_window[1] = -1;
    rst_n = 1'b1;
    $display("INFO reset released in cycle %0d", cycle);
  endtask

  // Finish the current path 0 and path 1 pairs, then let the pipeline drain
  task automatic stop_streams();
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    ticks(IDLE_CYCLES + 2);
  endtask

  task automatic run_swap_in_flight();
    same_bin_zone = 1'b1;
    start_streams(3000);
    wait_swaps(0, windows);
    wait_swaps(1, 2);
    wait_reads();
  endtask

  task automatic run_read_after_swap();
    same_bin_zone = 1'b1;
    plan_on = 1'b1;
    start_streams(3000);
    wait_swaps(0, windows);
    wait_swaps(1, 2 * windows);
    wait_reads();
  endtask

  task automatic run_read_after_reset();
    start_streams(3000);
    wait_swaps(1, 1);
    wait_reads();
    ticks(20000);

    // reset mid-window, then read in the first cycle after it
    reset_unit(1'b0);
    release_read_pending = 1'b1;
    issue_read(entry_addr(1, 0, hot_bins[1][0][0], 0), QUEUED);
    tick();
    queue_readout(0);
    queue_readout(1);
    wait_reads();
    if (release_reads != 1) begin
      fail("read in the first cycle after reset not checked");
    end

    // a disabled first window leaves bank 0 reading zero, and ENABLE set
    // mid-window takes effect only with the next window
    start_streams(3000);
    ticks(30000);
    enable_request = 1'b1;
    wait_swaps(0, 1);
    wait_swaps(1, 2);
    wait_reads();
  endtask

  task automatic run_reset_mid_window();
    start_streams(3000);
    wait_swaps(1, 1);
    wait_reads();
    ticks(40000);

    // samples back to back and a read in flight when rst_n falls
    gap_odds = 0;
    reader_hold = 1'b1;
    wait (!outstanding);
    ticks(8);
    issue_read(entry_addr(1, 1, hot_bins[1][1][0], 0), QUEUED);
    ticks(2);
    reset_unit(1'b1);
    gap_odds = 24;
    reader_hold = 1'b0;
    queue_readout(0);
    queue_readout(1);
    if (reads_dropped != 1) begin
      fail($sformatf("%0d reads dropped by reset, expected 1", reads_dropped));
    end

    tick();
    start_streams(3000);
    wait_swaps(0, windows);
    wait_swaps(1, 2 * windows);
    wait_reads();
  endtask

  task automatic run_scan_shift();
    int reads_before;

    start_streams(3000);
    wait_swaps(1, 1);
    wait_reads();
    ticks(20000);

    stop_streams();
    reader_hold = 1'b1;
    wait (!outstanding);
    tick();
    scan_en = 1'b1;
    ticks(SCAN_CYCLES);
    scan_en = 1'b0;
    ticks(4);
    reader_hold = 1'b0;

    // the frozen banks read as before and the fill banks go on counting
    reads_before = reads_checked;
    queue_readout(0);
    queue_readout(1);
    wait_reads();
    scan_readout_reads = reads_checked - reads_before;
    stream_on[1] = 1'b1;
    stream_on[0] = 1'b1;
    wait_swaps(0, 1);
    wait_swaps(1, 2);
    wait_reads();
  endtask

  // REPORT
  task automatic require(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic finish_test();
    finishing = 1'b1;
    $display("INFO test %s, %0d cycles", test_name, cycle);
    $display("INFO gates: %0d file edges checked with scan_en low, %0d passed, %0d gated off, %0d in reset, %0d with the file idle; %0d with scan_en high",
             edges_checked, edges_passed, edges_gated_off, edges_in_reset, edges_idle, edges_scan);
    $display("INFO edges passed per file: pre0 %0d %0d, pre1 %0d %0d, post0 %0d %0d, post1 %0d %0d",
             edges_passed_file[0], edges_passed_file[1], edges_passed_file[2], edges_passed_file[3],
             edges_passed_file[4], edges_passed_file[5], edges_passed_file[6], edges_passed_file[7]);
    $display("INFO reads: %0d checked, %0d with rd_ack after 5 cycles, %0d meeting a swap, longest %0d cycles, %0d zero after reset, %0d dropped by reset, %0d raised in reset",
             reads_checked, reads_plain, reads_meeting_swap, max_latency, reads_zero_after_reset, reads_dropped, reads_in_reset);
    $display("INFO swaps since the last reset: pre %0d, post %0d, %0d to %0d cycles after the last sample; %0d zone samples; %0d reset cycles checked; %0d planned reads skipped",
             swaps_seen[0], swaps_seen[1], swap_latency_min, swap_latency_max, zone_samples, reset_cycles_checked, plan_skipped);

    require(edges_checked > 0, "no file edges checked");
    require(edges_gated_off > 0, "no file edge gated off");
    require(edges_in_reset > 0, "no file edge checked in reset");
    require(edges_idle > 0, "no idle file edge checked");
    require(reads_checked > 0, "no read checked");
    require(swaps_seen[0] > 0 && swaps_seen[1] > 0, "a kind never swapped");
    if (test_name == "swap_in_flight") begin
      require(swaps_seen[0] >= 2 && swaps_seen[1] >= 2, "both banks of each kind not read back");
    end else if (test_name == "read_after_swap") begin
      for (int k = 0; k < 2; k++) begin
        string line;
        line = "";
        for (int i = 0; i < PLANS; i++) begin
          if (plan_codes[k][i] >= 100) begin
            line = {line, $sformatf(" swap+%0d %0d", plan_codes[k][i] - 100, plan_covered[k][i])};
          end else if (plan_codes[k][i] < 0) begin
            line = {line, $sformatf(" last%0d %0d (%0d of the earlier window)", plan_codes[k][i], plan_covered[k][i], plan_old[k][i])};
          end else begin
            line = {line, $sformatf(" last+%0d %0d", plan_codes[k][i], plan_covered[k][i])};
          end
        end
        $display("INFO kind %0d planned reads made and checked:%s", k, line);
        require(plan_covered[k][0] > 0 && plan_covered[k][1] > 0, $sformatf("kind %0d: read at the last sample or after the swap not made", k));
      end
    end else if (test_name == "read_after_reset") begin
      require(release_reads == 1, "read in the first cycle after reset not made");
      require(reads_zero_after_reset >= 768, "frozen banks not read back after reset");
      require(reads_in_reset == 1, "no read raised in reset");
    end else if (test_name == "reset_mid_window") begin
      require(reads_dropped == 1 && reads_in_reset == 1, "no read in flight or raised in reset");
    require(reads_zero_after_reset >= 768, "frozen banks not read back after reset");
      require(swaps_seen[0] >= 1 && swaps_seen[1] >= 2, "too few windows after reset");
    end else if (test_name == "scan_shift") begin
      require(edges_scan >= SCAN_CYCLES * FILES, "scan phase not checked");
      require(scan_readout_reads == 768, "frozen banks not read back after the scan phase");
    end

    if (errors == 0) begin
      $display("PASS tb_hist_gating %s", test_name);
    end else begin
      $display("FAIL tb_hist_gating %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "swap_in_flight";
    end
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 2;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 3000000;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 100;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    window_size = 1 << hist_window;
    for (int k = 0; k < 2; k++) begin
      stream_on[k] = 1'b0;
      plan_index[k] = 0;
      plan_window[k] = -1;
      for (int i = 0; i < PLANS; i++) begin
        plan_covered[k][i] = 0;
        plan_old[k][i] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < 4; h++) begin
          hot_bins[k][p][h] = $urandom_range(k == 0 ? 63 : 127, 0);
        end
        zone_bin[k][p] = hot_bins[k][p][0];
      end
    end
    for (int i = 0; i < FILES; i++) begin
      edges_passed_file[i] = 0;
    end
    model_reset();
    $display("INFO test %s, windows of 2^%0d samples", test_name, hist_window);

    // power-on reset; the checks start once its first edge has closed the gates
    ticks(2);
    gate_checks_on = 1'b1;
    checks_on = 1'b1;
    ticks(3);
    model_reset();
    rst_n = 1'b1;

    if (test_name == "swap_in_flight") begin
      run_swap_in_flight();
    end else if (test_name == "read_after_swap") begin
      run_read_after_swap();
    end else if (test_name == "read_after_reset") begin
      run_read_after_reset();
    end else if (test_name == "reset_mid_window") begin
      run_reset_mid_window();
    end else if (test_name == "scan_shift") begin
      run_scan_shift();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    ticks(20);
    finish_test();
  end

  initial begin
    #1;
    while (cycle < max_cycles) begin
      #1000;
    end
    fail("time-out");
    finish_test();
  end

endmodule
