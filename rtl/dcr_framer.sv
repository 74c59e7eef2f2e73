// Centerburst detection, period lock and window scheduling for both channels.
module dcr_framer #(
  parameter int FILTER_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] sample_ref,
  input  logic [11:0] sample_meas,
  input  logic        configured,
  input  logic        work_enable,
  input  logic [12:0] work_window_offset,
  input  logic [3:0]  work_avg_log2,
  input  logic [11:0] work_thresh_ref,
  input  logic [11:0] work_thresh_meas,
  input  logic [11:0] shadow_thresh_ref,
  input  logic [11:0] shadow_thresh_meas,
  input  logic        rate_sel_core,
  input  logic        write_done_ref,
  input  logic        write_done_meas,
  output logic        load_working,
  output logic        locked,
  output logic        nco_clear,
  output logic [11:0] stream_ref,
  output logic [11:0] stream_meas,
  output logic        preroll_start_ref,
  output logic        preroll_start_meas,
  output logic        window_valid_ref,
  output logic        window_valid_meas,
  output logic        gate_enable_ref,
  output logic        gate_enable_meas,
  output logic        first_window_ref,
  output logic        first_window_meas,
  output logic        avg_done,
  output logic [20:0] avg_offset
);

  localparam int PREROLL = (FILTER_TAPS > 16) ? FILTER_TAPS - 16 : 0;

  localparam logic [12:0] HOLDOFF    = 13'd8191;         // samples disarmed after a trigger
  localparam logic [20:0] PERIOD_MIN = 21'd16640;
  localparam logic [20:0] PERIOD_MAX = 21'd1048576;
  localparam logic [21:0] TOLERANCE  = 22'd4;

  // The window controls leave four cycles after the framer's pulses, which matches the NCO
  // latency from its clear to its sine and cosine registers.
  localparam int STREAM_DELAY  = 6;
  localparam int CONTROL_DELAY = 4;

  localparam logic [13:0] WINDOW_FIRST = 14'(PREROLL + CONTROL_DELAY);
  localparam logic [13:0] WINDOW_LAST  = 14'(PREROLL + CONTROL_DELAY + 8191);

  // DECISION STATE
  logic [11:0] magnitude_ref;
  logic [11:0] magnitude_meas;
  logic        loaded;                 // working set loaded at the last edge
  logic        above_loaded_ref;       // magnitude against the shadow threshold
  logic        above_held_ref;         // magnitude against the working threshold
  logic        above_loaded_meas;
  logic        above_held_meas;
  logic        rate_seen;
  logic [1:0]  rate_settling;          // rate_sel_core changed one or two cycles ago
  logic [21:0] sample_time;            // sample index of this cycle's decision
  logic [12:0] holdoff_ref;
  logic [12:0] holdoff_meas;
  logic        armed_ref;              // holdoff_ref is zero
  logic        armed_meas;
  logic        has_event;              // e0 seen
  logic        has_period;             // previous period valid
  logic        previous_good;
  logic [20:0] period_count;           // samples since the last reference event
  logic        period_in_range;        // period_count within the limits
  logic [21:0] difference;             // period_count minus the previous period
  logic        difference_close;       // difference within the tolerance
  logic        difference_timeout;     // difference one past the tolerance
  logic        meas_seen;
  logic [21:0] meas_time;
  logic [8:0]  window_index;
  logic        skip_pending;

  logic        measuring;
  logic        idle;
  logic        above_ref;
  logic        above_meas;
  logic        trigger_ref;
  logic        trigger_meas;
  logic        period_event;
  logic        period_good;
  logic        period_close;
  logic        accept;
  logic        timeout;
  logic        loss;
  logic        restart;
  logic        gain;
  logic        proceed;
  logic        schedule;
  logic        average_start;
  logic [21:0] meas_latest;

  // SCHEDULE PIPELINE
  logic        stage1_valid;
  logic        stage1_first;
  logic [8:0]  stage1_index;
  logic [21:0] stage1_time;
  logic [20:0] stage1_period;
  logic [21:0] stage1_meas;

  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic [21:0] stage2_base;
  logic [21:0] stage2_distance;
  logic [20:0] stage2_period;

  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic [21:0] stage3_base;
  logic [21:0] stage3_distance;

  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_last;
  logic [21:0] stage4_base;
  logic [21:0] stage4_offset;

  logic        stage5_valid;
  logic        stage5_first;
  logic        stage5_last;
  logic [21:0] stage5_ref;
  logic [21:0] stage5_meas;
  logic        stage5_meas_earlier;

  logic [8:0]  window_mask;
  logic        below_half;
  logic [21:0] wrapped;
  logic [21:0] rounded;
  logic [21:0] average_offset;

  // SLOTS
  logic        slot_next;
  logic [1:0]  slot_pending_origin;
  logic [1:0]  slot_pending_ref;
  logic [1:0]  slot_pending_meas;
  logic [1:0]  slot_first;
  logic [1:0]  slot_last;
  logic [21:0] slot_origin [2];
  logic [21:0] slot_ref    [2];
  logic [21:0] slot_meas   [2];
  logic [1:0]  hit_origin;
  logic [1:0]  hit_ref;
  logic [1:0]  hit_meas;

  // CHANNELS
  logic        start_ref;
  logic        start_meas;
  logic [CONTROL_DELAY-1:0] start_pipe_ref;
  logic [CONTROL_DELAY-1:0] start_pipe_meas;
  logic        last_window_ref;
  logic        last_window_meas;
  logic        done_ref;
  logic        done_meas;
  logic        complete_ref;
  logic        complete_meas;
  logic        window_running_ref;
  logic        window_running_meas;
  logic [13:0] window_count_ref;
  logic [13:0] window_count_meas;

  logic [11:0] delay_ref  [STREAM_DELAY];
  logic [11:0] delay_meas [STREAM_DELAY];

  // MAGNITUDES
  // A working set loaded by a decision already applies to the next sample. Each magnitude is
  // therefore compared a cycle early with both thresholds that the next cycle can hold, and the
  // decision only selects one flag, which keeps the compare out of the load path.
  assign magnitude_ref  = sample_ref[11] ? 12'(-sample_ref) : sample_ref;
  assign magnitude_meas = sample_meas[11] ? 12'(-sample_meas) : sample_meas;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded            <= 1'b0;
      above_loaded_ref  <= 1'b0;
      above_held_ref    <= 1'b0;
      above_loaded_meas <= 1'b0;
      above_held_meas   <= 1'b0;
      rate_seen         <= 1'b0;
      rate_settling     <= '0;
      sample_time       <= '0;
    end else begin
      loaded            <= load_working;
      above_loaded_ref  <= magnitude_ref >= shadow_thresh_ref;
      above_held_ref    <= magnitude_ref >= work_thresh_ref;
      above_loaded_meas <= magnitude_meas >= shadow_thresh_meas;
      above_held_meas   <= magnitude_meas >= work_thresh_meas;
      rate_seen         <= rate_sel_core;
      rate_settling     <= {rate_settling[0], rate_sel_core != rate_seen};
      sample_time       <= sample_time + 22'd1;
    end
  end

  // DETECTION
  // After a change of rate_sel the old clock can still capture samples up to the edge after the one
  // at which rate_sel_core changes, and the converter launched them on the new clock. Their compares
  // are judged up to two cycles later, so the framer stays idle for three cycles from the change.
  assign measuring    = configured & work_enable;
  assign idle         = ~measuring | (rate_sel_core != rate_seen) | (|rate_settling);
  assign above_ref    = loaded ? above_loaded_ref : above_held_ref;
  assign above_meas   = loaded ? above_loaded_meas : above_held_meas;
  assign trigger_ref  = ~idle & armed_ref & above_ref;
  assign trigger_meas = ~idle & armed_meas & above_meas;

  // LOCK DECISION
  // Every count compare is kept in a flag register, so a decision is a few gates behind the
  // threshold compare.
  assign period_event  = trigger_ref & has_event;
  assign period_good   = period_in_range & (meas_seen | trigger_meas);
  assign period_close  = has_period & difference_close;
  assign accept        = period_good & period_close;
  assign timeout       = difference_timeout;
  assign loss          = locked & (idle | timeout | (period_event & ~accept));
  assign restart       = idle | loss;
  assign gain          = ~locked & period_event & accept & previous_good;
  assign proceed       = (locked & period_event & accept) | gain;
  assign schedule      = proceed & ~skip_pending;
  assign average_start = schedule & (window_index == 9'd0);
  assign load_working  = ~locked | loss | average_start;
  assign meas_latest   = trigger_meas ? sample_time : meas_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      holdoff_ref   <= '0;
      holdoff_meas  <= '0;
      armed_ref     <= 1'b1;
      armed_meas    <= 1'b1;
      has_event     <= 1'b0;
      has_period    <= 1'b0;
      previous_good <= 1'b0;
      meas_seen     <= 1'b0;
      window_index  <= '0;
      skip_pending  <= 1'b0;
    end else if (restart) begin
      locked        <= 1'b0;
      holdoff_ref   <= '0;
      holdoff_meas  <= '0;
      armed_ref     <= 1'b1;
      armed_meas    <= 1'b1;
      has_event     <= 1'b0;
      has_period    <= 1'b0;
      previous_good <= 1'b0;
      meas_seen     <= 1'b0;
      window_index  <= '0;
      skip_pending  <= 1'b0;
    end else begin
      if (gain) begin
        locked <= 1'b1;
      end

      if (trigger_ref) begin
        holdoff_ref <= HOLDOFF;
        armed_ref   <= 1'b0;
      end else if (!armed_ref) begin
        holdoff_ref <= holdoff_ref - 13'd1;
        armed_ref   <= holdoff_ref == 13'd1;
      end

      if (trigger_meas) begin
        holdoff_meas <= HOLDOFF;
        armed_meas   <= 1'b0;
      end else if (!armed_meas) begin
        holdoff_meas <= holdoff_meas - 13'd1;
        armed_meas   <= holdoff_meas == 13'd1;
      end

      if (trigger_ref) begin
        has_event <= 1'b1;
        meas_seen <= 1'b0;
      end else if (trigger_meas & has_event) begin
        meas_seen <= 1'b1;
      end

      if (period_event) begin
        has_period    <= 1'b1;
        previous_good <= period_good;
      end

      if (proceed & skip_pending) begin
        skip_pending <= 1'b0;
        window_index <= '0;
      end else if (schedule) begin
        window_index <= window_index + 9'd1;
      end else if (stage2_valid & stage2_last) begin
        skip_pending <= 1'b1;
      end
    end
  end

  // PERIOD COUNTERS
  // The flags follow their counts by equality, because the counts step by one between events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count       <= '0;
      period_in_range    <= 1'b0;
      difference         <= '0;
      difference_close   <= 1'b1;
      difference_timeout <= 1'b0;
      meas_time          <= '0;
    end else begin
      if (trigger_ref) begin
        period_count       <= 21'd1;
        period_in_range    <= 1'b0;
        difference         <= 22'd1 - {1'b0, period_count};
        difference_close   <= period_count <= 21'd5;
        difference_timeout <= 1'b0;
      end else begin
        if (period_count != '1) begin
          period_count <= period_count + 21'd1;
          if (period_count == PERIOD_MIN - 21'd1) begin
            period_in_range <= 1'b1;
          end else if (period_count == PERIOD_MAX) begin
            period_in_range <= 1'b0;
          end
        end
        difference <= difference + 22'd1;
        if (difference == -(TOLERANCE + 22'd1)) begin
          difference_close <= 1'b1;
        end else if (difference == TOLERANCE) begin
          difference_close <= 1'b0;
        end
        difference_timeout <= difference == TOLERANCE;
      end

      if (trigger_meas) begin
        meas_time <= sample_time;
      end
    end
  end

  // SCHEDULE PIPELINE
  // Stage 1 runs after the working-set load, so it already sees the new average's offset and N.
  assign window_mask = 9'((10'd1 << work_avg_log2) - 10'd1);
  assign below_half  = $signed(stage2_distance) < -$signed({2'b00, stage2_period[20:1]});
  assign wrapped     = stage2_distance + {1'b0, stage2_period};
  assign rounded     = (stage3_distance + 22'd8) & ~22'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else if (restart) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= schedule;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      stage1_first  <= window_index == 9'd0;
      stage1_index  <= window_index;
      stage1_time   <= sample_time;
      stage1_period <= period_count;
      stage1_meas   <= meas_latest;
    end

    stage2_first    <= stage1_first;
    stage2_last     <= stage1_index == window_mask;
    stage2_base     <= stage1_time + {1'b0, stage1_period} - {9'd0, work_window_offset};
    stage2_distance <= stage1_meas - stage1_time;
    stage2_period   <= stage1_period;

    stage3_first    <= stage2_first;
    stage3_last     <= stage2_last;
    stage3_base     <= stage2_base;
    stage3_distance <= below_half ? wrapped : stage2_distance;

    stage4_first    <= stage3_first;
    stage4_last     <= stage3_last;
    stage4_base     <= stage3_base;
    stage4_offset   <= stage3_first ? rounded : average_offset;

    stage5_first        <= stage4_first;
    stage5_last         <= stage4_last;
    stage5_ref          <= stage4_base - 22'(PREROLL);
    stage5_meas         <= stage4_base + stage4_offset - 22'(PREROLL);
    stage5_meas_earlier <= stage4_offset[21];
  end

  // AVERAGE OFFSET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_offset <= '0;
      avg_offset     <= '0;
    end else begin
      if (stage3_valid & stage3_first) begin
        average_offset <= rounded;
      end
      if (stage4_valid & stage4_last) begin
        avg_offset <= stage4_offset[20:0];
      end
    end
  end

  // WINDOW SLOTS
  // Two slots are enough, because a window pair has started before the event after next.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hit_origin[i] = slot_pending_origin[i] & (sample_time == slot_origin[i]);
      hit_ref[i]    = slot_pending_ref[i] & (sample_time == slot_ref[i]);
      hit_meas[i]   = slot_pending_meas[i] & (sample_time == slot_meas[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next           <= 1'b0;
      slot_pending_origin <= '0;
      slot_pending_ref    <= '0;
      slot_pending_meas   <= '0;
    end else if (restart) begin
      slot_next           <= 1'b0;
      slot_pending_origin <= '0;
      slot_pending_ref    <= '0;
      slot_pending_meas   <= '0;
    end else begin
      slot_pending_origin <= slot_pending_origin & ~hit_origin;
      slot_pending_ref    <= slot_pending_ref & ~hit_ref;
      slot_pending_meas   <= slot_pending_meas & ~hit_meas;
      if (stage5_valid) begin
        slot_next                      <= ~slot_next;
        slot_pending_origin[slot_next] <= 1'b1;
        slot_pending_ref[slot_next]    <= 1'b1;
        slot_pending_meas[slot_next]   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      slot_first[slot_next]  <= stage5_first;
      slot_last[slot_next]   <= stage5_last;
      slot_ref[slot_next]    <= stage5_ref;
      slot_meas[slot_next]   <= stage5_meas;
      slot_origin[slot_next] <= stage5_meas_earlier ? stage5_meas : stage5_ref;
    end
  end

  // CHANNEL WINDOWS
  assign complete_ref  = last_window_ref & write_done_ref;
  assign complete_meas = last_window_meas & write_done_meas;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_clear        <= 1'b0;
      start_ref        <= 1'b0;
      start_meas       <= 1'b0;
      gate_enable_ref  <= 1'b0;
      gate_enable_meas <= 1'b0;
      first_window_ref <= 1'b0;
      first_window_meas <= 1'b0;
      last_window_ref  <= 1'b0;
      last_window_meas <= 1'b0;
      done_ref         <= 1'b0;
      done_meas        <= 1'b0;
      avg_done         <= 1'b0;
    end else if (restart) begin
      nco_clear        <= 1'b0;
      start_ref        <= 1'b0;
      start_meas       <= 1'b0;
      gate_enable_ref  <= 1'b0;
      gate_enable_meas <= 1'b0;
      first_window_ref <= 1'b0;
      first_window_meas <= 1'b0;
      last_window_ref  <= 1'b0;
      last_window_meas <= 1'b0;
      done_ref         <= 1'b0;
      done_meas        <= 1'b0;
      avg_done         <= 1'b0;
    end else begin
      nco_clear  <= |hit_origin;
      start_ref  <= |hit_ref;
      start_meas <= |hit_meas;

      if (|hit_ref) begin
        gate_enable_ref  <= 1'b1;
        first_window_ref <= |(hit_ref & slot_first);
        last_window_ref  <= |(hit_ref & slot_last);
      end else if (write_done_ref) begin
        gate_enable_ref  <= 1'b0;
        first_window_ref <= 1'b0;
        last_window_ref  <= 1'b0;
      end

      if (|hit_meas) begin
        gate_enable_meas  <= 1'b1;
        first_window_meas <= |(hit_meas & slot_first);
        last_window_meas  <= |(hit_meas & slot_last);
      end else if (write_done_meas) begin
        gate_enable_meas  <= 1'b0;
        first_window_meas <= 1'b0;
        last_window_meas  <= 1'b0;
      end

      // AVERAGE DONE
      avg_done <= (done_ref | complete_ref) & (done_meas | complete_meas);
      if ((done_ref | complete_ref) & (done_meas | complete_meas)) begin
        done_ref  <= 1'b0;
        done_meas <= 1'b0;
      end else begin
        done_ref  <= done_ref | complete_ref;
        done_meas <= done_meas | complete_meas;
      end
    end
  end

  // CONTROL DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe_ref  <= '0;
      start_pipe_meas <= '0;
    end else if (restart) begin
      start_pipe_ref  <= '0;
      start_pipe_meas <= '0;
    end else begin
      start_pipe_ref  <= {start_pipe_ref[CONTROL_DELAY-2:0], start_ref};
      start_pipe_meas <= {start_pipe_meas[CONTROL_DELAY-2:0], start_meas};
    end
  end

  assign preroll_start_ref  = start_pipe_ref[CONTROL_DELAY-1];
  assign preroll_start_meas = start_pipe_meas[CONTROL_DELAY-1];

  // WINDOW VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_running_ref  <= 1'b0;
      window_running_meas <= 1'b0;
      window_count_ref    <= '0;
      window_count_meas   <= '0;
    end else if (restart) begin
      window_running_ref  <= 1'b0;
      window_running_meas <= 1'b0;
      window_count_ref    <= '0;
      window_count_meas   <= '0;
    end else begin
      if (start_ref) begin
        window_running_ref <= 1'b1;
        window_count_ref   <= 14'd1;
      end else if (window_running_ref) begin
        window_running_ref <= window_count_ref != WINDOW_LAST;
        window_count_ref   <= window_count_ref + 14'd1;
      end

      if (start_meas) begin
        window_running_meas <= 1'b1;
        window_count_meas   <= 14'd1;
      end else if (window_running_meas) begin
        window_running_meas <= window_count_meas != WINDOW_LAST;
        window_count_meas   <= window_count_meas + 14'd1;
      end
    end
  end

  assign window_valid_ref  = window_running_ref & (window_count_ref >= WINDOW_FIRST);
  assign window_valid_meas = window_running_meas & (window_count_meas >= WINDOW_FIRST);

  // STREAM DELAY
  always_ff @(posedge clk) begin
    delay_ref[0]  <= sample_ref;
    delay_meas[0] <= sample_meas;
    for (int i = 1; i < STREAM_DELAY; i++) begin
      delay_ref[i]  <= delay_ref[i-1];
      delay_meas[i] <= delay_meas[i-1];
    end
  end

  assign stream_ref  = delay_ref[STREAM_DELAY-1];
  assign stream_meas = delay_meas[STREAM_DELAY-1];

endmodule
