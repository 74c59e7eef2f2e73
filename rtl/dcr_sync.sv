// Two-flop synchroniser for levels and Gray-coded buses.
module dcr_sync #(
  parameter int WIDTH     = 1,
  parameter bit USE_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,     // unused when USE_RESET is 0
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
