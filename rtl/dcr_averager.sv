// Coherent averaging of one decimated rail into its SRAM macro.
module dcr_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [8:0]  out_index,
  input  logic [23:0] out_data,
  input  logic        first_window,
  input  logic        corr_read,
  input  logic [8:0]  corr_addr,
  output logic [31:0] read_data,
  output logic        write_done
);

  logic        request_valid;
  logic        request_first;
  logic [8:0]  request_index;
  logic [23:0] request_data;

  logic        wait_valid;
  logic        wait_first;
  logic [8:0]  wait_index;
  logic [23:0] wait_data;

  logic        add_valid;
  logic        add_first;
  logic [8:0]  add_index;
  logic [23:0] add_data;

  logic        write_valid;
  logic        write_last;
  logic [8:0]  write_index;
  logic [31:0] write_word;

  logic        read_request;
  logic        macro_enable;
  logic        macro_write;
  logic [8:0]  macro_address;

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      wait_valid    <= 1'b0;
      add_valid     <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      request_valid <= out_valid;
      wait_valid    <= request_valid;
      add_valid     <= wait_valid;
      write_valid   <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      request_first <= first_window;
      request_index <= out_index;
      request_data  <= out_data;
    end
  end

  // READ WAIT
  always_ff @(posedge clk) begin
    wait_first <= request_first;
    wait_index <= request_index;
    wait_data  <= request_data;
    add_first  <= wait_first;
    add_index  <= wait_index;
    add_data   <= wait_data;
  end

  // ADD
  // The first window of an average writes its output without reading the macro.
  always_ff @(posedge clk) begin
    write_index <= add_index;
    write_last  <= (add_index == 9'd511);
    write_word  <= (add_first ? 32'd0 : read_data) + {{8{add_data[23]}}, add_data};
  end

  // MACRO PORT
  // Correlator reads take the port and never meet an averaging access in normal operation.
  assign read_request  = request_valid & ~request_first;
  assign macro_enable  = corr_read | read_request | write_valid;
  assign macro_write   = ~corr_read & write_valid;
  assign macro_address = corr_read ? corr_addr : (write_valid ? write_index : request_index);

  dcr_sram u_sram (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (write_word),
    .read_data    (read_data)
  );

  assign write_done = write_valid & write_last;

endmodule
