`timescale 1ns/1ps

module reset_x_tb;

  // DEVICE
  logic smp_a = 1'b0;
  logic smp_b = 1'b0;
  logic rst_n = 1'b1;
  logic rate_sel = 1'b0;
  logic [11:0] adc_ref = '0;
  logic [11:0] adc_meas = '0;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic core_clk_out;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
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

  // TIMING
  localparam real RESET_BOTH = 300.0;     // both resets together, the shortest allowed
  localparam real POWER_UP = 200.0;       // clocks run with every flop at X first
  localparam real AFTER = 3000.0;

  always #5.5555 smp_a = ~smp_a;
  initial begin
    #4.123;
    forever #6.9445 smp_b = ~smp_b;
  end
  always #25.0 ring_clk = ~ring_clk;
  always #20.0 scan_clk = ~scan_clk;

  // converter samples follow the selected clock
  always @(posedge smp_a) begin
    #3.0;
    adc_ref <= adc_ref + 12'd1;
    adc_meas <= adc_meas - 12'd3;
  end

  // WATCHED NODES
  // Control outputs are judged, and so is the control state inside, which the netlist keeps as
  // nets of the same names at the top. res_data is a data output and is only reported.
  localparam int OUTPUTS = 19;
  localparam int INTERNAL = 40;
  logic [OUTPUTS-1:0] outputs;
  logic [INTERNAL-1:0] internal;
  string output_names [OUTPUTS];
  string internal_names [INTERNAL];

  assign outputs = {res_valid, ring_dout, core_clk_out, scan_out};

  initial begin
    output_names[18] = "res_valid";
    output_names[17] = "ring_dout";
    output_names[16] = "core_clk_out";
    for (int i = 0; i < 16; i++)
      output_names[i] = $sformatf("scan_out[%0d]", i);
  end

`ifdef NETLIST
  assign internal[39:34] = {dut.\u_clock_mux/stage1_a , dut.\u_clock_mux/stage2_a , dut.\u_clock_mux/stage1_b ,
                            dut.\u_clock_mux/stage2_b , dut.\u_clock_mux/reset_a_n , dut.\u_clock_mux/reset_b_n };
  assign internal[33:30] = {dut.\dropped_gray[3] , dut.\dropped_gray[2] , dut.\dropped_gray[1] , dut.\dropped_gray[0] };
  assign internal[29:28] = {dut.\u_avg_b0_ref_i/write_done , dut.\u_avg_b0_meas_i/write_done };
