// Core configuration: shadow set loaded from the commit copy, working set loaded per average.
module dcr_config #(
  parameter int FILTER_TAPS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      offer,               // ring_clk
  output logic                      ack,
  output logic                      need,
  input  logic                      commit_enable,       // ring_clk, held while offered
  input  logic [31:0]               commit_nco_freq0,
  input  logic [31:0]               commit_nco_freq1,
  input  logic [12:0]               commit_window_offset,
  input  logic [3:0]                commit_avg_log2,
  input  logic [11:0]               commit_thresh_ref,
  input  logic [11:0]               commit_thresh_meas,
  input  logic [31:0]               commit_phase_period0,
  input  logic [31:0]               commit_phase_period1,
  input  logic [31:0]               commit_dist_scale,
  input  logic [31:0]               commit_disp_coef,
  input  logic [31:0]               commit_refract_init,
  input  logic [FILTER_TAPS*16-1:0] commit_coef,

  input  logic                      load_working,
  output logic                      configured,
  output logic                      work_enable,
  output logic [31:0]               work_nco_freq0,
  output logic [31:0]               work_nco_freq1,
  output logic [12:0]               work_window_offset,
  output logic [3:0]                work_avg_log2,
  output logic [11:0]               work_thresh_ref,
  output logic [11:0]               work_thresh_meas,
  output logic [11:0]               shadow_thresh_ref,
  output logic [11:0]               shadow_thresh_meas,
  output logic [31:0]               work_phase_period0,
  output logic [31:0]               work_phase_period1,
  output logic [31:0]               work_dist_scale,
  output logic [31:0]               work_disp_coef,
  output logic [31:0]               work_refract_init,
  output logic [FILTER_TAPS*16-1:0] work_coef
);

  localparam int SET_WIDTH = 1 + 32 + 32 + 13 + 4 + 12 + 12 + 5 * 32 + FILTER_TAPS * 16;
  localparam int THRESH_LOW = 1 + 32 + 32 + 13 + 4;

  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {
    {FILTER_TAPS{16'd0}},
    32'h0011_B1D9,          // refract_init
    32'h0001_0000,          // disp_coef
    32'h0001_0000,          // dist_scale
    32'h0003_0000,          // phase_period1
    32'h0004_0000,          // phase_period0
    12'd1024,               // thresh_meas
    12'd1024,               // thresh_ref
    4'd0,                   // avg_log2
    13'd4096,               // window_offset
    32'h1800_0000,          // nco_freq1
    32'h1000_0000,          // nco_freq0
    1'b0                    // enable
  };

  logic [SET_WIDTH-1:0] commit_set;
  logic [SET_WIDTH-1:0] shadow;
  logic [SET_WIDTH-1:0] working;
  logic                 offer_seen;
  logic                 load_shadow;

  assign commit_set = {
    commit_coef,
    commit_refract_init,
    commit_disp_coef,
    commit_dist_scale,
    commit_phase_period1,
    commit_phase_period0,
    commit_thresh_meas,
    commit_thresh_ref,
    commit_avg_log2,
    commit_window_offset,
    commit_nco_freq1,
    commit_nco_freq0,
    commit_enable
  };

  // OFFER SYNCHRONISER
  dcr_sync #(
    .WIDTH (1)
  ) u_sync_offer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (offer),
    .q     (offer_seen)
  );

  // SHADOW SET AND ACKNOWLEDGE
  // The commit copy is taken whole on the synchronised offer; the ring holds it until the
  // acknowledge has been seen.
  assign load_shadow = offer_seen & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow     <= DEFAULT_SET;
      ack        <= 1'b0;
      need       <= 1'b1;
      configured <= 1'b0;
    end else if (load_shadow) begin
      shadow     <= commit_set;
      ack        <= 1'b1;
      need       <= 1'b0;
      configured <= 1'b1;
    end else if (!offer_seen) begin
      ack        <= 1'b0;
    end
  end

  // The framer compares each sample with the shadow thresholds too, since a load makes them the
  // working ones at the next edge.
  assign shadow_thresh_ref  = shadow[THRESH_LOW +: 12];
  assign shadow_thresh_meas = shadow[THRESH_LOW + 12 +: 12];

  // WORKING SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working <= DEFAULT_SET;
    end else if (load_working) begin
      working <= shadow;
    end
  end

  assign {
    work_coef,
    work_refract_init,
    work_disp_coef,
    work_dist_scale,
    work_phase_period1,
    work_phase_period0,
    work_thresh_meas,
    work_thresh_ref,
    work_avg_log2,
    work_window_offset,
    work_nco_freq1,
    work_nco_freq0,
    work_enable
  } = working;

endmodule
