// ----------------------------------------------------------------
// fold_engine_settings_pkg.sv: register settings and access queues
// ----------------------------------------------------------------

package fold_engine_settings_pkg;

  import fold_engine_model_pkg::*;

  localparam int DERIVATIVE_ZERO  = 0;
  localparam int DERIVATIVE_SMALL = 1;
  localparam int DERIVATIVE_LARGE = 2;
  localparam int DERIVATIVE_MIXED = 3;

  // ----------------------------------------------------------------
  // Field makers
  // ----------------------------------------------------------------
  function automatic bit [71:0] random_frequency();
    return {8'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  function automatic bit [47:0] random_derivative(int style);
    bit [47:0] magnitude;
    if (style == DERIVATIVE_MIXED)
      style = 1 + $urandom_range(1);
    case (style)
      DERIVATIVE_SMALL: magnitude = 48'($urandom_range(1 << 20));
      DERIVATIVE_LARGE: magnitude = (48'(1) << 44) + {14'($urandom), 32'($urandom)};
      default:          magnitude = '0;
    endcase
    return $urandom_range(1) ? magnitude : -magnitude;
  endfunction

  function automatic bit [14:0] window(bit [6:0] start, bit [6:0] stop, bit enable);
    return {enable, stop, start};
  endfunction

  // Random windows, or two enabled windows that together pass every bin
  function automatic bit [31:0] random_gate(bit every_bin, bit enable);
    bit [6:0]  start;
    bit [6:0]  stop;
    bit [14:0] first;
    bit [14:0] second;
    start = 7'($urandom);
    stop  = 7'($urandom);
    if (every_bin) begin
      first  = window(start, stop, 1'b1);
      second = window(stop + 7'd1, start - 7'd1, 1'b1);
    end else begin
      first  = window(start, stop, 1'($urandom));
      second = window(7'($urandom), 7'($urandom), 1'($urandom));
    end
    return $urandom_range(1) ? {enable, 1'b0, first, second} : {enable, 1'b0, second, first};
  endfunction

  function automatic bit [18:0] schedule_every_slot();
    int entries[8];
    for (int i = 0; i < 8; i++)
      entries[i] = i % SLOTS;
    for (int i = 7; i > 0; i--) begin
      int j;
      int swap;
      j          = $urandom_range(i);
      swap       = entries[i];
      entries[i] = entries[j];
      entries[j] = swap;
    end
    return {3'd7, 2'(entries[7]), 2'(entries[6]), 2'(entries[5]), 2'(entries[4]), 2'(entries[3]),
            2'(entries[2]), 2'(entries[1]), 2'(entries[0])};
  endfunction

  // ----------------------------------------------------------------
  // Settings of every lane and channel
  // ----------------------------------------------------------------
  class engine_settings;

    bit [15:0] scale       [LANES];
    bit [1:0]  blank       [LANES];
    bit [18:0] schedule    [LANES];
    bit [47:0] phase       [LANES][SLOTS];
    bit [71:0] frequency   [LANES][SLOTS];
    bit [47:0] derivative  [LANES][SLOTS];
    bit [15:0] dispersion  [LANES][SLOTS];
    bit [31:0] gate        [LANES][SLOTS];
    bit [15:0] coefficient [CHANNELS];

    // Slots enabled and written, and channels in use, for the shorter set-ups
    int        enabled_slots = SLOTS;
    int        channels      = CHANNELS;

    // Accesses waiting for the host
    bit [15:0] write_address[$];
    bit [31:0] write_data[$];
    bit [15:0] read_address[$];

    // Folds every sample with weight 1 in every slot
    function void workload();
      for (int lane = 0; lane < LANES; lane++) begin
        scale[lane]    = 16'(256 + lane);
        blank[lane]    = 2'b00;
        schedule[lane] = schedule_every_slot();
        for (int slot = 0; slot < SLOTS; slot++) begin
          phase[lane][slot]      = {16'($urandom), 32'($urandom)};
          frequency[lane][slot]  = random_frequency();
          derivative[lane][slot] = random_derivative(DERIVATIVE_SMALL);
          dispersion[lane][slot] = 16'($urandom);
          gate[lane][slot]       = random_gate(1'b1, 1'b1);
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        coefficient[channel] = 16'($urandom);
    endfunction

    // Random over the whole register map
    function void randomize_all(int derivative_style);
      for (int lane = 0; lane < LANES; lane++) begin
        case ($urandom_range(3))
          0:       scale[lane] = 16'hFFFF;
          1:       scale[lane] = 16'($urandom_range(16'h0800));
          default: scale[lane] = 16'($urandom);
        endcase
        blank[lane]    = $urandom_range(3) == 0 ? 2'($urandom) : 2'b00;
        schedule[lane] = $urandom_range(1) ? schedule_every_slot() : 19'($urandom);
        for (int slot = 0; slot < SLOTS; slot++) begin
          phase[lane][slot]      = {16'($urandom), 32'($urandom)};
          frequency[lane][slot]  = random_frequency();
          derivative[lane][slot] = random_derivative(derivative_style);
          dispersion[lane][slot] = 16'($urandom);
          gate[lane][slot]       = random_gate($urandom_range(2) == 0, $urandom_range(5) != 0);
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        coefficient[channel] = 16'($urandom);
    endfunction

    // Phase of a slot that puts channel's sample exactly on a bin edge: the low 25 bits of
    // the phase word sum to zero, so every bit of the adder carries into the bin
    function void phase_on_edge(int lane, int slot, int channel);
      bit [31:0] product;
      bit [24:0] low;
      product = 32'(dispersion[lane][slot]) * 32'(coefficient[channel]);
      low     = 25'(0) - product[24:0];
      phase[lane][slot] = {7'($urandom), low, 16'($urandom)};
    endfunction

    function bit [6:0] bin_of(int lane, int slot, int channel);
      bit [31:0] word;
      word = phase[lane][slot][47:16] + 32'(dispersion[lane][slot]) * 32'(coefficient[channel]);
      return word[31:25];
    endfunction

    // Windows that pass every bin but the channel's own, with an edge on each side of it, so a
    // window bound that grows by any bit lets that channel in
    function void gate_around(int lane, int slot, int channel);
      bit [6:0] bin;
      bit [6:0] reach;
      bin   = bin_of(lane, slot, channel);
      reach = 7'($urandom_range(8));
      gate[lane][slot] = {1'b1, 1'b0, window(bin - 7'd1 - reach, bin - 7'd1, 1'b1),
                          window(bin + 7'd1, bin - 7'd1, 1'b1)};
    endfunction

    // Constant phase, so the channel alone picks the bin
    function void fixed_bins(int first_channel, int second_channel, int third_channel);
      randomize_all(DERIVATIVE_ZERO);
      for (int lane = 0; lane < LANES; lane++) begin
        blank[lane] = lane == 5 ? 2'b01 : 2'b00;
        for (int slot = 0; slot < SLOTS; slot++) begin
          frequency[lane][slot]  = '0;
          dispersion[lane][slot] = 16'h8000;
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        coefficient[channel] = {6'($urandom), 10'h000};

      // Every lane folds the two channels on a bin edge, with odd products
      coefficient[first_channel]  = {6'($urandom), 10'h001};
      coefficient[second_channel] = {6'($urandom), 10'h001};
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          dispersion[lane][slot] = 16'h8001 | 16'($urandom);
          phase_on_edge(lane, slot, (lane + slot) % 2 == 0 ? first_channel : second_channel);
          gate_around(lane, slot, third_channel);
        end
    endfunction

    // Blanking unlike the one that runs, so an early copy shows
    function void blank_changed();
      for (int lane = 0; lane < LANES; lane++)
        blank[lane] = lane % 2 == 0 ? 2'b01 : 2'b10;
    endfunction

    // One register alone in every slot, picked by step, lane and slot so that every register
    // of the map is taken alone in some slot over the steps
    function void queue_single_registers(int step, int skip_lane, int skip_slot);
      for (int lane = 0; lane < LANES; lane++) begin
        case ((step + lane) % 3)
          0:       begin
            scale[lane] = 16'($urandom);
            queue_write(lane_address(lane, OFFSET_SCALE), 32'(scale[lane]));
          end
          1:       begin
            blank[lane] = 2'($urandom_range(2));
            queue_write(lane_address(lane, OFFSET_BLANK), 32'(blank[lane]));
          end
          default: begin
            schedule[lane] = schedule_every_slot();
            queue_write(lane_address(lane, OFFSET_SCHEDULE), 32'(schedule[lane]));
          end
        endcase
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (lane == skip_lane && slot == skip_slot)
            continue;
          case ((step + lane + slot) % 5)
            0:       begin
              phase[lane][slot][47:32] = 16'($urandom);
              queue_write(slot_address(lane, slot, OFFSET_PHASE_HIGH), 32'(phase[lane][slot][47:32]));
            end
            1:       begin
              frequency[lane][slot][63:32] = $urandom;
              queue_write(slot_address(lane, slot, OFFSET_FREQUENCY_1), frequency[lane][slot][63:32]);
            end
            2:       begin
              frequency[lane][slot][71:64] = 8'($urandom);
              queue_write(slot_address(lane, slot, OFFSET_FREQUENCY_2), 32'(frequency[lane][slot][71:64]));
            end
            3:       begin
              dispersion[lane][slot] = 16'($urandom);
              queue_write(slot_address(lane, slot, OFFSET_DISPERSION), 32'(dispersion[lane][slot]));
            end
            default: begin
              gate[lane][slot] = random_gate(1'b0, 1'b1);
              queue_write(slot_address(lane, slot, OFFSET_GATE), gate[lane][slot]);
            end
          endcase
        end
      end
      for (int channel = step % 4; channel < channels; channel += 4) begin
        coefficient[channel] = 16'($urandom);
        queue_write(coefficient_address(channel), 32'(coefficient[channel]));
      end
    endfunction

    // Every slot enabled and on the schedule, with large derivatives if asked
    function void every_slot_running(bit large_derivative);
      for (int lane = 0; lane < LANES; lane++) begin
        schedule[lane] = schedule_every_slot();
        for (int slot = 0; slot < SLOTS; slot++) begin
          gate[lane][slot][31] = 1'b1;
          if (large_derivative)
            derivative[lane][slot] = random_derivative(DERIVATIVE_LARGE);
        end
      end
    endfunction

    // Full scale, no windows, wide dispersion terms
    function void loud_and_open();
      for (int lane = 0; lane < LANES; lane++) begin
        scale[lane] = 16'hFFFF;
        blank[lane] = 2'b00;
        for (int slot = 0; slot < SLOTS; slot++) begin
          dispersion[lane][slot] = 16'h4000 | 16'($urandom);
          gate[lane][slot]       = {1'b1, 31'h0};
        end
      end
    endfunction

    // Fewer slots and channels, so fewer writes
    function void light(int slots, int channel_count);
      enabled_slots = slots;
      channels      = channel_count;
      for (int lane = 0; lane < LANES; lane++) begin
        schedule[lane] = 19'($urandom) & {3'b111, {8{2'(slots - 1)}}};
        for (int slot = 0; slot < SLOTS; slot++)
          gate[lane][slot][31] = slot < slots;
      end
    endfunction

    // ----------------------------------------------------------------
    // Queues
    // ----------------------------------------------------------------
    function void queue_write(bit [15:0] address, bit [31:0] data);
      write_address.push_back(address);
      write_data.push_back(data);
    endfunction

    function void queue_slot(int lane, int slot);
      queue_write(slot_address(lane, slot, OFFSET_PHASE_LOW), phase[lane][slot][31:0]);
      queue_write(slot_address(lane, slot, OFFSET_PHASE_HIGH), 32'(phase[lane][slot][47:32]));
      queue_write(slot_address(lane, slot, OFFSET_FREQUENCY_0), frequency[lane][slot][31:0]);
      queue_write(slot_address(lane, slot, OFFSET_FREQUENCY_1), frequency[lane][slot][63:32]);
      queue_write(slot_address(lane, slot, OFFSET_FREQUENCY_2), 32'(frequency[lane][slot][71:64]));
      queue_write(slot_address(lane, slot, OFFSET_DERIVATIVE_LOW), derivative[lane][slot][31:0]);
      queue_write(slot_address(lane, slot, OFFSET_DERIVATIVE_HIGH), 32'(derivative[lane][slot][47:32]));
      queue_write(slot_address(lane, slot, OFFSET_DISPERSION), 32'(dispersion[lane][slot]));
      queue_write(slot_address(lane, slot, OFFSET_GATE), gate[lane][slot]);
    endfunction

    // BLANK and SCHEDULE have reset values, so after rst_n they may be left as they are
    function void queue_lane(int lane, bit lane_modes = 1'b1);
      queue_write(lane_address(lane, OFFSET_SCALE), 32'(scale[lane]));
      if (lane_modes) begin
        queue_write(lane_address(lane, OFFSET_BLANK), 32'(blank[lane]));
        queue_write(lane_address(lane, OFFSET_SCHEDULE), 32'(schedule[lane]));
      end
      for (int slot = 0; slot < enabled_slots; slot++)
        queue_slot(lane, slot);
    endfunction

    function void queue_coefficients();
      for (int channel = 0; channel < channels; channel++)
        queue_write(coefficient_address(channel), 32'(coefficient[channel]));
    endfunction

    function void queue_all(bit lane_modes = 1'b1);
      for (int lane = 0; lane < LANES; lane++)
        queue_lane(lane, lane_modes);
      queue_coefficients();
    endfunction

    // Every register of the map, at byte offsets 0 to 3
    function void queue_read_all();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 3; index++)
          read_address.push_back(lane_address(lane, 9'(4 * index)) | 16'($urandom_range(3)));
        for (int slot = 0; slot < SLOTS; slot++)
          for (int index = 0; index < 9; index++)
            read_address.push_back(slot_address(lane, slot, 9'(4 * index)) | 16'($urandom_range(3)));
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        read_address.push_back(coefficient_address(channel) | 16'($urandom_range(3)));
    endfunction

  endclass

endpackage
