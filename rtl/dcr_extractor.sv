// Mixer and I/Q decimators of one channel in one band, behind its own clock gate.
module dcr_extractor #(
  parameter int FILTER_TAPS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      gate_enable,
  input  logic                      preroll_start,
  input  logic signed [11:0]        sample,
  input  logic signed [15:0]        sine,
  input  logic signed [15:0]        cosine,
  input  logic [FILTER_TAPS*16-1:0] coefficients,
  output logic                      out_valid,
  output logic [8:0]                out_index,
  output logic [23:0]               out_data_i,
  output logic [23:0]               out_data_q
);

  localparam int PREROLL     = (FILTER_TAPS > 16) ? FILTER_TAPS - 16 : 0;
  localparam int MACS        = (FILTER_TAPS + 15) / 16;
  localparam int PADDED_BITS = MACS * 256;

  // Count 16 at the window start, so bits [3:0] give the place in the block and bits [13:4]
  // give the block number plus one.
  localparam logic [13:0] FIRST_COUNT = 14'(16 - PREROLL);
  localparam logic [13:0] LAST_COUNT  = 14'(16 * 512 + 15);

  // The multiplier output carries an offset of (4^6 - 1) / 3 * 2^17, which the rounding constant
  // takes back.
  localparam logic [27:0] OFFSET   = 28'(1365 << 17);
  localparam logic [27:0] ROUNDING = 28'd512 - OFFSET;

  logic                     gated_clk;
  logic                     accepting;

  logic [13:0]              count;
  logic                     live;
  logic                     starting;

  logic [27:0]              cosine_sum;
  logic [27:0]              cosine_carry;
  logic [27:0]              sine_sum;
  logic [27:0]              sine_carry;
  logic [27:0]              cosine_product_sum;
  logic [27:0]              cosine_product_carry;
  logic [27:0]              sine_product_sum;
  logic [27:0]              sine_product_carry;
  logic [27:0]              in_phase_sum;
  logic [27:0]              quadrature_sum;
  logic signed [17:0]       rail_i;
  logic signed [17:0]       rail_q;

  logic [PADDED_BITS-1:0]   padded;
  logic [MACS*16-1:0]       selected;
  logic [MACS*16-1:0]       taps;
  logic                     block_first;
  logic                     block_last;
  logic                     block_emit;

  logic                     valid_i;
  logic [8:0]               index;

  // CLOCK GATE
  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // OUTPUT QUALIFIER
  // The gated pipeline holds its last state while the gate is shut, so its strobe is passed on
  // only from the pre-roll start until the gate closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (preroll_start & gate_enable) begin
      accepting <= 1'b1;
    end else if (!gate_enable) begin
      accepting <= 1'b0;
    end
  end

  // SAMPLE COUNT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      live     <= 1'b0;
      starting <= 1'b0;
    end else if (preroll_start) begin
      count    <= FIRST_COUNT;
      live     <= 1'b1;
      starting <= 1'b1;
    end else begin
      count    <= count + 14'd1;
      live     <= live & (count != LAST_COUNT);
      starting <= 1'b0;
    end
  end

  // MIXER PRODUCTS
  // Both products stay in carry-save form. The sine product is negated in its digits, so both
  // rails round the same way.
  dcr_carry_save_multiplier #(
    .X_WIDTH (12),
    .Y_WIDTH (16),
    .WIDTH   (28)
  ) u_cosine_product (
    .x     (sample),
    .y     (cosine),
    .sum   (cosine_sum),
    .carry (cosine_carry)
  );

  dcr_carry_save_multiplier #(
    .X_WIDTH (12),
    .Y_WIDTH (16),
    .WIDTH   (28),
    .NEGATE  (1'b1)
  ) u_sine_product (
    .x     (sample),
    .y     (sine),
    .sum   (sine_sum),
    .carry (sine_carry)
  );

  always_ff @(posedge gated_clk) begin
    cosine_product_sum   <= cosine_sum;
    cosine_product_carry <= cosine_carry;
    sine_product_sum     <= sine_sum;
    sine_product_carry   <= sine_carry;
  end

  // MIXER ROUNDING
  assign in_phase_sum   = cosine_product_sum + cosine_product_carry + ROUNDING;
  assign quadrature_sum = sine_product_sum + sine_product_carry + ROUNDING;

  always_ff @(posedge gated_clk) begin
    rail_i <= in_phase_sum[27:10];
    rail_q <= quadrature_sum[27:10];
  end

  // COEFFICIENT SELECT
  // MAC k takes tap 16k + 15 - place, and taps past FILTER_TAPS read the zero padding.
  assign padded = PADDED_BITS'(coefficients);

  always_comb begin
    for (int k = 0; k < MACS; k++) begin
      selected[16*k +: 16] = padded[16 * (16 * k + 15 - int'(count[3:0])) +: 16];
    end
  end

  always_ff @(posedge gated_clk) begin
    taps <= selected;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_first <= 1'b0;
      block_last  <= 1'b0;
      block_emit  <= 1'b0;
    end else if (preroll_start) begin
      block_first <= 1'b0;
      block_last  <= 1'b0;
      block_emit  <= 1'b0;
    end else begin
      block_first <= live & (starting | (count[3:0] == 4'd0));
      block_last  <= live & (count[3:0] == 4'd15);
      block_emit  <= live & (count[13:4] != 10'd0);
    end
  end

  // DECIMATORS
  dcr_decimator #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_decimator_i (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (preroll_start),
    .sample       (rail_i),
    .coefficients (taps),
    .block_first  (block_first),
    .block_last   (block_last),
    .block_emit   (block_emit),
    .out_valid    (valid_i),
    .out_data     (out_data_i)
  );

  dcr_decimator #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_decimator_q (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (preroll_start),
    .sample       (rail_q),
    .coefficients (taps),
    .block_first  (block_first),
    .block_last   (block_last),
    .block_emit   (block_emit),
    .out_valid    (),
    .out_data     (out_data_q)
  );

  // OUTPUT INDEX
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (preroll_start) begin
      index <= '0;
    end else if (valid_i) begin
      index <= index + 9'd1;
    end
  end

  assign out_valid = valid_i & accepting;
  assign out_index = index;

endmodule
