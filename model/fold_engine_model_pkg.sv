// ----------------------------------------------------------------
// fold_engine_model_pkg.sv: reference model of the fold engine
// ----------------------------------------------------------------

package fold_engine_model_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int LANES          = 6;
  localparam int SLOTS          = 4;
  localparam int WORDS          = 512;
  localparam int CHANNELS       = 64;
  localparam int PAIRS          = (LANES + 1) / 2;
  localparam int FLUSH_BEATS    = PAIRS * WORDS;
  localparam int CLEAR_CYCLES   = 512;
  localparam int LANE_REGISTERS = 128;
  localparam int SLOT_BASE      = 16;
  localparam int SLOT_STRIDE    = 16;

  // The exact cycle at which the clear ends, and the cycle at which a flush stops being pending
  // (its last word can sit in the output queue), are left free. A boundary that lands in one of
  // these windows has no single outcome, so the testbench must keep its boundaries out of them.
  localparam int CLEAR_TOLERANCE     = 8;
  localparam int FLUSH_TAIL_BEATS    = 64;
  localparam int FLUSH_SETTLE_CYCLES = 4;
  localparam int STATUS_SETTLE       = 4;

  // A spectrum marker still inside the engine when rst_n falls must be done in every lane or in
  // none, because the specification empties the pipeline without saying which. With snapshots
  // on, the model keeps both outcomes. Otherwise the testbench keeps markers out of the last
  // cycles before rst_n.
  localparam int MARKER_SETTLE       = 8;

  // ----------------------------------------------------------------
  // Global register addresses
  // ----------------------------------------------------------------
  localparam bit [15:0] ADDRESS_ID             = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS         = 16'h0004;
  localparam bit [15:0] ADDRESS_COMMIT         = 16'h0008;
  localparam bit [15:0] ADDRESS_TARGET         = 16'h000C;
  localparam bit [15:0] ADDRESS_BOUNDARY_COUNT = 16'h0010;
  localparam bit [15:0] ADDRESS_OVERRUN_COUNT  = 16'h0014;
  localparam bit [15:0] ADDRESS_COEFFICIENT    = 16'h0100;
  localparam bit [15:0] ADDRESS_LANE           = 16'h1000;
  localparam bit [31:0] ID_VALUE               = 32'h464F_0000 | LANES;

  // Lane register offsets
  localparam bit [8:0] OFFSET_SCALE           = 9'h000;
  localparam bit [8:0] OFFSET_BLANK           = 9'h004;
  localparam bit [8:0] OFFSET_SCHEDULE        = 9'h008;
  localparam bit [8:0] OFFSET_PHASE_LOW       = 9'h000;
  localparam bit [8:0] OFFSET_PHASE_HIGH      = 9'h004;
  localparam bit [8:0] OFFSET_FREQUENCY_0     = 9'h008;
  localparam bit [8:0] OFFSET_FREQUENCY_1     = 9'h00C;
  localparam bit [8:0] OFFSET_FREQUENCY_2     = 9'h010;
  localparam bit [8:0] OFFSET_DERIVATIVE_LOW  = 9'h014;
  localparam bit [8:0] OFFSET_DERIVATIVE_HIGH = 9'h018;
  localparam bit [8:0] OFFSET_DISPERSION      = 9'h01C;
  localparam bit [8:0] OFFSET_GATE            = 9'h020;

  // STATUS bits
  localparam int STATUS_APPLY_ARMED  = 0;
  localparam int STATUS_APPLY_MISSED = 1;
  localparam int STATUS_OVERRUN      = 2;
  localparam int STATUS_CLEARING     = 3;
  localparam int STATUS_FLUSHING     = 4;
  localparam int STATUS_FOLDING      = 5;

  // Staged fields with a written flag of their own
  typedef enum int {
    FIELD_NONE,
    FIELD_SCALE,
    FIELD_BLANK,
    FIELD_SCHEDULE,
    FIELD_PHASE,
    FIELD_FREQUENCY,
    FIELD_DERIVATIVE,
    FIELD_SETUP
  } field_t;

  typedef struct packed {
    bit         valid;
    bit [191:0] data;
    bit [5:0]   channel;
    bit         spectrum;
    bit         boundary;
    bit         cal;
  } sample_t;

  // ----------------------------------------------------------------
  // Address helpers
  // ----------------------------------------------------------------
  function automatic bit [15:0] lane_address(int lane, bit [8:0] offset);
    return ADDRESS_LANE + 16'(lane * 'h200) + 16'(offset);
  endfunction

  function automatic bit [15:0] slot_address(int lane, int slot, bit [8:0] offset);
    return lane_address(lane, 9'(9'h040 + slot * 'h40 + offset));
  endfunction

  function automatic bit [15:0] coefficient_address(int channel);
    return ADDRESS_COEFFICIENT + 16'(channel * 4);
  endfunction

  // Implemented bits of the lane register at word index within its window
  function automatic bit [31:0] lane_register_mask(int index);
    int slot_offset;
    if (index == 0)
      return 32'h0000_FFFF;
    if (index == 1)
      return 32'h0000_0003;
    if (index == 2)
      return 32'h0007_FFFF;
    if (index < SLOT_BASE || index >= SLOT_BASE + SLOTS * SLOT_STRIDE)
      return 32'h0;
    slot_offset = (index - SLOT_BASE) % SLOT_STRIDE;
    case (slot_offset)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0000_FFFF;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'hFFFF_FFFF;
      4:       return 32'h0000_00FF;
      5:       return 32'hFFFF_FFFF;
      6:       return 32'h0000_FFFF;
      7:       return 32'h0000_FFFF;
      8:       return 32'hBFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic field_t lane_register_field(int index);
    if (index == 0)
      return FIELD_SCALE;
    if (index == 1)
      return FIELD_BLANK;
    if (index == 2)
      return FIELD_SCHEDULE;
    if (lane_register_mask(index) == 0)
      return FIELD_NONE;
    case ((index - SLOT_BASE) % SLOT_STRIDE)
      0, 1:    return FIELD_PHASE;
      2, 3, 4: return FIELD_FREQUENCY;
      5, 6:    return FIELD_DERIVATIVE;
      default: return FIELD_SETUP;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Arithmetic of the datapath
  // ----------------------------------------------------------------
  function automatic bit [7:0] detector_weight(bit [31:0] beam, bit [15:0] scale);
    bit signed [7:0] x_real;
    bit signed [7:0] x_imag;
    bit signed [7:0] y_real;
    bit signed [7:0] y_imag;
    longint          power;
    longint          product;
    x_real  = beam[7:0];
    x_imag  = beam[15:8];
    y_real  = beam[23:16];
    y_imag  = beam[31:24];
    power   = x_real * x_real + x_imag * x_imag + y_real * y_real + y_imag * y_imag;
    product = (power * longint'(scale)) >>> 16;
    return (product > 255) ? 8'd255 : 8'(product);
  endfunction

  function automatic bit window_hit(bit [6:0] start, bit [6:0] stop, bit [6:0] bin);
    if (start <= stop)
      return (bin >= start) && (bin <= stop);
    return (bin >= start) || (bin <= stop);
  endfunction

  function automatic bit gate_pass(bit [31:0] gate, bit [6:0] bin);
    bit enable_0;
    bit enable_1;
    enable_0 = gate[14];
    enable_1 = gate[29];
    if (!enable_0 && !enable_1)
      return 1'b1;
    return (enable_0 && window_hit(gate[6:0], gate[13:7], bin)) ||
           (enable_1 && window_hit(gate[21:15], gate[28:22], bin));
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] word, bit [7:0] weight);
    bit [32:0] sum;
    sum = {1'b0, word} + 33'(weight);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ----------------------------------------------------------------
  // Model of one engine
  // ----------------------------------------------------------------
  class fold_engine_model;

    // Staged registers and their known bits
    bit [31:0] staged_lane         [LANES][LANE_REGISTERS];
    bit [31:0] staged_lane_known   [LANES][LANE_REGISTERS];
    bit [15:0] staged_coefficient  [CHANNELS];
    bit        staged_coefficient_known [CHANNELS];

    // Written flags
    bit        flag_coefficient    [CHANNELS];
    bit        flag_scale          [LANES];
    bit        flag_blank          [LANES];
    bit        flag_schedule       [LANES];
    bit        flag_phase          [LANES][SLOTS];
    bit        flag_frequency      [LANES][SLOTS];
    bit        flag_derivative     [LANES][SLOTS];
    bit        flag_setup          [LANES][SLOTS];

    // Active copies
    bit [15:0] active_coefficient  [CHANNELS];
    bit        active_coefficient_known [CHANNELS];
    bit [15:0] active_scale        [LANES];
    bit        active_scale_known  [LANES];
    bit [1:0]  active_blank        [LANES];
    bit        active_blank_known  [LANES];
    bit [18:0] active_schedule     [LANES];
    bit        active_schedule_known [LANES];
    bit [47:0] active_phase        [LANES][SLOTS];
    bit        active_phase_known  [LANES][SLOTS];
    bit [71:0] active_frequency    [LANES][SLOTS];
    bit        active_frequency_known [LANES][SLOTS];
    bit [47:0] active_derivative   [LANES][SLOTS];
    bit        active_derivative_known [LANES][SLOTS];
    bit [15:0] active_dispersion   [LANES][SLOTS];
    bit        active_dispersion_known [LANES][SLOTS];
    bit [31:0] active_gate         [LANES][SLOTS];
    bit [31:0] active_gate_known   [LANES][SLOTS];
    int        schedule_pointer    [LANES];

    // Banks and the flush in progress
    bit [31:0] bank_word           [LANES][2][WORDS];
    bit [31:0] flush_word          [LANES][WORDS];
    bit        flush_pending;
    int        flush_sent;
    longint    last_beat_cycle;
    longint    flush_start_cycle;

    // Sample-domain control and status
    bit        initialized;
    longint    cycles_out_of_reset;
    bit        folding;
    longint    folding_start_cycle;
    bit        bank;
    bit [15:0] boundary_count;
    bit [15:0] overrun_count;
    bit        status_missed;
    bit        status_overrun;
    bit        armed;
    bit [15:0] target;
    longint    last_boundary_cycle;
    longint    last_marker_cycle;
    longint    marker_before_last_cycle;
    bit        snapshots;
    fold_engine_model before_marker;

    // Counts for the testbench
    int        accepted_boundaries;
    int        refused_boundaries;

    // Outcomes the specification leaves open, for the scoreboard to keep as alternatives
    fold_engine_model spawned[$];

    // Errors of the testbench's own making (a case that the specification leaves undecided)
    string     bench_errors[$];

    // Scoreboard bookkeeping, carried with each alternative
    bit        access_done;
    int        access_done_epoch;
    bit [31:0] read_value[$];
    bit [31:0] read_care[$];
    int        read_epoch[$];
    bit        read_allowed[$];

    function new();
      initialized = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < LANE_REGISTERS; index++) begin
          staged_lane[lane][index]       = '0;
          staged_lane_known[lane][index] = lane_register_mask(index) == 0 ? 32'hFFFF_FFFF : 32'h0;
        end
        active_scale_known[lane]    = 1'b0;
        active_blank_known[lane]    = 1'b0;
        active_schedule_known[lane] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          active_phase_known[lane][slot]      = 1'b0;
          active_frequency_known[lane][slot]  = 1'b0;
          active_derivative_known[lane][slot] = 1'b0;
          active_dispersion_known[lane][slot] = 1'b0;
          active_gate_known[lane][slot]       = '0;
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        staged_coefficient_known[channel] = 1'b0;
        active_coefficient_known[channel] = 1'b0;
      end
      accepted_boundaries = 0;
      refused_boundaries  = 0;
      snapshots           = 1'b0;
      access_done         = 1'b0;
      access_done_epoch   = 0;
    endfunction

    // ----------------------------------------------------------------
    // Copy and compare
    // ----------------------------------------------------------------
    function fold_engine_model copy();
      fold_engine_model other = new();
      other.staged_lane              = staged_lane;
      other.staged_lane_known        = staged_lane_known;
      other.staged_coefficient       = staged_coefficient;
      other.staged_coefficient_known = staged_coefficient_known;
      other.flag_coefficient         = flag_coefficient;
      other.flag_scale               = flag_scale;
      other.flag_blank               = flag_blank;
      other.flag_schedule            = flag_schedule;
      other.flag_phase               = flag_phase;
      other.flag_frequency           = flag_frequency;
      other.flag_derivative          = flag_derivative;
      other.flag_setup               = flag_setup;
      other.active_coefficient       = active_coefficient;
      other.active_coefficient_known = active_coefficient_known;
      other.active_scale             = active_scale;
      other.active_scale_known       = active_scale_known;
      other.active_blank             = active_blank;
      other.active_blank_known       = active_blank_known;
      other.active_schedule          = active_schedule;
      other.active_schedule_known    = active_schedule_known;
      other.active_phase             = active_phase;
      other.active_phase_known       = active_phase_known;
      other.active_frequency         = active_frequency;
      other.active_frequency_known   = active_frequency_known;
      other.active_derivative        = active_derivative;
      other.active_derivative_known  = active_derivative_known;
      other.active_dispersion        = active_dispersion;
      other.active_dispersion_known  = active_dispersion_known;
      other.active_gate              = active_gate;
      other.active_gate_known        = active_gate_known;
      other.schedule_pointer         = schedule_pointer;
      other.bank_word                = bank_word;
      other.flush_word               = flush_word;
      other.flush_pending            = flush_pending;
      other.flush_sent               = flush_sent;
      other.last_beat_cycle          = last_beat_cycle;
      other.flush_start_cycle        = flush_start_cycle;
      other.initialized              = initialized;
      other.cycles_out_of_reset      = cycles_out_of_reset;
      other.folding                  = folding;
      other.folding_start_cycle      = folding_start_cycle;
      other.bank                     = bank;
      other.boundary_count           = boundary_count;
      other.overrun_count            = overrun_count;
      other.status_missed            = status_missed;
      other.status_overrun           = status_overrun;
      other.armed                    = armed;
      other.target                   = target;
      other.last_boundary_cycle      = last_boundary_cycle;
      other.last_marker_cycle        = last_marker_cycle;
      other.marker_before_last_cycle = marker_before_last_cycle;
      other.snapshots                = snapshots;
      other.accepted_boundaries      = accepted_boundaries;
      other.refused_boundaries       = refused_boundaries;
      other.access_done              = access_done;
      other.access_done_epoch        = access_done_epoch;
      other.read_value               = read_value;
      other.read_care                = read_care;
      other.read_epoch               = read_epoch;
      other.read_allowed             = read_allowed;
      return other;
    endfunction

    // Equal state as seen at the ports, now and later (counts for the testbench aside)
    function bit same(fold_engine_model other);
      if (other.flush_pending != flush_pending || other.flush_sent != flush_sent ||
          other.folding != folding || other.bank != bank ||
          other.boundary_count != boundary_count || other.overrun_count != overrun_count ||
          other.status_missed != status_missed || other.status_overrun != status_overrun ||
          other.armed != armed || other.target != target ||
          other.cycles_out_of_reset != cycles_out_of_reset || other.access_done != access_done)
        return 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (other.staged_coefficient[channel] != staged_coefficient[channel] ||
            other.staged_coefficient_known[channel] != staged_coefficient_known[channel] ||
            other.flag_coefficient[channel] != flag_coefficient[channel] ||
            other.active_coefficient_known[channel] != active_coefficient_known[channel] ||
            (active_coefficient_known[channel] &&
             other.active_coefficient[channel] != active_coefficient[channel]))
          return 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < LANE_REGISTERS; index++)
          if (other.staged_lane[lane][index] != staged_lane[lane][index] ||
              other.staged_lane_known[lane][index] != staged_lane_known[lane][index])
            return 1'b0;
        if (other.flag_scale[lane] != flag_scale[lane] || other.flag_blank[lane] != flag_blank[lane] ||
            other.flag_schedule[lane] != flag_schedule[lane] ||
            other.active_scale[lane] != active_scale[lane] ||
            other.active_scale_known[lane] != active_scale_known[lane] ||
            other.active_blank[lane] != active_blank[lane] ||
            other.active_schedule[lane] != active_schedule[lane] ||
            other.schedule_pointer[lane] != schedule_pointer[lane])
          return 1'b0;
        for (int slot = 0; slot < SLOTS; slot++)
          if (other.flag_phase[lane][slot] != flag_phase[lane][slot] ||
              other.flag_frequency[lane][slot] != flag_frequency[lane][slot] ||
              other.flag_derivative[lane][slot] != flag_derivative[lane][slot] ||
              other.flag_setup[lane][slot] != flag_setup[lane][slot] ||
              other.active_phase[lane][slot] != active_phase[lane][slot] ||
              other.active_frequency[lane][slot] != active_frequency[lane][slot] ||
              other.active_derivative[lane][slot] != active_derivative[lane][slot] ||
              other.active_dispersion[lane][slot] != active_dispersion[lane][slot] ||
              other.active_gate[lane][slot] != active_gate[lane][slot] ||
              other.active_gate_known[lane][slot] != active_gate_known[lane][slot] ||
              other.active_phase_known[lane][slot] != active_phase_known[lane][slot])
            return 1'b0;
        for (int word = 0; word < WORDS; word++)
          if (other.bank_word[lane][0][word] != bank_word[lane][0][word] ||
              other.bank_word[lane][1][word] != bank_word[lane][1][word] ||
              other.flush_word[lane][word] != flush_word[lane][word])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Reset of the sample domain
    // ----------------------------------------------------------------
    // Called when rst_n falls. Staged copies and active datapath values are kept.
    function void sample_domain_reset();
      if (initialized && cycles_out_of_reset - last_marker_cycle < MARKER_SETTLE) begin
        if (!snapshots || before_marker == null ||
            cycles_out_of_reset - marker_before_last_cycle < MARKER_SETTLE + 8)
          bench_errors.push_back($sformatf("rst_n falls %0d cycles after a spectrum marker",
                                           cycles_out_of_reset - last_marker_cycle));
        else begin
          fold_engine_model dropped;
          dropped = before_marker;
          dropped.before_marker = null;
          dropped.last_marker_cycle = -1000;
          dropped.sample_domain_reset();
          spawned.push_back(dropped);
        end
      end
      before_marker       = null;
      initialized         = 1'b1;
      cycles_out_of_reset = 0;
      folding             = 1'b0;
      folding_start_cycle = 0;
      bank                = 1'b0;
      flush_pending       = 1'b0;
      flush_sent          = 0;
      last_beat_cycle     = -1000;
      flush_start_cycle   = -1000;
      boundary_count      = '0;
      overrun_count       = '0;
      status_missed       = 1'b0;
      status_overrun      = 1'b0;
      armed               = 1'b0;
      target              = '0;
      last_boundary_cycle = -1000;
      last_marker_cycle   = -1000;
      marker_before_last_cycle = -1000;
      for (int channel = 0; channel < CHANNELS; channel++)
        flag_coefficient[channel] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        flag_scale[lane]            = 1'b0;
        flag_blank[lane]            = 1'b0;
        flag_schedule[lane]         = 1'b0;
        active_blank[lane]          = 2'b00;
        active_blank_known[lane]    = 1'b1;
        active_schedule[lane]       = '0;
        active_schedule_known[lane] = 1'b1;
        schedule_pointer[lane]      = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          flag_phase[lane][slot]      = 1'b0;
          flag_frequency[lane][slot]  = 1'b0;
          flag_derivative[lane][slot] = 1'b0;
          flag_setup[lane][slot]      = 1'b0;
          active_gate[lane][slot][31]       = 1'b0;
          active_gate[lane][slot][29]       = 1'b0;
          active_gate[lane][slot][14]       = 1'b0;
          active_gate_known[lane][slot][31] = 1'b1;
          active_gate_known[lane][slot][29] = 1'b1;
          active_gate_known[lane][slot][14] = 1'b1;
        end
        for (int word = 0; word < WORDS; word++) begin
          bank_word[lane][0][word] = '0;
          bank_word[lane][1][word] = '0;
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Boundary acceptance
    // ----------------------------------------------------------------
    function bit clearing();
      return cycles_out_of_reset < CLEAR_CYCLES;
    endfunction

    // 1 when a boundary, some cycles ahead, has a single outcome by the specification
    function bit boundary_decided(int ahead = 0);
      longint cycle;
      cycle = cycles_out_of_reset + ahead;
      if (cycle >= CLEAR_CYCLES - CLEAR_TOLERANCE - ahead && cycle <= CLEAR_CYCLES + CLEAR_TOLERANCE + ahead)
        return 1'b0;
      if (flush_pending && FLUSH_BEATS - flush_sent < FLUSH_TAIL_BEATS + ahead)
        return 1'b0;
      if (!flush_pending && cycles_out_of_reset - last_beat_cycle < FLUSH_SETTLE_CYCLES + ahead)
        return 1'b0;
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Apply: staged to active for every flagged field
    // ----------------------------------------------------------------
    function void apply_flagged();
      for (int channel = 0; channel < CHANNELS; channel++)
        if (flag_coefficient[channel]) begin
          active_coefficient[channel]       = staged_coefficient[channel];
          active_coefficient_known[channel] = staged_coefficient_known[channel];
          flag_coefficient[channel]         = 1'b0;
        end
      for (int lane = 0; lane < LANES; lane++) begin
        if (flag_scale[lane]) begin
          active_scale[lane]       = staged_lane[lane][0][15:0];
          active_scale_known[lane] = &staged_lane_known[lane][0][15:0];
          flag_scale[lane]         = 1'b0;
        end
        if (flag_blank[lane]) begin
          active_blank[lane]       = staged_lane[lane][1][1:0];
          active_blank_known[lane] = &staged_lane_known[lane][1][1:0];
          flag_blank[lane]         = 1'b0;
        end
        if (flag_schedule[lane]) begin
          active_schedule[lane]       = staged_lane[lane][2][18:0];
          active_schedule_known[lane] = &staged_lane_known[lane][2][18:0];
          flag_schedule[lane]         = 1'b0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          int base;
          base = SLOT_BASE + slot * SLOT_STRIDE;
          if (flag_phase[lane][slot]) begin
            active_phase[lane][slot]       = {staged_lane[lane][base + 1][15:0], staged_lane[lane][base]};
            active_phase_known[lane][slot] = &staged_lane_known[lane][base + 1][15:0] &&
                                             &staged_lane_known[lane][base];
            flag_phase[lane][slot]         = 1'b0;
          end
          if (flag_frequency[lane][slot]) begin
            active_frequency[lane][slot]       = {staged_lane[lane][base + 4][7:0], staged_lane[lane][base + 3],
                                                  staged_lane[lane][base + 2]};
            active_frequency_known[lane][slot] = &staged_lane_known[lane][base + 4][7:0] &&
                                                 &staged_lane_known[lane][base + 3] &&
                                                 &staged_lane_known[lane][base + 2];
            flag_frequency[lane][slot]         = 1'b0;
          end
          if (flag_derivative[lane][slot]) begin
            active_derivative[lane][slot]       = {staged_lane[lane][base + 6][15:0], staged_lane[lane][base + 5]};
            active_derivative_known[lane][slot] = &staged_lane_known[lane][base + 6][15:0] &&
                                                  &staged_lane_known[lane][base + 5];
            flag_derivative[lane][slot]         = 1'b0;
          end
          if (flag_setup[lane][slot]) begin
            active_dispersion[lane][slot]       = staged_lane[lane][base + 7][15:0];
            active_dispersion_known[lane][slot] = &staged_lane_known[lane][base + 7][15:0];
            active_gate[lane][slot]             = staged_lane[lane][base + 8];
            active_gate_known[lane][slot]       = staged_lane_known[lane][base + 8];
            flag_setup[lane][slot]              = 1'b0;
          end
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // One rising edge of clk with the sample domain out of reset
    // ----------------------------------------------------------------
    function void clock(sample_t sample);
      bit        boundary;
      bit        accepted;
      bit        apply;
      bit [15:0] number;
      bit [47:0] next_phase     [LANES][SLOTS];
      bit [71:0] next_frequency [LANES][SLOTS];

      if (!initialized)
        return;
      if (snapshots && sample.valid && sample.spectrum)
        before_marker = copy();
      cycles_out_of_reset++;
      if (!sample.valid)
        return;

      // Boundary
      boundary = sample.spectrum && sample.boundary;
      accepted = 1'b0;
      apply    = 1'b0;
      if (boundary) begin
        if (!boundary_decided())
          bench_errors.push_back($sformatf("boundary %0d cycles after reset, at the end of the clear or a flush",
                                           cycles_out_of_reset));
        number = boundary_count;
        boundary_count++;
        last_boundary_cycle = cycles_out_of_reset;
        if (clearing()) begin
          refused_boundaries++;
        end else if (flush_pending) begin
          refused_boundaries++;
          status_overrun = 1'b1;
          overrun_count++;
        end else begin
          accepted = 1'b1;
          accepted_boundaries++;
        end
        if (armed && target == number) begin
          armed = 1'b0;
          if (accepted)
            apply = 1'b1;
          else
            status_missed = 1'b1;
        end
      end

      // Predictor advance, from the values before the marker
      if (sample.spectrum) begin
        marker_before_last_cycle = last_marker_cycle;
        last_marker_cycle        = cycles_out_of_reset;
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            next_phase[lane][slot]     = active_phase[lane][slot] + active_frequency[lane][slot][71:24];
            next_frequency[lane][slot] = active_frequency[lane][slot] +
                                         {{24{active_derivative[lane][slot][47]}}, active_derivative[lane][slot]};
          end
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            active_phase[lane][slot]           = next_phase[lane][slot];
            active_frequency[lane][slot]       = next_frequency[lane][slot];
            active_phase_known[lane][slot]     = active_phase_known[lane][slot] &&
                                                 active_frequency_known[lane][slot];
            active_frequency_known[lane][slot] = active_frequency_known[lane][slot] &&
                                                 active_derivative_known[lane][slot];
          end
      end

      // A copied field replaces the marker's advance
      if (apply)
        apply_flagged();

      // Bank swap and flush
      if (accepted) begin
        if (folding) begin
          for (int lane = 0; lane < LANES; lane++)
            for (int word = 0; word < WORDS; word++) begin
              flush_word[lane][word]      = bank_word[lane][bank][word];
              bank_word[lane][bank][word] = '0;
            end
          flush_pending     = 1'b1;
          flush_sent        = 0;
          flush_start_cycle = cycles_out_of_reset;
          bank              = !bank;
        end else begin
          folding             = 1'b1;
          folding_start_cycle = cycles_out_of_reset;
          bank                = 1'b0;
        end
      end

      // Schedule pointer
      for (int lane = 0; lane < LANES; lane++) begin
        if (accepted)
          schedule_pointer[lane] = 0;
        else if (sample.spectrum) begin
          if (schedule_pointer[lane] >= int'(active_schedule[lane][18:16]))
            schedule_pointer[lane] = 0;
          else
            schedule_pointer[lane]++;
        end
      end

      // Detector, aligner, gate and accumulation
      if (folding)
        for (int lane = 0; lane < LANES; lane++)
          fold_lane(lane, sample);
    endfunction

    function void fold_lane(int lane, sample_t sample);
      int        slot;
      bit [31:0] gate;
      bit [31:0] gate_known;
      bit [31:0] phase_word;
      bit [6:0]  bin;
      bit [7:0]  weight;
      bit [8:0]  word;

      if (!active_schedule_known[lane]) begin
        bench_errors.push_back($sformatf("lane %0d folds with an unknown schedule", lane));
        return;
      end
      slot       = int'(active_schedule[lane][2 * schedule_pointer[lane] +: 2]);
      gate       = active_gate[lane][slot];
      gate_known = active_gate_known[lane][slot];
      if (!gate_known[31]) begin
        bench_errors.push_back($sformatf("lane %0d slot %0d has an unknown enable", lane, slot));
        return;
      end
      if (!gate[31])
        return;
      if (!gate_known[29] || !gate_known[14] || (gate[14] && !(&gate_known[13:0])) ||
          (gate[29] && !(&gate_known[28:15])) || !active_phase_known[lane][slot] ||
          !active_dispersion_known[lane][slot] || !active_coefficient_known[sample.channel] ||
          !active_scale_known[lane] || !active_blank_known[lane]) begin
        bench_errors.push_back($sformatf("lane %0d slot %0d folds a sample with an unknown active value", lane, slot));
        return;
      end
      phase_word = active_phase[lane][slot][47:16] +
                   32'(active_dispersion[lane][slot]) * 32'(active_coefficient[sample.channel]);
      bin        = phase_word[31:25];
      if (!gate_pass(gate, bin))
        return;
      if (active_blank[lane][0] && sample.cal)
        return;
      if (active_blank[lane][1] && !sample.cal)
        return;
      weight = detector_weight(sample.data[32 * lane +: 32], active_scale[lane]);
      word   = {2'(slot), bin};
      bank_word[lane][bank][word] = saturating_add(bank_word[lane][bank][word], weight);
    endfunction

    // ----------------------------------------------------------------
    // One transferred profile beat; returns an empty string when it matches
    // ----------------------------------------------------------------
    function string profile_beat(bit [63:0] data, bit last);
      int        pair;
      int        word;
      bit [63:0] expected;
      bit        expected_last;
      if (!flush_pending)
        return $sformatf("beat %h with no flush pending", data);
      pair          = flush_sent / WORDS;
      word          = flush_sent % WORDS;
      expected      = {(2 * pair + 1 < LANES) ? flush_word[2 * pair + 1][word] : 32'h0, flush_word[2 * pair][word]};
      expected_last = flush_sent == FLUSH_BEATS - 1;
      flush_sent++;
      if (flush_sent == FLUSH_BEATS) begin
        flush_pending   = 1'b0;
        last_beat_cycle = cycles_out_of_reset;
      end
      if (data != expected || last != expected_last)
        return $sformatf("beat %0d (lanes %0d/%0d word %0d): expected %h last %0d, seen %h last %0d",
                         flush_sent - 1, 2 * pair, 2 * pair + 1, word, expected, expected_last, data, last);
      return "";
    endfunction

    // ----------------------------------------------------------------
    // Register writes, as done in the sample domain
    // ----------------------------------------------------------------
    function void write(bit [15:0] address, bit [31:0] data);
      bit [15:0] aligned;
      aligned = {address[15:2], 2'b00};
      if (aligned == ADDRESS_STATUS) begin
        if (data[STATUS_APPLY_MISSED])
          status_missed = 1'b0;
        if (data[STATUS_OVERRUN])
          status_overrun = 1'b0;
      end else if (aligned == ADDRESS_COMMIT) begin
        commit(data[15:0]);
      end else if (aligned >= ADDRESS_COEFFICIENT && aligned < ADDRESS_COEFFICIENT + 16'(CHANNELS * 4)) begin
        int channel;
        channel                           = int'((aligned - ADDRESS_COEFFICIENT) >> 2);
        staged_coefficient[channel]       = data[15:0];
        staged_coefficient_known[channel] = 1'b1;
        flag_coefficient[channel]         = 1'b1;
      end else if (aligned >= ADDRESS_LANE && aligned < ADDRESS_LANE + 16'(LANES * 'h200)) begin
        int        lane;
        int        index;
        bit [31:0] mask;
        lane  = int'((aligned - ADDRESS_LANE) >> 9);
        index = int'(aligned[8:2]);
        mask  = lane_register_mask(index);
        if (mask != 0) begin
          staged_lane[lane][index]       = data & mask;
          staged_lane_known[lane][index] = 32'hFFFF_FFFF;
          set_flag(lane, index);
        end
      end
    endfunction

    function void set_flag(int lane, int index);
      int slot;
      slot = (index - SLOT_BASE) / SLOT_STRIDE;
      case (lane_register_field(index))
        FIELD_SCALE:      flag_scale[lane]            = 1'b1;
        FIELD_BLANK:      flag_blank[lane]            = 1'b1;
        FIELD_SCHEDULE:   flag_schedule[lane]         = 1'b1;
        FIELD_PHASE:      flag_phase[lane][slot]      = 1'b1;
        FIELD_FREQUENCY:  flag_frequency[lane][slot]  = 1'b1;
        FIELD_DERIVATIVE: flag_derivative[lane][slot] = 1'b1;
        FIELD_SETUP:      flag_setup[lane][slot]      = 1'b1;
        default: ;
      endcase
    endfunction

    // A commit with a passed target leaves TARGET and an armed apply undefined by the
    // specification, so each reading is kept as an alternative.
    function void commit(bit [15:0] requested);
      bit [15:0]        distance;
      fold_engine_model other;
      distance = requested - boundary_count;
      if (!distance[15]) begin
        armed  = 1'b1;
        target = requested;
        return;
      end
      status_missed = 1'b1;
      if (target != requested) begin
        other        = copy();
        other.target = requested;
        spawned.push_back(other);
        if (armed) begin
          other       = copy();
          other.armed = 1'b0;
          spawned.push_back(other);
          other        = copy();
          other.armed  = 1'b0;
          other.target = requested;
          spawned.push_back(other);
        end
      end else if (armed) begin
        other       = copy();
        other.armed = 1'b0;
        spawned.push_back(other);
      end
    endfunction

    // ----------------------------------------------------------------
    // Register reads: value and the bits that the specification fixes
    // ----------------------------------------------------------------
    function void read(bit [15:0] address, output bit [31:0] value, output bit [31:0] care);
      bit [15:0] aligned;
      aligned = {address[15:2], 2'b00};
      value   = '0;
      care    = 32'hFFFF_FFFF;
      if (aligned == ADDRESS_ID) begin
        value = ID_VALUE;
      end else if (aligned == ADDRESS_STATUS) begin
        value[STATUS_APPLY_ARMED]  = armed;
        value[STATUS_APPLY_MISSED] = status_missed;
        value[STATUS_OVERRUN]      = status_overrun;
        value[STATUS_CLEARING]     = clearing();
        value[STATUS_FLUSHING]     = flush_pending;
        value[STATUS_FOLDING]      = folding;
        if (cycles_out_of_reset < CLEAR_TOLERANCE ||
            (cycles_out_of_reset >= CLEAR_CYCLES - CLEAR_TOLERANCE &&
             cycles_out_of_reset <= CLEAR_CYCLES + CLEAR_TOLERANCE))
          care[STATUS_CLEARING] = 1'b0;
        if ((flush_pending && FLUSH_BEATS - flush_sent < FLUSH_TAIL_BEATS) ||
            (!flush_pending && cycles_out_of_reset - last_beat_cycle < FLUSH_SETTLE_CYCLES) ||
            cycles_out_of_reset - flush_start_cycle < STATUS_SETTLE)
          care[STATUS_FLUSHING] = 1'b0;
        if (folding && cycles_out_of_reset - folding_start_cycle < STATUS_SETTLE)
          care[STATUS_FOLDING] = 1'b0;
      end else if (aligned == ADDRESS_TARGET) begin
        value[15:0] = target;
      end else if (aligned == ADDRESS_BOUNDARY_COUNT) begin
        value[15:0] = boundary_count;
      end else if (aligned == ADDRESS_OVERRUN_COUNT) begin
        value[15:0] = overrun_count;
      end else if (aligned >= ADDRESS_COEFFICIENT && aligned < ADDRESS_COEFFICIENT + 16'(CHANNELS * 4)) begin
        int channel;
        channel     = int'((aligned - ADDRESS_COEFFICIENT) >> 2);
        value[15:0] = staged_coefficient[channel];
        care[15:0]  = staged_coefficient_known[channel] ? 16'hFFFF : 16'h0000;
      end else if (aligned >= ADDRESS_LANE && aligned < ADDRESS_LANE + 16'(LANES * 'h200)) begin
        int lane;
        int index;
        lane  = int'((aligned - ADDRESS_LANE) >> 9);
        index = int'(aligned[8:2]);
        value = staged_lane[lane][index] & lane_register_mask(index);
        care  = staged_lane_known[lane][index] | ~lane_register_mask(index);
      end
    endfunction

  endclass

endpackage
