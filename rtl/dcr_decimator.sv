// Decimate-by-16 filter rail built from one multiply-accumulate per sixteen taps.
module dcr_decimator #(
  parameter int FILTER_TAPS = 16,
  parameter int MACS        = (FILTER_TAPS + 15) / 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [17:0] sample,
  input  logic [MACS*16-1:0] coefficients,   // tap of each MAC for this sample
  input  logic               block_first,
  input  logic               block_last,
  input  logic               block_emit,
  output logic               out_valid,
  output logic [23:0]        out_data
);

  logic [1:0]         first_pipe;
  logic [2:0]         last_pipe;
  logic [2:0]         emit_pipe;
  logic               dump;

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
      last_pipe  <= '0;
      emit_pipe  <= '0;
      out_valid  <= 1'b0;
    end else if (clear) begin
      first_pipe <= '0;
      last_pipe  <= '0;
      emit_pipe  <= '0;
      out_valid  <= 1'b0;
    end else begin
      first_pipe <= {first_pipe[0], block_first};
      last_pipe  <= {last_pipe[1:0], block_last};
      emit_pipe  <= {emit_pipe[1:0], block_emit};
      out_valid  <= dump & emit_pipe[2];
    end
  end

  // The accumulators hold a whole block in the cycle after its last product.
  assign dump = last_pipe[2];

  // MULTIPLY-ACCUMULATES
  // MAC k sums block m and its total joins output m + k, so the later MACs hand their totals
  // down a chain of hold registers, one block per step. MAC 0 starts each block at 8192, which
  // is the rounding constant of the output, so the output needs no adder of its own.
  // The multiplier leaves the product in carry-save form with an offset of (4^9 - 1) / 3 * 2^17,
  // which the product adder takes back.
  localparam logic [33:0] OFFSET     = 34'(64'd87381 << 17);
  localparam logic [33:0] CORRECTION = 34'd0 - OFFSET;

  genvar k;
  generate
    for (k = 0; k < MACS; k++) begin : mac
      localparam logic signed [39:0] START = (k == 0) ? 40'sd8192 : 40'sd0;

      logic [33:0]        partial_sum;
      logic [33:0]        partial_carry;
      logic [33:0]        product_sum;
      logic [33:0]        product_carry;
      logic signed [33:0] product;
      logic signed [39:0] accumulator;
      logic signed [39:0] older;
      logic signed [39:0] total;

      dcr_carry_save_multiplier #(
        .Y_WIDTH (16),
        .WIDTH   (34)
      ) u_multiplier (
        .x     (sample),
        .y     (coefficients[16*k +: 16]),
        .sum   (partial_sum),
        .carry (partial_carry)
      );

      always_ff @(posedge clk) begin
        product_sum   <= partial_sum;
        product_carry <= partial_carry;
        product       <= product_sum + product_carry + CORRECTION;
        accumulator   <= (first_pipe[1] ? START : accumulator) + 40'(product);
      end

      if (k + 1 < MACS) begin : link
        assign older = mac[k+1].hold.carried;
      end else begin : tail
        assign older = '0;
      end

      assign total = accumulator + older;

      if (k > 0) begin : hold
        logic signed [39:0] carried;

        always_ff @(posedge clk) begin
          if (dump) begin
            carried <= total;
          end
        end
      end
    end
  endgenerate

  // ROUNDED OUTPUT
  always_ff @(posedge clk) begin
    if (dump) begin
      out_data <= mac[0].total[37:14];
    end
  end

endmodule
