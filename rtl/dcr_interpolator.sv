// Peak search and parabolic interpolation of one band's lag magnitudes.
module dcr_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        gate_enable,
  input  logic        avg_done,
  input  logic [20:0] avg_offset,
  input  logic        vector_valid,
  input  logic [3:0]  vector_index,
  input  logic [50:0] magnitude,
  input  logic [23:0] phase,
  output logic        delay_valid,
  output logic [39:0] group_delay,
  output logic [23:0] peak_phase
);

  // One 18-bit adder runs the 54-bit operations in three chunks, lowest first. A chunk is added a
  // cycle after its fetch, so a fetch still reads the old value of a chunk written in that cycle.

  typedef enum logic [2:0] {
    COMPARE,         // b - m
    EXPAND,          // b = 2b - a
    DENOMINATOR,     // b = b - c
    NUMERATOR,       // a = a - c
    ABSOLUTE,        // a = -a when negative
    DIVIDE_FIRST,    // a = a - b
    DIVIDE_STEP      // a = 2a -+ b
  } operation_t;

  logic        gated_clk;

  logic [16:0] offset;         // D / 16
  logic [3:0]  peak_index;
  logic        need_next;      // peak found, its right neighbour not yet seen
  logic [53:0] register_a;     // left neighbour, numerator, remainder
  logic [53:0] register_b;     // peak, denominator
  logic [50:0] register_c;     // right neighbour
  logic [50:0] previous;

  logic        fetching;
  operation_t  operation;
  logic [1:0]  fetch_chunk;
  logic [3:0]  step;
  logic [53:0] word_x;
  logic [53:0] word_y;
  logic [17:0] fetch_x;
  logic [17:0] fetch_y;

  logic        add_valid;
  operation_t  add_operation;
  logic [1:0]  add_chunk;
  logic        add_last;       // last divide step
  logic [17:0] operand_x;
  logic [17:0] operand_y;
  logic        subtract;
  logic        carry;
  logic [19:0] chunk_sum;      // bit 0 takes the carry in
  logic        write_a;
  logic        write_b;

  logic        result_negative;
  logic        compared;
  logic        numerator_negative;
  logic        finish;
  logic [15:0] quotient;
  logic [17:0] lag_base;
  logic [16:0] fraction;

  // CLOCK GATE
  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // OPERAND FETCH
  always_comb begin
    case (operation)
      COMPARE: begin
        word_x = register_b;
        word_y = {3'd0, magnitude};
      end
      EXPAND: begin
        word_x = {register_b[52:0], 1'b0};
        word_y = register_a;
      end
      DENOMINATOR: begin
        word_x = register_b;
        word_y = {3'd0, register_c};
      end
      NUMERATOR: begin
        word_x = register_a;
        word_y = {3'd0, register_c};
      end
      ABSOLUTE: begin
        word_x = 54'd0;
        word_y = register_a;
      end
      DIVIDE_FIRST: begin
        word_x = register_a;
        word_y = register_b;
      end
      default: begin
        word_x = {register_a[52:0], 1'b0};
        word_y = register_b;
      end
    endcase
  end

  assign fetch_x = word_x[18 * fetch_chunk +: 18];
  assign fetch_y = word_y[18 * fetch_chunk +: 18];

  always_ff @(posedge gated_clk) begin
    operand_x <= fetch_x;
    operand_y <= fetch_y;
  end

  // CHUNK ADDER
  // A divide step adds the denominator back while the remainder is negative. The sign of the
  // remainder is only written with its top chunk, after the step's lower chunks are added.
  assign subtract  = (add_operation == DIVIDE_STEP) ? ~register_a[53] : 1'b1;
  assign chunk_sum = {1'b0, operand_x, 1'b1} + {1'b0, operand_y ^ {18{subtract}}, (add_chunk == 2'd0) ? subtract : carry};

  always_comb begin
    write_a = 1'b0;
    write_b = 1'b0;
    if (add_valid) begin
      case (add_operation)
        EXPAND:      write_b = 1'b1;
        DENOMINATOR: write_b = 1'b1;
        NUMERATOR:   write_a = 1'b1;
        ABSOLUTE:    write_a = numerator_negative;
        COMPARE:     write_a = 1'b0;
        default:     write_a = 1'b1;
      endcase
    end
  end

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset             <= '0;
      peak_index         <= '0;
      need_next          <= 1'b0;
      fetching           <= 1'b0;
      operation          <= COMPARE;
      fetch_chunk        <= '0;
      step               <= '0;
      add_valid          <= 1'b0;
      add_operation      <= COMPARE;
      add_chunk          <= '0;
      add_last           <= 1'b0;
      carry              <= 1'b0;
      result_negative    <= 1'b0;
      compared           <= 1'b0;
      numerator_negative <= 1'b0;
      finish             <= 1'b0;
      quotient           <= '0;
      delay_valid        <= 1'b0;
    end else if (avg_done) begin
      offset      <= avg_offset[20:4];
      fetching    <= 1'b0;
      add_valid   <= 1'b0;
      compared    <= 1'b0;
      finish      <= 1'b0;
      delay_valid <= 1'b0;
    end else begin
      add_valid     <= fetching;
      add_operation <= operation;
      add_chunk     <= fetch_chunk;
      add_last      <= (operation == DIVIDE_STEP) && (step == 4'd15);
      compared      <= 1'b0;
      finish        <= 1'b0;
      delay_valid   <= finish;

      // lags
      if (vector_valid) begin
        if (vector_index == 4'd0) begin
          peak_index <= 4'd0;
          need_next  <= 1'b1;
        end else begin
          fetching    <= 1'b1;
          operation   <= COMPARE;
          fetch_chunk <= '0;
        end
      end

      // fetch
      if (fetching) begin
        fetch_chunk <= fetch_chunk + 2'd1;
        if (fetch_chunk == 2'd2) begin
          fetch_chunk <= '0;
          case (operation)
            COMPARE:      fetching <= 1'b0;
            EXPAND:       operation <= DENOMINATOR;
            DENOMINATOR:  operation <= NUMERATOR;
            NUMERATOR:    operation <= ABSOLUTE;
            ABSOLUTE:     operation <= DIVIDE_FIRST;
            DIVIDE_FIRST: begin
              operation <= DIVIDE_STEP;
              step      <= 4'd1;
            end
            default: begin
              step <= step + 4'd1;
              if (step == 4'd15) begin
                fetching <= 1'b0;
              end
            end
          endcase
        end
      end

      // add
      if (add_valid) begin
        carry <= chunk_sum[19];
        if (add_chunk == 2'd2) begin
          result_negative <= chunk_sum[18];
          compared        <= (add_operation == COMPARE);
          if (add_operation == NUMERATOR) begin
            numerator_negative <= chunk_sum[18];
          end
          if (add_operation == DIVIDE_FIRST || add_operation == DIVIDE_STEP) begin
            quotient <= {quotient[14:0], ~chunk_sum[18]};
          end
          if (add_last) begin
            finish <= 1'b1;
          end
        end
      end

      // peak
      if (compared) begin
        if (result_negative) begin
          peak_index <= vector_index;
          need_next  <= 1'b1;
        end else begin
          need_next <= 1'b0;
        end
        if (vector_index == 4'd15) begin
          if (result_negative || peak_index == 4'd0) begin
            finish <= 1'b1;
          end else begin
            fetching    <= 1'b1;
            operation   <= EXPAND;
            fetch_chunk <= '0;
          end
        end
      end
    end
  end

  // MAGNITUDE REGISTERS
  always_ff @(posedge gated_clk) begin
    if (vector_valid && vector_index == 4'd0) begin
      register_b <= {3'd0, magnitude};
      previous   <= magnitude;
      peak_phase <= phase;
    end else if (compared) begin
      previous <= magnitude;
      if (result_negative) begin
        register_a <= {3'd0, previous};
        register_b <= {3'd0, magnitude};
        peak_phase <= phase;
      end else if (need_next) begin
        register_c <= magnitude;
      end
    end else begin
      // Chunks are written by fixed slices. Yosys emits a write at 18 * add_chunk as a select at a
      // negative offset, which Verilator evaluates wrongly, so netlist runs lost chunks 1 and 2.
      if (write_a) begin
        case (add_chunk)
          2'd0: register_a[17:0]  <= chunk_sum[18:1];
          2'd1: register_a[35:18] <= chunk_sum[18:1];
          2'd2: register_a[53:36] <= chunk_sum[18:1];
        endcase
      end
      if (write_b) begin
        case (add_chunk)
          2'd0: register_b[17:0]  <= chunk_sum[18:1];
          2'd1: register_b[35:18] <= chunk_sum[18:1];
          2'd2: register_b[53:36] <= chunk_sum[18:1];
        endcase
      end
    end
  end

  // GROUP DELAY
  // A positive numerator moves the peak left, so the fraction takes the sign of c - a.
  assign lag_base = {offset[16], offset} + {{14{~peak_index[3]}}, ~peak_index[3], peak_index[2:0]};

  always_comb begin
    if (peak_index == 4'd0 || peak_index == 4'd15) begin
      fraction = 17'd0;
    end else if (numerator_negative) begin
      fraction = {1'b0, quotient};
    end else begin
      fraction = 17'd0 - {1'b0, quotient};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      group_delay <= {{6{lag_base[17]}}, lag_base, 16'd0} + {{23{fraction[16]}}, fraction};
    end
  end

endmodule
