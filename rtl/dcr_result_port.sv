// Result output register with valid/ready handshake and a count of dropped results.
module dcr_result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [63:0] result_word,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [3:0]  dropped_gray
);

  logic       load;
  logic [3:0] dropped_binary;
  logic [3:0] dropped_increment;
  logic [3:0] dropped_next;

  assign load = result_valid & (~res_valid | res_ready);

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_data  <= result_word;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // DROPPED COUNT
  // Kept in Gray code only, so the ring can take it through a plain synchroniser.
  assign dropped_binary[3] = dropped_gray[3];
  assign dropped_binary[2] = dropped_gray[3] ^ dropped_gray[2];
  assign dropped_binary[1] = dropped_gray[3] ^ dropped_gray[2] ^ dropped_gray[1];
  assign dropped_binary[0] = dropped_gray[3] ^ dropped_gray[2] ^ dropped_gray[1] ^ dropped_gray[0];

  assign dropped_increment = dropped_binary + 4'd1;
  assign dropped_next      = dropped_increment ^ (dropped_increment >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_gray <= '0;
    end else if (result_valid && !load) begin
      dropped_gray <= dropped_next;
    end
  end

endmodule
