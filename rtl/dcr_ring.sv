// Register ring: frame shifter, register bank, commit copy and its offer to the core.
module dcr_ring #(
  parameter int FILTER_TAPS = 16
) (
  input  logic                      clk,
  input  logic                      ring_rst_pin_n,
  input  logic                      core_rst_pin_n,
  input  logic                      ring_din,
  input  logic                      ring_frame,
  output logic                      ring_dout,

  output logic                      offer,
  input  logic                      ack,                // core_clk
  input  logic                      need,               // core_clk
  output logic                      commit_enable,
  output logic [31:0]               commit_nco_freq0,
  output logic [31:0]               commit_nco_freq1,
  output logic [12:0]               commit_window_offset,
  output logic [3:0]                commit_avg_log2,
  output logic [11:0]               commit_thresh_ref,
  output logic [11:0]               commit_thresh_meas,
  output logic [31:0]               commit_phase_period0,
  output logic [31:0]               commit_phase_period1,
  output logic [31:0]               commit_dist_scale,
  output logic [31:0]               commit_disp_coef,
  output logic [31:0]               commit_refract_init,
  output logic [FILTER_TAPS*16-1:0] commit_coef,

  input  logic                      status_locked,      // core_clk
  input  logic                      status_core_rst_n,  // core_clk
  input  logic                      status_configured,  // core_clk
  input  logic                      status_rate_sel,    // core_clk
  input  logic [3:0]                status_dropped_gray // core_clk
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_COMMIT        = 7'h02;
  localparam logic [6:0] ADDR_STATUS        = 7'h03;
  localparam logic [6:0] ADDR_NCO_FREQ0     = 7'h04;
  localparam logic [6:0] ADDR_NCO_FREQ1     = 7'h05;
  localparam logic [6:0] ADDR_WINDOW_OFFSET = 7'h06;
  localparam logic [6:0] ADDR_AVG_LOG2      = 7'h07;
  localparam logic [6:0] ADDR_THRESH_REF    = 7'h08;
  localparam logic [6:0] ADDR_THRESH_MEAS   = 7'h09;
  localparam logic [6:0] ADDR_PHASE_PERIOD0 = 7'h0A;
  localparam logic [6:0] ADDR_PHASE_PERIOD1 = 7'h0B;
  localparam logic [6:0] ADDR_DIST_SCALE    = 7'h0C;
  localparam logic [6:0] ADDR_DISP_COEF     = 7'h0D;
  localparam logic [6:0] ADDR_REFRACT_INIT  = 7'h0E;

  localparam logic [31:0] ID_VALUE          = 32'h4443_5201;
  localparam logic [31:0] PERIOD_MIN        = 32'h0001_0000;
  localparam logic [31:0] AVG_LOG2_MAX      = 32'd8;

  localparam logic        DEFAULT_ENABLE        = 1'b0;
  localparam logic [31:0] DEFAULT_NCO_FREQ0     = 32'h1000_0000;
  localparam logic [31:0] DEFAULT_NCO_FREQ1     = 32'h1800_0000;
  localparam logic [12:0] DEFAULT_WINDOW_OFFSET = 13'd4096;
  localparam logic [3:0]  DEFAULT_AVG_LOG2      = 4'd0;
  localparam logic [11:0] DEFAULT_THRESH        = 12'd1024;
  localparam logic [31:0] DEFAULT_PHASE_PERIOD0 = 32'h0004_0000;
  localparam logic [31:0] DEFAULT_PHASE_PERIOD1 = 32'h0003_0000;
  localparam logic [31:0] DEFAULT_DIST_SCALE    = 32'h0001_0000;
  localparam logic [31:0] DEFAULT_DISP_COEF     = 32'h0001_0000;
  localparam logic [31:0] DEFAULT_REFRACT_INIT  = 32'h0011_B1D9;

  logic [39:0]                   frame;
  logic                          write;
  logic [6:0]                    address;
  logic [31:0]                   data;

  logic                          bank_enable;
  logic [31:0]                   bank_nco_freq0;
  logic [31:0]                   bank_nco_freq1;
  logic [12:0]                   bank_window_offset;
  logic [3:0]                    bank_avg_log2;
  logic [11:0]                   bank_thresh_ref;
  logic [11:0]                   bank_thresh_meas;
  logic [31:0]                   bank_phase_period0;
  logic [31:0]                   bank_phase_period1;
  logic [31:0]                   bank_dist_scale;
  logic [31:0]                   bank_disp_coef;
  logic [31:0]                   bank_refract_init;
  logic [FILTER_TAPS-1:0][15:0]  bank_coef;

  logic [4:0]                    coef_index;
  logic                          coef_hit;
  logic [15:0]                   coef_current;
  logic                          mapped;
  logic                          read_only;
  logic                          legal;
  logic [31:0]                   current;
  logic [31:0]                   write_value;
  logic                          refused;
  logic                          store;
  logic                          commit_request;
  logic [31:0]                   response;

  logic                          commit_pending;
  logic                          pending_next;
  logic                          offer_next;
  logic                          copy_start;
  logic                          ack_seen;
  logic                          need_seen;
  logic                          core_pin_seen_n;
  logic                          ring_pin_seen_n;
  logic                          both_low;

  logic [7:0]                    status_seen;
  logic [3:0]                    dropped_count;
  logic [31:0]                   status_value;

  // CROSSINGS INTO RING CLOCK
  dcr_sync #(
    .WIDTH     (2),
    .USE_RESET (1'b0)
  ) u_sync_handshake (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({need, ack}),
    .q     ({need_seen, ack_seen})
  );

  // The ring sees the reset pins only as synchronised levels, so an asynchronous assertion never
  // reaches the frame, the bank, the commit request or the commit copy.
  dcr_sync #(
    .WIDTH     (2),
    .USE_RESET (1'b0)
  ) u_sync_resets (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_rst_pin_n, ring_rst_pin_n}),
    .q     ({core_pin_seen_n, ring_pin_seen_n})
  );

  assign both_low = ~core_pin_seen_n & ~ring_pin_seen_n;

  // No reset, so a STATUS read always shows the core's levels.
  dcr_sync #(
    .WIDTH     (8),
    .USE_RESET (1'b0)
  ) u_sync_status (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({status_dropped_gray, status_rate_sel, status_configured, status_core_rst_n, status_locked}),
    .q     (status_seen)
  );

  // STATUS
  assign dropped_count[3] = status_seen[7];
  assign dropped_count[2] = status_seen[7] ^ status_seen[6];
  assign dropped_count[1] = status_seen[7] ^ status_seen[6] ^ status_seen[5];
  assign dropped_count[0] = status_seen[7] ^ status_seen[6] ^ status_seen[5] ^ status_seen[4];

  assign status_value = {24'd0, dropped_count, status_seen[3], status_seen[2], ~status_seen[1], status_seen[0]};

  // FRAME FIELDS
  assign write   = frame[39];
  assign address = frame[38:32];
  assign data    = frame[31:0];

  assign coef_index = address[4:0];
  assign coef_hit   = (address[6:5] == 2'b01) && (32'(coef_index) < FILTER_TAPS);

  always_comb begin
    coef_current = '0;
    for (int j = 0; j < FILTER_TAPS; j++) begin
      if (32'(coef_index) == j) begin
        coef_current = bank_coef[j];
      end
    end
  end

  // REGISTER DECODE
  always_comb begin
    mapped      = 1'b1;
    read_only   = 1'b0;
    legal       = 1'b1;
    current     = '0;
    write_value = data;
    case (address)
      ADDR_ID: begin
        read_only = 1'b1;
        current   = ID_VALUE;
      end
      ADDR_CONTROL: begin
        current     = {31'd0, bank_enable};
        write_value = {31'd0, data[0]};
      end
      ADDR_COMMIT: begin
        current = {30'd0, offer_next | ack_seen, pending_next};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        current   = status_value;
      end
      ADDR_NCO_FREQ0: begin
        current = bank_nco_freq0;
      end
      ADDR_NCO_FREQ1: begin
        current = bank_nco_freq1;
      end
      ADDR_WINDOW_OFFSET: begin
        current     = {19'd0, bank_window_offset};
        write_value = {19'd0, data[12:0]};
      end
      ADDR_AVG_LOG2: begin
        legal       = data <= AVG_LOG2_MAX;
        current     = {28'd0, bank_avg_log2};
        write_value = {28'd0, data[3:0]};
      end
      ADDR_THRESH_REF: begin
        current     = {20'd0, bank_thresh_ref};
        write_value = {20'd0, data[11:0]};
      end
      ADDR_THRESH_MEAS: begin
        current     = {20'd0, bank_thresh_meas};
        write_value = {20'd0, data[11:0]};
      end
      ADDR_PHASE_PERIOD0: begin
        legal   = data >= PERIOD_MIN;
        current = bank_phase_period0;
      end
      ADDR_PHASE_PERIOD1: begin
        legal   = data >= PERIOD_MIN;
        current = bank_phase_period1;
      end
      ADDR_DIST_SCALE: begin
        current = bank_dist_scale;
      end
      ADDR_DISP_COEF: begin
        current = bank_disp_coef;
      end
      ADDR_REFRACT_INIT: begin
        current = bank_refract_init;
      end
      default: begin
        mapped      = coef_hit;
        current     = {16'd0, coef_current};
        write_value = {16'd0, data[15:0]};
      end
    endcase
  end

  assign refused        = ~mapped | (write & (read_only | ~legal));
  assign commit_request = ring_frame & write & (address == ADDR_COMMIT);
  assign store          = ring_frame & write & ~refused & (address != ADDR_COMMIT);

  always_comb begin
    if (!mapped) begin
      response = '0;
    end else if (store) begin
      response = write_value;
    end else begin
      response = current;
    end
  end

  // SHIFT AND EXECUTE
  // Cleared on the same edge as the bank, so a write executed before that edge lands whole and is
  // then cleared, and one on that edge or later never lands.
  always_ff @(posedge clk) begin
    if (!ring_pin_seen_n) begin
      frame <= '0;
    end else if (ring_frame) begin
      frame <= {refused, address, response};
    end else begin
      frame <= {frame[38:0], ring_din};
    end
  end

  assign ring_dout = frame[39];

  // REGISTER BANK
  // Cleared on the edge after ring_pin_seen_n falls, so a copy on that edge takes the whole old
  // bank.
  always_ff @(posedge clk) begin
    if (!ring_pin_seen_n) begin
      bank_enable        <= DEFAULT_ENABLE;
      bank_nco_freq0     <= DEFAULT_NCO_FREQ0;
      bank_nco_freq1     <= DEFAULT_NCO_FREQ1;
      bank_window_offset <= DEFAULT_WINDOW_OFFSET;
      bank_avg_log2      <= DEFAULT_AVG_LOG2;
      bank_thresh_ref    <= DEFAULT_THRESH;
      bank_thresh_meas   <= DEFAULT_THRESH;
      bank_phase_period0 <= DEFAULT_PHASE_PERIOD0;
      bank_phase_period1 <= DEFAULT_PHASE_PERIOD1;
      bank_dist_scale    <= DEFAULT_DIST_SCALE;
      bank_disp_coef     <= DEFAULT_DISP_COEF;
      bank_refract_init  <= DEFAULT_REFRACT_INIT;
      bank_coef          <= '0;
    end else if (store) begin
      case (address)
        ADDR_CONTROL:       bank_enable        <= write_value[0];
        ADDR_NCO_FREQ0:     bank_nco_freq0     <= write_value;
        ADDR_NCO_FREQ1:     bank_nco_freq1     <= write_value;
        ADDR_WINDOW_OFFSET: bank_window_offset <= write_value[12:0];
        ADDR_AVG_LOG2:      bank_avg_log2      <= write_value[3:0];
        ADDR_THRESH_REF:    bank_thresh_ref    <= write_value[11:0];
        ADDR_THRESH_MEAS:   bank_thresh_meas   <= write_value[11:0];
        ADDR_PHASE_PERIOD0: bank_phase_period0 <= write_value;
        ADDR_PHASE_PERIOD1: bank_phase_period1 <= write_value;
        ADDR_DIST_SCALE:    bank_dist_scale    <= write_value;
        ADDR_DISP_COEF:     bank_disp_coef     <= write_value;
        ADDR_REFRACT_INIT:  bank_refract_init  <= write_value;
        default: begin
          for (int j = 0; j < FILTER_TAPS; j++) begin
            if (32'(coef_index) == j) begin
              bank_coef[j] <= write_value[15:0];
            end
          end
        end
      endcase
    end
  end

  // COMMIT REQUEST
  // A commit write always leaves the request set, even when a copy starts on the same edge.
  assign copy_start = ~offer & ~ack_seen & (commit_pending | need_seen);

  always_comb begin
    pending_next = commit_pending;
    if (copy_start) begin
      pending_next = 1'b0;
    end
    if (commit_request) begin
      pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ring_pin_seen_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= pending_next;
    end
  end

  // OFFER
  // Offer and the commit copy are outside the ring reset, so a transfer in flight completes
  // across it. Only both resets together return them to defaults.
  always_comb begin
    offer_next = offer;
    if (both_low) begin
      offer_next = 1'b0;
    end else if (copy_start) begin
      offer_next = 1'b1;
    end else if (ack_seen) begin
      offer_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    offer <= offer_next;
  end

  // COMMIT COPY
  always_ff @(posedge clk) begin
    if (both_low) begin
      commit_enable        <= DEFAULT_ENABLE;
      commit_nco_freq0     <= DEFAULT_NCO_FREQ0;
      commit_nco_freq1     <= DEFAULT_NCO_FREQ1;
      commit_window_offset <= DEFAULT_WINDOW_OFFSET;
      commit_avg_log2      <= DEFAULT_AVG_LOG2;
      commit_thresh_ref    <= DEFAULT_THRESH;
      commit_thresh_meas   <= DEFAULT_THRESH;
      commit_phase_period0 <= DEFAULT_PHASE_PERIOD0;
      commit_phase_period1 <= DEFAULT_PHASE_PERIOD1;
      commit_dist_scale    <= DEFAULT_DIST_SCALE;
      commit_disp_coef     <= DEFAULT_DISP_COEF;
      commit_refract_init  <= DEFAULT_REFRACT_INIT;
      commit_coef          <= '0;
    end else if (copy_start && commit_pending) begin
      commit_enable        <= bank_enable;
      commit_nco_freq0     <= bank_nco_freq0;
      commit_nco_freq1     <= bank_nco_freq1;
      commit_window_offset <= bank_window_offset;
      commit_avg_log2      <= bank_avg_log2;
      commit_thresh_ref    <= bank_thresh_ref;
      commit_thresh_meas   <= bank_thresh_meas;
      commit_phase_period0 <= bank_phase_period0;
      commit_phase_period1 <= bank_phase_period1;
      commit_dist_scale    <= bank_dist_scale;
      commit_disp_coef     <= bank_disp_coef;
      commit_refract_init  <= bank_refract_init;
      commit_coef          <= bank_coef;
    end
  end

endmodule
