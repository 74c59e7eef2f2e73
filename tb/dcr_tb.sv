`timescale 1ns/1ps

// The message is only formatted when the check fails.
`define check(ok, what) do begin checks++; if (!(ok)) fail(what); end while (0)

module dcr_tb;
  import dcr_tb_model::*;

  // DEVICE
  logic smp_a;
  logic smp_b;
  logic rst_n;
  logic rate_sel;
  logic [11:0] adc_ref;
  logic [11:0] adc_meas;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic core_clk_out;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_din;
  logic ring_frame;
  logic ring_dout;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dcr dut (
    .smp_a(smp_a),
    .smp_b(smp_b),
    .rst_n(rst_n),
    .rate_sel(rate_sel),
    .adc_ref(adc_ref),
    .adc_meas(adc_meas),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .core_clk_out(core_clk_out),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_frame(ring_frame),
    .ring_dout(ring_dout),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS OF THE RUN
  localparam real SWITCH_LIMIT = 83.328;      // six smp_b periods
  localparam real CLOCK_TO_OUT = 3.0;         // converter, within 1.5 .. 4.5 ns
  localparam int HISTORY = 131072;            // captured samples remembered
  localparam int LINES = 1 << 20;
  localparam int CASES = 2;
  localparam int WRITES = 256;

  string test = "workload";
  int seed = 1;
  real period_a = 11.111;
  real period_b = 13.888;
  real phase_b = 4.123;
  real watchdog_ns = 5.0e6;
  bit judging = 0;
  bit trace = 0;

  // CHECKS
  int checks = 0;
  int failures = 0;
  longint latency_max = -1;
  longint latency_count = 0;
  real switch_max = 0.0;
  int switch_count = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("%0.3f ns: %s", $realtime, what);
  endfunction

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycle);
    if (latency_count > 0)
      $display("FIGURE result_latency_cycles %0d", latency_max);
    if (switch_count > 0)
      $display("FIGURE switch_over_ns %0.3f", switch_max);
    $display("%0d checks, %0d failed, %0d results, run %s", checks, failures, results_seen, test);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  endtask

  // end after the first failure
  initial begin
    while (failures == 0 || $test$plusargs("keep_going"))
      #10000;
    #2000;
    finish_run();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #10000;
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    finish_run();
  end

  // CLOCKS
  // Each sample clock loop launches the converter data CLOCK_TO_OUT after its rising edge, and
  // checks there that a running core clock followed that edge.
  initial begin
    smp_a = 0;
    #1;
    forever begin
      #(period_a / 2.0);
      rise_a = $realtime;
      if (rst_n === 1'b1 && selected_source == 1)
        rises_since_reset++;
      smp_a = 1;
      if (rate_sel === 1'b0) begin
        #(CLOCK_TO_OUT);
        if (rate_sel === 1'b0)
          converter_edge();
        steady_check(1, rise_a);
        #(period_a / 2.0 - CLOCK_TO_OUT);
      end else
        #(period_a / 2.0);
      fall_a = $realtime;
      smp_a = 0;
    end
  end

  initial begin
    smp_b = 0;
    #(phase_b);
    forever begin
      #(period_b / 2.0);
      rise_b = $realtime;
      if (rst_n === 1'b1 && selected_source == 2)
        rises_since_reset++;
      smp_b = 1;
      if (rate_sel === 1'b1) begin
        #(CLOCK_TO_OUT);
        if (rate_sel === 1'b1)
          converter_edge();
        steady_check(2, rise_b);
        #(period_b / 2.0 - CLOCK_TO_OUT);
      end else
        #(period_b / 2.0);
      fall_b = $realtime;
      smp_b = 0;
    end
  end

  // ring_stretch lengthens one low phase, to move ring edges against core edges.
  real ring_stretch = 0.0;
  initial begin
    ring_clk = 0;
    #7;
    forever begin
      #25 ring_clk = 1;
      #25 ring_clk = 0;
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  initial begin
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // TEST CASES
  logic [23:0] period_lines [0:CASES*LINES-1];
  logic [31:0] config_lines [0:CASES*WRITES-1];
  logic [31:0] commit_lines [0:CASES*WRITES-1];
  logic [63:0] expect_lines [0:CASES*64-1];
  logic [31:0] last_lines [0:CASES*64-1];
  string case_name [CASES];
  longint case_period [CASES];
  int config_count [CASES];
  int commit_count [CASES];
  int expect_count [CASES];
  int last_count [CASES];
  longint meta [string];
  int case_ref_line [CASES];
  int case_meas_line [CASES];
  longint case_offset [CASES];

  logic [63:0] word_table [$];
  logic [31:0] image_table [$];     // 128 registers per known set
  int image_word [$];
  int image_case [$];
  int case_serial = 0;
  int case_id [CASES];
  int active_case = -1;             // the case whose sets the bank is matched against

  function automatic longint meta_value(int slot, string key, longint fallback);
    string name = $sformatf("%0d:%s", slot, key);
    return meta.exists(name) ? meta[name] : fallback;
  endfunction

  // lines without comments
  function automatic int count_lines(string file);
    int handle;
    int count;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0)
      return -1;
    count = 0;
    for (int guard = 0; guard < 2 * LINES; guard++) begin
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() > 1 && line.substr(0, 1) != "//" && line.substr(0, 0) != "#")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic void read_meta(int slot, string file);
    int handle;
    string line;
    string key;
    longint value;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", file));
      return;
    end
    for (int guard = 0; guard < 1000; guard++) begin
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%s %d", key, value) == 2)
        meta[$sformatf("%0d:%s", slot, key)] = value;
    end
    $fclose(handle);
  endfunction

  // register sets
  logic [31:0] bank [128];           // the bench's register bank
  logic [31:0] copy_image [128];     // the bench's commit copy
  logic [31:0] image [128];          // scratch set
  logic [31:0] saved_copy [128];

  function automatic void build_image(int slot, bit with_commit);
    int address;
    for (int a = 0; a < 128; a++)
      image[a] = register_default(a);
    for (int i = 0; i < config_count[slot]; i++) begin
      address = config_lines[slot * WRITES + 2 * i];
      if (register_writable(address) && !write_refused(address, config_lines[slot * WRITES + 2 * i + 1]))
        image[address] = config_lines[slot * WRITES + 2 * i + 1] & register_mask(address);
    end
    if (with_commit)
      for (int i = 0; i < commit_count[slot]; i++) begin
        address = commit_lines[slot * WRITES + 2 * i];
        if (register_writable(address) && !write_refused(address, commit_lines[slot * WRITES + 2 * i + 1]))
          image[address] = commit_lines[slot * WRITES + 2 * i + 1] & register_mask(address);
      end
  endfunction

  function automatic int add_image(logic [63:0] word);
    for (int a = 0; a < 128; a++)
      image_table.push_back(image[a]);
    word_table.push_back(word);
    image_word.push_back(word_table.size() - 1);
    image_case.push_back(case_serial);
    return word_table.size() - 1;
  endfunction

  // source 0 bank, 1 commit copy, 2 scratch
  function automatic logic [31:0] set_register(int source, int address);
    if (source == 0)
      return bank[address];
    if (source == 1)
      return copy_image[address];
    return image[address];
  endfunction

  // word of a set, AVG_LOG2 and CONTROL aside
  function automatic int word_of(int source);
    bit match;
    for (int k = 0; k < image_word.size(); k++) begin
      if (image_case[k] != active_case)
        continue;
      match = 1;
      for (int a = 0; a < 128; a++)
        if (a != ADDRESS_CONTROL && a != ADDRESS_AVG_LOG2 && register_writable(a)
            && set_register(source, a) != image_table[k * 128 + a])
          match = 0;
      if (match)
        return image_word[k];
    end
    return -1;
  endfunction

  function automatic setting_t setting_of(int source);
    setting_t setting;
    logic [31:0] control;
    control = set_register(source, ADDRESS_CONTROL);
    setting.enable = control[0];
    setting.thresh_ref = set_register(source, ADDRESS_THRESH_REF);
    setting.thresh_meas = set_register(source, ADDRESS_THRESH_MEAS);
    setting.window_offset = set_register(source, ADDRESS_WINDOW_OFFSET);
    setting.avg_log2 = set_register(source, ADDRESS_AVG_LOG2);
    setting.word = word_of(source);
    return setting;
  endfunction

  task automatic load_case(int slot, string name);
    string folder;
    int lines;
    int first_ref;
    int first_meas;
    longint offset;
    logic [11:0] sample;
    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    case_serial++;
    case_id[slot] = case_serial;
    read_meta(slot, {folder, "meta.txt"});
    case_period[slot] = meta_value(slot, "period", -1);
    lines = count_lines({folder, "period.hex"});
    if (lines != case_period[slot] || lines < PERIOD_MIN || lines > LINES) begin
      fail($sformatf("case %s: period.hex has %0d lines, meta period %0d", name, lines, case_period[slot]));
      return;
    end
    $readmemh({folder, "period.hex"}, period_lines, slot * LINES, slot * LINES + lines - 1);

    config_count[slot] = count_lines({folder, "config.hex"});
    if (config_count[slot] < 2 || config_count[slot] > WRITES / 2) begin
      fail($sformatf("case %s: config.hex has %0d writes", name, config_count[slot]));
      return;
    end
    for (int i = 0; i < WRITES; i++)
      config_lines[slot * WRITES + i] = '1;
    $readmemh({folder, "config.hex"}, config_lines, slot * WRITES, slot * WRITES + 2 * config_count[slot] - 1);
    commit_count[slot] = count_lines({folder, "commit.hex"});
    if (commit_count[slot] > 0)
      $readmemh({folder, "commit.hex"}, commit_lines, slot * WRITES, slot * WRITES + 2 * commit_count[slot] - 1);
    else
      commit_count[slot] = 0;

    expect_count[slot] = count_lines({folder, "expect.hex"});
    if (expect_count[slot] < 1 || expect_count[slot] > 64) begin
      fail($sformatf("case %s: %0d expected words", name, expect_count[slot]));
      return;
    end
    $readmemh({folder, "expect.hex"}, expect_lines, slot * 64, slot * 64 + expect_count[slot] - 1);
    last_count[slot] = count_lines({folder, "last_sample.hex"});
    if (last_count[slot] > 0)
      $readmemh({folder, "last_sample.hex"}, last_lines, slot * 64, slot * 64 + last_count[slot] - 1);
    else
      last_count[slot] = 0;
    `check(expect_count[slot] == meta_value(slot, "results", -1),
          $sformatf("case %s: expect.hex against meta results", name));
    `check(meta_value(slot, "filter_taps", FILTER_TAPS) == FILTER_TAPS,
          $sformatf("case %s is made for %0d taps", name, meta_value(slot, "filter_taps", 0)));

    // one word per set
    build_image(slot, 0);
    void'(add_image(expect_lines[slot * 64]));
    if (commit_count[slot] > 0) begin
      build_image(slot, 1);
      void'(add_image(expect_lines[slot * 64 + expect_count[slot] - 1]));
    end else
      for (int i = 1; i < expect_count[slot]; i++)
        `check(expect_lines[slot * 64 + i] == expect_lines[slot * 64],
              $sformatf("case %s: words differ without a commit", name));

    // burst lines and offset
    build_image(slot, 0);
    first_ref = -1;
    first_meas = -1;
    for (int line = 0; line < lines; line++) begin
      sample = period_lines[slot * LINES + line][11:0];
      if (first_ref < 0 && magnitude($signed(sample)) >= image[ADDRESS_THRESH_REF])
        first_ref = line;
      sample = period_lines[slot * LINES + line][23:12];
      if (first_meas < 0 && magnitude($signed(sample)) >= image[ADDRESS_THRESH_MEAS])
        first_meas = line;
    end
    case_ref_line[slot] = first_ref;
    case_meas_line[slot] = first_meas;
    offset = first_meas - first_ref;
    if (offset > 0)
      offset = offset - lines;
    if (offset < -(lines >>> 1))
      offset = offset + lines;
    case_offset[slot] = ((offset + 8) >>> 4) << 4;
    note($sformatf("case %s: period %0d, bursts at lines %0d and %0d, offset %0d, %0d words", name,
                   lines, first_ref, first_meas, case_offset[slot], expect_count[slot]));
  endtask

  // quiet line test
  function automatic bit quiet_line(int slot, longint line, int margin);
    logic [11:0] sample;
    longint probe;
    for (longint k = line - margin; k <= line + margin; k++) begin
      probe = ((k % case_period[slot]) + case_period[slot]) % case_period[slot];
      sample = period_lines[slot * LINES + probe][11:0];
      if (magnitude($signed(sample)) >= 256)
        return 0;
      sample = period_lines[slot * LINES + probe][23:12];
      if (magnitude($signed(sample)) >= 256)
        return 0;
    end
    return 1;
  endfunction

  // CONVERTER
  bit stream_on = 0;
  int stream_case = 0;
  longint stream_index = 0;
  longint stream_line = 0;
  longint stream_pass = 0;
  longint blank_meas_pass = -1;
  longint blank_ref_pass = -1;
  longint trim_at = -1;
  longint trim_lines = 0;
  longint pause_at = -1;
  int pause_samples = 0;
  longint pin_index = -1;
  bit switch_word_on = 0;           // the converter drives switch_word in place of the stream
  logic [11:0] switch_word = '0;

  function automatic void converter_edge();
    logic [23:0] value;
    longint index;
    longint line;
    value = '0;
    index = -1;
    line = -1;
    if (stream_on) begin
      if (pause_samples > 0 && stream_line == pause_at) begin
        pause_samples--;
      end else begin
        if (trim_lines > 0 && stream_line == trim_at)
          stream_line = stream_line + trim_lines;
        line = stream_line;
        value = period_lines[stream_case * LINES + stream_line];
        if (stream_pass == blank_meas_pass)
          value[23:12] = '0;
        if (stream_pass == blank_ref_pass)
          value[11:0] = '0;
        index = stream_index;
        stream_index++;
        stream_line++;
        if (stream_line >= case_period[stream_case]) begin
          stream_line = 0;
          stream_pass++;
        end
      end
    end
    if (switch_word_on)
      value = {switch_word, switch_word};
    adc_ref = value[11:0];
    adc_meas = value[23:12];
    pin_index = index;
  endfunction

  task automatic start_stream(int slot);
    stream_case = slot;
    stream_index = 0;
    stream_line = 0;
    stream_pass = 0;
    blank_meas_pass = -1;
    blank_ref_pass = -1;
    trim_lines = 0;
    pause_samples = 0;
    stream_on = 1;
  endtask

  // FRAMER HYPOTHESES
  FramerModel hyps [$];
  longint core_cycle = 0;
  longint capture_index [HISTORY];
  longint rate_restart_cycle = -1;  // first of the restarts after the last change of rate_sel
  bit rate_restart_pending = 0;
  int status_locked = -1;           // agreed values, -1 while the hypotheses differ
  int status_configured = -1;
  real status_changed = 0.0;

  function automatic void reset_hypotheses();
    FramerModel first;
    first = new();
    hyps.delete();
    hyps.push_back(first);
  endfunction

  function automatic void prune();
    FramerModel kept [$];
    bit duplicate;
    foreach (hyps[i]) begin
      duplicate = 0;
      foreach (kept[j])
        if (kept[j].same(hyps[i]))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(hyps[i]);
    end
    hyps = kept;
    if (hyps.size() > 24) begin
      fail($sformatf("%0d framing outcomes open at once", hyps.size()));
      hyps = '{hyps[0]};
    end
  endfunction

  function automatic void summarize();
    int locked;
    int configured;
    locked = hyps.size() > 0 ? hyps[0].locked : -1;
    configured = hyps.size() > 0 ? hyps[0].configured : -1;
    foreach (hyps[i]) begin
      if (hyps[i].locked != locked)
        locked = -1;
      if (hyps[i].configured != configured || (hyps[i].change_active && !hyps[i].configured))
        configured = -1;
    end
    if (locked != status_locked || configured != status_configured) begin
      status_changed = $realtime;
      if (trace)
        note($sformatf("model: locked %0d configured %0d at core cycle %0d, %0d outcomes", locked,
                       configured, core_cycle, hyps.size()));
    end
    status_locked = locked;
    status_configured = configured;
  endfunction

  function automatic void step_hypotheses(longint n, int sample_ref, int sample_meas);
    FramerModel forks [$];
    FramerModel other;
    foreach (hyps[i]) begin
      if (rate_restart_cycle >= 0 && n >= rate_restart_cycle && n < rate_restart_cycle + RATE_RESTARTS) begin
        other = hyps[i].lose(n);
        if (other != null)
          forks.push_back(other);
      end
      hyps[i].step(n, sample_ref, sample_meas, forks);
    end
    if (forks.size() > 0) begin
      foreach (forks[i])
        hyps.push_back(forks[i]);
      prune();
    end
    summarize();
  endfunction

  function automatic void propose_all(setting_t value, bit certain);
    foreach (hyps[i])
      hyps[i].propose(value, certain);
  endfunction

  function automatic void settle_all();
    FramerModel other;
    FramerModel forks [$];
    foreach (hyps[i]) begin
      other = hyps[i].settle(core_cycle);
      if (other != null)
        forks.push_back(other);
    end
    foreach (forks[i])
      hyps.push_back(forks[i]);
    prune();
    summarize();
  endfunction

  // outcome pruning
  function automatic void keep_hypotheses(bit keep [$], string why [$]);
    FramerModel kept [$];
    foreach (hyps[i])
      if (keep[i])
        kept.push_back(hyps[i]);
    if (kept.size() == 0) begin
      fail(why.size() > 0 ? why[0] : "no framing outcome left");
      foreach (hyps[i])
        note($sformatf("outcome %0d: %s", i, hyps[i].describe()));
      return;
    end
    hyps = kept;
    prune();
    summarize();
  endfunction

  // The core's select synchroniser takes a change of rate_sel at the first core_clk_out edge after
  // it and passes it on at the second. The sample captured at the first edge is the one decided in
  // the cycle after the second, so the restarts begin with it.
  always @(posedge core_clk_out)
    if (judging) begin
      core_cycle++;
      if (rate_restart_pending) begin
        rate_restart_pending = 0;
        rate_restart_cycle = core_cycle;
      end
      capture_index[core_cycle % HISTORY] = pin_index;
      step_hypotheses(core_cycle, $signed(adc_ref), $signed(adc_meas));
    end

  // RESULT RECEIVER
  // res_* are sampled and res_ready is driven at the falling edge of core_clk_out, so that a
  // zero-delay netlist with buffers on core_clk_out cannot race the port registers.
  int ready_mode = 0;               // 0 always 1, 1 random, 2 forced
  int ready_percent = 50;
  bit ready_force = 1;
  bit receive_valid = 0;
  bit receive_block = 0;
  bit receive_transfer = 0;
  logic [63:0] receive_data = '0;
  longint block_since = -1;
  int results_seen = 0;
  longint result_cycle = -1;
  longint result_stream_index = -1;
  longint result_interval = -1;
  longint transfers = 0;
  bit replay_last_check = 0;
  int replay_slot = 0;
  int replay_number = 0;
  longint ready_rise_cycle = -1;
  longint latency_last = -1;

  function automatic void result_arrived(longint cycle, logic [63:0] word);
    bit keep [$];
    string why [$];
    expected_t head;
    longint latency;
    longint matched_last;
    matched_last = -1;
    foreach (hyps[i]) begin
      keep.push_back(1);
      why.push_back("");
      if (hyps[i].expected.size() == 0) begin
        keep[i] = 0;
        why[i] = $sformatf("result %h at core cycle %0d that no average explains", word, cycle);
        continue;
      end
      head = hyps[i].expected[0];
      if (cycle <= head.last) begin
        keep[i] = 0;
        why[i] = $sformatf("result %h at core cycle %0d before its last windowed sample %0d",
                           word, cycle, head.last);
      end else if (head.checked && word != word_table[head.word]) begin
        keep[i] = 0;
        why[i] = $sformatf("result word %h, expected %h (average %0d, last sample at cycle %0d)",
                           word, word_table[head.word], head.number, head.last);
      end else begin
        matched_last = head.last;
        hyps[i].expected.pop_front();
      end
    end
    keep_hypotheses(keep, why);
    if (matched_last >= 0) begin
      latency = cycle - matched_last;
      `check(latency <= LATENCY_LIMIT, $sformatf("result %0d cycles after its last windowed sample", latency));
      if (latency > latency_max)
        latency_max = latency;
      latency_last = latency;
      latency_count++;
      result_stream_index = capture_index[matched_last % HISTORY];
      note($sformatf("result %h at core cycle %0d, latency %0d, last windowed sample %0d", word,
                     cycle, latency, result_stream_index));
      if (replay_last_check && replay_number < last_count[replay_slot]) begin
        `check(result_stream_index == last_lines[replay_slot * 64 + replay_number],
              $sformatf("result %0d of %s: last windowed sample %0d, model %0d", replay_number,
                        case_name[replay_slot], result_stream_index,
                        last_lines[replay_slot * 64 + replay_number]));
      end
    end
    replay_number++;
    if (result_cycle >= 0)
      result_interval = cycle - result_cycle;
    results_seen++;
    result_cycle = cycle;
  endfunction

  // result deadlines
  function automatic void result_deadlines(longint cycle);
    bit keep [$];
    string why [$];
    bit any;
    expected_t head;
    any = 0;
    foreach (hyps[i])
      if (hyps[i].expected.size() > 0 && hyps[i].expected[0].last + LATENCY_LIMIT < cycle)
        any = 1;
    if (!any)
      return;
    any = 0;
    foreach (hyps[i]) begin
      keep.push_back(1);
      why.push_back("");
      while (hyps[i].expected.size() > 0 && hyps[i].expected[0].last + LATENCY_LIMIT < cycle) begin
        head = hyps[i].expected[0];
        if (block_since >= 0 && block_since <= head.last + 1) begin
          hyps[i].expected.pop_front();
          hyps[i].drops++;
          hyps[i].drops_changed = cycle;
        end else begin
          keep[i] = 0;
          why[i] = $sformatf("no result within %0d cycles of the last windowed sample at cycle %0d (average %0d)",
                             LATENCY_LIMIT, head.last, head.number);
          any = 1;
          break;
        end
      end
    end
    if (any)
      keep_hypotheses(keep, why);
  endfunction

  always @(negedge core_clk_out)
    if (judging && rst_n === 1'b1) begin
      if (receive_block) begin
        `check(res_valid === 1'b1, "res_valid fell while the word was held");
        `check(res_data === receive_data, $sformatf("held word changed from %h to %h", receive_data, res_data));
      end else if (res_valid === 1'b1 && (!receive_valid || receive_transfer)) begin
        `check(!$isunknown(res_data), "res_data unknown while res_valid");
        result_arrived(core_cycle, res_data);
      end
      `check(!$isunknown(res_valid), "res_valid unknown after reset");
      result_deadlines(core_cycle);

      if (ready_rise_cycle >= 0 && core_cycle + 1 >= ready_rise_cycle) begin
        ready_rise_cycle = -1;
        ready_force = 1;
      end
      case (ready_mode)
        0: res_ready = 1;
        1: res_ready = $urandom_range(99) < ready_percent;
        default: res_ready = ready_force;
      endcase

      receive_valid = res_valid === 1'b1;
      receive_data = res_data;
      receive_transfer = receive_valid && res_ready;
      if (receive_transfer)
        transfers++;
      if (receive_valid && !res_ready) begin
        if (!receive_block)
          block_since = core_cycle + 1;
        receive_block = 1;
      end else begin
        receive_block = 0;
        block_since = -1;
      end
    end

  // no result in reset
  always @(posedge smp_a)
    if (judging && rst_n === 1'b0 && $realtime - reset_fell > 1.0)
      `check(res_valid === 1'b0, "res_valid high during core reset");

  // CLOCK MUX MONITOR
  real rise_a = -1.0;
  real fall_a = -1.0;
  real rise_b = -1.0;
  real fall_b = -1.0;
  real core_rise = -1.0;
  int core_source = 0;              // 1 smp_a, 2 smp_b
  int selected_source = 1;
  bit switching = 0;
  real switch_start = 0.0;
  bit core_steady = 0;
  real reset_fell = -1.0e9;
  real reset_rose = -1.0e9;
  int rises_since_reset = 0;
  bit first_pulse_pending = 0;

  function automatic void steady_check(int source, real rise);
    if (judging && core_steady && !switching && selected_source == source && rst_n === 1'b1) begin
      checks++;
      if (core_rise != rise)
        fail($sformatf("smp_%s rose without a core_clk_out pulse", source == 1 ? "a" : "b"));
    end
  endfunction

  always @(posedge core_clk_out) begin
    real now;
    now = $realtime;
    if (judging) begin
      core_rise = now;
      if (rise_a == now)
        core_source = 1;
      else if (rise_b == now)
        core_source = 2;
      else begin
        core_source = 0;
        fail("core_clk_out rose without a sample clock edge");
      end
      if (rst_n !== 1'b1)
        `check(now - reset_fell < period_b,
               $sformatf("core_clk_out pulse in core reset, %0.3f ns after rst_n fell", now - reset_fell));
      if (first_pulse_pending && rst_n === 1'b1) begin
        first_pulse_pending = 0;
        `check(core_source == selected_source, "first pulse after reset from the deselected clock");
        `check(rises_since_reset == 5,
               $sformatf("first core_clk_out pulse at rise %0d of the selected clock after rst_n, expected 5",
                         rises_since_reset));
        core_steady = 1;
      end
      if (switching && core_source != selected_source && core_source != 0)
        `check(now - switch_start < SWITCH_LIMIT, "old clock still running at the mux output");
      if (!switching && core_steady)
        `check(core_source == selected_source, "core_clk_out pulse from the deselected clock");
    end
  end

  always @(negedge core_clk_out) begin
    real now;
    now = $realtime;
    if (judging && core_rise >= 0.0 && !(reset_fell >= core_rise - period_b && reset_fell <= now + 0.01)) begin
      if (core_source == 1)
        `check(fall_a == now && rise_a == core_rise, "core_clk_out pulse is not a whole smp_a high phase");
      else if (core_source == 2)
        `check(fall_b == now && rise_b == core_rise, "core_clk_out pulse is not a whole smp_b high phase");
      if (switching && core_source == selected_source) begin
        switching = 0;
        switch_count++;
        if (now - switch_start > switch_max)
          switch_max = now - switch_start;
        `check(now - switch_start <= SWITCH_LIMIT, $sformatf("switch-over took %0.3f ns", now - switch_start));
        note($sformatf("switch-over to smp_%s in %0.3f ns", selected_source == 1 ? "a" : "b", now - switch_start));
      end
    end
  end

  always @(rate_sel)
    if (judging) begin
      rate_restart_pending = 1;
      selected_source = rate_sel === 1'b1 ? 2 : 1;
      switching = rst_n === 1'b1 && core_steady;
      switch_start = $realtime;
    end

  // SELECT RULE
  real rate_changed = -1.0e9;
  bit awaiting_core_clock = 0;

  always @(rate_sel)
    if (judging) begin
      assert ($realtime - rate_changed >= SWITCH_LIMIT - 0.001)
      else begin
        fail("select rule: rate_sel changed within six smp_b periods of its last change");
        $error("select rule broken by the bench");
      end
      assert (!awaiting_core_clock)
      else begin
        fail("select rule: rate_sel changed between rst_n rising and core_clk starting");
        $error("select rule broken by the bench");
      end
      rate_changed = $realtime;
    end

  always @(posedge core_clk_out)
    if (rst_n === 1'b1)
      awaiting_core_clock = 0;

  // RESET PIN
  // Every change of rst_n goes through here, so that the monitors know of it before a clock edge
  // in the same time step does.
  function automatic void drive_reset(bit value);
    if (value === rst_n)
      return;
    if (!value) begin
      reset_fell = $realtime;
      core_steady = 0;
      switching = 0;
      if (judging) begin
        receive_valid = 0;
        receive_block = 0;
        receive_transfer = 0;
        block_since = -1;
        foreach (hyps[i])
          hyps[i].core_reset(core_cycle);
        prune();
        summarize();
      end
    end else begin
      reset_rose = $realtime;
      rises_since_reset = 0;
      first_pulse_pending = 1;
      selected_source = rate_sel === 1'b1 ? 2 : 1;
      if (judging) begin
        assert ($realtime - rate_changed >= 100.0)
        else begin
          fail("select rule: rate_sel changed less than 100 ns before rst_n rose");
          $error("select rule broken by the bench");
        end
        awaiting_core_clock = 1;
      end
    end
    rst_n = value;
  endfunction

  // RING MODEL
  // The frame has no asynchronous reset, so nothing of it is known before its first clearing edge.
  logic [39:0] frame_value = '0;
  logic [39:0] frame_known = '0;
  // The synchroniser has no reset, so its stages are unknown until ring_rst_n has passed through
  // them. Flags keep that, since a two-state simulator starts an x at 0 or 1.
  logic ring_seen_first = 1'bx;     // the ring's two-flop view of ring_rst_n
  logic ring_seen = 1'bx;
  bit ring_seen_first_valid = 0;
  bit ring_seen_valid = 0;
  int ring_clears = 0;              // edges at which the ring cleared
  int shift_count = 40;             // shift edges since the last execute edge
  logic [39:0] response_seen = '0;
  logic [39:0] response_expected = '0;
  logic [39:0] response_mask = '0;
  bit response_open = 0;
  logic [39:0] last_response = '0;
  int responses = 0;
  real quiet_transfer_after = 0.0;  // no transfer can be in flight after this time

  function automatic void bank_defaults();
    for (int a = 0; a < 128; a++)
      bank[a] = register_default(a);
  endfunction

  function automatic void status_expectation(output logic [31:0] value, output logic [31:0] mask);
    real now;
    now = $realtime;
    value = '0;
    mask = 32'hFFFF_FF00;
    if (rst_n === 1'b0 && now - reset_fell >= 200.0) begin
      value[1] = 1;
      mask[7:0] = 8'hF7;
      return;
    end
    if (rst_n !== 1'b1 || now - reset_rose < 400.0)
      return;
    mask[1] = 1;
    if (now - status_changed >= 300.0) begin
      if (status_locked >= 0) begin
        mask[0] = 1;
        value[0] = status_locked;
      end
      if (status_configured >= 0) begin
        mask[2] = 1;
        value[2] = status_configured;
      end
    end
    if (now - rate_changed >= 400.0) begin
      mask[3] = 1;
      value[3] = rate_sel;
    end
    if (drops_settled()) begin
      mask[7:4] = 4'hF;
      value[7:4] = hyps[0].drops[3:0];
    end
  endfunction

  // The dropped count is only compared while no post can be due, since a drop is counted by
  // the model at the end of its latency window but by the core at the post.
  function automatic bit drops_settled();
    if (hyps.size() == 0)
      return 0;
    foreach (hyps[i]) begin
      if (hyps[i].drops != hyps[0].drops || core_cycle - hyps[i].drops_changed < 40)
        return 0;
      if (hyps[i].expected.size() > 0 && hyps[i].expected[0].last < core_cycle + 40)
        return 0;
    end
    return 1;
  endfunction

  function automatic void execute_frame();
    bit write;
    int address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    setting_t setting;
    write = frame_value[39];
    address = frame_value[38:32];
    data = frame_value[31:0];
    error = 0;
    value = '0;
    mask = '1;
    if (!(&frame_known)) begin
      fail($sformatf("ring frame executed with unknown bits (%h known %h, %0d shifts)", frame_value, frame_known, shift_count));
      return;
    end
    if (address == ADDRESS_COMMIT) begin
      value = '0;
      mask = 32'hFFFF_FFFC;
      if (write) begin
        value[0] = 1;
        mask[0] = 1;
        quiet_transfer_after = $realtime + 2500.0;
        for (int a = 0; a < 128; a++)
          copy_image[a] = bank[a];
        setting = setting_of(0);
        propose_all(setting, 1);
      end else if ($realtime > quiet_transfer_after && rst_n === 1'b1 && $realtime - reset_rose > 2500.0) begin
        mask = '1;
      end
    end else if (address == ADDRESS_STATUS) begin
      status_expectation(value, mask);
      error = write;
    end else if (address == ADDRESS_ID) begin
      value = ID_VALUE;
      error = write;
    end else if (!register_mapped(address)) begin
      error = 1;
    end else begin
      if (write) begin
        if (write_refused(address, data))
          error = 1;
        else
          bank[address] = data & register_mask(address);
      end
      value = bank[address];
    end
    frame_value = {error, address[6:0], value};
    frame_known = {1'b1, 7'h7F, mask};
    response_expected = frame_value;
    response_mask = frame_known;
    response_open = 1;
    shift_count = 0;
  endfunction

  // The frame, the bank and commit pending clear at every edge at which the ring's synchroniser
  // shows ring_rst_n low, from the second edge after the first that samples it low. Until then
  // the ring shifts and executes.
  always @(posedge ring_clk) begin
    if (ring_seen_valid && ring_seen === 1'b0) begin
      frame_value = '0;
      frame_known = '1;
      response_open = 0;
      shift_count = 40;
      ring_clears++;
      bank_defaults();
    end else if (!ring_seen_valid || ring_seen !== 1'b1) begin
      frame_known = '0;
      response_open = 0;
      shift_count = 40;
    end else if (ring_frame === 1'b1) begin
      execute_frame();
    end else begin
      frame_value = {frame_value[38:0], ring_din === 1'b1};
      frame_known = {frame_known[38:0], ring_din === 1'b0 || ring_din === 1'b1};
      if (shift_count < 40)
        shift_count++;
    end
    ring_seen = ring_seen_first;
    ring_seen_valid = ring_seen_first_valid;
    ring_seen_first = ring_rst_n;
    ring_seen_first_valid = 1;
  end

  always @(negedge ring_clk) begin
    if (judging) begin
      if (frame_known[39])
        `check(ring_dout === frame_value[39], $sformatf("ring_dout %b, expected %b", ring_dout, frame_value[39]));
      if (response_open && shift_count < 40) begin
        response_seen[39 - shift_count] = ring_dout;
        if (shift_count == 39) begin
          response_open = 0;
          last_response = response_seen;
          responses++;
          `check(((response_seen ^ response_expected) & response_mask) == '0,
                $sformatf("ring response to %s %02h: error %b value %h, expected error %b value %h (mask %h)",
                          response_expected[38:32] == ADDRESS_COMMIT ? "COMMIT" : "address",
                          response_expected[38:32], response_seen[39], response_seen[31:0],
                          response_expected[39], response_expected[31:0], response_mask[31:0]));
        end
      end
    end
  end

  // RING MASTER
  task automatic ring_cycle(bit din, bit frame);
    @(negedge ring_clk);
    #1;
    ring_din = din;
    ring_frame = frame;
  endtask

  task automatic ring_send(bit write, int address, logic [31:0] data);
    logic [39:0] command;
    command = {write, address[6:0], data};
    for (int i = 39; i >= 0; i--)
      ring_cycle(command[i], 0);
    ring_cycle(0, 1);
    @(posedge ring_clk);
    #1;
    ring_frame = 0;
  endtask

  task automatic ring_flush();
    for (int i = 0; i < 40; i++)
      ring_cycle(0, 0);
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    ring_send(1, address, data);
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    int earlier;
    ring_send(0, address, 32'h0);
    earlier = responses;
    ring_flush();
    ring_cycle(0, 0);
    `check(responses == earlier + 1, $sformatf("no response to a read of %02h", address));
    value = last_response[31:0];
  endtask

  // commit and wait for idle
  task automatic commit();
    ring_write(ADDRESS_COMMIT, 32'h0);
    poll_commit_idle();
    settle_all();
  endtask

  // wait for configured
  task automatic wait_configured(longint limit_ns = 20000);
    logic [31:0] value;
    real start;
    start = $realtime;
    value = 32'h0;
    while (!value[2] && $realtime - start < limit_ns)
      ring_read(ADDRESS_STATUS, value);
    `check(value[2] == 1'b1, "core not configured after reset");
    settle_all();
  endtask

  task automatic write_config(int slot, int avg_log2 = -1, bit with_commit_file = 0);
    int address;
    logic [31:0] data;
    active_case = case_id[slot];
    for (int i = 0; i < config_count[slot]; i++) begin
      address = config_lines[slot * WRITES + 2 * i];
      data = config_lines[slot * WRITES + 2 * i + 1];
      if (address == ADDRESS_COMMIT)
        continue;
      if (address == ADDRESS_AVG_LOG2 && avg_log2 >= 0)
        data = avg_log2;
      ring_write(address, data);
    end
    if (with_commit_file)
      write_commit_file(slot, avg_log2);
  endtask

  task automatic write_commit_file(int slot, int avg_log2 = -1);
    int address;
    logic [31:0] data;
    active_case = case_id[slot];
    for (int i = 0; i < commit_count[slot]; i++) begin
      address = commit_lines[slot * WRITES + 2 * i];
      data = commit_lines[slot * WRITES + 2 * i + 1];
      if (address == ADDRESS_COMMIT)
        continue;
      if (address == ADDRESS_AVG_LOG2 && avg_log2 >= 0)
        data = avg_log2;
      ring_write(address, data);
    end
  endtask

  // RESETS
  task automatic both_resets(real length, bit ring_first_release);
    drive_reset(0);
    ring_rst_n = 0;
    #(length);
    if (ring_first_release) begin
      ring_rst_n = 1;
      #3.7;
      drive_reset(1);
    end else begin
      drive_reset(1);
      #3.7;
      ring_rst_n = 1;
    end
    both_low_cleared();
  endtask

  function automatic void both_low_cleared();
    for (int a = 0; a < 128; a++)
      copy_image[a] = register_default(a);
    foreach (hyps[i])
      hyps[i].propose(default_setting(), 1);
  endfunction

  task automatic core_reset(real length);
    drive_reset(0);
    #(length);
    core_release();
  endtask

  // core release
  task automatic core_release();
    setting_t setting;
    drive_reset(1);
    setting = setting_of(1);
    foreach (hyps[i])
      hyps[i].propose(setting, 1);
  endtask

  task automatic ring_reset(real length);
    ring_rst_n = 0;
    #(length);
    ring_rst_n = 1;
  endtask

  task automatic power_on(bit select);
    drive_reset(0);
    ring_rst_n = 0;
    rate_sel = select;
    res_ready = 0;
    ring_din = 0;
    ring_frame = 0;
    adc_ref = '0;
    adc_meas = '0;
    bank_defaults();
    reset_hypotheses();
    #20;
    judging = 1;
    `check(res_valid === 1'b0, "res_valid not low in reset");
    #279;
    `check(ring_dout === 1'b0, "ring_dout not low at the end of the ring reset");
    #1;
    if (seed % 2 == 0) begin
      ring_rst_n = 1;
      #3.7;
      drive_reset(1);
    end else begin
      drive_reset(1);
      #3.7;
      ring_rst_n = 1;
    end
    both_low_cleared();
    wait_configured();
  endtask

  // WAITING
  function automatic bit overdue(longint start_cycle, real start_time, longint limit);
    return core_cycle - start_cycle > limit || $realtime - start_time > limit * 14.0 + 200000.0
           || failures > 0;
  endfunction

  task automatic wait_results(int count, longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (results_seen < count && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
    `check(results_seen >= count, $sformatf("%0d results after %0d core cycles, expected %0d",
                                            results_seen, core_cycle - start_cycle, count));
  endtask

  // framer slot
  task automatic wait_slot(int slot, longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!(hyps.size() == 1 && hyps[0].locked && hyps[0].average_open && hyps[0].slot == slot)
           && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
    `check(hyps.size() == 1 && hyps[0].locked && hyps[0].slot == slot,
           $sformatf("the framer never reached slot %0d", slot));
  endtask

  // next average
  longint average_seen = -1;

  task automatic wait_new_average(int slot, longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!(hyps.size() == 1 && hyps[0].locked && hyps[0].average_open && hyps[0].slot == slot
             && hyps[0].average_number > average_seen) && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
    `check(hyps.size() == 1 && hyps[0].average_number > average_seen, "no new average started");
    average_seen = hyps[0].average_number;
  endtask

  // average done
  task automatic wait_average_done(longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!(hyps.size() == 1 && hyps[0].expected.size() > 0
             && hyps[0].expected[0].last + DRAIN + 16 < core_cycle) && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
    `check(hyps.size() == 1 && hyps[0].expected.size() > 0, "no average done");
  endtask

  task automatic wait_locked(longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!(hyps.size() == 1 && hyps[0].locked) && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
  endtask

  task automatic wait_drops(int count, longint limit = 300000);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!(hyps.size() == 1 && hyps[0].drops == count) && !overdue(start_cycle, start_time, limit))
      @(posedge smp_a);
    `check(hyps.size() == 1 && hyps[0].drops == count, $sformatf("dropped count never reached %0d", count));
  endtask

  task automatic check_dropped(int count);
    logic [31:0] value;
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (!drops_settled() && !overdue(start_cycle, start_time, 50000))
      @(posedge smp_a);
    ring_read(ADDRESS_STATUS, value);
    `check(value[7:4] == count[3:0], $sformatf("STATUS dropped count %0d, expected %0d", value[7:4], count % 16));
  endtask

  task automatic sample_edge();
    if (rate_sel === 1'b1)
      @(posedge smp_b);
    else
      @(posedge smp_a);
  endtask

  task automatic cycles(longint count);
    repeat (count)
      sample_edge();
  endtask

  task automatic wait_index(longint index);
    longint start_cycle;
    real start_time;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (stream_index < index && !overdue(start_cycle, start_time, 2000000))
      sample_edge();
  endtask

  // quiet stream
  task automatic wait_quiet(int margin);
    for (int guard = 0; guard < 4096; guard++) begin
      if (quiet_line(stream_case, stream_line, margin))
        return;
      cycles(16);
    end
    fail("no quiet stretch found in the stream");
  endtask

  // switch in the worst phase
  task automatic flip_rate();
    sample_edge();
    #0.5;
    rate_sel = ~rate_sel;
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_read(ADDRESS_STATUS, value);
  endtask

  // The converter drives the word from the change of rate_sel until the first pulse of the new
  // clock, so the old clock captures it at its last edges and the new clock at its first. The framer
  // must judge none of these samples and lock at the third centerburst on the new head.
  task automatic switch_over_word(logic [11:0] word);
    logic [31:0] value;
    longint restart;
    int count;
    string head;
    wait_quiet(400);
    `check(hyps.size() == 1 && magnitude($signed(word)) >= hyps[0].work.thresh_ref
           && magnitude($signed(word)) >= hyps[0].work.thresh_meas,
           $sformatf("switch word %h is not over both thresholds", word));
    sample_edge();
    #0.5;
    switch_word = word;
    switch_word_on = 1;
    adc_ref = word;
    adc_meas = word;
    rate_sel = ~rate_sel;
    head = rate_sel === 1'b1 ? "smp_b" : "smp_a";
    for (int guard = 0; guard < 16 && switch_word_on; guard++) begin
      @(posedge core_clk_out);
      if ((rate_sel === 1'b1 ? rise_b : rise_a) == $realtime)
        switch_word_on = 0;
    end
    `check(!switch_word_on, $sformatf("no %s pulse on core_clk_out within 16 pulses of the switch", head));
    switch_word_on = 0;
    restart = rate_restart_cycle;

    // lock at the third centerburst
    wait_locked(3 * case_period[stream_case] + 1000);
    `check(hyps.size() == 1 && hyps[0].locked && core_cycle <= restart + 3 * case_period[stream_case] + 16,
           $sformatf("model not locked within three periods of the switch to %s", head));
    note($sformatf("switch to %s over the word %h: restarts from core cycle %0d, model locked at %0d",
                   head, word, restart, hyps[0].locked_changed));
    read_status(value);
    `check(value[0] == 1'b1, $sformatf("not locked at the third centerburst after a switch to %s over the word %h",
                                      head, word));

    // first result on the new head
    count = results_seen;
    wait_results(count + 1, case_period[stream_case] + 20000);
  endtask

  task automatic read_registers(int first, int last);
    for (int address = first; address <= last; address++)
      ring_send(0, address, 32'hFFFF_FFFF);
    ring_flush();
  endtask

  task automatic poll_commit_idle(longint limit_ns = 20000);
    logic [31:0] value;
    real start;
    start = $realtime;
    value = 32'h3;
    while (value[1:0] != 2'b00 && $realtime - start < limit_ns)
      ring_read(ADDRESS_COMMIT, value);
    `check(value[1:0] == 2'b00, "commit still in flight");
  endtask

  // lost commit
  function automatic void cancel_changes();
    foreach (hyps[i])
      hyps[i].change_active = 0;
    prune();
  endfunction

  function automatic void save_copy();
    for (int a = 0; a < 128; a++)
      saved_copy[a] = copy_image[a];
  endfunction

  function automatic void restore_copy();
    for (int a = 0; a < 128; a++)
      copy_image[a] = saved_copy[a];
  endfunction

  // +cases gives folder names, a run's own list gets this build's suffix
  function automatic string case_list(string fallback);
    string value;
    string list;
    string item;
    if ($value$plusargs("cases=%s", value))
      return value;
    list = "";
    for (int i = 0; list_item(fallback, i) != ""; i++) begin
      item = list_item(fallback, i);
      list = {list, (i > 0) ? "," : "", item_case(item), $sformatf("_t%0d", FILTER_TAPS)};
      if (item_log2(item) >= 0)
        list = {list, $sformatf(":%0d", item_log2(item))};
    end
    return list;
  endfunction

  function automatic string list_item(string list, int index);
    int count;
    int from;
    count = 0;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (count == index)
          return list.substr(from, i - 1);
        count++;
        from = i + 1;
      end
    return "";
  endfunction

  function automatic int plus_int(string key, int fallback);
    int value;
    if ($value$plusargs({key, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // REPLAY
  task automatic replay(int slot, int wanted = -1, int avg_log2 = -1);
    longint commit_at;
    longint rate_at;
    longint low_at;
    longint high_at;
    int first;
    if (wanted < 0)
      wanted = expect_count[slot];
    write_config(slot, avg_log2);
    commit();
    replay_slot = slot;
    replay_number = 0;
    replay_last_check = avg_log2 < 0;
    first = results_seen;
    commit_at = meta_value(slot, "commit_sample", -1);
    rate_at = meta_value(slot, "rate_sel_sample", -1);
    low_at = meta_value(slot, "ready_low_sample", -1);
    high_at = meta_value(slot, "ready_high_sample", -1);
    start_stream(slot);
    blank_meas_pass = meta_value(slot, "meas_blank_period", -1);
    fork
      if (commit_at >= 0) begin
        wait_index(commit_at);
        write_commit_file(slot);
        commit();
      end
      if (rate_at >= 0) begin
        wait_index(rate_at);
        flip_rate();
      end
      if (low_at >= 0) begin
        wait_index(low_at);
        ready_mode = 2;
        ready_force = 0;
        wait_index(high_at);
        ready_force = 1;
      end
    join_none
    if (avg_log2 >= 0)
      wait_results(first + wanted, ((1 << avg_log2) + 4) * case_period[slot] + 30000);
    else
      wait_results(first + wanted, meta_value(slot, "max_cycles", 1000000) + 20000);
    if (meta_value(slot, "dropped", 0) > 0)
      check_dropped(meta_value(slot, "dropped", 0));
    ready_mode = 0;
    replay_last_check = 0;
    blank_meas_pass = -1;
  endtask

  // next case on a running core
  task automatic next_case(int slot, int wanted, int avg_log2 = -1);
    longint start_cycle;
    real start_time;
    stream_on = 0;
    start_cycle = core_cycle;
    start_time = $realtime;
    while (status_locked != 0 && !overdue(start_cycle, start_time, 2 * PERIOD_MAX))
      @(posedge smp_a);
    cycles(64);
    for (int a = 1; a < 128; a++)
      if (register_writable(a) && bank[a] != register_default(a))
        ring_write(a, register_default(a));
    replay(slot, wanted, avg_log2);
  endtask

  // a list item NAME or NAME:K, K an AVG_LOG2 in place of the case's own
  function automatic string item_case(string item);
    for (int i = 0; i < item.len(); i++)
      if (item[i] == ":")
        return item.substr(0, i - 1);
    return item;
  endfunction

  function automatic int item_log2(string item);
    for (int i = 0; i < item.len(); i++)
      if (item[i] == ":")
        return item.substr(i + 1, item.len() - 1).atoi();
    return -1;
  endfunction

  // RUNS
  // workload
  task automatic run_workload();
    string list;
    string item;
    longint interval;
    real start_ns;
    list = case_list("sustained,window_edges,filter12,lag_low,phase_fine");
    load_case(0, item_case(list_item(list, 0)));
    power_on(0);
    start_ns = $realtime;
    replay(0, -1, item_log2(list_item(list, 0)));
    interval = ((1 << meta_value(0, "avg_log2", 0)) + 1) * case_period[0];
    `check(result_interval == interval, $sformatf("results %0d cycles apart, expected %0d", result_interval, interval));
    $display("FIGURE result_interval_cycles %0d", result_interval);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", $realtime);

    // further shapes, one result each
    for (int i = 1; list_item(list, i) != ""; i++) begin
      item = list_item(list, i);
      load_case(i % 2, item_case(item));
      next_case(i % 2, plus_int("per_case", 1), item_log2(item));
    end
  endtask

  // func72
  task automatic run_func72();
    string list;
    string item;
    list = case_list("lag_high,offset_thousands_neg,offset_half_pos,quarter_rate,pulse_full:3");
    item = list_item(list, 0);
    load_case(0, item_case(item));
    power_on(1);
    replay(0, plus_int("per_case", 1), item_log2(item));
    for (int i = 1; list_item(list, i) != ""; i++) begin
      item = list_item(list, i);
      load_case(i % 2, item_case(item));
      next_case(i % 2, plus_int("per_case", 1), item_log2(item));
    end
    `check(rate_sel === 1'b1, "rate_sel left 1");
  endtask

  // switch
  task automatic run_switch();
    logic [31:0] value;
    int count;
    load_case(0, case_list("rate_change"));
    power_on(0);
    replay(0);

    // held word, switch and reversal
    ready_mode = 2;
    ready_force = 0;
    count = results_seen;
    wait_results(count + 1);
    wait_quiet(400);
    flip_rate();
    #(SWITCH_LIMIT + 0.05);
    rate_sel = ~rate_sel;
    cycles(40);
    `check(res_valid === 1'b1, "held word lost over a switch");
    ready_force = 1;
    cycles(4);
    ready_mode = 0;

    // switch after average done
    wait_results(count + 2);
    wait_average_done();
    wait_quiet(200);
    flip_rate();
    wait_results(count + 4);
    read_status(value);

    // a word over both thresholds through a switch each way
    switch_over_word(12'h800);
    switch_over_word(12'h800);
  endtask

  // reset_core
  task automatic run_reset_core();
    logic [31:0] value;
    int count;
    load_case(0, case_list("offset_hundreds_neg"));
    power_on(0);
    ready_mode = 2;
    ready_force = 0;
    replay(0, 1);
    count = results_seen;
    ready_mode = 2;
    ready_force = 0;
    wait_drops(1);
    check_dropped(1);

    wait_slot(1);
    cycles(1000);
    wait_quiet(600);
    drive_reset(0);
    #50;
    `check(res_valid === 1'b0, "res_valid high in core reset");
    ready_force = 1;
    #50;
    core_release();
    wait_configured();
    check_dropped(0);
    ready_mode = 0;
    wait_results(count + 1);

    // The first copy waits for the core, so the second COMMIT and the write after it stay
    // pending, and the core ends up with the bank of the second copy (N = 2).
    wait_quiet(600);
    drive_reset(0);
    #300;
    read_status(value);
    ring_write(ADDRESS_DIST_SCALE, bank[ADDRESS_DIST_SCALE]);
    ring_write(ADDRESS_COMMIT, 32'h0);
    ring_read(ADDRESS_COMMIT, value);
    `check(value[1] == 1'b1, $sformatf("COMMIT status %b with the core in reset, expected a transfer in flight", value[1:0]));
    ring_write(ADDRESS_COMMIT, 32'h0);
    ring_write(ADDRESS_AVG_LOG2, 32'd1);
    copy_image[ADDRESS_AVG_LOG2] = 32'd1;
    ring_read(ADDRESS_COMMIT, value);
    `check(value[1:0] == 2'b11, $sformatf("COMMIT status %b with a second commit waiting, expected 11", value[1:0]));
    read_status(value);
    core_release();
    poll_commit_idle();
    settle_all();
    wait_results(count + 2);
  endtask

  // reset_ring
  task automatic run_reset_ring();
    logic [31:0] value;
    logic [39:0] command;
    int count;
    int clears;
    load_case(0, case_list("offset_thousands_pos"));
    power_on(0);
    replay(0, 1);
    count = results_seen;

    wait_slot(1);
    command = {1'b1, 7'(ADDRESS_THRESH_REF), 32'd77};
    for (int i = 39; i >= 20; i--)
      ring_cycle(command[i], 0);
    @(negedge ring_clk);
    clears = ring_clears;
    #5;
    ring_rst_n = 0;
    #1;
    ring_din = 1;
    ring_frame = 1;
    #99;
    ring_rst_n = 1;

    // first edges after release, the first of them a clearing edge
    @(negedge ring_clk);
    `check(ring_dout === 1'b0 && ring_clears == clears + 1, "ring_dout not 0 after the ring's clearing edge");
    #1;
    ring_din = 1;
    ring_frame = 0;
    @(negedge ring_clk);
    #1;
    ring_din = 0;
    ring_frame = 1;
    command = {1'b0, 7'(ADDRESS_WINDOW_OFFSET), 32'h1357_9BDF};
    for (int i = 37; i >= 0; i--)
      ring_cycle(command[i], 0);
    ring_cycle(0, 1);
    count = responses;
    ring_flush();
    ring_cycle(0, 0);
    `check(responses == count + 1, "no response to the first frame after ring reset");
    read_registers(0, 15);
    read_registers(ADDRESS_COEF, ADDRESS_COEF + FILTER_TAPS);
    read_status(value);

    // core keeps its set
    count = results_seen;
    wait_results(count + 1);

    // commit copy kept
    wait_quiet(600);
    core_reset(100.0);
    wait_configured();
    wait_results(count + 2);
    read_status(value);
  endtask

  // reset_both_min
  task automatic run_reset_both_min();
    logic [31:0] value;
    int count;
    load_case(0, case_list("window_start"));
    power_on(0);
    ready_mode = 1;
    replay(0, 1);
    ready_mode = 1;
    count = results_seen;

    fork
      for (int i = 0; i < 400; i++)
        ring_send(0, i % 16, 32'h0);
      begin
        cycles($urandom_range(2 * PERIOD_MIN, 100));
        both_resets(300.0, seed % 2);
      end
    join_any
    disable fork;
    ring_din = 0;
    ring_frame = 0;
    ready_mode = 0;
    ring_flush();
    wait_configured();
    read_registers(0, 15);
    read_status(value);
    `check(value[2] == 1'b1 && value[0] == 1'b0, "after both resets the core must be configured with measuring disabled");
    cycles(2 * case_period[0]);
    `check(results_seen == count, "results while measuring was disabled");

    write_config(0);
    commit();
    wait_results(count + 1);
  endtask

  // reset_ring_in_commit
  // Both sets run at N = 1 and give different words, so each result shows the set in the core.
  // Ring edges are counted from the COMMIT execute edge (edge 0), and each reset is asserted in
  // the cycle before its edge. The commit is lost when that edge is -2 or earlier and kept after.
  task automatic ring_reset_in_commit(int seen, real phase, bit with_result, ref bit target_new);
    real delta;
    bit landed;
    if (with_result) begin
      wait_new_average(1);
      write_config(0, 0, target_new);
    end
    save_copy();
    delta = 50.0 * (seen - 1) + phase;
    @(posedge ring_clk);
    fork
      begin
        repeat (2)
          @(posedge ring_clk);
        ring_send(1, ADDRESS_COMMIT, 32'h0);
      end
      begin
        #(2150.0 + delta);
        ring_reset(100.0);
      end
    join
    ring_din = 0;
    ring_frame = 0;
    landed = seen >= -1;
    if (!landed) begin
      cancel_changes();
      restore_copy();
    end
    note($sformatf("ring reset %0.1f ns after the COMMIT edge, first seen at edge %0d, the commit is %s",
                   delta, seen, landed ? "kept" : "lost"));
    if (!with_result)
      return;
    cycles(100);
    ring_flush();
    poll_commit_idle();
    if (landed) begin
      settle_all();
      target_new = !target_new;
    end
  endtask

  task automatic run_reset_ring_in_commit();
    logic [31:0] value;
    bit target_new;
    int steps;
    int edges [$] = '{-1, 0, 1, 1, 2, 3, 4, 5, 6, 7};
    real phases [$] = '{49.0, 49.0, 1.0, 35.0, 28.4, 2.6, 3.7, 48.0, 16.1, 41.2};
    int write_copies [$] = '{1, 1, 1, 1, 1, 1, 1, 0, 2};
    int write_edges [$] = '{-3, -2, -1, 0, 1, 2, 3, -1, 0};
    real write_phases [$] = '{30.0, 45.5, 49.0, 1.0, 35.3, 22.2, 8.6, 49.0, 49.0};
    load_case(0, case_list("commit_constants"));
    power_on(0);
    write_config(0, 0);
    commit();
    start_stream(0);
    wait_results(results_seen + 1);
    target_new = 1;
    steps = plus_int("steps", 99);

    // copy and handshake, each shown by the next result
    for (int step = 0; step < edges.size() && step < steps && failures == 0; step++)
      ring_reset_in_commit(edges[step], phases[step], 1, target_new);

    // Edges -42 to -2 in a row, edge -2 1 ns before it. The bank holds its defaults from the
    // first reset on, so a commit kept by mistake would stop the results.
    for (int seen = -42; seen <= -2 && steps > edges.size() && failures == 0; seen++)
      ring_reset_in_commit(seen, seen == -2 ? 49.0 : 4.1 + 5.3 * ((seen + 42) % 9), 0, target_new);
    ring_flush();
    poll_commit_idle();

    // A commit waits behind a transfer that the core reset holds. The core's need may offer the
    // commit copy during the reset, so the first COMMIT repeats the core's set and the core gets
    // that set whether it was copied or not. The ring reset comes 110 ns after the core's release,
    // late enough that the two resets are never seen low together, and its clear precedes the
    // copy edge, which needs the whole handshake first. The waiting commit of the other set is
    // lost, and had it survived it would copy the cleared bank.
    if (steps > edges.size() + 1) begin
      wait_quiet(600);
      drive_reset(0);
      #300;
      write_config(0, 0, !target_new);
      ring_write(ADDRESS_COMMIT, 32'h0);
      save_copy();
      write_config(0, 0, target_new);
      ring_write(ADDRESS_COMMIT, 32'h0);
      ring_read(ADDRESS_COMMIT, value);
      `check(value[1:0] == 2'b11, $sformatf("COMMIT status %b with a second commit waiting, expected 11", value[1:0]));
      restore_copy();
      @(negedge ring_clk);
      core_release();
      #110;
      ring_reset(100.0);
      ring_flush();
      poll_commit_idle();
      settle_all();
      note("ring reset with a commit waiting behind a transfer, the commit is lost");
    end

    // Edges -3 to 3 of a write with the waiting commit's copy on the edge after it, then the
    // copy on the write's edge and on the clearing edge.
    for (int step = 0; step < write_edges.size() && steps > edges.size() + 2 + step && failures == 0; step++)
      ring_reset_in_write(write_copies[step], write_edges[step], write_phases[step], target_new);
    wait_results(results_seen + 2);
  endtask

  // Ring edges are counted from the execute edge of a write of AVG_LOG2 = 1 (edge 0), over a bank
  // of the other set with AVG_LOG2 = 2, whose commit waits behind the offer that the core reset
  // holds. The core is released so that the waiting commit is copied at edge copy_edge. The copy
  // takes the bank before the write (N = 4), after it (N = 2), or is lost (the core keeps its set),
  // and each outcome shows in the next result. A copy that mixed the two AVG_LOG2 values bit by
  // bit would give N = 1 or N = 8.
  //
  // The core acts from its third edge after rst_n rises and sees offer through two flops, so ack
  // rises at its fifth edge, the ninth smp_a rise after rst_n. The ring clears offer two edges
  // after the first edge that samples ack, sees ack fall two edges later, and copies on the next
  // edge, five edges after the first that sampled ack.
  task automatic ring_reset_in_write(int copy_edge, int seen, real phase, ref bit target_new);
    logic [31:0] waiting [128];
    real start;
    real rise;
    real period;
    real ack_rise;
    bit kept;
    bit landed;
    int clears;
    string outcome;
    wait_quiet(600);
    drive_reset(0);
    #300;
    save_copy();
    write_config(0, 2, target_new);
    ring_write(ADDRESS_COMMIT, 32'h0);
    restore_copy();
    for (int a = 0; a < 128; a++)
      waiting[a] = bank[a];

    @(posedge ring_clk);
    start = $realtime;
    clears = ring_clears;
    fork
      ring_send(1, ADDRESS_AVG_LOG2, 32'd1);
      begin
        @(posedge smp_a);
        rise = $realtime;
        @(posedge smp_a);
        period = $realtime - rise;
        rise = $realtime;
        ack_rise = start + 2050.0 + 50.0 * (copy_edge - 5) - 25.0;
        ack_rise = rise + period * $floor((ack_rise - rise) / period + 0.5);
        #(ack_rise - 8.5 * period - $realtime);
        core_release();
      end
      begin
        #(2050.0 + 50.0 * (seen - 1) + phase);
        ring_reset(100.0);
      end
    join
    ring_din = 0;
    ring_frame = 0;

    landed = seen >= -1;
    kept = copy_edge <= seen + 2;
    if (kept) begin
      for (int a = 0; a < 128; a++)
        copy_image[a] = waiting[a];
      if (landed && copy_edge >= 1)
        copy_image[ADDRESS_AVG_LOG2] = 32'd1;
    end
    propose_all(setting_of(1), 1);
    outcome = "lost";
    if (kept)
      outcome = copy_image[ADDRESS_AVG_LOG2] == 32'd1 ? "copied with the write" : "copied without the write";
    note($sformatf("ring reset first seen at edge %0d of a write, commit waiting until edge %0d: %s",
                   seen, copy_edge, outcome));
    ring_flush();
    `check(ring_clears > clears, "no clearing edge after the ring reset");
    poll_commit_idle();
    settle_all();
    read_registers(ADDRESS_AVG_LOG2, ADDRESS_AVG_LOG2);
    wait_results(results_seen + 1);
    if (kept)
      target_new = !target_new;
  endtask

  // reset_core_in_frame
  // The frame writes CONTROL = 0 without a commit, so a core that reloads from the bank stops.
  task automatic run_reset_core_in_frame();
    logic [31:0] value;
    int steps;
    load_case(0, case_list("period_odd"));
    power_on(0);
    replay(0, 1);
    steps = plus_int("steps", 41);
    for (int step = 0; step < steps && failures == 0; step++) begin
      wait_quiet(800);
      @(posedge ring_clk);
      fork
        ring_send(1, ADDRESS_CONTROL, 32'h0);
        begin
          repeat (step)
            @(posedge ring_clk);
          #(12.3 + 3.1 * (step % 8));
          core_reset(100.0);
        end
      join
      wait_configured();
      if (step % 20 == 19) begin
        wait_locked();
        cycles(60);
        read_status(value);
        `check(value[0] == 1'b1, $sformatf("not locked after the core reset in ring cycle %0d", step));
      end
    end
    wait_results(results_seen + 1);
  endtask

  // commit_mid_average
  task automatic run_commit_mid_average();
    int slots [$] = '{2, 4, 0};
    bit on_new;
    longint start_cycle;
    real start_time;
    real offset;
    int count;
    load_case(0, case_list("commit_constants"));
    power_on(0);
    write_config(0);
    commit();
    start_stream(0);
    on_new = 0;
    for (int k = 0; k < slots.size() && failures == 0; k++) begin
      if (slots[k] == 0) begin
        wait_new_average(1);
        while (!(hyps.size() == 1 && hyps[0].slot == 0) && failures == 0)
          @(posedge smp_a);
        wait_average_done();
      end else
        wait_new_average(slots[k] == 4 ? (on_new ? 4 : 2) : slots[k]);
      note($sformatf("commit of the %s set in average %0d at slot %0d", on_new ? "first" : "second",
                     hyps[0].average_number, hyps[0].slot));
      write_config(0, -1, !on_new);
      commit();
      on_new = !on_new;
    end

    // commit at the average start
    wait_new_average(on_new ? 4 : 2);
    write_config(0, -1, !on_new);
    while (!(hyps.size() == 1 && hyps[0].slot == 0) && failures == 0)
      @(posedge smp_a);
    wait_average_done();
    start_cycle = hyps[0].last_event + hyps[0].last_period;
    start_time = $realtime + (start_cycle - core_cycle) * period_a;
    @(posedge ring_clk);
    offset = start_time - 80.0 - ($realtime + 2050.0);
    if (offset > 0.0) begin
      ring_stretch = offset - 50.0 * $floor(offset / 50.0);
      @(posedge ring_clk);
      @(posedge ring_clk);
      while ($realtime + 2050.0 < start_time - 130.0)
        @(posedge ring_clk);
    end
    note($sformatf("COMMIT edge %0.1f ns before the average start", start_time - $realtime - 2050.0));
    commit();
    on_new = !on_new;

    // measuring disabled
    wait_new_average(1);
    count = results_seen + hyps[0].expected.size() + 1;
    ring_write(ADDRESS_CONTROL, 32'h0);
    commit();
    wait_results(count);
    cycles(2 * case_period[0]);
    `check(results_seen == count, "results after measuring was disabled");
  endtask

  // ring_errors
  task automatic run_ring_errors();
    logic [31:0] value;
    logic [31:0] patterns [2] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A};
    int unmapped [$] = '{'h0F, 'h10, 'h1F, ADDRESS_COEF + FILTER_TAPS, 'h55, 'h7F};
    power_on(0);
    read_registers(0, 127);

    foreach (patterns[p]) begin
      for (int address = 0; address < ADDRESS_COEF + FILTER_TAPS; address++)
        if (address != ADDRESS_COMMIT && (address < 'h0F || address >= ADDRESS_COEF))
          ring_write(address, patterns[p] ^ (32'h0111_0111 * address));
      foreach (unmapped[u])
        ring_write(unmapped[u], patterns[p]);
      read_registers(0, 15);
      read_registers(ADDRESS_COEF, ADDRESS_COEF + FILTER_TAPS);
    end

    // field limits
    ring_write(ADDRESS_AVG_LOG2, 32'd8);
    ring_write(ADDRESS_AVG_LOG2, 32'd9);
    ring_write(ADDRESS_AVG_LOG2, 32'h0000_0010);
    ring_write(ADDRESS_AVG_LOG2, 32'hFFFF_FFF8);
    ring_write(ADDRESS_AVG_LOG2, 32'd0);
    ring_write(ADDRESS_PHASE_PERIOD0, 32'h0000_FFFF);
    ring_write(ADDRESS_PHASE_PERIOD1, 32'h0000_0000);
    ring_write(ADDRESS_PHASE_PERIOD0, 32'h0001_0000);
    ring_write(ADDRESS_PHASE_PERIOD1, 32'hFFFF_FFFF);
    ring_write(ADDRESS_PHASE_PERIOD1, 32'h0000_FFFF);
    ring_write(ADDRESS_ID, 32'h0);
    ring_write(ADDRESS_STATUS, 32'hFF);

    // chain of two blocks
    for (int i = 0; i < 40; i++)
      ring_cycle(i % 3 == 0, 0);
    ring_send(0, ADDRESS_ID, 32'h0);
    ring_flush();

    // commit status
    ring_write(ADDRESS_COMMIT, 32'hDEAD_BEEF);
    poll_commit_idle();
    settle_all();
    #3000;
    ring_read(ADDRESS_COMMIT, value);

    // STATUS fields
    drive_reset(0);
    #400;
    read_status(value);
    `check(value[1] == 1'b1, "STATUS does not show the core in reset");
    core_release();
    wait_configured();
    #1000;
    rate_sel = 1;
    #1000;
    read_status(value);
    `check(value[3] == 1'b1, "STATUS does not show rate_sel");
    rate_sel = 0;
    #1000;
    read_status(value);

    // bank after ring reset
    ring_reset(100.0);
    cycles(10);
    read_registers(0, 127);
  endtask

  // backpressure
  task automatic run_backpressure();
    int drops;
    longint latency;
    load_case(0, case_list("backpressure"));
    power_on(0);
    replay(0);
    latency = latency_last;

    drops = meta_value(0, "dropped", 0);
    ready_mode = 2;
    ready_force = 0;
    wait_results(results_seen + 1);
    for (int k = 0; k < plus_int("more_drops", 1) && failures == 0; k++) begin
      wait_drops(drops + 1);
      drops++;
      check_dropped(drops);
    end

    while (!(hyps.size() == 1 && hyps[0].expected.size() > 0) && failures == 0)
      @(posedge smp_a);
    ready_rise_cycle = hyps[0].expected[0].last + latency;
    wait_results(results_seen + 1);
    ready_mode = 0;
    `check(transfers > 0, "no word transferred");
    check_dropped(drops);
    wait_results(results_seen + 1);
  endtask

  // framer_limits
  task automatic run_framer_limits();
    logic [31:0] value;
    load_case(0, case_list("meas_loss"));
    power_on(0);
    replay(0);

    // lost reference burst
    wait_slot(1);
    blank_ref_pass = stream_pass + 1;
    wait_results(results_seen + 1);
    blank_ref_pass = -1;

    // period steps of 4, 1, 3 and 5
    wait_slot(1);
    wait_quiet(600);
    pause_at = (stream_line + 200) % case_period[0];
    pause_samples = 4;
    cycles(case_period[0]);
    wait_quiet(600);
    pause_at = (stream_line + 200) % case_period[0];
    pause_samples = 3;
    wait_results(results_seen + 1);
    wait_slot(1);
    wait_quiet(600);
    pause_at = (stream_line + 200) % case_period[0];
    pause_samples = 5;

    // period below P_MIN
    cycles(case_period[0]);
    wait_quiet(600);
    trim_at = (stream_line + 200) % case_period[0];
    trim_lines = 1;
    cycles(2 * case_period[0] + 2000);
    read_status(value);
    `check(value[0] == 1'b0, "locked on a period below P_MIN");
    trim_lines = 0;
    wait_results(results_seen + 1);
  endtask

  // watchdog per run
  function automatic real run_length(string name);
    case (name)
      "workload": return 9.0e6;
      "func72": return 1.0e7;
      "switch": return 9.0e6;
      "reset_core": return 6.0e6;
      "reset_ring": return 5.0e6;
      "reset_both_min": return 5.0e6;
      "reset_ring_in_commit": return 2.0e7;
      "reset_core_in_frame": return 8.0e6;
      "commit_mid_average": return 9.0e6;
      "ring_errors": return 5.0e6;
      "backpressure": return 6.0e6;
      "framer_limits": return 8.0e6;
      default: return 1.0e6;
    endcase
  endfunction

  task automatic run_selected();
    if (!$test$plusargs("watchdog_ns"))
      watchdog_ns = run_length(test);
    case (test)
      "workload": run_workload();
      "func72": run_func72();
      "switch": run_switch();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both_min": run_reset_both_min();
      "reset_ring_in_commit": run_reset_ring_in_commit();
      "reset_core_in_frame": run_reset_core_in_frame();
      "commit_mid_average": run_commit_mid_average();
      "ring_errors": run_ring_errors();
      "backpressure": run_backpressure();
      "framer_limits": run_framer_limits();
      default: fail($sformatf("unknown run %s", test));
    endcase
  endtask

  // MAIN
  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      test = name;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_a));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    phase_b = 1.0 + (seed % 7) * 1.7;
    rst_n = 0;
    ring_rst_n = 0;
    rate_sel = 0;
    res_ready = 0;
    ring_din = 0;
    ring_frame = 0;
    adc_ref = '0;
    adc_meas = '0;
    if (period_a < 5.0 || period_a > 20.0) begin
      fail($sformatf("+period_ns=%0f is not the smp_a period", period_a));
      finish_run();
    end
    run_selected();
    finish_run();
  end

endmodule
