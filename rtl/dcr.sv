// Dual-comb ranging processor, top level.
module dcr #(
  parameter int FILTER_TAPS = 12
) (
  input  logic        smp_a,
  input  logic        smp_b,
  input  logic        rst_n,
  input  logic        rate_sel,
  input  logic [11:0] adc_ref,
  input  logic [11:0] adc_meas,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        core_clk_out,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_frame,
  output logic        ring_dout,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,       // chains are stitched after placement
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic ring_tree_clk;
  logic core_rst_n;
  logic rate_sel_core;

  dcr_clock_mux u_clock_mux (
    .smp_a     (smp_a),
    .smp_b     (smp_b),
    .rst_n     (rst_n),
    .rate_sel  (rate_sel),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .core_clk  (core_clk)
  );

  dcr_ring_clock_mux u_ring_clock_mux (
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .ring_tree_clk (ring_tree_clk)
  );

  assign core_clk_out = core_clk;
  assign scan_out     = '0;

  dcr_reset_sync u_reset_core (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  dcr_sync #(
    .WIDTH (1)
  ) u_sync_rate_sel (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rate_sel),
    .q     (rate_sel_core)
  );

  // CONFIGURATION
  logic                      offer;
  logic                      ack;
  logic                      need;
  logic                      configured;
  logic                      load_working;
  logic                      locked;
  logic [3:0]                dropped_gray;

  logic                      commit_enable;
  logic [31:0]               commit_nco_freq0;
  logic [31:0]               commit_nco_freq1;
  logic [12:0]               commit_window_offset;
  logic [3:0]                commit_avg_log2;
  logic [11:0]               commit_thresh_ref;
  logic [11:0]               commit_thresh_meas;
  logic [31:0]               commit_phase_period0;
  logic [31:0]               commit_phase_period1;
  logic [31:0]               commit_dist_scale;
  logic [31:0]               commit_disp_coef;
  logic [31:0]               commit_refract_init;
  logic [FILTER_TAPS*16-1:0] commit_coef;

  logic                      work_enable;
  logic [31:0]               work_nco_freq0;
  logic [31:0]               work_nco_freq1;
  logic [12:0]               work_window_offset;
  logic [3:0]                work_avg_log2;
  logic [11:0]               work_thresh_ref;
  logic [11:0]               work_thresh_meas;
  logic [11:0]               shadow_thresh_ref;
  logic [11:0]               shadow_thresh_meas;
  logic [31:0]               work_phase_period0;
  logic [31:0]               work_phase_period1;
  logic [31:0]               work_dist_scale;
  logic [31:0]               work_disp_coef;
  logic [31:0]               work_refract_init;
  logic [FILTER_TAPS*16-1:0] work_coef;

  dcr_ring #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_ring (
    .clk                  (ring_tree_clk),
    .ring_rst_pin_n       (ring_rst_n),
    .core_rst_pin_n       (rst_n),
    .ring_din             (ring_din),
    .ring_frame           (ring_frame),
    .ring_dout            (ring_dout),
    .offer                (offer),
    .ack                  (ack),
    .need                 (need),
    .commit_enable        (commit_enable),
    .commit_nco_freq0     (commit_nco_freq0),
    .commit_nco_freq1     (commit_nco_freq1),
    .commit_window_offset (commit_window_offset),
    .commit_avg_log2      (commit_avg_log2),
    .commit_thresh_ref    (commit_thresh_ref),
    .commit_thresh_meas   (commit_thresh_meas),
    .commit_phase_period0 (commit_phase_period0),
    .commit_phase_period1 (commit_phase_period1),
    .commit_dist_scale    (commit_dist_scale),
    .commit_disp_coef     (commit_disp_coef),
    .commit_refract_init  (commit_refract_init),
    .commit_coef          (commit_coef),
    .status_locked        (locked),
    .status_core_rst_n    (core_rst_n),
    .status_configured    (configured),
    .status_rate_sel      (rate_sel_core),
    .status_dropped_gray  (dropped_gray)
  );

  dcr_config #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_config (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .offer                (offer),
    .ack                  (ack),
    .need                 (need),
    .commit_enable        (commit_enable),
    .commit_nco_freq0     (commit_nco_freq0),
    .commit_nco_freq1     (commit_nco_freq1),
    .commit_window_offset (commit_window_offset),
    .commit_avg_log2      (commit_avg_log2),
    .commit_thresh_ref    (commit_thresh_ref),
    .commit_thresh_meas   (commit_thresh_meas),
    .commit_phase_period0 (commit_phase_period0),
    .commit_phase_period1 (commit_phase_period1),
    .commit_dist_scale    (commit_dist_scale),
    .commit_disp_coef     (commit_disp_coef),
    .commit_refract_init  (commit_refract_init),
    .commit_coef          (commit_coef),
    .load_working         (load_working),
    .configured           (configured),
    .work_enable          (work_enable),
    .work_nco_freq0       (work_nco_freq0),
    .work_nco_freq1       (work_nco_freq1),
    .work_window_offset   (work_window_offset),
    .work_avg_log2        (work_avg_log2),
    .work_thresh_ref      (work_thresh_ref),
    .work_thresh_meas     (work_thresh_meas),
    .shadow_thresh_ref    (shadow_thresh_ref),
    .shadow_thresh_meas   (shadow_thresh_meas),
    .work_phase_period0   (work_phase_period0),
    .work_phase_period1   (work_phase_period1),
    .work_dist_scale      (work_dist_scale),
    .work_disp_coef       (work_disp_coef),
    .work_refract_init    (work_refract_init),
    .work_coef            (work_coef)
  );

  // CAPTURE
  logic [11:0] sample_ref;
  logic [11:0] sample_meas;

  dcr_adc_capture u_capture (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .adc_ref     (adc_ref),
    .adc_meas    (adc_meas),
    .sample_ref  (sample_ref),
    .sample_meas (sample_meas)
  );

  // FRAMER
  logic        nco_clear;
  logic [11:0] stream_ref;
  logic [11:0] stream_meas;
  logic        preroll_start_ref;
  logic        preroll_start_meas;
  logic        gate_enable_ref;
  logic        gate_enable_meas;
  logic        first_window_ref;
  logic        first_window_meas;
  logic        write_done_ref;
  logic        write_done_meas;
  logic        avg_done;
  logic [20:0] avg_offset;

  dcr_framer #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_framer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .sample_ref         (sample_ref),
    .sample_meas        (sample_meas),
    .configured         (configured),
    .work_enable        (work_enable),
    .work_window_offset (work_window_offset),
    .work_avg_log2      (work_avg_log2),
    .work_thresh_ref    (work_thresh_ref),
    .work_thresh_meas   (work_thresh_meas),
    .shadow_thresh_ref  (shadow_thresh_ref),
    .shadow_thresh_meas (shadow_thresh_meas),
    .rate_sel_core      (rate_sel_core),
    .write_done_ref     (write_done_ref),
    .write_done_meas    (write_done_meas),
    .load_working       (load_working),
    .locked             (locked),
    .nco_clear          (nco_clear),
    .stream_ref         (stream_ref),
    .stream_meas        (stream_meas),
    .preroll_start_ref  (preroll_start_ref),
    .preroll_start_meas (preroll_start_meas),
    .window_valid_ref   (),
    .window_valid_meas  (),
    .gate_enable_ref    (gate_enable_ref),
    .gate_enable_meas   (gate_enable_meas),
    .first_window_ref   (first_window_ref),
    .first_window_meas  (first_window_meas),
    .avg_done           (avg_done),
    .avg_offset         (avg_offset)
  );

  // NCOS
  logic [15:0] sine0;
  logic [15:0] cosine0;
  logic [15:0] sine1;
  logic [15:0] cosine1;

  dcr_nco u_nco0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .frequency (work_nco_freq0),
    .clear     (nco_clear),
    .sine      (sine0),
    .cosine    (cosine0)
  );

  dcr_nco u_nco1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .frequency (work_nco_freq1),
    .clear     (nco_clear),
    .sine      (sine1),
    .cosine    (cosine1)
  );

  // EXTRACTORS
  logic        out_valid_b0_ref;
  logic [8:0]  out_index_b0_ref;
  logic [23:0] out_data_b0_ref_i;
  logic [23:0] out_data_b0_ref_q;
  logic        out_valid_b0_meas;
  logic [8:0]  out_index_b0_meas;
  logic [23:0] out_data_b0_meas_i;
  logic [23:0] out_data_b0_meas_q;
  logic        out_valid_b1_ref;
  logic [8:0]  out_index_b1_ref;
  logic [23:0] out_data_b1_ref_i;
  logic [23:0] out_data_b1_ref_q;
  logic        out_valid_b1_meas;
  logic [8:0]  out_index_b1_meas;
  logic [23:0] out_data_b1_meas_i;
  logic [23:0] out_data_b1_meas_q;

  dcr_extractor #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_extract_b0_ref (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .gate_enable   (gate_enable_ref),
    .preroll_start (preroll_start_ref),
    .sample        (stream_ref),
    .sine          (sine0),
    .cosine        (cosine0),
    .coefficients  (work_coef),
    .out_valid     (out_valid_b0_ref),
    .out_index     (out_index_b0_ref),
    .out_data_i    (out_data_b0_ref_i),
    .out_data_q    (out_data_b0_ref_q)
  );

  dcr_extractor #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_extract_b0_meas (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .gate_enable   (gate_enable_meas),
    .preroll_start (preroll_start_meas),
    .sample        (stream_meas),
    .sine          (sine0),
    .cosine        (cosine0),
    .coefficients  (work_coef),
    .out_valid     (out_valid_b0_meas),
    .out_index     (out_index_b0_meas),
    .out_data_i    (out_data_b0_meas_i),
    .out_data_q    (out_data_b0_meas_q)
  );

  dcr_extractor #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_extract_b1_ref (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .gate_enable   (gate_enable_ref),
    .preroll_start (preroll_start_ref),
    .sample        (stream_ref),
    .sine          (sine1),
    .cosine        (cosine1),
    .coefficients  (work_coef),
    .out_valid     (out_valid_b1_ref),
    .out_index     (out_index_b1_ref),
    .out_data_i    (out_data_b1_ref_i),
    .out_data_q    (out_data_b1_ref_q)
  );

  dcr_extractor #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_extract_b1_meas (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .gate_enable   (gate_enable_meas),
    .preroll_start (preroll_start_meas),
    .sample        (stream_meas),
    .sine          (sine1),
    .cosine        (cosine1),
    .coefficients  (work_coef),
    .out_valid     (out_valid_b1_meas),
    .out_index     (out_index_b1_meas),
    .out_data_i    (out_data_b1_meas_i),
    .out_data_q    (out_data_b1_meas_q)
  );

  // AVERAGERS
  // All rails of a channel write on the same cycles, so band 0's I rail reports for its channel.
  logic        corr_read0;
  logic [8:0]  ref_addr0;
  logic [8:0]  meas_addr0;
  logic        corr_read1;
  logic [8:0]  ref_addr1;
  logic [8:0]  meas_addr1;
  logic [31:0] read_b0_ref_i;
  logic [31:0] read_b0_ref_q;
  logic [31:0] read_b0_meas_i;
  logic [31:0] read_b0_meas_q;
  logic [31:0] read_b1_ref_i;
  logic [31:0] read_b1_ref_q;
  logic [31:0] read_b1_meas_i;
  logic [31:0] read_b1_meas_q;

  dcr_averager u_avg_b0_ref_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b0_ref),
    .out_index    (out_index_b0_ref),
    .out_data     (out_data_b0_ref_i),
    .first_window (first_window_ref),
    .corr_read    (corr_read0),
    .corr_addr    (ref_addr0),
    .read_data    (read_b0_ref_i),
    .write_done   (write_done_ref)
  );

  dcr_averager u_avg_b0_ref_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b0_ref),
    .out_index    (out_index_b0_ref),
    .out_data     (out_data_b0_ref_q),
    .first_window (first_window_ref),
    .corr_read    (corr_read0),
    .corr_addr    (ref_addr0),
    .read_data    (read_b0_ref_q),
    .write_done   ()
  );

  dcr_averager u_avg_b0_meas_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b0_meas),
    .out_index    (out_index_b0_meas),
    .out_data     (out_data_b0_meas_i),
    .first_window (first_window_meas),
    .corr_read    (corr_read0),
    .corr_addr    (meas_addr0),
    .read_data    (read_b0_meas_i),
    .write_done   (write_done_meas)
  );

  dcr_averager u_avg_b0_meas_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b0_meas),
    .out_index    (out_index_b0_meas),
    .out_data     (out_data_b0_meas_q),
    .first_window (first_window_meas),
    .corr_read    (corr_read0),
    .corr_addr    (meas_addr0),
    .read_data    (read_b0_meas_q),
    .write_done   ()
  );

  dcr_averager u_avg_b1_ref_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b1_ref),
    .out_index    (out_index_b1_ref),
    .out_data     (out_data_b1_ref_i),
    .first_window (first_window_ref),
    .corr_read    (corr_read1),
    .corr_addr    (ref_addr1),
    .read_data    (read_b1_ref_i),
    .write_done   ()
  );

  dcr_averager u_avg_b1_ref_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b1_ref),
    .out_index    (out_index_b1_ref),
    .out_data     (out_data_b1_ref_q),
    .first_window (first_window_ref),
    .corr_read    (corr_read1),
    .corr_addr    (ref_addr1),
    .read_data    (read_b1_ref_q),
    .write_done   ()
  );

  dcr_averager u_avg_b1_meas_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b1_meas),
    .out_index    (out_index_b1_meas),
    .out_data     (out_data_b1_meas_i),
    .first_window (first_window_meas),
    .corr_read    (corr_read1),
    .corr_addr    (meas_addr1),
    .read_data    (read_b1_meas_i),
    .write_done   ()
  );

  dcr_averager u_avg_b1_meas_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .out_valid    (out_valid_b1_meas),
    .out_index    (out_index_b1_meas),
    .out_data     (out_data_b1_meas_q),
    .first_window (first_window_meas),
    .corr_read    (corr_read1),
    .corr_addr    (meas_addr1),
    .read_data    (read_b1_meas_q),
    .write_done   ()
  );

  // BACK END
  logic        backend_gate_enable;
  logic        result_valid;
  logic [63:0] result_word;
  logic        lag_valid0;
  logic [3:0]  lag_index0;
  logic [47:0] lag_re0;
  logic [47:0] lag_im0;
  logic        vector_valid0;
  logic [3:0]  vector_index0;
  logic [50:0] magnitude0;
  logic [23:0] phase0;
  logic        delay_valid0;
  logic [39:0] group_delay0;
  logic [23:0] peak_phase0;
  logic        lag_valid1;
  logic [3:0]  lag_index1;
  logic [47:0] lag_re1;
  logic [47:0] lag_im1;
  logic        vector_valid1;
  logic [3:0]  vector_index1;
  logic [50:0] magnitude1;
  logic [23:0] phase1;
  logic        delay_valid1;
  logic [39:0] group_delay1;
  logic [23:0] peak_phase1;

  dcr_correlator u_corr0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .avg_log2     (work_avg_log2),
    .corr_read    (corr_read0),
    .ref_addr     (ref_addr0),
    .meas_addr    (meas_addr0),
    .ref_i_data   (read_b0_ref_i),
    .ref_q_data   (read_b0_ref_q),
    .meas_i_data  (read_b0_meas_i),
    .meas_q_data  (read_b0_meas_q),
    .lag_valid    (lag_valid0),
    .lag_index    (lag_index0),
    .lag_re       (lag_re0),
    .lag_im       (lag_im0)
  );

  dcr_cordic u_cordic0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .lag_valid    (lag_valid0),
    .lag_index    (lag_index0),
    .lag_re       (lag_re0),
    .lag_im       (lag_im0),
    .vector_valid (vector_valid0),
    .vector_index (vector_index0),
    .magnitude    (magnitude0),
    .phase        (phase0)
  );

  dcr_interpolator u_interp0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .avg_offset   (avg_offset),
    .vector_valid (vector_valid0),
    .vector_index (vector_index0),
    .magnitude    (magnitude0),
    .phase        (phase0),
    .delay_valid  (delay_valid0),
    .group_delay  (group_delay0),
    .peak_phase   (peak_phase0)
  );

  dcr_correlator u_corr1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .avg_log2     (work_avg_log2),
    .corr_read    (corr_read1),
    .ref_addr     (ref_addr1),
    .meas_addr    (meas_addr1),
    .ref_i_data   (read_b1_ref_i),
    .ref_q_data   (read_b1_ref_q),
    .meas_i_data  (read_b1_meas_i),
    .meas_q_data  (read_b1_meas_q),
    .lag_valid    (lag_valid1),
    .lag_index    (lag_index1),
    .lag_re       (lag_re1),
    .lag_im       (lag_im1)
  );

  dcr_cordic u_cordic1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .lag_valid    (lag_valid1),
    .lag_index    (lag_index1),
    .lag_re       (lag_re1),
    .lag_im       (lag_im1),
    .vector_valid (vector_valid1),
    .vector_index (vector_index1),
    .magnitude    (magnitude1),
    .phase        (phase1)
  );

  dcr_interpolator u_interp1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .gate_enable  (backend_gate_enable),
    .avg_done     (avg_done),
    .avg_offset   (avg_offset),
    .vector_valid (vector_valid1),
    .vector_index (vector_index1),
    .magnitude    (magnitude1),
    .phase        (phase1),
    .delay_valid  (delay_valid1),
    .group_delay  (group_delay1),
    .peak_phase   (peak_phase1)
  );

  dcr_solver u_solver (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .avg_done            (avg_done),
    .phase_period0       (work_phase_period0),
    .phase_period1       (work_phase_period1),
    .dist_scale          (work_dist_scale),
    .disp_coef           (work_disp_coef),
    .refract_init        (work_refract_init),
    .delay_valid0        (delay_valid0),
    .group_delay0        (group_delay0),
    .peak_phase0         (peak_phase0),
    .delay_valid1        (delay_valid1),
    .group_delay1        (group_delay1),
    .peak_phase1         (peak_phase1),
    .backend_gate_enable (backend_gate_enable),
    .result_valid        (result_valid),
    .result_word         (result_word)
  );


  // RESULT
  dcr_result_port u_result (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_word  (result_word),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .dropped_gray (dropped_gray)
  );

endmodule
