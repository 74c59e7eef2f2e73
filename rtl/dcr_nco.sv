// Numerically controlled oscillator of one band.
module dcr_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        frequency,
  input  logic               clear,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  logic [31:0] phase;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [1:0]  quadrant;
  logic [14:0] sine_value;
  logic [14:0] cosine_value;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // PHASE ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

  // QUADRANT
  // Odd quadrants read the table backwards, and cosine always reads the mirror of sine.
  always_ff @(posedge clk) begin
    sine_index <= phase[30] ? ~phase[29:22] : phase[29:22];
    quadrant   <= phase[31:30];
  end

  assign cosine_index = ~sine_index;

  dcr_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_value)
  );

  dcr_sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_value)
  );

  // TABLE REGISTER
  always_ff @(posedge clk) begin
    sine_magnitude   <= sine_value;
    cosine_magnitude <= cosine_value;
    sine_negative    <= quadrant[1];
    cosine_negative  <= quadrant[1] ^ quadrant[0];
  end

  // SIGN
  always_ff @(posedge clk) begin
    sine   <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
