// Input registers for the two converter channels.
module dcr_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_ref,
  input  logic [11:0] adc_meas,
  output logic [11:0] sample_ref,
  output logic [11:0] sample_meas
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ref  <= '0;
      sample_meas <= '0;
    end else begin
      sample_ref  <= adc_ref;
      sample_meas <= adc_meas;
    end
  end

endmodule
