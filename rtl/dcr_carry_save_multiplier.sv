// Signed product of two operands of up to 18 bits and any width, left in carry-save form.
module dcr_carry_save_multiplier #(
  parameter  int X_WIDTH = 18,                      // even, at most 18
  parameter  int Y_WIDTH = 19,
  parameter  int WIDTH   = X_WIDTH + Y_WIDTH + 1,   // low bits kept of sum and carry
  parameter  bit NEGATE  = 1'b0
) (
  input  logic [X_WIDTH-1:0] x,
  input  logic [Y_WIDTH-1:0] y,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // x is radix-4 Booth coded into D = X_WIDTH / 2 rows of d * y. Each row has its sign bit
  // inverted, so all rows are non-negative and x * y = sum + carry - 2^(Y_WIDTH+1) (4^D - 1) / 3,
  // modulo 2^WIDTH. The caller adds the constant. The +1 of a negative row sits in the free bits
  // below the next row. NEGATE flips the sign of every digit, which gives -x * y with the same
  // constant. Rows past D stay zero, so the tree folds down for a short x.

  localparam int DIGITS    = X_WIDTH / 2;
  localparam int ROW_WIDTH = Y_WIDTH + 2;

  logic [ROW_WIDTH-1:0] extended;
  logic [8:0]           one;
  logic [8:0]           two;
  logic [8:0]           negative;
  logic [WIDTH-1:0]     row [10];
  logic [WIDTH-1:0]     level1 [7];
  logic [WIDTH-1:0]     level2 [5];
  logic [WIDTH-1:0]     level3 [4];
  logic [WIDTH-1:0]     level4 [3];

  function automatic logic [WIDTH-1:0] odd(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    odd = a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    majority = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // BOOTH DIGITS
  assign extended = {{2{y[Y_WIDTH-1]}}, y};

  always_comb begin
    one      = '0;
    two      = '0;
    negative = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic previous;
      previous    = (i == 0) ? 1'b0 : x[2 * i - 1];
      one[i]      = x[2 * i] ^ previous;
      two[i]      = (x[2 * i + 1] & ~x[2 * i] & ~previous) | (~x[2 * i + 1] & x[2 * i] & previous);
      negative[i] = x[2 * i + 1] ^ NEGATE;
    end
  end

  // PARTIAL PRODUCT ROWS
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = '0;
    end
    for (int i = 0; i < DIGITS; i++) begin
      for (int j = 0; j < ROW_WIDTH; j++) begin
        if (2 * i + j < WIDTH) begin
          row[i][2 * i + j] = ((one[i] & extended[j]) | (two[i] & (j > 0) & extended[(j > 0) ? j - 1 : 0])) ^ negative[i] ^ (j == ROW_WIDTH - 1);
        end
      end
      row[i + 1][2 * i] = negative[i];
    end
  end

  // REDUCTION TREE
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g]     = odd(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
      level1[2 * g + 1] = majority(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end
    level1[6] = row[9];

    for (int g = 0; g < 2; g++) begin
      level2[2 * g]     = odd(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];

    level3[0] = odd(level2[0], level2[1], level2[2]);
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = odd(level3[0], level3[1], level3[2]);
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    sum   = odd(level4[0], level4[1], level4[2]);
    carry = majority(level4[0], level4[1], level4[2]);
  end

endmodule