`else
  assign internal[39:34] = {dut.u_clock_mux.stage1_a, dut.u_clock_mux.stage2_a, dut.u_clock_mux.stage1_b,
                            dut.u_clock_mux.stage2_b, dut.u_clock_mux.reset_a_n, dut.u_clock_mux.reset_b_n};
  assign internal[33:30] = dut.dropped_gray;
  assign internal[29:28] = {dut.write_done_ref, dut.write_done_meas};
`endif
  assign internal[27:0] = {dut.core_rst_n, dut.rate_sel_core, dut.offer, dut.ack, dut.need,
                           dut.configured, dut.locked, dut.load_working, dut.work_enable, dut.nco_clear,
                           dut.preroll_start_ref, dut.preroll_start_meas, dut.gate_enable_ref, dut.gate_enable_meas,
                           dut.first_window_ref, dut.first_window_meas,
                           dut.avg_done, dut.corr_read0, dut.corr_read1, dut.backend_gate_enable, dut.result_valid,
                           dut.out_valid_b0_ref, dut.out_valid_b0_meas, dut.out_valid_b1_ref, dut.out_valid_b1_meas,
                           dut.lag_valid0, dut.lag_valid1, dut.delay_valid0};

  initial begin
    string names [$];
    names = '{"u_clock_mux.stage1_a", "u_clock_mux.stage2_a", "u_clock_mux.stage1_b", "u_clock_mux.stage2_b",
              "u_clock_mux.reset_a_n", "u_clock_mux.reset_b_n",
              "dropped_gray[3]", "dropped_gray[2]", "dropped_gray[1]", "dropped_gray[0]",
              "write_done_ref", "write_done_meas",
              "core_rst_n", "rate_sel_core", "offer", "ack", "need",
              "configured", "locked", "load_working", "work_enable", "nco_clear",
              "preroll_start_ref", "preroll_start_meas", "gate_enable_ref", "gate_enable_meas",
              "first_window_ref", "first_window_meas",
              "avg_done", "corr_read0", "corr_read1", "backend_gate_enable", "result_valid",
              "out_valid_b0_ref", "out_valid_b0_meas", "out_valid_b1_ref", "out_valid_b1_meas",
              "lag_valid0", "lag_valid1", "delay_valid0"};
    if (names.size() != INTERNAL)
      $fatal(1, "internal name list holds %0d names for %0d nodes", names.size(), INTERNAL);
    for (int i = 0; i < INTERNAL; i++)
      internal_names[INTERNAL - 1 - i] = names[i];
  end

  // JUDGEMENT
  // From the release on, a node is judged at the release and at each change, so every value it
  // holds after reset is seen once.
  bit judging = 0;
  int output_x [OUTPUTS];
  int internal_x [INTERNAL];
  real output_first [OUTPUTS];
  real internal_first [INTERNAL];

  function automatic void judge();
    for (int i = 0; i < OUTPUTS; i++)
      if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
        if (output_x[i] == 0)
          output_first[i] = $realtime;
        output_x[i]++;
      end
    for (int i = 0; i < INTERNAL; i++)
      if (internal[i] !== 1'b0 && internal[i] !== 1'b1) begin
        if (internal_x[i] == 0)
          internal_first[i] = $realtime;
        internal_x[i]++;
      end
  endfunction

  always @(outputs or internal)
    if (judging)
      judge();

  // REPORT
  int configured_at_ns = -1;
  int first_pulse_ns = -1;
  real released = 0.0;

  always @(posedge core_clk_out)
    if (judging && first_pulse_ns < 0 && core_clk_out === 1'b1)
      first_pulse_ns = int'($realtime - released);

  always @(posedge dut.configured)
    if (judging && configured_at_ns < 0 && dut.configured === 1'b1)
      configured_at_ns = int'($realtime - released);

  function automatic int unknown_bits(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  initial begin
    int bad_outputs;
    int bad_internal;
    int data_x_release;
    int unknown_at_power_up;
    for (int i = 0; i < OUTPUTS; i++) output_x[i] = 0;
    for (int i = 0; i < INTERNAL; i++) internal_x[i] = 0;

    #(POWER_UP);
    unknown_at_power_up = 0;
    for (int i = 0; i < OUTPUTS; i++)
      if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) unknown_at_power_up++;
    for (int i = 0; i < INTERNAL; i++)
      if (internal[i] !== 1'b0 && internal[i] !== 1'b1) unknown_at_power_up++;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_BOTH);
    released = $realtime;
    judging = 1;
    judge();
    data_x_release = unknown_bits(res_data);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(AFTER);
    judging = 0;

    bad_outputs = 0;
    bad_internal = 0;
    for (int i = OUTPUTS - 1; i >= 0; i--)
      if (output_x[i] > 0) begin
        bad_outputs++;
        $display("XNODE output %s X or Z at %0d judged moments, first %0.3f ns after the release", output_names[i], output_x[i],
                 output_first[i] - released);
      end
    for (int i = INTERNAL - 1; i >= 0; i--)
      if (internal_x[i] > 0) begin
        bad_internal++;
        $display("XNODE internal %s X or Z at %0d judged moments, first %0.3f ns after the release", internal_names[i],
                 internal_x[i], internal_first[i] - released);
      end
    $display("FIGURE unknown_before_reset %0d", unknown_at_power_up);
    $display("FIGURE reset_ns %0.3f", RESET_BOTH);
    $display("FIGURE judged_ns %0.3f", AFTER);
    $display("FIGURE outputs_watched %0d", OUTPUTS);
    $display("FIGURE outputs_unknown %0d", bad_outputs);
    $display("FIGURE internal_watched %0d", INTERNAL);
    $display("FIGURE internal_unknown %0d", bad_internal);
    $display("FIGURE res_data_unknown_bits_at_release %0d", data_x_release);
    $display("FIGURE res_data_unknown_bits_at_end %0d", unknown_bits(res_data));
    $display("FIGURE first_pulse_after_release_ns %0d", first_pulse_ns);
    $display("FIGURE configured_after_release_ns %0d", configured_at_ns);
    $display("RESET_X_TB DONE");
    $finish;
  end

endmodule
