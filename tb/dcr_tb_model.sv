package dcr_tb_model;

  // FRAMER AND RESULT LIMITS
  localparam longint PERIOD_MIN = 16640;
  localparam longint PERIOD_MAX = 1048576;
  localparam longint TOLERANCE = 4;
  localparam longint HOLDOFF = 8192;
  localparam longint WINDOW = 8192;
  localparam longint LATENCY_LIMIT = 10000;
  localparam longint DRAIN = 124;        // last windowed sample to its averaged write, at most
  localparam longint RATE_RESTARTS = 3;  // restarts in a row after a change of rate_sel_core

  // REGISTER MAP
  localparam int FILTER_TAPS = 12;       // the default of dcr, which the bench never overrides
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_COMMIT = 'h02;
  localparam int ADDRESS_STATUS = 'h03;
  localparam int ADDRESS_NCO_FREQ0 = 'h04;
  localparam int ADDRESS_NCO_FREQ1 = 'h05;
  localparam int ADDRESS_WINDOW_OFFSET = 'h06;
  localparam int ADDRESS_AVG_LOG2 = 'h07;
  localparam int ADDRESS_THRESH_REF = 'h08;
  localparam int ADDRESS_THRESH_MEAS = 'h09;
  localparam int ADDRESS_PHASE_PERIOD0 = 'h0A;
  localparam int ADDRESS_PHASE_PERIOD1 = 'h0B;
  localparam int ADDRESS_DIST_SCALE = 'h0C;
  localparam int ADDRESS_DISP_COEF = 'h0D;
  localparam int ADDRESS_REFRACT_INIT = 'h0E;
  localparam int ADDRESS_COEF = 'h20;
  localparam logic [31:0] ID_VALUE = 32'h44435201;

  function automatic bit register_writable(int address);
    if (address == ADDRESS_CONTROL)
      return 1;
    if (address >= ADDRESS_NCO_FREQ0 && address <= ADDRESS_REFRACT_INIT)
      return 1;
    return address >= ADDRESS_COEF && address < ADDRESS_COEF + FILTER_TAPS;
  endfunction

  function automatic bit register_mapped(int address);
    return register_writable(address) || address == ADDRESS_ID || address == ADDRESS_COMMIT
           || address == ADDRESS_STATUS;
  endfunction

  function automatic logic [31:0] register_mask(int address);
    case (address)
      ADDRESS_CONTROL: return 32'h1;
      ADDRESS_WINDOW_OFFSET: return 32'h1FFF;
      ADDRESS_AVG_LOG2: return 32'hF;
      ADDRESS_THRESH_REF, ADDRESS_THRESH_MEAS: return 32'hFFF;
      default: ;
    endcase
    if (address >= ADDRESS_COEF)
      return 32'hFFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_default(int address);
    case (address)
      ADDRESS_NCO_FREQ0: return 32'h1000_0000;
      ADDRESS_NCO_FREQ1: return 32'h1800_0000;
      ADDRESS_WINDOW_OFFSET: return 32'd4096;
      ADDRESS_THRESH_REF, ADDRESS_THRESH_MEAS: return 32'd1024;
      ADDRESS_PHASE_PERIOD0: return 32'h0004_0000;
      ADDRESS_PHASE_PERIOD1: return 32'h0003_0000;
      ADDRESS_DIST_SCALE, ADDRESS_DISP_COEF: return 32'h0001_0000;
      ADDRESS_REFRACT_INIT: return 32'h0011_B1D9;
      default: return 32'h0;
    endcase
  endfunction

  // refused writes
  function automatic bit write_refused(int address, logic [31:0] data);
    if (!register_mapped(address))
      return 1;
    if (address == ADDRESS_ID || address == ADDRESS_STATUS)
      return 1;
    if (address == ADDRESS_AVG_LOG2)
      return data > 32'd8;
    if (address == ADDRESS_PHASE_PERIOD0 || address == ADDRESS_PHASE_PERIOD1)
      return data < 32'h0001_0000;
    return 0;
  endfunction

  // SETTINGS AND EXPECTED RESULTS
  // The word of a set does not depend on AVG_LOG2, because N equal windows summed and sliced at
  // [23+k:6+k] give the operands of one window.
  typedef struct {
    bit enable;
    int thresh_ref;
    int thresh_meas;
    int window_offset;
    int avg_log2;
    int word;            // index into the bench's word table, -1 when no word is known
  } setting_t;

  typedef struct {
    longint last;        // core cycle of the last windowed sample
    longint number;      // average number since the last framer restart
    int word;
    bit checked;         // the word is compared
  } expected_t;

  function automatic setting_t default_setting();
    setting_t setting;
    setting.enable = 0;
    setting.thresh_ref = 1024;
    setting.thresh_meas = 1024;
    setting.window_offset = 4096;
    setting.avg_log2 = 0;
    setting.word = -1;
    return setting;
  endfunction

  function automatic int magnitude(int sample);
    return sample < 0 ? -sample : sample;
  endfunction

  // FRAMER MODEL
  // One outcome of the core's framing, stepped once per captured sample. Where the outcome is
  // free (a commit landing near an average start, a loss of lock during the drain), the bench
  // keeps one copy per outcome and drops those that the results contradict.
  class FramerModel;
    string note;
    bit configured;
    setting_t shadow;
    setting_t work;
    bit change_active;
    setting_t change_value;
    bit change_certain;
    longint restart_armed;
    longint ref_armed;
    longint meas_armed;
    bit have_event;
    longint last_event;
    bit have_period;
    longint last_period;
    bit last_good;
    bit have_meas;
    longint latest_meas;
    bit locked;
    longint locked_changed;
    longint configured_changed;
    int slot;
    bit average_open;
    int average_count;
    longint average_offset;
    int average_word;
    longint average_number;
    bit average_scheduled;
    longint average_last;
    bit average_checked;
    longint window_average;    // average of the window scheduled at the last event, -1 if none
    longint averages;
    expected_t expected[$];
    int drops;
    longint drops_changed;
    longint reference_offset[int];

    function new();
      note = "";
      configured = 0;
      shadow = default_setting();
      work = default_setting();
      change_active = 0;
      change_value = default_setting();
      change_certain = 0;
      drops = 0;
      drops_changed = 0;
      locked_changed = 0;
      configured_changed = 0;
      averages = 0;
      restart(0);
    endfunction

    function FramerModel copy();
      FramerModel other = new();
      other.note = note;
      other.configured = configured;
      other.shadow = shadow;
      other.work = work;
      other.change_active = change_active;
      other.change_value = change_value;
      other.change_certain = change_certain;
      other.restart_armed = restart_armed;
      other.ref_armed = ref_armed;
      other.meas_armed = meas_armed;
      other.have_event = have_event;
      other.last_event = last_event;
      other.have_period = have_period;
      other.last_period = last_period;
      other.last_good = last_good;
      other.have_meas = have_meas;
      other.latest_meas = latest_meas;
      other.locked = locked;
      other.locked_changed = locked_changed;
      other.configured_changed = configured_changed;
      other.slot = slot;
      other.average_open = average_open;
      other.average_count = average_count;
      other.average_offset = average_offset;
      other.average_word = average_word;
      other.average_number = average_number;
      other.average_scheduled = average_scheduled;
      other.average_last = average_last;
      other.average_checked = average_checked;
      other.window_average = window_average;
      other.averages = averages;
      other.expected = expected;
      other.drops = drops;
      other.drops_changed = drops_changed;
      other.reference_offset = reference_offset;
      return other;
    endfunction

    // restart
    function void restart(longint n);
      if (locked)
        locked_changed = n;
      locked = 0;
      ref_armed = n + 1;
      meas_armed = n + 1;
      have_event = 0;
      have_period = 0;
      last_good = 0;
      have_meas = 0;
      slot = 0;
      average_open = 0;
      average_scheduled = 0;
      window_average = -1;
    endfunction

    // core reset
    function void core_reset(longint n);
      restart(n);
      if (configured)
        configured_changed = n;
      configured = 0;
      shadow = default_setting();
      work = default_setting();
      expected.delete();
      change_active = 0;
      if (drops != 0)
        drops_changed = n;
      drops = 0;
    endfunction

    function void propose(setting_t value, bit certain);
      change_active = 1;
      change_value = value;
      change_certain = certain;
    endfunction

    function void land(longint n);
      shadow = change_value;
      if (!configured)
        configured_changed = n;
      configured = 1;
      change_active = 0;
      if (!locked)
        work = shadow;
    endfunction

    // transfer settled
    function FramerModel settle(longint n);
      FramerModel other;
      if (!change_active)
        return null;
      if (change_certain) begin
        land(n);
        return null;
      end
      other = copy();
      other.land(n);
      other.note = {note, " landed"};
      change_active = 0;
      note = {note, " lost"};
      return other;
    endfunction

    // loss of lock
    function FramerModel lose(longint n);
      FramerModel other;
      other = null;
      if (average_open && average_scheduled) begin
        if (n > average_last + DRAIN) begin
        end else if (n <= average_last) begin
          abandon();
        end else begin
          other = copy();
          other.note = {note, " drained"};
          other.restart(n);
          abandon();
          note = {note, " abandoned"};
        end
      end
      restart(n);
      return other;
    endfunction

    function void abandon();
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].last == average_last && expected[i].number == average_number)
          expected.delete(i);
    endfunction

    // window scheduling
    function FramerModel schedule(longint n, longint period, longint offset);
      longint start_ref;
      longint start_meas;
      expected_t entry;
      if (average_open && slot == average_count) begin
        slot = 0;
        window_average = -1;
        return null;
      end
      if (slot == 0) begin
        work = shadow;
        if (!work.enable || !configured)
          return lose(n);
        average_open = 1;
        average_scheduled = 0;
        average_count = 1 << work.avg_log2;
        average_offset = ((offset + 8) >>> 4) << 4;
        average_word = work.word;
        average_number = averages;
        average_checked = 1;
        averages++;
        if (work.word >= 0) begin
          if (!reference_offset.exists(work.word))
            reference_offset[work.word] = average_offset;
          else if (reference_offset[work.word] != average_offset)
            average_checked = 0;
        end
      end
      start_ref = n + period - work.window_offset;
      start_meas = start_ref + average_offset;
      window_average = average_number;
      slot++;
      if (slot == average_count) begin
        average_scheduled = 1;
        average_last = (start_ref > start_meas ? start_ref : start_meas) + WINDOW - 1;
        entry.last = average_last;
        entry.number = average_number;
        entry.word = average_word;
        entry.checked = average_checked && average_word >= 0;
        expected.push_back(entry);
      end
      return null;
    endfunction

    // misplaced window
    function void misplaced();
      if (window_average < 0)
        return;
      if (average_open && window_average == average_number)
        average_checked = 0;
      foreach (expected[i])
        if (expected[i].number == window_average)
          expected[i].checked = 0;
    endfunction

    function FramerModel reference_event(longint n);
      longint period;
      longint offset;
      bit good;
      bit close;
      FramerModel other;
      other = null;
      ref_armed = n + HOLDOFF;
      if (!have_event) begin
        have_event = 1;
        last_event = n;
        have_meas = 0;
        return null;
      end
      period = n - last_event;
      good = period >= PERIOD_MIN && period <= PERIOD_MAX && have_meas;
      close = have_period && (period - last_period <= TOLERANCE) && (last_period - period <= TOLERANCE);
      offset = 0;
      if (have_meas) begin
        offset = latest_meas - n;
        if (offset < -(period >>> 1))
          offset = offset + period;
      end
      if (locked) begin
        if (!(good && close))
          return lose(n);
        if (period != last_period)
          misplaced();
        other = schedule(n, period, offset);
        if (!locked)
          return other;
      end else if (good && close && last_good) begin
        locked = 1;
        locked_changed = n;
        slot = 0;
        other = schedule(n, period, offset);
        if (!locked)
          return other;
      end
      last_event = n;
      last_period = period;
      have_period = 1;
      last_good = good;
      have_meas = 0;
      return other;
    endfunction

    // one captured sample
    function void step(longint n, int sample_ref, int sample_meas, ref FramerModel forks[$]);
      bit fire_ref;
      bit fire_meas;
      bit differs;
      FramerModel other;

      // change in flight
      if (change_active) begin
        differs = !configured || change_value.enable != work.enable
                  || change_value.thresh_ref != work.thresh_ref
                  || change_value.thresh_meas != work.thresh_meas;
        fire_ref = n >= ref_armed && (magnitude(sample_ref) >= work.thresh_ref
                   || magnitude(sample_ref) >= change_value.thresh_ref);
        fire_meas = n >= meas_armed && (magnitude(sample_meas) >= work.thresh_meas
                    || magnitude(sample_meas) >= change_value.thresh_meas);
        if (locked ? (fire_ref && slot == 0) : (fire_ref || (differs && fire_meas))) begin
          other = copy();
          other.land(n);
          other.note = {note, $sformatf(" early@%0d", n)};
          other.step(n, sample_ref, sample_meas, forks);
          forks.push_back(other);
        end
      end

      if (!locked)
        work = shadow;
      if (!configured || !work.enable) begin
        restart(n);
        return;
      end

      if (locked && n == last_event + last_period + TOLERANCE + 1) begin
        other = lose(n);
        if (other != null)
          forks.push_back(other);
        return;
      end

      fire_meas = n >= meas_armed && magnitude(sample_meas) >= work.thresh_meas;
      fire_ref = n >= ref_armed && magnitude(sample_ref) >= work.thresh_ref;
      if (fire_meas) begin
        meas_armed = n + HOLDOFF;
        if (have_event) begin
          have_meas = 1;
          latest_meas = n;
        end
      end
      if (fire_ref) begin
        other = reference_event(n);
        if (other != null)
          forks.push_back(other);
      end
    endfunction

    // equal outcomes
    function bit same(FramerModel other);
      if (configured != other.configured || shadow != other.shadow || work != other.work)
        return 0;
      if (change_active != other.change_active || locked != other.locked || slot != other.slot)
        return 0;
      if (change_active && (change_value != other.change_value || change_certain != other.change_certain))
        return 0;
      if (ref_armed != other.ref_armed || meas_armed != other.meas_armed)
        return 0;
      if (have_event != other.have_event || (have_event && last_event != other.last_event))
        return 0;
      if (have_period != other.have_period || (have_period && last_period != other.last_period))
        return 0;
      if (last_good != other.last_good || have_meas != other.have_meas)
        return 0;
      if (average_open != other.average_open || averages != other.averages || drops != other.drops)
        return 0;
      if (average_open && (average_count != other.average_count || average_offset != other.average_offset
          || average_word != other.average_word || average_checked != other.average_checked))
        return 0;
      if (expected.size() != other.expected.size())
        return 0;
      foreach (expected[i])
        if (expected[i] != other.expected[i])
          return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("locked %0d configured %0d pending %0d expected %0d%s", locked, configured,
                       change_active, expected.size(), note);
    endfunction
  endclass

endpackage
