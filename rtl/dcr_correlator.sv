// Cross-correlation of one band's averaged reference and measurement over sixteen lags.
module dcr_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        gate_enable,
  input  logic        avg_done,
  input  logic [3:0]  avg_log2,
  output logic        corr_read,
  output logic [8:0]  ref_addr,
  output logic [8:0]  meas_addr,
  input  logic [31:0] ref_i_data,
  input  logic [31:0] ref_q_data,
  input  logic [31:0] meas_i_data,
  input  logic [31:0] meas_q_data,
  output logic        lag_valid,
  output logic [3:0]  lag_index,
  output logic [47:0] lag_re,
  output logic [47:0] lag_im
);

  // Each rail adds one product and subtracts another, so their Booth row constants cancel and
  // only the +2 of the inverted pair is left.
  localparam logic [47:0] RAIL_CONSTANT = 48'd2;

  logic        gated_clk;

  logic        running;
  logic [3:0]  lag;
  logic [9:0]  sample;         // 512 reads, then 4 idle cycles for the final add
  logic [3:0]  slice_shift;    // k, operand bits [23+k:6+k]
  logic [8:0]  lag_offset;

  logic [5:0]  valid_pipe;     // one bit per stage: address, macro, read, slices, operands, products
  logic [5:0]  first_pipe;
  logic [5:0]  last_pipe;

  logic [17:0] ref_real;
  logic [17:0] ref_imag;
  logic [17:0] meas_real;
  logic [17:0] meas_imag;
  logic [17:0] slice_ref_real;
  logic [17:0] slice_ref_imag;
  logic [17:0] slice_meas_real;
  logic [17:0] slice_meas_imag;
  logic [17:0] operand_ref_real;
  logic [17:0] operand_meas_real;
  logic [17:0] operand_meas_imag;
  logic [18:0] meas_sum;         // br + bi
  logic [18:0] ref_difference;   // ar - ai
  logic [18:0] ref_sum;          // ar + ai

  logic [37:0] sum_first;        // ar (br + bi)
  logic [37:0] carry_first;
  logic [37:0] sum_second;       // bi (ar - ai)
  logic [37:0] carry_second;
  logic [37:0] sum_third;        // br (ar + ai)
  logic [37:0] carry_third;

  logic [37:0] product_sum [3];
  logic [37:0] product_carry [3];

  logic [47:0] accumulator_sum_re;
  logic [47:0] accumulator_carry_re;
  logic [47:0] accumulator_sum_im;
  logic [47:0] accumulator_carry_im;
  logic [47:0] held_sum_re;
  logic [47:0] held_carry_re;
  logic [47:0] held_sum_im;
  logic [47:0] held_carry_im;
  logic [47:0] next_sum_re;
  logic [47:0] next_carry_re;
  logic [47:0] next_sum_im;
  logic [47:0] next_carry_im;

  logic        finishing;
  logic [1:0]  chunk;
  logic [11:0] chunk_sum_re;
  logic [11:0] chunk_carry_re;
  logic [11:0] chunk_sum_im;
  logic [11:0] chunk_carry_im;
  logic [13:0] final_re;       // bit 0 takes the carry in
  logic [13:0] final_im;
  logic        final_carry_re;
  logic        final_carry_im;
  logic [3:0]  lag_count;

  function automatic logic [47:0] odd(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    odd = a ^ b ^ c;
  endfunction

  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    majority = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // CLOCK GATE
  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // READ SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      lag         <= '0;
      sample      <= '0;
      slice_shift <= '0;
    end else if (avg_done) begin
      running     <= 1'b1;
      lag         <= '0;
      sample      <= '0;
      slice_shift <= avg_log2;
    end else if (running) begin
      sample <= sample + 10'd1;
      if (sample == 10'd515) begin
        sample <= '0;
        lag    <= lag + 4'd1;
        if (lag == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Meas address is n + L mod 512 with L = lag - 8.
  assign lag_offset = {{6{~lag[3]}}, lag[2:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read <= 1'b0;
      ref_addr  <= '0;
      meas_addr <= '0;
    end else begin
      corr_read <= running & ~avg_done & ~sample[9];
      ref_addr  <= sample[8:0];
      meas_addr <= sample[8:0] + lag_offset;
    end
  end

  // STAGE FLAGS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else if (avg_done) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], running & ~sample[9]};
      first_pipe <= {first_pipe[4:0], running & (sample == 10'd0)};
      last_pipe  <= {last_pipe[4:0], running & (sample == 10'd511)};
    end
  end

  // OPERANDS
  assign ref_real  = 18'(ref_i_data[31:6] >> slice_shift);
  assign ref_imag  = 18'(ref_q_data[31:6] >> slice_shift);
  assign meas_real = 18'(meas_i_data[31:6] >> slice_shift);
  assign meas_imag = 18'(meas_q_data[31:6] >> slice_shift);

  always_ff @(posedge gated_clk) begin
    slice_ref_real  <= ref_real;
    slice_ref_imag  <= ref_imag;
    slice_meas_real <= meas_real;
    slice_meas_imag <= meas_imag;
  end

  // Three real products: re = ar(br+bi) - bi(ar-ai), im = ar(br+bi) - br(ar+ai).
  always_ff @(posedge gated_clk) begin
    operand_ref_real  <= slice_ref_real;
    operand_meas_real <= slice_meas_real;
    operand_meas_imag <= slice_meas_imag;
    meas_sum          <= {slice_meas_real[17], slice_meas_real} + {slice_meas_imag[17], slice_meas_imag};
    ref_difference    <= {slice_ref_real[17], slice_ref_real} - {slice_ref_imag[17], slice_ref_imag};
    ref_sum           <= {slice_ref_real[17], slice_ref_real} + {slice_ref_imag[17], slice_ref_imag};
  end

  // PRODUCTS
  dcr_carry_save_multiplier #(
    .Y_WIDTH (19)
  ) u_first (
    .x     (operand_ref_real),
    .y     (meas_sum),
    .sum   (sum_first),
    .carry (carry_first)
  );

  dcr_carry_save_multiplier #(
    .Y_WIDTH (19)
  ) u_second (
    .x     (operand_meas_imag),
    .y     (ref_difference),
    .sum   (sum_second),
    .carry (carry_second)
  );

  dcr_carry_save_multiplier #(
    .Y_WIDTH (19)
  ) u_third (
    .x     (operand_meas_real),
    .y     (ref_sum),
    .sum   (sum_third),
    .carry (carry_third)
  );

  always_ff @(posedge gated_clk) begin
    product_sum[0]   <= sum_first;
    product_carry[0] <= carry_first;
    product_sum[1]   <= sum_second;
    product_carry[1] <= carry_second;
    product_sum[2]   <= sum_third;
    product_carry[2] <= carry_third;
  end

  // ACCUMULATORS
  // The sums stay in carry-save form, so the loop holds no carry chain. The subtracted product
  // enters inverted.
  assign held_sum_re   = first_pipe[5] ? 48'd0 : accumulator_sum_re;
  assign held_carry_re = first_pipe[5] ? 48'd0 : accumulator_carry_re;
  assign held_sum_im   = first_pipe[5] ? 48'd0 : accumulator_sum_im;
  assign held_carry_im = first_pipe[5] ? 48'd0 : accumulator_carry_im;

  always_comb begin
    logic [47:0] row [7];
    logic [47:0] level1 [5];
    logic [47:0] level2 [4];
    logic [47:0] level3 [3];

    row[0] = {10'd0, product_sum[0]};
    row[1] = {10'd0, product_carry[0]};
    row[2] = ~{10'd0, product_sum[1]};
    row[3] = ~{10'd0, product_carry[1]};
    row[4] = held_sum_re;
    row[5] = held_carry_re;
    row[6] = RAIL_CONSTANT;
    level1[0] = odd(row[0], row[1], row[2]);
    level1[1] = majority(row[0], row[1], row[2]);
    level1[2] = odd(row[3], row[4], row[5]);
    level1[3] = majority(row[3], row[4], row[5]);
    level1[4] = row[6];
    level2[0] = odd(level1[0], level1[1], level1[2]);
    level2[1] = majority(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    level2[3] = level1[4];
    level3[0] = odd(level2[0], level2[1], level2[2]);
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    next_sum_re   = odd(level3[0], level3[1], level3[2]);
    next_carry_re = majority(level3[0], level3[1], level3[2]);
  end

  always_comb begin
    logic [47:0] row [7];
    logic [47:0] level1 [5];
    logic [47:0] level2 [4];
    logic [47:0] level3 [3];

    row[0] = {10'd0, product_sum[0]};
    row[1] = {10'd0, product_carry[0]};
    row[2] = ~{10'd0, product_sum[2]};
    row[3] = ~{10'd0, product_carry[2]};
    row[4] = held_sum_im;
    row[5] = held_carry_im;
    row[6] = RAIL_CONSTANT;
    level1[0] = odd(row[0], row[1], row[2]);
    level1[1] = majority(row[0], row[1], row[2]);
    level1[2] = odd(row[3], row[4], row[5]);
    level1[3] = majority(row[3], row[4], row[5]);
    level1[4] = row[6];
    level2[0] = odd(level1[0], level1[1], level1[2]);
    level2[1] = majority(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    level2[3] = level1[4];
    level3[0] = odd(level2[0], level2[1], level2[2]);
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    next_sum_im   = odd(level3[0], level3[1], level3[2]);
    next_carry_im = majority(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[5]) begin
      accumulator_sum_re   <= next_sum_re;
      accumulator_carry_re <= next_carry_re;
      accumulator_sum_im   <= next_sum_im;
      accumulator_carry_im <= next_carry_im;
    end
  end

  // FINAL ADD
  // The read gap after each lag holds the accumulators for four cycles, in which the pair is
  // added twelve bits at a time into the lag register, lowest first.
  always_comb begin
    case (chunk)
      2'd0: begin
        chunk_sum_re   = accumulator_sum_re[11:0];
        chunk_carry_re = accumulator_carry_re[11:0];
        chunk_sum_im   = accumulator_sum_im[11:0];
        chunk_carry_im = accumulator_carry_im[11:0];
      end
      2'd1: begin
        chunk_sum_re   = accumulator_sum_re[23:12];
        chunk_carry_re = accumulator_carry_re[23:12];
        chunk_sum_im   = accumulator_sum_im[23:12];
        chunk_carry_im = accumulator_carry_im[23:12];
      end
      2'd2: begin
        chunk_sum_re   = accumulator_sum_re[35:24];
        chunk_carry_re = accumulator_carry_re[35:24];
        chunk_sum_im   = accumulator_sum_im[35:24];
        chunk_carry_im = accumulator_carry_im[35:24];
      end
      default: begin
        chunk_sum_re   = accumulator_sum_re[47:36];
        chunk_carry_re = accumulator_carry_re[47:36];
        chunk_sum_im   = accumulator_sum_im[47:36];
        chunk_carry_im = accumulator_carry_im[47:36];
      end
    endcase
  end

  assign final_re = {1'b0, chunk_sum_re, 1'b1} + {1'b0, chunk_carry_re, final_carry_re & (chunk != 2'd0)};
  assign final_im = {1'b0, chunk_sum_im, 1'b1} + {1'b0, chunk_carry_im, final_carry_im & (chunk != 2'd0)};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      chunk     <= '0;
      lag_valid <= 1'b0;
      lag_count <= '0;
      lag_index <= '0;
    end else if (avg_done) begin
      finishing <= 1'b0;
      chunk     <= '0;
      lag_valid <= 1'b0;
      lag_count <= '0;
    end else begin
      lag_valid <= 1'b0;
      if (valid_pipe[5] && last_pipe[5]) begin
        finishing <= 1'b1;
        chunk     <= '0;
      end else if (finishing) begin
        chunk <= chunk + 2'd1;
        if (chunk == 2'd3) begin
          finishing <= 1'b0;
          lag_valid <= 1'b1;
          lag_index <= lag_count;
          lag_count <= lag_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finishing) begin
      lag_re         <= {final_re[12:1], lag_re[47:12]};
      lag_im         <= {final_im[12:1], lag_im[47:12]};
      final_carry_re <= final_re[13];
      final_carry_im <= final_im[13];
    end
  end

endmodule
