`timescale 1ps/1ps

module switch_over_tb;

  // DEVICE
  logic smp_a = 1'b0;
  logic smp_b = 1'b0;
  logic rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic [11:0] adc_ref = '0;
  logic [11:0] adc_meas = '1;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b1;
  logic core_clk_out;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_din = 1'b0;
  logic ring_frame = 1'b0;
  logic ring_dout;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dcr dut (
    .smp_a        (smp_a),
    .smp_b        (smp_b),
    .rst_n        (rst_n),
    .rate_sel     (rate_sel),
    .adc_ref      (adc_ref),
    .adc_meas     (adc_meas),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .core_clk_out (core_clk_out),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_din     (ring_din),
    .ring_frame   (ring_frame),
    .ring_dout    (ring_dout),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CAPTURE REGISTER
  // A sample reaches the ports only through a whole average, so capture is read at the capture
  // register behind the adc pins (u_capture sample_ref and sample_meas). Synthesis dissolves
  // u_capture into the top, where its outputs keep their names one bit per net.
  logic [11:0] captured_ref;
  logic [11:0] captured_meas;
`ifdef NETLIST
  assign captured_ref = {dut.\sample_ref[11] , dut.\sample_ref[10] , dut.\sample_ref[9] ,
                         dut.\sample_ref[8] , dut.\sample_ref[7] , dut.\sample_ref[6] ,
                         dut.\sample_ref[5] , dut.\sample_ref[4] , dut.\sample_ref[3] ,
                         dut.\sample_ref[2] , dut.\sample_ref[1] , dut.\sample_ref[0] };
  assign captured_meas = {dut.\sample_meas[11] , dut.\sample_meas[10] , dut.\sample_meas[9] ,
                          dut.\sample_meas[8] , dut.\sample_meas[7] , dut.\sample_meas[6] ,
                          dut.\sample_meas[5] , dut.\sample_meas[4] , dut.\sample_meas[3] ,
                          dut.\sample_meas[2] , dut.\sample_meas[1] , dut.\sample_meas[0] };
