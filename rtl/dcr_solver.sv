// Sequential solver for length and refractive index from both bands' delays and phases.
module dcr_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        avg_done,
  input  logic [31:0] phase_period0,
  input  logic [31:0] phase_period1,
  input  logic [31:0] dist_scale,
  input  logic [31:0] disp_coef,
  input  logic [31:0] refract_init,
  input  logic        delay_valid0,
  input  logic [39:0] group_delay0,
  input  logic [23:0] peak_phase0,
  input  logic        delay_valid1,
  input  logic [39:0] group_delay1,
  input  logic [23:0] peak_phase1,
  output logic        backend_gate_enable,
  output logic        result_valid,
  output logic [63:0] result_word
);

  // One 50-bit ALU, a 25-bit adder taking the lower and then the upper chunk, does every add,
  // multiply step and divide step. A chunk is added a cycle after its fetch, so steps run back to
  // back. Booth steps shift the product into the top of low while the multiplier leaves at the
  // bottom, so n steps leave acc + opd * low in {acc, low}.

  typedef enum logic [1:0] {
    MOVE,            // one-cycle register moves
    ADD,             // acc = acc +- opd
    MUL,             // acc = (acc + d opd) >>> 2, radix-4 Booth digit d from low
    DIV              // acc = 2 acc + dividend bit -+ opd, quotient bit into low
  } kind_t;

  // PROGRAM
  localparam logic [5:0] BAND_START     = 6'd0;   // low = phi, opd = K
  localparam logic [5:0] BAND_UNWRAP    = 6'd1;   // phi * K in 13 Booth steps
  localparam logic [5:0] BAND_KEEP      = 6'd2;   // T = phi * K >> 24, opd = G
  localparam logic [5:0] BAND_ABSOLUTE  = 6'd3;   // |G|
  localparam logic [5:0] BAND_DIVIDEND  = 6'd4;   // acc, low = |G| * 65536, opd = K
  localparam logic [5:0] BAND_CYCLES    = 6'd5;   // |G| * 65536 / K in 36 divide steps
  localparam logic [5:0] BAND_QUOTIENT  = 6'd6;   // opd = |q|
  localparam logic [5:0] BAND_SIGN      = 6'd7;   // q
  localparam logic [5:0] BAND_PHASE     = 6'd8;   // opd = (phi >> 8) - 32768
  localparam logic [5:0] BAND_WRAP      = 6'd9;   // q - (phi >> 8) + 32768
  localparam logic [5:0] BAND_ORDER     = 6'd10;  // low = M, acc = phi * K >> 24, opd = K
  localparam logic [5:0] BAND_REFINE    = 6'd11;  // T = M * K + (phi * K >> 24) in 11 Booth steps
  localparam logic [5:0] BAND_END       = 6'd12;  // keep T, next band
  localparam logic [5:0] PATH_START     = 6'd13;  // low = S, opd = T0
  localparam logic [5:0] PATH_PRODUCT   = 6'd14;  // S * T0 in 17 Booth steps
  localparam logic [5:0] PATH_KEEP      = 6'd15;  // OPL, acc = T1, opd = T0
  localparam logic [5:0] DIFFERENCE     = 6'd16;  // T1 - T0
  localparam logic [5:0] SHIFT_START    = 6'd17;  // low = S, opd = T1 - T0
  localparam logic [5:0] SHIFT_PRODUCT  = 6'd18;  // S * (T1 - T0) in 17 Booth steps
  localparam logic [5:0] SHIFT_KEEP     = 6'd19;  // DOPL, low = A, opd = DOPL
  localparam logic [5:0] DISPERSION     = 6'd20;  // A * DOPL in 17 Booth steps
  localparam logic [5:0] DISPERSION_END = 6'd21;  // keep A * DOPL, opd = OPL
  localparam logic [5:0] PATH_ABSOLUTE  = 6'd22;  // |OPL|
  localparam logic [5:0] LOOP_START     = 6'd23;  // keep |OPL|
  localparam logic [5:0] LENGTH_START   = 6'd24;  // acc, low = |OPL| * 2^32, opd = 2^32 + r
  localparam logic [5:0] LENGTH         = 6'd25;  // |L| in 48 divide steps
  localparam logic [5:0] INDEX_START    = 6'd26;  // opd = |L|, acc, low = A * DOPL * 65536
  localparam logic [5:0] INDEX          = 6'd27;  // r in 33 divide steps, the first flags saturation
  localparam logic [5:0] INDEX_END      = 6'd28;  // keep r, next iteration
  localparam logic [5:0] LENGTH_SIGN    = 6'd29;  // L
  localparam logic [5:0] POST           = 6'd30;  // result_valid

  logic        gated_clk;
  logic        backend_busy;

  logic        running;
  logic        have_delay0;
  logic        have_delay1;
  logic [5:0]  pc;
  logic [6:0]  cycle;          // within an instruction, two per step
  logic        band;
  logic [1:0]  iteration;

  logic [31:0] period0;
  logic [31:0] period1;
  logic [31:0] scale;
  logic [31:0] dispersion;
  logic [31:0] refraction;     // r

  logic [49:0] acc;
  logic [47:0] low;
  logic [48:0] opd;            // signed
  logic [47:0] refined0;       // T0, later A * DOPL >> 16
  logic [47:0] refined1;       // T1, later the low bits of A * DOPL
  logic [47:0] path;           // OPL, later |OPL|
  logic        booth_previous;
  logic        path_negative;
  logic        dispersion_positive;
  logic        length_positive;     // L > 0, from the length quotient
  logic        index_divide;        // L > 0 and A * DOPL > 0

  kind_t       kind;
  logic [5:0]  steps;
  logic        add_subtract;   // for ADD instructions
  logic        fetching;
  logic        last_cycle;
  logic        fetch_chunk;
  logic        later_step;

  logic [31:0] selected_period;
  logic [23:0] selected_phase;
  logic [39:0] selected_delay;
  logic [31:0] selected_refined;   // phi * K >> 24 of the band

  logic [2:0]  booth_bits;
  logic [49:0] booth_multiple;
  logic        booth_negative;
  logic [49:0] word_x;
  logic [49:0] word_y;
  logic [24:0] fetch_x;
  logic [24:0] fetch_y;
  logic        fetch_subtract;

  logic        add_valid;
  kind_t       add_kind;
  logic        add_chunk;
  logic [24:0] operand_x;
  logic [24:0] operand_y;
  logic        operand_subtract;
  logic        subtract;
  logic        carry;
  logic [26:0] chunk_sum;      // bit 0 takes the carry in
  logic [24:0] result;

  logic [47:0] path_clamped;
  logic [31:0] shift_clamped;
  logic [63:0] dispersion_product;

  // CLOCK GATE
  // The enable register runs on the free clock. It drops on the edge that takes result_valid, so
  // the gated clock still clears the pulse on that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backend_busy <= 1'b0;
    end else if (avg_done) begin
      backend_busy <= 1'b1;
    end else if (result_valid) begin
      backend_busy <= 1'b0;
    end
  end

  assign backend_gate_enable = avg_done | backend_busy;

  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (backend_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // BAND SELECTION
  assign selected_period  = band ? period1 : period0;
  assign selected_phase   = band ? peak_phase1 : peak_phase0;
  assign selected_delay   = band ? group_delay1 : group_delay0;
  assign selected_refined = band ? refined1[31:0] : refined0[31:0];

  // INSTRUCTION DECODE
  always_comb begin
    kind         = MOVE;
    steps        = 6'd0;
    add_subtract = 1'b1;
    case (pc)
      BAND_UNWRAP: begin
        kind  = MUL;
        steps = 6'd13;
      end
      BAND_ABSOLUTE, BAND_SIGN: begin
        kind         = ADD;
        steps        = 6'd1;
        add_subtract = selected_delay[39];
      end
      BAND_CYCLES: begin
        kind  = DIV;
        steps = 6'd36;
      end
      BAND_WRAP, DIFFERENCE: begin
        kind  = ADD;
        steps = 6'd1;
      end
      BAND_REFINE: begin
        kind  = MUL;
        steps = 6'd11;
      end
      PATH_PRODUCT, SHIFT_PRODUCT, DISPERSION: begin
        kind  = MUL;
        steps = 6'd17;
      end
      PATH_ABSOLUTE, LENGTH_SIGN: begin
        kind         = ADD;
        steps        = 6'd1;
        add_subtract = path_negative;
      end
      LENGTH: begin
        kind  = DIV;
        steps = 6'd48;
      end
      INDEX: begin
        kind  = DIV;
        steps = 6'd33;
      end
      default: begin
      end
    endcase
  end

  assign fetching    = running && (kind != MOVE) && (cycle < {steps, 1'b0});
  assign last_cycle  = (kind == MOVE) || (cycle == {steps, 1'b0});
  assign fetch_chunk = cycle[0];
  assign later_step  = (cycle[6:1] != 6'd0);

  // OPERAND FETCH
  // A Booth step reads the two accumulator bits just above its lower chunk from the upper-chunk
  // sum of the step before, which is still being added in the same cycle.
  assign booth_bits = {low[1:0], booth_previous};

  always_comb begin
    case (booth_bits)
      3'b001, 3'b010: booth_multiple = {opd[48], opd};
      3'b011:         booth_multiple = {opd, 1'b0};
      3'b100:         booth_multiple = {opd, 1'b0};
      3'b101, 3'b110: booth_multiple = {opd[48], opd};
      default:        booth_multiple = 50'd0;
    endcase
  end

  assign booth_negative = low[1] & ~(low[0] & booth_previous);

  always_comb begin
    case (kind)
      DIV: begin
        word_x = {acc[48:0], later_step ? low[46] : low[47]};
        word_y = {opd[48], opd};
      end
      MUL: begin
        word_x = acc;
        if (later_step) begin
          word_x[24:23] = chunk_sum[2:1];
        end
        word_y = booth_multiple;
      end
      default: begin
        word_x = acc;
        word_y = {opd[48], opd};
      end
    endcase
  end

  assign fetch_x        = fetch_chunk ? word_x[49:25] : word_x[24:0];
  assign fetch_y        = fetch_chunk ? word_y[49:25] : word_y[24:0];
  assign fetch_subtract = (kind == MUL) ? booth_negative : add_subtract;

  always_ff @(posedge gated_clk) begin
    operand_x        <= fetch_x;
    operand_y        <= fetch_y;
    operand_subtract <= fetch_subtract;
  end

  // CHUNK ADDER
  // A divide step subtracts while the remainder is not negative. The sign of the remainder is
  // written with the upper chunk, after the lower chunk of the step is added.
  assign subtract  = (add_kind == DIV) ? ~acc[49] : operand_subtract;
  assign chunk_sum = {1'b0, operand_x, 1'b1} + {1'b0, operand_y ^ {25{subtract}}, add_chunk ? carry : subtract};
  assign result    = chunk_sum[25:1];

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      have_delay0  <= 1'b0;
      have_delay1  <= 1'b0;
      pc           <= BAND_START;
      cycle        <= '0;
      band         <= 1'b0;
      iteration    <= '0;
      add_valid    <= 1'b0;
      add_kind     <= MOVE;
      add_chunk    <= 1'b0;
      carry        <= 1'b0;
      result_valid <= 1'b0;
    end else if (avg_done) begin
      running      <= 1'b0;
      have_delay0  <= 1'b0;
      have_delay1  <= 1'b0;
      add_valid    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      add_valid    <= fetching;
      add_kind     <= kind;
      add_chunk    <= fetch_chunk;
      if (add_valid) begin
        carry <= chunk_sum[26];
      end

      if (delay_valid0) begin
        have_delay0 <= 1'b1;
      end
      if (delay_valid1) begin
        have_delay1 <= 1'b1;
      end

      if (!running) begin
        if (have_delay0 && have_delay1) begin
          have_delay0 <= 1'b0;
          have_delay1 <= 1'b0;
          running     <= 1'b1;
          pc          <= BAND_START;
          cycle       <= '0;
          band        <= 1'b0;
        end
      end else if (!last_cycle) begin
        cycle <= cycle + 7'd1;
      end else begin
        cycle <= '0;
        pc    <= pc + 6'd1;
        case (pc)
          BAND_END: begin
            band <= 1'b1;
            if (!band) begin
              pc <= BAND_START;
            end
          end
          LOOP_START: begin
            iteration <= '0;
          end
          INDEX_START: begin
            if (!(length_positive && dispersion_positive)) begin
              pc <= INDEX_END;
            end
          end
          INDEX_END: begin
            iteration <= iteration + 2'd1;
            if (iteration != 2'd3) begin
              pc <= LENGTH_START;
            end
          end
          POST: begin
            running      <= 1'b0;
            result_valid <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CLAMPS
  // After a 17-step product the value >>> 16 is {acc, low[47:30]}.
  assign path_clamped       = (acc[49:29] == {21{acc[49]}}) ? {acc[29:0], low[47:30]} : {acc[49], {47{~acc[49]}}};
  assign shift_clamped      = (acc[49:13] == {37{acc[49]}}) ? {acc[13:0], low[47:30]} : {acc[49], {31{~acc[49]}}};
  assign dispersion_product = {acc[29:0], low[47:14]};

  assign length_positive = ~path_negative & (low != 48'd0);

  always_ff @(posedge gated_clk) begin
    if (running && kind == MOVE && pc == INDEX_START) begin
      index_divide <= length_positive & dispersion_positive;
    end
  end

  // ACCUMULATOR AND SHIFT REGISTER
  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      case (add_kind)
        MUL: begin
          if (!add_chunk) begin
            acc[22:0]      <= result[24:2];
            low            <= {result[1:0], low[47:2]};
            booth_previous <= low[1];
          end else begin
            acc[49:23] <= {{2{result[24]}}, result};
          end
        end
        DIV: begin
          if (!add_chunk) begin
            acc[24:0] <= result;
          end else begin
            acc[49:25] <= result;
            low        <= {low[46:0], ~result[24]};
          end
        end
        default: begin
          if (!add_chunk) begin
            acc[24:0] <= result;
          end else begin
            acc[49:25] <= result;
          end
        end
      endcase
    end else if (running && kind == MOVE) begin
      case (pc)
        BAND_START: begin
          acc            <= '0;
          low            <= {24'd0, selected_phase};
          opd            <= {17'd0, selected_period};
          booth_previous <= 1'b0;
        end
        BAND_KEEP: begin
          acc <= '0;
          opd <= {{9{selected_delay[39]}}, selected_delay};
        end
        // The divide takes |G| below 2^36, about sixteen times the largest delay an interpolator
        // forms from a 21-bit offset, so bits 39:36 of |G| are left out.
        BAND_DIVIDEND: begin
          acc <= {34'd0, acc[35:20]};
          low <= {acc[19:0], 28'd0};
          opd <= {17'd0, selected_period};
        end
        BAND_QUOTIENT: begin
          acc <= '0;
          opd <= {13'd0, low[35:0]};
        end
        BAND_PHASE: begin
          opd <= {{34{~selected_phase[23]}}, selected_phase[22:8]};
        end
        BAND_ORDER: begin
          acc            <= {18'd0, selected_refined};
          low            <= {26'd0, acc[37:16]};
          opd            <= {17'd0, selected_period};
          booth_previous <= 1'b0;
        end
        PATH_START: begin
          acc            <= '0;
          low            <= {16'd0, scale};
          opd            <= {refined0[47], refined0};
          booth_previous <= 1'b0;
        end
        PATH_KEEP: begin
          acc <= {{2{refined1[47]}}, refined1};
          opd <= {refined0[47], refined0};
        end
        SHIFT_START: begin
          acc            <= '0;
          low            <= {16'd0, scale};
          opd            <= acc[48:0];
          booth_previous <= 1'b0;
        end
        SHIFT_KEEP: begin
          acc            <= '0;
          low            <= {16'd0, dispersion};
          opd            <= {{17{shift_clamped[31]}}, shift_clamped};
          booth_previous <= 1'b0;
        end
        DISPERSION_END: begin
          acc <= '0;
          opd <= {path[47], path};
        end
        LENGTH_START: begin
          acc <= {18'd0, path[47:16]};
          low <= {path[15:0], 32'd0};
          opd <= {16'd0, 1'b1, refraction};
        end
        INDEX_START: begin
          acc <= {3'd0, refined0[47:1]};
          low <= {refined0[0], refined1[15:0], 31'd0};
          opd <= {1'b0, low};
        end
        INDEX_END: begin
          if (iteration == 2'd3) begin
            acc <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // HELD VALUES
  always_ff @(posedge gated_clk) begin
    if (running && kind == MOVE && pc == BAND_KEEP && !band) begin
      refined0 <= {16'd0, acc[29:0], low[47:46]};
    end else if (running && kind == MOVE && pc == BAND_END && !band) begin
      refined0 <= {acc[25:0], low[47:26]};
    end else if (running && kind == MOVE && pc == DISPERSION_END) begin
      refined0 <= dispersion_product[63:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running && kind == MOVE && pc == BAND_KEEP && band) begin
      refined1 <= {16'd0, acc[29:0], low[47:46]};
    end else if (running && kind == MOVE && pc == BAND_END && band) begin
      refined1 <= {acc[25:0], low[47:26]};
    end else if (running && kind == MOVE && pc == DISPERSION_END) begin
      refined1 <= {32'd0, dispersion_product[15:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running && kind == MOVE && pc == PATH_KEEP) begin
      path          <= path_clamped;
      path_negative <= acc[49];
    end else if (running && kind == MOVE && pc == LOOP_START) begin
      path <= acc[47:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running && kind == MOVE && pc == DISPERSION_END) begin
      dispersion_positive <= ~acc[49] & (dispersion_product != 64'd0);
    end
  end

  // RESULT SET
  // Captured at average done and held until the result posts.
  always_ff @(posedge gated_clk) begin
    if (avg_done) begin
      period0    <= phase_period0;
      period1    <= phase_period1;
      scale      <= dist_scale;
      dispersion <= disp_coef;
    end
  end

  // The index divide runs one step more than its quotient width, so a first quotient bit of 1
  // flags a quotient of 2^32 or more and the index saturates.
  always_ff @(posedge gated_clk) begin
    if (avg_done) begin
      refraction <= refract_init;
    end else if (running && kind == MOVE && pc == INDEX_START && !(length_positive && dispersion_positive)) begin
      refraction <= '0;
    end else if (running && kind == MOVE && pc == INDEX_END && index_divide) begin
      refraction <= low[32] ? 32'hffffffff : low[31:0];
    end
  end

  // RESULT WORD
  // acc holds L and stays put until the next average, because the gated clock stops.
  assign result_word = {(acc[49:39] == {11{acc[49]}}) ? acc[39:0] : {acc[49], {39{~acc[49]}}},
                        (refraction[31:24] == 8'd0) ? refraction[23:0] : 24'hffffff};

endmodule
