// Vectoring CORDIC giving the magnitude and phase of each lag sum.
module dcr_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        gate_enable,
  input  logic        avg_done,
  input  logic        lag_valid,
  input  logic [3:0]  lag_index,
  input  logic [47:0] lag_re,
  input  logic [47:0] lag_im,
  output logic        vector_valid,
  output logic [3:0]  vector_index,
  output logic [50:0] magnitude,
  output logic [23:0] phase
);

  // One 26-bit adder serves five slots per iteration (x0 y0 x1 y1 theta). A chunk is added a cycle
  // after its fetch, so a y fetch still reads the old x chunk that is written in the same cycle.

  logic        gated_clk;

  logic        busy;
  logic        negating;       // half-turn pre-rotation, its theta slot left empty so y settles
  logic [4:0]  iteration;
  logic [2:0]  slot;
  logic        direction;      // sign of y at the start of the iteration, 1 for y < 0
  logic [51:0] x;
  logic [51:0] y;
  logic [23:0] theta;

  logic        last_slot;
  logic        slot_chunk;
  logic        slot_on_y;
  logic        slot_on_theta;
  logic        slot_subtract;
  logic [51:0] shift_source;
  logic [51:0] shifted;
  logic [25:0] fetch_a;
  logic [25:0] fetch_b;
  logic [23:0] angle;

  logic        add_valid;
  logic        add_on_y;
  logic        add_on_theta;
  logic        add_chunk;
  logic        add_subtract;
  logic        add_done;       // last slot of the last iteration
  logic [25:0] operand_a;
  logic [25:0] operand_b;
  logic [27:0] chunk_sum;      // bit 0 takes the carry in
  logic        carry_in;
  logic        carry_x;
  logic        carry_y;

  // CLOCK GATE
  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ARCTANGENT TABLE
  always_comb begin
    case (iteration)
      5'd0:    angle = 24'd2097152;
      5'd1:    angle = 24'd1238021;
      5'd2:    angle = 24'd654136;
      5'd3:    angle = 24'd332050;
      5'd4:    angle = 24'd166669;
      5'd5:    angle = 24'd83416;
      5'd6:    angle = 24'd41718;
      5'd7:    angle = 24'd20860;
      5'd8:    angle = 24'd10430;
      5'd9:    angle = 24'd5215;
      5'd10:   angle = 24'd2608;
      5'd11:   angle = 24'd1304;
      5'd12:   angle = 24'd652;
      5'd13:   angle = 24'd326;
      5'd14:   angle = 24'd163;
      5'd15:   angle = 24'd81;
      5'd16:   angle = 24'd41;
      5'd17:   angle = 24'd20;
      5'd18:   angle = 24'd10;
      5'd19:   angle = 24'd5;
      5'd20:   angle = 24'd3;
      5'd21:   angle = 24'd1;
      5'd22:   angle = 24'd1;
      default: angle = 24'd0;
    endcase
  end

  // SLOT DECODE
  assign slot_on_theta = slot[2];
  assign slot_chunk    = slot[1];
  assign slot_on_y     = slot[0];
  assign last_slot     = (slot == 3'd4);

  // The pre-rotation works as 0 - x and 0 - y, so it shifts the rail itself by zero.
  always_comb begin
    if (negating) begin
      slot_subtract = 1'b1;
    end else if (slot_on_y && !slot_on_theta) begin
      slot_subtract = ~current_direction();
    end else begin
      slot_subtract = current_direction();
    end
  end

  function automatic logic current_direction();
    current_direction = (slot == 3'd0) ? y[51] : direction;
  endfunction

  assign shift_source = (slot_on_y ^ negating) ? x : y;
  assign shifted      = $signed(shift_source) >>> (negating ? 5'd0 : iteration);

  // OPERAND FETCH
  always_comb begin
    if (slot_on_theta) begin
      fetch_a = {2'd0, theta};
      fetch_b = {2'd0, angle ^ {24{slot_subtract}}};
    end else begin
      if (negating) begin
        fetch_a = 26'd0;
      end else if (slot_on_y) begin
        fetch_a = slot_chunk ? y[51:26] : y[25:0];
      end else begin
        fetch_a = slot_chunk ? x[51:26] : x[25:0];
      end
      fetch_b = (slot_chunk ? shifted[51:26] : shifted[25:0]) ^ {26{slot_subtract}};
    end
  end

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      negating     <= 1'b0;
      iteration    <= '0;
      slot         <= '0;
      direction    <= 1'b0;
      add_valid    <= 1'b0;
      add_on_y     <= 1'b0;
      add_on_theta <= 1'b0;
      add_chunk    <= '0;
      add_subtract <= 1'b0;
      add_done     <= 1'b0;
      vector_valid <= 1'b0;
      vector_index <= '0;
    end else if (avg_done) begin
      busy         <= 1'b0;
      add_valid    <= 1'b0;
      add_done     <= 1'b0;
      vector_valid <= 1'b0;
    end else if (lag_valid) begin
      busy         <= 1'b1;
      negating     <= lag_re[47];
      iteration    <= '0;
      slot         <= '0;
      add_valid    <= 1'b0;
      add_done     <= 1'b0;
      vector_valid <= 1'b0;
      vector_index <= lag_index;
    end else begin
      add_valid    <= busy & ~(negating & slot_on_theta);
      add_on_y     <= slot_on_y;
      add_on_theta <= slot_on_theta;
      add_chunk    <= slot_chunk;
      add_subtract <= slot_subtract;
      add_done     <= busy & last_slot & ~negating & (iteration == 5'd23);
      vector_valid <= add_done;
      if (busy) begin
        if (slot == 3'd0) begin
          direction <= y[51];
        end
        slot <= slot + 3'd1;
        if (last_slot) begin
          slot <= '0;
          if (negating) begin
            negating <= 1'b0;
          end else begin
            iteration <= iteration + 5'd1;
            if (iteration == 5'd23) begin
              busy <= 1'b0;
            end
          end
        end
      end
    end
  end

  // CHUNK ADDER
  assign carry_in  = (!add_chunk || add_on_theta) ? add_subtract : (add_on_y ? carry_y : carry_x);
  assign chunk_sum = {1'b0, operand_a, 1'b1} + {1'b0, operand_b, carry_in};

  always_ff @(posedge gated_clk) begin
    operand_a <= fetch_a;
    operand_b <= fetch_b;
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    if (lag_valid) begin
      x     <= {{4{lag_re[47]}}, lag_re};
      y     <= {{4{lag_im[47]}}, lag_im};
      theta <= {lag_re[47], 23'd0};
    end else if (add_valid) begin
      if (add_on_theta) begin
        theta <= chunk_sum[24:1];
      end else if (add_on_y) begin
        if (add_chunk) begin
          y[51:26] <= chunk_sum[26:1];
        end else begin
          y[25:0] <= chunk_sum[26:1];
        end
        carry_y <= chunk_sum[27];
      end else begin
        if (add_chunk) begin
          x[51:26] <= chunk_sum[26:1];
        end else begin
          x[25:0] <= chunk_sum[26:1];
        end
        carry_x <= chunk_sum[27];
      end
    end
  end

  // x never goes negative, so its sign bit is dropped.
  assign magnitude = x[50:0];
  assign phase     = theta;

endmodule
