// Test multiplexer at the root of the ring clock tree.
module dcr_ring_clock_mux (
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic ring_tree_clk
);

  sky130_fd_sc_hd__mux2_4 u_test_mux (
    .A0 (ring_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (ring_tree_clk)
  );

endmodule
