// Glitch-free core clock switch between the two sample clocks, with scan clock bypass.
module dcr_clock_mux (
  input  logic smp_a,
  input  logic smp_b,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  logic reset_a_n;
  logic reset_b_n;
  logic stage1_a;
  logic stage2_a;
  logic stage1_b;
  logic stage2_b;
  logic go_a;
  logic go_b;
  logic gated_a;
  logic gated_b;
  logic core_n;
  logic scan_clk_n;

  // SIDE RESETS
  dcr_reset_sync u_reset_a (
    .clk        (smp_a),
    .rst_n      (rst_n),
    .rst_sync_n (reset_a_n)
  );

  dcr_reset_sync u_reset_b (
    .clk        (smp_b),
    .rst_n      (rst_n),
    .rst_sync_n (reset_b_n)
  );

  // SELECT SYNCHRONISERS
  // Each side waits until both stages of the other side are low, so a select that reverses while
  // the other side is still filling its stages cannot open both gates.
  assign go_a = ~rate_sel & ~(stage1_b | stage2_b);
  assign go_b =  rate_sel & ~(stage1_a | stage2_a);

  always_ff @(posedge smp_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      stage1_a <= 1'b0;
      stage2_a <= 1'b0;
    end else begin
      stage1_a <= go_a;
      stage2_a <= stage1_a;
    end
  end

  always_ff @(posedge smp_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      stage1_b <= 1'b0;
      stage2_b <= 1'b0;
    end else begin
      stage1_b <= go_b;
      stage2_b <= stage1_b;
    end
  end

  // GATES
  sky130_fd_sc_hd__dlclkp_4 u_gate_a (
    .CLK  (smp_a),
    .GATE (stage2_a),
    .GCLK (gated_a)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_b (
    .CLK  (smp_b),
    .GATE (stage2_b),
    .GCLK (gated_b)
  );

  // COMBINE AND TEST MUX
  // Both stages invert, so the functional path is one NOR and one inverting mux after the gates.
  sky130_fd_sc_hd__nor2_4 u_combine (
    .A (gated_a),
    .B (gated_b),
    .Y (core_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_scan_invert (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  sky130_fd_sc_hd__mux2i_4 u_test_mux (
    .A0 (core_n),
    .A1 (scan_clk_n),
    .S  (test_mode),
    .Y  (core_clk)
  );

endmodule
