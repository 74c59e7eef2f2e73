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
  localparam longint HOLD = 200000;           // select rule asks for 83.3 ns
  localparam longint LEAD = 40000;            // phase set-up ahead of the switch
  localparam longint SEPARATION = 30;         // no two clock edges closer than this
  localparam int DELTAS = 4;
  localparam int PHASES = 8;
  localparam int CASES = DELTAS * PHASES + 2;
  localparam int RECORDS = 65536;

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

  // CONVERTER
  // Data follows each rising edge of the selected clock by CLOCK_TO_OUT, so the value at the pins
  // on an edge is the sample presented on that edge.
  logic [11:0] sample_id = '0;
  bit judging = 0;
  longint judge_start = -1;
  longint core_rise = -1;
  longint core_fall = -1;
  int presented = 0;
  longint presented_at [RECORDS];
  bit presented_taken [RECORDS];

  task automatic converter_edge(input logic head);
    longint now;
    logic [11:0] value;
    now = $time;
    value = adc_ref;
    #(CAPTURE_LOOK);
    if (judging && presented < RECORDS) begin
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
  longint narrowest_high = 1000000;
  longint narrowest_low = 1000000;
  int partial_pulses = 0;
  int unknown_levels = 0;
  int foreign_pulses = 0;
  int pulses = 0;

  // SWITCH RECORDS
  int switches = 0;
  bit switching = 0;
  logic new_head;
  longint switch_start [CASES*2];
  longint switch_end [CASES*2];       // fall of the first whole pulse of the new clock
  longint window_end [CASES*2];       // its rise, where capture is judged again
  logic switch_head [CASES*2];
  longint switch_delta [CASES*2];
  longint switch_phase [CASES*2];

  always @(posedge core_clk_out)
    if (core_clk_out === 1'b1) begin
      core_rise = $time;
      if (judging && core_fall >= judge_start && core_rise - core_fall < narrowest_low)
        narrowest_low = core_rise - core_fall;
    end

  always @(negedge core_clk_out)
    if (core_clk_out === 1'b0) begin
      logic whole_a;
      logic whole_b;
      core_fall = $time;
      whole_a = core_rise == rise_a && core_fall == fall_a;
      whole_b = core_rise == rise_b && core_fall == fall_b;
      if (judging && core_rise >= judge_start) begin
        pulses++;
        if (core_fall - core_rise < narrowest_high)
          narrowest_high = core_fall - core_rise;
        if (!whole_a && !whole_b) begin
          partial_pulses++;
          $display("PULSE partial %0d ps from %0d ps", core_fall - core_rise, core_rise);
        end
        if (!switching && (rate_sel === 1'b1 ? whole_a : whole_b)) begin
          foreign_pulses++;
          $display("PULSE from the deselected clock at %0d ps", core_rise);
        end
        if (switching && (new_head ? whole_b : whole_a)) begin
          switching = 0;
          switch_end[switches-1] = core_fall;
          window_end[switches-1] = core_rise;
        end
      end
    end

  always @(core_clk_out)
    if (judging && core_clk_out !== 1'b0 && core_clk_out !== 1'b1)
      unknown_levels++;

  // SWITCH DRIVER
  // The new clock is first moved so that its next rise comes phase ps after an old edge, then
  // rate_sel changes delta ps after that old edge.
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

  task automatic switch_to(input logic head, input longint delta, input longint phase);
    longint old_period;
    longint new_period;
    longint old_edge;
    longint new_edge;
    longint target;
    longint stretch;
    longint change;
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
    switch_start[switches] = $time;
    switch_end[switches] = -1;
    window_end[switches] = -1;
    switch_head[switches] = head;
    switch_delta[switches] = change - old_edge;
    switch_phase[switches] = ((target - old_edge) % new_period + new_period) % new_period;
    switches++;
    new_head = head;
    switching = 1;
    rate_sel = head;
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
    for (int index = 0; index < CASES; index++) begin
      switch_to(1'b1, case_delta(index, PERIOD_A), case_phase(index, PERIOD_A, PERIOD_B));
      switch_to(1'b0, case_delta(index, PERIOD_B), case_phase(index, PERIOD_B, PERIOD_A));
    end
    finish_run();
  end

  initial begin
    #(100000000);
    $display("WATCHDOG at %0d ps", $time);
    finish_run();
  end

  // REPORT
  task automatic finish_run();
    int steady;
    int lost_steady;
    int during;
    int lost_during;
    int completed [2];
    longint slowest [2];
    longint fastest [2];
    bit in_window;
    judging = 0;
    steady = 0;
    lost_steady = 0;
    during = 0;
    lost_during = 0;
    for (int direction = 0; direction < 2; direction++) begin
      completed[direction] = 0;
      slowest[direction] = -1;
      fastest[direction] = -1;
    end

    for (int i = 0; i < switches; i++) begin
      int direction;
      direction = switch_head[i] ? 0 : 1;
      if (switch_end[i] >= 0) begin
        completed[direction]++;
        if (switch_end[i] - switch_start[i] > slowest[direction])
          slowest[direction] = switch_end[i] - switch_start[i];
        if (fastest[direction] < 0 || switch_end[i] - switch_start[i] < fastest[direction])
          fastest[direction] = switch_end[i] - switch_start[i];
        $display("SWITCH %0d %s delta_ps %0d phase_ps %0d time_ps %0d", i, switch_head[i] ? "a_to_b" : "b_to_a",
                 switch_delta[i], switch_phase[i], switch_end[i] - switch_start[i]);
      end else
        $display("SWITCH %0d %s delta_ps %0d phase_ps %0d time_ps none", i, switch_head[i] ? "a_to_b" : "b_to_a",
                 switch_delta[i], switch_phase[i]);
    end

    for (int p = 0; p < presented; p++) begin
      in_window = 0;
      for (int i = 0; i < switches; i++)
        if (presented_at[p] >= switch_start[i] && (window_end[i] < 0 || presented_at[p] < window_end[i]))
          in_window = 1;
      if (in_window) begin
        during++;
        if (!presented_taken[p]) lost_during++;
      end else begin
        steady++;
        if (!presented_taken[p]) begin
          lost_steady++;
          if (lost_steady <= 10)
            $display("LOST sample presented at %0d ps", presented_at[p]);
        end
      end
    end

    $display("FIGURE switches_planned %0d", CASES * 2);
    $display("FIGURE switches_a_to_b %0d", completed[0]);
    $display("FIGURE switches_b_to_a %0d", completed[1]);
    $display("FIGURE switch_a_to_b_max_ps %0d", slowest[0]);
    $display("FIGURE switch_a_to_b_min_ps %0d", fastest[0]);
    $display("FIGURE switch_b_to_a_max_ps %0d", slowest[1]);
    $display("FIGURE switch_b_to_a_min_ps %0d", fastest[1]);
    $display("FIGURE pulses %0d", pulses);
    $display("FIGURE narrowest_high_ps %0d", narrowest_high);
    $display("FIGURE narrowest_low_ps %0d", narrowest_low);
    $display("FIGURE shortest_input_phase_ps %0d", shortest_input);
    $display("FIGURE partial_pulses %0d", partial_pulses);
    $display("FIGURE unknown_levels %0d", unknown_levels);
    $display("FIGURE foreign_pulses %0d", foreign_pulses);
    $display("FIGURE samples_outside %0d", steady);
    $display("FIGURE samples_lost_outside %0d", lost_steady);
    $display("FIGURE samples_in_window %0d", during);
    $display("FIGURE samples_lost_in_window %0d", lost_during);
    $display("FIGURE end_ps %0d", $time);
    $display("SWITCH_OVER_TB DONE");
    $finish;
  endtask

endmodule