`else
  assign captured_ref = dut.u_capture.sample_ref;
  assign captured_meas = dut.u_capture.sample_meas;
`endif

  // TIMING IN PICOSECONDS
  localparam longint HIGH_A = 5556;
  localparam longint LOW_A = 5555;
  localparam longint HIGH_B = 6945;
  localparam longint LOW_B = 6944;
  localparam longint PERIOD_A = HIGH_A + LOW_A;
  localparam longint PERIOD_B = HIGH_B + LOW_B;
  localparam longint CLOCK_TO_OUT = 3000;     // converter, within 1.5 .. 4.5 ns
  localparam longint CAPTURE_LOOK = 1000;     // after the edge, before the next launch
  localparam longint RESET_LENGTH = 300000;
  localparam longint RESET_LOW = 400000;      // later resets, rate_sel held throughout
  localparam longint HOLD = 200000;           // select rule asks for 83.3 ns
  localparam longint LEAD = 40000;            // phase set-up ahead of the switch
  localparam longint SEPARATION = 30;         // no two clock edges closer than this
  localparam int DELTAS = 4;
  localparam int PHASES = 8;
  localparam int CASES = DELTAS * PHASES + 2;
  localparam int REVERSALS = 12;
  localparam longint REVERSAL_FIRST = 1000;
  localparam longint REVERSAL_STEP = 5000;
  localparam int RESET_CASES = 7;
  // A reversal that comes after its switch has completed opens a record of its own.
  localparam int RECORDS = CASES * 2 + REVERSALS * 6 + RESET_CASES * 2;
  localparam int SAMPLES = 65536;

  // CLOCKS
  // Each generator lengthens one low phase by its stretch, which the switch driver sets only
  // while that clock is deselected, to place its edges against the other clock.
  longint stretch_a = 0;
  longint stretch_b = 0;
  longint rise_a = -1;
  longint fall_a = -1;
  longint rise_b = -1;
  longint fall_b = -1;
  longint shortest_input = 1000000;

  initial begin
    #(1000);
    forever begin
      rise_a = $time;
      smp_a = 1'b1;
      #(HIGH_A);
      fall_a = $time;
      smp_a = 1'b0;
      #(LOW_A + stretch_a);
      stretch_a = 0;
    end
  end

  initial begin
    #(4123);
    forever begin
      rise_b = $time;
      smp_b = 1'b1;
      #(HIGH_B);
      fall_b = $time;
      smp_b = 1'b0;
      #(LOW_B + stretch_b);
      stretch_b = 0;
    end
  end

  initial begin
    shortest_input = HIGH_A;
    if (LOW_A < shortest_input) shortest_input = LOW_A;
    if (HIGH_B < shortest_input) shortest_input = HIGH_B;
    if (LOW_B < shortest_input) shortest_input = LOW_B;
  end

  always #25000 ring_clk = ~ring_clk;
  always #20000 scan_clk = ~scan_clk;

  // SWITCH RECORDS
  // A record opens at a change of rate_sel, or at the fall of rst_n for a switch after a reset,
  // and its window closes at the rise of the first whole pulse of the finally selected clock. A
  // change while a window is open reverses that record. Segment s runs from the opening of record
  // s - 1 to the opening of record s, so segment 0 is the time before the first record.
  localparam int KIND_PLAIN = 0;
  localparam int KIND_REVERSAL = 1;
  localparam int KIND_RESET = 2;
  int switches = 0;
  int case_kind = KIND_PLAIN;
  bit opened = 0;
  bit switching = 0;
  logic new_head;
  int record_kind [RECORDS];
  logic record_head [RECORDS];         // head of the first change
  logic final_head [RECORDS];
  bit reversed [RECORDS];
  longint window_start [RECORDS];
  longint change_at [RECORDS];         // last change of rate_sel, where the switch time starts
  longint switch_end [RECORDS];        // fall of the first whole pulse of the new clock
  longint window_end [RECORDS];        // its rise, where capture is judged again
  longint switch_delta [RECORDS];
  longint switch_phase [RECORDS];
  longint switch_offset [RECORDS];     // reversal after the first change, or change after rst_n rises
  longint restart_at [RECORDS];        // first rise of core_clk after rst_n rises
  longint capture_from [RECORDS];      // core_clk rise where capture runs again after a reset

  task automatic open_record(input int kind, input logic head);
    record_kind[switches] = kind;
    record_head[switches] = head;
    final_head[switches] = head;
    reversed[switches] = 0;
    window_start[switches] = $time;
    change_at[switches] = -1;
    switch_end[switches] = -1;
    window_end[switches] = -1;
    switch_delta[switches] = 0;
    switch_phase[switches] = 0;
    switch_offset[switches] = 0;
    restart_at[switches] = -1;
    capture_from[switches] = -1;
    switches++;
    opened = 1;
  endtask

  task automatic select_head(input logic head);
    if (switching) begin
      reversed[switches-1] = 1;
      switch_offset[switches-1] = $time - change_at[switches-1];
    end else if (!opened) begin
      open_record(case_kind, head);
    end
    opened = 0;
    final_head[switches-1] = head;
    change_at[switches-1] = $time;
    new_head = head;
    switching = 1;
    rate_sel = head;
  endtask

  // CONVERTER
  // Data follows each rising edge of the selected clock by CLOCK_TO_OUT, so the value at the pins
  // on an edge is the sample presented on that edge.
  logic [11:0] sample_id = '0;
  bit judging = 0;
  longint judge_start = -1;
  longint core_rise = -1;
  longint core_fall = -1;
  int presented = 0;
  longint presented_at [SAMPLES];
  bit presented_taken [SAMPLES];

  task automatic converter_edge(input logic head);
    longint now;
    logic [11:0] value;
    now = $time;
    value = adc_ref;
    #(CAPTURE_LOOK);
    if (judging && presented < SAMPLES) begin
      presented_at[presented] = now;
      presented_taken[presented] = core_rise == now && captured_ref === value && captured_meas === ~value;
      presented++;
    end
    #(CLOCK_TO_OUT - CAPTURE_LOOK);
    if (rate_sel === head) begin
      sample_id = sample_id + 12'd1;
      adc_ref = sample_id;
      adc_meas = ~sample_id;
    end
  endtask

  always @(posedge smp_a)
    if (rate_sel === 1'b0)
      converter_edge(1'b0);

  always @(posedge smp_b)
    if (rate_sel === 1'b1)
      converter_edge(1'b1);

  // PULSE MONITOR
  longint narrowest_high [RECORDS+1];
  longint narrowest_low [RECORDS+1];
  int partial_pulses [RECORDS+1];
  int unknown_levels [RECORDS+1];
  int foreign_pulses [RECORDS+1];
  int pulses [RECORDS+1];
  bit after_reset = 0;

  initial
    for (int s = 0; s <= RECORDS; s++) begin
      narrowest_high[s] = 1000000;
      narrowest_low[s] = 1000000;
      partial_pulses[s] = 0;
      unknown_levels[s] = 0;
      foreign_pulses[s] = 0;
      pulses[s] = 0;
    end

  always @(posedge core_clk_out)
    if (core_clk_out === 1'b1) begin
      core_rise = $time;
      if (judging && core_fall >= judge_start && core_rise - core_fall < narrowest_low[switches])
        narrowest_low[switches] = core_rise - core_fall;
    end

  always @(negedge core_clk_out)
    if (core_clk_out === 1'b0) begin
      logic whole_a;
      logic whole_b;
      core_fall = $time;
      whole_a = core_rise == rise_a && core_fall == fall_a;
      whole_b = core_rise == rise_b && core_fall == fall_b;
      if (judging && core_rise >= judge_start) begin
        pulses[switches]++;
        if (core_fall - core_rise < narrowest_high[switches])
          narrowest_high[switches] = core_fall - core_rise;
        if (!whole_a && !whole_b) begin
          partial_pulses[switches]++;
          $display("PULSE partial %0d ps from %0d ps", core_fall - core_rise, core_rise);
        end
        if (!switching && (rate_sel === 1'b1 ? whole_a : whole_b)) begin
          foreign_pulses[switches]++;
          $display("PULSE from the deselected clock at %0d ps", core_rise);
        end
        if (switching && core_rise > change_at[switches-1] && (new_head ? whole_b : whole_a)) begin
          switching = 0;
          switch_end[switches-1] = core_fall;
          window_end[switches-1] = core_rise;
        end
      end
    end

  always @(core_clk_out)
    if (judging && core_clk_out !== 1'b0 && core_clk_out !== 1'b1)
      unknown_levels[switches]++;

  // A rise of the finally selected clock that misses the output after the window has closed opens
  // the window again. A reversal does this when the old side's gate was still open at the
  // reversal and closes a cycle later.
  int reopened [RECORDS];

  initial
    for (int i = 0; i < RECORDS; i++)
      reopened[i] = 0;

  task automatic check_gap(input logic head, input longint rise);
    #1;
    if (judging && switches > 0 && !switching && !opened && rst_n === 1'b1 && final_head[switches-1] === head &&
        core_rise != rise) begin
      reopened[switches-1]++;
      switching = 1;
      $display("GAP in switch %0d at %0d ps", switches - 1, rise);
    end
  endtask

  always @(posedge smp_a)
    check_gap(1'b0, $time);

  always @(posedge smp_b)
    check_gap(1'b1, $time);

  // The core's reset synchroniser releases at the second core_clk edge after rst_n rises, so
  // capture starts at the third. Until then a reset record's window stays open.
  localparam int CAPTURE_EDGE = 3;
  int rises_after_reset = 0;

  always @(posedge core_clk_out)
    if (core_clk_out === 1'b1 && after_reset && switches > 0) begin
      rises_after_reset++;
      if (rises_after_reset == 1)
        restart_at[switches-1] = $time;
      if (rises_after_reset == CAPTURE_EDGE) begin
        capture_from[switches-1] = $time;
        after_reset = 0;
      end
    end

  // SWITCH DRIVER
  // The new clock is first moved so that its next rise comes phase ps after an old edge, then
  // rate_sel changes delta ps after that old edge. A reversal follows the change by offset ps.
  function automatic longint next_rise(longint last, longint period, longint after);
    longint count;
    count = (after - last + period - 1) / period;
    return last + count * period;
  endfunction

  function automatic longint gap(longint a, longint b);
    return a > b ? a - b : b - a;
  endfunction

  // nearest distance from the new clock's rises to the old clock's rises over a switch
  function automatic longint nearest(longint old_edge, longint old_period, longint new_edge, longint new_period);
    longint best;
    best = 1000000;
    for (int i = -1; i < 12; i++)
      for (int j = -1; j < 12; j++)
        if (gap(old_edge + i * old_period, new_edge + j * new_period) < best)
          best = gap(old_edge + i * old_period, new_edge + j * new_period);
    return best;
  endfunction

  task automatic switch_to(input logic head, input longint delta, input longint phase, input longint reversal);
    longint old_period;
    longint new_period;
    longint old_edge;
    longint new_edge;
    longint target;
    longint stretch;
    longint change;
    longint back;
    old_period = head ? PERIOD_A : PERIOD_B;
    new_period = head ? PERIOD_B : PERIOD_A;

    if (head) @(posedge smp_b); else @(posedge smp_a);
    #1;
    old_edge = head ? next_rise(rise_a, PERIOD_A, $time + LEAD) : next_rise(rise_b, PERIOD_B, $time + LEAD);
    new_edge = (head ? rise_b : rise_a) + new_period;
    target = old_edge + phase;
    while (nearest(old_edge, old_period, target, new_period) < SEPARATION)
      target = target + 50;
    stretch = ((target - new_edge) % new_period + new_period) % new_period;
    if (head) stretch_b = stretch; else stretch_a = stretch;

    change = old_edge + delta;
    while (nearest(change, 1000000, target, new_period) < SEPARATION)
      change = change + 50;
    #(change - $time);
    if (switching)
      $display("SWITCH incomplete %0d", switches - 1);
    select_head(head);
    switch_delta[switches-1] = change - old_edge;
    switch_phase[switches-1] = ((target - old_edge) % new_period + new_period) % new_period;

    if (reversal > 0) begin
      back = change + reversal;
      while (nearest(back, 1000000, target, new_period) < SEPARATION ||
             nearest(back, 1000000, old_edge, old_period) < SEPARATION)
        back = back + 50;
      #(back - $time);
      select_head(~head);
    end
    #(HOLD);
  endtask

  // After a reset with rate_sel held on the old head, rate_sel changes about cycles periods of the
  // old clock after rst_n rises. Changes before core_clk runs again are outside the select rule.
  function automatic bit near_edge(longint at);
    return nearest(at, 1000000, rise_a, PERIOD_A) < SEPARATION || nearest(at, 1000000, rise_b, PERIOD_B) < SEPARATION;
  endfunction

  task automatic switch_after_reset(input logic head, input int cycles);
    longint reset_rise;
    longint change;
    if (head) @(posedge smp_a); else @(posedge smp_b);
    #(LEAD);
    if (switching)
      $display("SWITCH incomplete %0d", switches - 1);
    open_record(KIND_RESET, head);
    rst_n = 1'b0;
    #(RESET_LOW);
    reset_rise = $time;
    while (near_edge(reset_rise))
      reset_rise = reset_rise + 50;
    #(reset_rise - $time);
    rises_after_reset = 0;
    after_reset = 1;
    rst_n = 1'b1;
    change = reset_rise + cycles * (head ? PERIOD_A : PERIOD_B) + 500;
    while (near_edge(change))
      change = change + 50;
    #(change - $time);
    select_head(head);
    switch_offset[switches-1] = change - reset_rise;
    #(HOLD);
  endtask

  // CASES
  function automatic longint case_delta(int index, longint old_period);
    if (index >= DELTAS * PHASES)
      return 50;
    return 50 + (index / PHASES) * old_period / DELTAS;
  endfunction

  // The worst phase has the new clock rise just before the old side's stage2 falls.
  function automatic longint case_phase(int index, longint old_period, longint new_period);
    if (index == DELTAS * PHASES)
      return (2 * old_period - 50) % new_period;
    if (index == DELTAS * PHASES + 1)
      return (2 * old_period + 50) % new_period;
    return 70 + (index % PHASES) * new_period / PHASES;
  endfunction

  // RUN
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(1000000);
    judging = 1;
    judge_start = $time;
    case_kind = KIND_PLAIN;
    for (int index = 0; index < CASES; index++) begin
      switch_to(1'b1, case_delta(index, PERIOD_A), case_phase(index, PERIOD_A, PERIOD_B), 0);
      switch_to(1'b0, case_delta(index, PERIOD_B), case_phase(index, PERIOD_B, PERIOD_A), 0);
    end
    case_kind = KIND_REVERSAL;
    for (int index = 0; index < REVERSALS; index++) begin
      switch_to(1'b1, 50, case_phase(index, PERIOD_A, PERIOD_B), REVERSAL_FIRST + index * REVERSAL_STEP);
      switch_to(1'b1, 50, case_phase(index, PERIOD_A, PERIOD_B), 0);
      switch_to(1'b0, 50, case_phase(index, PERIOD_B, PERIOD_A), REVERSAL_FIRST + index * REVERSAL_STEP);
      switch_to(1'b0, 50, case_phase(index, PERIOD_B, PERIOD_A), 0);
    end
    for (int index = 0; index < RESET_CASES; index++) begin
      switch_after_reset(1'b1, index < 6 ? index + 1 : 8);
      switch_after_reset(1'b0, index < 6 ? index + 1 : 8);
    end
    finish_run();
  end

  initial begin
    #(100000000);
    $display("WATCHDOG at %0d ps", $time);
    finish_run();
  end

  // REPORT
  // One line per record and one for segment 0. Samples are counted in the segment where they were
  // presented, and inside or outside its record's window.
  task automatic finish_run();
    int outside [RECORDS+1];
    int lost_outside [RECORDS+1];
    int windowed [RECORDS+1];
    int lost_windowed [RECORDS+1];
    int segment;
    judging = 0;
    for (int s = 0; s <= RECORDS; s++) begin
      outside[s] = 0;
      lost_outside[s] = 0;
      windowed[s] = 0;
      lost_windowed[s] = 0;
    end

    for (int i = 0; i < switches; i++)
      if (record_kind[i] == KIND_RESET && window_end[i] >= 0 && capture_from[i] > window_end[i])
        window_end[i] = capture_from[i];

    for (int p = 0; p < presented; p++) begin
      segment = 0;
      for (int i = 0; i < switches; i++)
        if (presented_at[p] >= window_start[i])
          segment = i + 1;
      if (segment > 0 && (window_end[segment-1] < 0 || presented_at[p] < window_end[segment-1])) begin
        windowed[segment]++;
        if (!presented_taken[p]) lost_windowed[segment]++;
      end else begin
        outside[segment]++;
        if (!presented_taken[p]) begin
          lost_outside[segment]++;
          $display("LOST sample presented at %0d ps", presented_at[p]);
        end
      end
    end

    $display("STEADY pulses %0d high_ps %0d low_ps %0d partial %0d foreign %0d unknown %0d outside %0d lost %0d",
             pulses[0], narrowest_high[0], narrowest_low[0], partial_pulses[0], foreign_pulses[0], unknown_levels[0],
             outside[0], lost_outside[0]);
    for (int i = 0; i < switches; i++)
      $display("SWITCH %0d kind %s from %s toward %s to %s delta_ps %0d phase_ps %0d offset_ps %0d restart_ps %0d time_ps %0d pulses %0d high_ps %0d low_ps %0d partial %0d foreign %0d unknown %0d reopened %0d outside %0d lost %0d inside %0d untaken %0d",
               i, record_kind[i] == KIND_RESET ? "reset" : record_kind[i] == KIND_REVERSAL ? "reversal" : "plain",
               record_head[i] ? "a" : "b", record_head[i] ? "b" : "a", final_head[i] ? "b" : "a",
               switch_delta[i], switch_phase[i], reversed[i] || record_kind[i] == KIND_RESET ? switch_offset[i] : -1,
               record_kind[i] == KIND_RESET ? restart_at[i] - (change_at[i] - switch_offset[i]) : -1,
               switch_end[i] < 0 ? -1 : switch_end[i] - change_at[i],
               pulses[i+1], narrowest_high[i+1], narrowest_low[i+1], partial_pulses[i+1], foreign_pulses[i+1],
               unknown_levels[i+1], reopened[i], outside[i+1], lost_outside[i+1], windowed[i+1], lost_windowed[i+1]);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE cases %0d", CASES);
    $display("FIGURE reversals %0d", REVERSALS);
    $display("FIGURE reset_cases %0d", RESET_CASES);
    $display("FIGURE shortest_input_phase_ps %0d", shortest_input);
    $display("FIGURE presented %0d", presented);
    $display("FIGURE end_ps %0d", $time);
    $display("SWITCH_OVER_TB DONE");
    $finish;
  endtask

endmodule
