// Single-port wrapper of the 512x32 SRAM macro with its read data register.
module dcr_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  // MACRO
  // Port 1 is tied off and its clock held low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write_enable),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // READ REGISTER
  // The macro drives dout0 after the falling edge, so this register takes it straight from the pins
  // on the next rising edge, with no logic in between.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
