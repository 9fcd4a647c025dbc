// ----------------------------------------------------------------
// fold_engine_tb.sv: self-checking top-level testbench of the engine
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module fold_engine_tb;

  import fold_engine_model_pkg::*;
  import fold_engine_scoreboard_pkg::*;
  import fold_engine_settings_pkg::*;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  localparam int  ACCESS_TIMEOUT_CYCLES = 600;
  localparam real WATCHDOG_NS           = 3.0e6;
  localparam int  SUBINTEGRATION_CYCLES = 1600;

  string test_name     = "workload";
  int    seed          = 1;
  real   period_ns     = 9.09;
  real   cfg_period_ns = 40.0;
  real   cfg_phase_ns  = 3.701;
  int    sample_reset_cycles;
  int    port_reset_cycles;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         cfg_clk        = 1'b0;
  logic         cfg_rst_n      = 1'b1;
  logic         in_valid       = 1'b0;
  logic [191:0] in_data        = '0;
  logic [5:0]   in_channel     = '0;
  logic         in_spectrum    = 1'b0;
  logic         in_boundary    = 1'b0;
  logic         in_cal         = 1'b0;
  logic         out_valid;
  logic [191:0] out_data;
  logic [5:0]   out_channel;
  logic         out_spectrum;
  logic         out_boundary;
  logic         out_cal;
  logic         profile_valid;
  logic         profile_ready  = 1'b0;
  logic [63:0]  profile_data;
  logic         profile_last;
  logic         cfg_req        = 1'b0;
  logic         cfg_write      = 1'b0;
  logic [15:0]  cfg_address    = '0;
  logic [31:0]  cfg_write_data = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_read_data;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  fold_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_channel     (in_channel),
    .in_spectrum    (in_spectrum),
    .in_boundary    (in_boundary),
    .in_cal         (in_cal),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_spectrum   (out_spectrum),
    .out_boundary   (out_boundary),
    .out_cal        (out_cal),
    .profile_valid  (profile_valid),
    .profile_ready  (profile_ready),
    .profile_data   (profile_data),
    .profile_last   (profile_last),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_ack        (cfg_ack),
    .cfg_read_data  (cfg_read_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Scoreboard and error log
  // ----------------------------------------------------------------
  fold_engine_scoreboard scoreboard = new();
  bit                    tracking   = 1'b0;
  int                    error_count = 0;
  bit                    finishing  = 1'b0;
  bit                    verbose    = 1'b0;
  int                    error_limit = 20;

  task automatic finish_run();
    finishing = 1'b1;
    report_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void error(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void take_scoreboard_errors();
    while (scoreboard.errors.size() > 0)
      error(scoreboard.errors.pop_front());
  endfunction

  always @(posedge clk)
    if (error_count >= error_limit && !finishing)
      finish_run();

  // ----------------------------------------------------------------
  // Sample-domain state seen by the testbench
  // ----------------------------------------------------------------
  longint  edge_count            = 0;
  int      sample_edges_since_release = 0;
  bit      sample_accepting      = 1'b0;
  bit      sample_reset_seen     = 1'b0;
  int      sample_fall_count     = 0;
  realtime sample_accept_time    = 0;
  realtime sample_fall_time      = 0;

  // Port-domain state
  int      port_edges_since_release = 0;
  bit      port_reset_seen       = 1'b0;
  int      port_reset_count      = 0;
  bit      port_ack_previous     = 1'b0;
  bit      port_req_previous     = 1'b0;

  // Last rise of cfg_ack
  realtime ack_rise_time         = 0;
  realtime ack_rise_after_fall   = 0;
  bit      ack_rise_out_of_reset = 1'b0;
  bit      ack_rise_rst_n        = 1'b0;

  // Pass-through history, newest first
  sample_t pass_history[4];
  sample_t last_left;
  bit      last_left_known       = 1'b0;

  // Profile bus
  bit          beat_held         = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          flush_beat_index  = 0;
  longint      flush_first_edge  = 0;
  longint      lane_sum[LANES];
  longint      boundary_edges[$];
  int          flushes_seen      = 0;
  int          flushes_in_epoch  = 0;

  // Figures
  bit      measuring             = 1'b0;
  int      flush_cycles_figure   = 0;
  real     lane_rate_figure      = 1.0e9;
  int      measured_flushes      = 0;

  // Register-port figures
  int      access_count          = 0;
  int      access_cycles_least   = 1 << 30;
  int      access_cycles_most    = 0;

  // ----------------------------------------------------------------
  // Reset bookkeeping
  // ----------------------------------------------------------------
  always @(negedge rst_n) begin
    if (verbose)
      $display("%0.1f ns: rst_n falls", $realtime);
    sample_fall_count++;
    sample_fall_time = $realtime;
    sample_reset_seen = 1'b1;
    for (int i = 0; i < 4; i++)
      pass_history[i] = '0;
    last_left_known  = 1'b0;
    beat_held        = 1'b0;
    flush_beat_index = 0;
    flushes_in_epoch = 0;
    boundary_edges.delete();
    if (tracking)
      scoreboard.reset_fall();
    take_scoreboard_errors();
  end

  always @(negedge cfg_rst_n) begin
    port_reset_count++;
    port_reset_seen = 1'b1;
    cfg_req         = 1'b0;
  end

  // ----------------------------------------------------------------
  // Sample generator
  // ----------------------------------------------------------------
  localparam int CHANNEL_ORDERED = 0;
  localparam int CHANNEL_RANDOM  = 1;
  localparam int CHANNEL_PATTERN = 2;
  localparam int DATA_RANDOM     = 0;
  localparam int DATA_WEIGHT_ONE = 1;
  localparam int DATA_SMALL      = 2;

  int     gen_valid_percent         = 100;
  int     gen_spectrum_length       = 64;
  int     gen_subintegration_cycles = 0;
  int     gen_boundary_requests     = 0;
  bit     gen_boundary_now          = 1'b0;
  int     gen_channel_mode          = CHANNEL_ORDERED;
  int     gen_channel_count         = CHANNELS;
  int     gen_channel_pattern[$];
  int     gen_marker_channel        = 0;
  int     gen_data_mode             = DATA_RANDOM;
  bit     gen_loud_boundary         = 1'b0;
  int     gen_cal_percent           = 0;
  int     gen_stray_percent         = 0;
  int     gen_ready_percent         = 100;
  int     spectrum_position         = 0;
  int     pattern_position          = 0;
  longint cycles_since_boundary     = 0;
  int     channel_order[CHANNELS];
  int     boundaries_postponed      = 0;
  int     boundaries_sent           = 0;
  bit     every_cycle_valid         = 1'b1;
  bit     gen_hold_markers          = 1'b0;
  bit     gen_marker_now            = 1'b0;

  function automatic bit [7:0] random_byte(int low, int high);
    return 8'($signed(low + int'($urandom_range(high - low))));
  endfunction

  function automatic bit [31:0] beam_weight_one();
    bit [7:0] x_real;
    x_real = $urandom_range(1) ? 8'd16 : 8'hF0;
    return {random_byte(-8, 8), random_byte(-8, 8), random_byte(-8, 8), x_real};
  endfunction

  function automatic bit [31:0] beam_loud();
    bit [31:0] beam;
    for (int i = 0; i < 4; i++)
      beam[8 * i +: 8] = $urandom_range(1) ? random_byte(100, 127) : random_byte(-128, -100);
    return beam;
  endfunction

  function automatic void new_channel_order(int first);
    int position;
    for (int i = 0; i < CHANNELS; i++)
      channel_order[i] = i;
    for (int i = CHANNELS - 1; i > 0; i--) begin
      int j;
      int swap;
      j                = $urandom_range(i);
      swap             = channel_order[i];
      channel_order[i] = channel_order[j];
      channel_order[j] = swap;
    end
    position = 0;
    for (int i = 0; i < CHANNELS; i++)
      if (channel_order[i] == first)
        position = i;
    channel_order[position] = channel_order[0];
    channel_order[0]        = first;
  endfunction

  always @(negedge clk) begin
    bit         valid;
    bit         marker;
    bit         boundary;
    bit         due;
    int         channel;
    bit [191:0] data;

    valid = gen_boundary_now || ($urandom_range(99) < gen_valid_percent);
    if (!valid)
      every_cycle_valid = 1'b0;
    if (valid) begin
      marker = gen_boundary_now || gen_marker_now || (spectrum_position == 0 && !gen_hold_markers);
      gen_marker_now = 1'b0;
      if (marker) begin
        spectrum_position = 0;
        new_channel_order(gen_marker_channel >= 0 ? gen_marker_channel : int'($urandom_range(gen_channel_count - 1)));
      end

      // Channel
      case (gen_channel_mode)
        CHANNEL_RANDOM:  channel = $urandom_range(gen_channel_count - 1);
        CHANNEL_PATTERN: begin
          channel          = gen_channel_pattern[pattern_position % gen_channel_pattern.size()];
          pattern_position = pattern_position + 1;
        end
        default:         channel = channel_order[spectrum_position % CHANNELS];
      endcase
      if (marker && gen_marker_channel >= 0 && gen_channel_mode != CHANNEL_PATTERN)
        channel = gen_marker_channel;

      // Boundary
      boundary = 1'b0;
      if (marker) begin
        due = gen_boundary_now || gen_boundary_requests > 0 ||
              (gen_subintegration_cycles > 0 && cycles_since_boundary >= gen_subintegration_cycles);
        if (due && !gen_boundary_now && tracking && !scoreboard.primary().boundary_decided(3)) begin
          due = 1'b0;
          boundaries_postponed++;
        end
        if (due) begin
          boundary              = 1'b1;
          boundaries_sent++;
          cycles_since_boundary = 0;
          if (!gen_boundary_now && gen_boundary_requests > 0)
            gen_boundary_requests--;
        end
        gen_boundary_now = 1'b0;
      end else if ($urandom_range(99) < gen_stray_percent) begin
        boundary = 1'b1;
      end

      // Data
      for (int beam = 0; beam < LANES; beam++)
        case (gen_data_mode)
          DATA_WEIGHT_ONE: data[32 * beam +: 32] = beam_weight_one();
          DATA_SMALL:      data[32 * beam +: 32] = {random_byte(-40, 40), random_byte(-40, 40),
                                                    random_byte(-40, 40), random_byte(-40, 40)};
          default:         data[32 * beam +: 32] = $urandom;
        endcase
      if (gen_loud_boundary && marker && boundary)
        for (int beam = 0; beam < LANES; beam++)
          data[32 * beam +: 32] = beam_loud();

      in_valid    = 1'b1;
      in_data     = data;
      in_channel  = 6'(channel);
      in_spectrum = marker;
      in_boundary = boundary;
      in_cal      = $urandom_range(99) < gen_cal_percent;
      if (!(spectrum_position == 0 && gen_hold_markers))
        spectrum_position++;
      if (spectrum_position >= gen_spectrum_length)
        spectrum_position = 0;
    end else begin
      // Idle cycle with noise on every other field
      for (int beam = 0; beam < LANES; beam++)
        in_data[32 * beam +: 32] = $urandom;
      in_valid    = 1'b0;
      in_channel  = 6'($urandom);
      in_spectrum = 1'($urandom);
      in_boundary = 1'($urandom);
      in_cal      = 1'($urandom);
    end
    cycles_since_boundary++;
    profile_ready = $urandom_range(99) < gen_ready_percent;
  end

  // ----------------------------------------------------------------
  // Sample-domain monitor
  // ----------------------------------------------------------------
  function automatic void check_pass_through(sample_t sample);
    sample_t expected;
    sample_t seen;
    expected = pass_history[3];
    seen     = {out_valid, out_data, out_channel, out_spectrum, out_boundary, out_cal};
    if (out_valid !== expected.valid)
      error($sformatf("pass-through: out_valid %b, expected %b (input at edge %0d)", out_valid, expected.valid,
                      edge_count - 4));
    else if (expected.valid) begin
      if (seen !== expected)
        error($sformatf("pass-through: out_ %h, expected %h", seen, expected));
      last_left       = expected;
      last_left_known = 1'b1;
    end else if (last_left_known) begin
      if (seen[198:0] !== last_left[198:0])
        error($sformatf("pass-through: out_ changed while out_valid low: %h, last sample %h", seen, last_left));
    end
    pass_history[3] = pass_history[2];
    pass_history[2] = pass_history[1];
    pass_history[1] = pass_history[0];
    pass_history[0] = sample_accepting && sample.valid ? sample : '0;
  endfunction

  function automatic void check_profile();
    bit transfer;
    if ($isunknown(profile_valid))
      error("profile_valid unknown after reset");
    if (!sample_accepting && profile_valid === 1'b1)
      error("profile_valid high while the sample domain is in reset");
    if (beat_held && (profile_valid !== 1'b1 || profile_data !== held_data || profile_last !== held_last))
      error($sformatf("profile beat withdrawn or changed before transfer: %b %h %b, held %h %b", profile_valid,
                      profile_data, profile_last, held_data, held_last));
    transfer = sample_accepting && profile_valid === 1'b1 && profile_ready === 1'b1;
    if (transfer) begin
      int pair;
      if (flush_beat_index == 0) begin
        if (verbose)
          $display("%0.1f ns: flush starts at edge %0d", $realtime, edge_count);
        flush_first_edge = edge_count;
        for (int lane = 0; lane < LANES; lane++)
          lane_sum[lane] = 0;
      end
      pair = flush_beat_index / WORDS;
      if (pair < PAIRS) begin
        lane_sum[2 * pair] += profile_data[31:0];
        if (2 * pair + 1 < LANES)
          lane_sum[2 * pair + 1] += profile_data[63:32];
      end
      flush_beat_index++;
      if (tracking)
        void'(scoreboard.profile_beat(profile_data, profile_last));
      if (profile_last === 1'b1)
        flush_finished();
    end
    beat_held = sample_accepting && profile_valid === 1'b1 && profile_ready !== 1'b1;
    held_data = profile_data;
    held_last = profile_last;
  endfunction

  function automatic void flush_finished();
    int     cycles;
    longint samples;
    cycles = int'(edge_count - flush_first_edge + 1);
    if (verbose)
      $display("%0.1f ns: flush ends at edge %0d after %0d cycles", $realtime, edge_count, cycles);
    flushes_seen++;
    flushes_in_epoch++;
    if (measuring) begin
      measured_flushes++;
      if (cycles > flush_cycles_figure)
        flush_cycles_figure = cycles;
      if (boundary_edges.size() > flushes_in_epoch) begin
        samples = boundary_edges[flushes_in_epoch] - boundary_edges[flushes_in_epoch - 1];
        for (int lane = 0; lane < LANES; lane++)
          if (real'(lane_sum[lane]) / real'(samples) < lane_rate_figure)
            lane_rate_figure = real'(lane_sum[lane]) / real'(samples);
      end else
        error("testbench: flush without two boundaries to measure against");
    end
    flush_beat_index = 0;
  endfunction

  always @(posedge clk) begin
    sample_t sample;
    int      accepted_before;
    edge_count++;
    if (rst_n !== 1'b1)
      sample_edges_since_release = 0;
    else if (sample_edges_since_release < 1000000)
      sample_edges_since_release++;
    // With test_mode high the reset synchronizer is bypassed, and the first edge after rst_n
    // rises takes a sample
    sample_accepting = rst_n === 1'b1 && sample_edges_since_release >= (test_mode === 1'b1 ? 1 : 3);
    if (sample_edges_since_release == 3)
      sample_accept_time = $realtime;
    sample = {in_valid, in_data, in_channel, in_spectrum, in_boundary, in_cal};
    if (sample_reset_seen) begin
      check_pass_through(sample);
      check_profile();
    end
    if (tracking) begin
      accepted_before = scoreboard.primary().accepted_boundaries;
      scoreboard.clock(sample_accepting, sample);
      if (scoreboard.primary().accepted_boundaries != accepted_before) begin
        boundary_edges.push_back(edge_count);
        if (verbose)
          $display("%0.1f ns: boundary %0d accepted at edge %0d (%0d alternatives)", $realtime,
                   scoreboard.primary().boundary_count - 1, edge_count, scoreboard.alternatives.size());
      end else if (verbose && sample_accepting && sample.valid && sample.spectrum && sample.boundary)
        $display("%0.1f ns: boundary %0d refused at edge %0d", $realtime, scoreboard.primary().boundary_count - 1,
                 edge_count);
    end
    take_scoreboard_errors();
  end

  // ----------------------------------------------------------------
  // Register-port monitor
  // ----------------------------------------------------------------
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1)
      port_edges_since_release = 0;
    else if (port_edges_since_release < 1000000)
      port_edges_since_release++;
    if (port_reset_seen) begin
      if ($isunknown(cfg_ack))
        error("cfg_ack unknown after reset");
      if (cfg_rst_n !== 1'b1 && cfg_ack === 1'b1)
        error("cfg_ack high during cfg_rst_n");
      if (cfg_ack === 1'b1 && !port_ack_previous && !port_req_previous)
        error("cfg_ack rose without a request");
    end
    port_ack_previous = cfg_ack === 1'b1;
    port_req_previous = cfg_req === 1'b1;
  end

  // The sample domain has left reset once the third clk edge after the last rise of rst_n has
  // passed, and no later fall has come
  function automatic void note_ack_rise();
    ack_rise_time         = $realtime;
    ack_rise_after_fall   = $realtime - sample_fall_time;
    ack_rise_out_of_reset = sample_accept_time > sample_fall_time;
    ack_rise_rst_n        = rst_n === 1'b1;
  endfunction

  always @(posedge cfg_ack)
    note_ack_rise();

  // ----------------------------------------------------------------
  // Host of the register port
  // ----------------------------------------------------------------
  bit [31:0] last_read;

  // Requests to the host process, which alone drives the port
  bit        request_pending = 1'b0;
  bit        request_done    = 1'b0;
  bit        request_write;
  bit [15:0] request_address;
  bit [31:0] request_data;
  int        request_hold;
  bit [31:0] request_read_data;
  close_t    request_outcome;

  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output close_t outcome,
                                 input int hold_cycles = -1);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_hold    = hold_cycles;
    request_done    = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    read_data = request_read_data;
    outcome   = request_outcome;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      host_access(request_write, request_address, request_data, request_read_data, request_outcome,
                  request_hold);
      request_done = 1'b1;
    end
  end

  task automatic host_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output close_t outcome, input int hold_cycles);
    int      waited;
    int      cycles;
    int      sample_falls_at_start;
    int      port_resets_at_start;
    bit      abandoned;
    realtime request_time;

    read_data = '0;
    outcome   = CLOSE_NORMAL;
    if (hold_cycles < 0)
      hold_cycles = $urandom_range(7) == 0 ? $urandom_range(3, 1) : 0;

    // Free port: out of reset, acknowledge low, no open access
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n === 1'b1 && port_edges_since_release >= 2 && !port_ack_previous && !scoreboard.busy())
        break;
      waited++;
      if (waited > ACCESS_TIMEOUT_CYCLES) begin
        error("register port: never free for a new access");
        return;
      end
    end

    // Phase 1
    sample_falls_at_start = sample_fall_count;
    port_resets_at_start  = port_reset_count;
    request_time          = $realtime;
    if (tracking)
      scoreboard.open_access(write, address, data, sample_accepting);
    cfg_write      = write;
    cfg_address    = address;
    cfg_write_data = write ? data : 32'($urandom);
    cfg_req        = 1'b1;

    // Phase 2
    cycles    = 0;
    abandoned = 1'b0;
    forever begin
      @(posedge cfg_clk);
      cycles++;
      if (port_reset_count != port_resets_at_start) begin
        abandoned = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1)
        break;
      if (cycles > ACCESS_TIMEOUT_CYCLES) begin
        error($sformatf("register port: no cfg_ack for %0d cycles (address %h)", cycles, address));
        cfg_req = 1'b0;
        if (tracking)
          scoreboard.close_access(CLOSE_ABANDONED, '0);
        return;
      end
    end
    if (abandoned) begin
      outcome = CLOSE_ABANDONED;
      if (tracking)
        scoreboard.close_access(CLOSE_ABANDONED, '0);
      return;
    end
    read_data = cfg_read_data;

    // Whether this edge shows cfg_ack before or after its rise is a race, so the outcome is
    // decided by the time of the rise. A rise at this very edge may not have been noted yet.
    if (ack_rise_time <= request_time)
      note_ack_rise();
    if (sample_fall_count == sample_falls_at_start) begin
      outcome = CLOSE_NORMAL;
      access_count++;
      if (cycles < access_cycles_least)
        access_cycles_least = cycles;
      if (cycles > access_cycles_most)
        access_cycles_most = cycles;
    end else if (ack_rise_time < sample_fall_time)
      outcome = CLOSE_BEFORE_RESET;
    else
      outcome = CLOSE_AFTER_RESET;
    if (!ack_rise_out_of_reset)
      error($sformatf("register port: access to %h acknowledged before the sample domain left reset %s",
                      address, $sformatf("(cfg_ack rose %0.1f ns after rst_n fell%s)", ack_rise_after_fall,
                                         ack_rise_rst_n ? "" : ", with rst_n low")));
    if (sample_fall_count > sample_falls_at_start + 1)
      error("testbench: two sample-domain resets inside one access");
    if (verbose)
      $display("%0.1f ns: %s %h %h outcome %0d after %0d cycles (%0d alternatives)", $realtime,
               write ? "write" : "read", address, write ? data : read_data, outcome, cycles,
               scoreboard.alternatives.size());
    if (tracking)
      scoreboard.close_access(outcome, read_data);
    take_scoreboard_errors();

    // Request held a while after the acknowledge
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge cfg_clk);
      if (port_reset_count != port_resets_at_start)
        return;
      if (cfg_ack !== 1'b1)
        error($sformatf("register port: cfg_ack fell while cfg_req was high (address %h)", address));
      if (!write && cfg_read_data !== read_data)
        error($sformatf("register port: cfg_read_data changed while cfg_ack high (address %h)", address));
    end

    // Phases 3 and 4
    @(negedge cfg_clk);
    if (port_reset_count != port_resets_at_start)
      return;
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    if (port_reset_count != port_resets_at_start)
      return;
    if (cfg_ack !== 1'b1)
      error($sformatf("register port: cfg_ack fell before an edge saw cfg_req low (address %h)", address));
    if (!write && cfg_read_data !== read_data)
      error($sformatf("register port: cfg_read_data changed while cfg_ack high (address %h)", address));
    @(posedge cfg_clk);
    if (port_reset_count != port_resets_at_start)
      return;
    if (cfg_ack !== 1'b0)
      error($sformatf("register port: cfg_ack still high one edge after cfg_req low (address %h)", address));
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    close_t    outcome;
    register_access(1'b1, address, data, ignored, outcome);
  endtask

  task automatic read_register(bit [15:0] address);
    close_t outcome;
    register_access(1'b0, address, '0, last_read, outcome);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // No spectrum marker may be inside the engine when rst_n falls
  task automatic hold_markers();
    gen_hold_markers = 1'b1;
    repeat (MARKER_SETTLE)
      @(negedge clk);
  endtask

  always @(negedge rst_n)
    gen_hold_markers = 1'b0;

  task automatic sample_reset_pulse(int extra_cycles = 0);
    hold_markers();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (sample_reset_cycles + extra_cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset_pulse(int extra_cycles = 0);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (port_reset_cycles + extra_cycles)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Both resets fall and rise together, at the minimum length of both
  task automatic both_reset_pulse();
    hold_markers();
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (sample_reset_cycles)
      @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Asserted at once, wherever the clocks stand
  task automatic reset_now(bit sample, bit port);
    if (sample && port)
      both_reset_pulse_now();
    else if (sample) begin
      rst_n = 1'b0;
      repeat (sample_reset_cycles)
        @(negedge clk);
      rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      #(port_reset_cycles * cfg_period_ns);
      @(negedge clk);
      cfg_rst_n = 1'b1;
    end
  endtask

  task automatic both_reset_pulse_now();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (sample_reset_cycles)
      @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_sample_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_port_ready();
    while (!(cfg_rst_n === 1'b1 && port_edges_since_release >= 3))
      @(posedge cfg_clk);
  endtask

  // ----------------------------------------------------------------
  // Engine settings
  // ----------------------------------------------------------------
  engine_settings settings = new();

  task automatic write_queued();
    while (settings.write_address.size() > 0)
      write_register(settings.write_address.pop_front(), settings.write_data.pop_front());
  endtask

  task automatic read_queued();
    while (settings.read_address.size() > 0)
      read_register(settings.read_address.pop_front());
  endtask

  task automatic write_all_settings(bit lane_modes = 1'b1);
    settings.queue_all(lane_modes);
    write_queued();
  endtask

  // ----------------------------------------------------------------
  // Sequencing helpers
  // ----------------------------------------------------------------
  function automatic fold_engine_model model();
    return scoreboard.primary();
  endfunction

  task automatic commit_next();
    write_register(ADDRESS_COMMIT, 32'(model().boundary_count));
  endtask

  task automatic wait_clear_done();
    while (model().cycles_out_of_reset < CLEAR_CYCLES + CLEAR_TOLERANCE + 8)
      @(posedge clk);
  endtask

  task automatic wait_flush_done();
    int waited;
    waited = 0;
    while (model().flush_pending) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        error("flush never finished");
        return;
      end
    end
    wait_sample_cycles(FLUSH_SETTLE_CYCLES + 4);
  endtask

  // One boundary that must be accepted, at the next spectrum marker
  task automatic boundary_accepted();
    int accepted_before;
    int waited;
    wait_flush_done();
    accepted_before = model().accepted_boundaries;
    gen_boundary_requests++;
    waited = 0;
    while (gen_boundary_requests > 0 || model().accepted_boundaries == accepted_before) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        error("testbench: requested boundary was not taken");
        gen_boundary_requests = 0;
        return;
      end
    end
  endtask

  // Fold for a number of cycles after the last boundary, then close the sub-integration
  task automatic next_subintegration(int cycles = SUBINTEGRATION_CYCLES);
    while (cycles_since_boundary < cycles)
      @(posedge clk);
    boundary_accepted();
  endtask

  // Stage, commit and apply at the next accepted boundary
  task automatic commit_and_apply(int cycles = SUBINTEGRATION_CYCLES);
    while (cycles_since_boundary < cycles - 300)
      @(posedge clk);
    wait_flush_done();
    commit_next();
    next_subintegration(cycles);
  endtask

  // Both resets, clocks running, then the register port free
  task automatic bring_up();
    tracking = 1'b1;
    both_reset_pulse();
    wait_port_ready();
  endtask

  // Sets up every lane, applies at the first boundary after the clear
  task automatic start_folding();
    write_all_settings();
    commit_next();
    wait_clear_done();
    boundary_accepted();
  endtask

  task automatic finish_flushes();
    gen_subintegration_cycles = 0;
    gen_ready_percent         = 100;
    wait_flush_done();
    wait_sample_cycles(16);
  endtask

  // Boundary a number of clk cycles after the next cfg_req rise
  task automatic boundary_after_request(int cycles);
    @(posedge cfg_req);
    repeat (cycles)
      @(posedge clk);
    gen_boundary_now = 1'b1;
  endtask

  // Latency of the register port, for the sweeps
  int access_cycles_estimate;
  int execution_offset = 8;

  // Cycle, after the request rises, at which the sample domain does an access: during the
  // clear, a refused boundary on every sample counts the cycles until BOUNDARY_COUNT is read
  task automatic measure_execution();
    int count_at_request;
    gen_spectrum_length       = 1;
    gen_subintegration_cycles = 1;
    fork
      read_register(ADDRESS_BOUNDARY_COUNT);
      begin
        @(posedge cfg_req);
        count_at_request = model().boundary_count;
      end
    join
    gen_subintegration_cycles = 0;
    gen_spectrum_length       = 64;
    execution_offset          = int'(last_read) - count_at_request;
    $display("register access done about %0d clk cycles after its request", execution_offset);
  endtask

  task automatic measure_access();
    longint start;
    fork
      read_register(ADDRESS_ID);
      begin
        @(posedge cfg_req);
        start = edge_count;
        @(posedge cfg_ack);
        access_cycles_estimate = int'(edge_count - start);
      end
    join
    $display("register access takes about %0d clk cycles", access_cycles_estimate);
  endtask

  // ----------------------------------------------------------------
  // Run: sustained workload
  // ----------------------------------------------------------------
  task automatic run_workload();
    gen_data_mode    = DATA_WEIGHT_ONE;
    gen_cal_percent  = 25;
    bring_up();
    settings.workload();
    start_folding();
    measuring        = 1'b1;
    every_cycle_valid = 1'b1;
    gen_subintegration_cycles = SUBINTEGRATION_CYCLES;
    while (model().accepted_boundaries < 5)
      @(posedge clk);
    finish_flushes();
    if (!every_cycle_valid)
      error("testbench: the workload left a cycle without a sample");
    if (measured_flushes != 4)
      error($sformatf("workload: %0d flushes seen, 4 expected", measured_flushes));
    if (flush_cycles_figure != FLUSH_BEATS)
      error($sformatf("workload: a flush took %0d cycles with profile_ready high, %0d expected",
                      flush_cycles_figure, FLUSH_BEATS));
    $display("FIGURE flush_cycles %0d", flush_cycles_figure);
    $display("FIGURE lane_samples_per_cycle %0.4f", lane_rate_figure);
  endtask

  // ----------------------------------------------------------------
  // Run: datapath, back-to-back hits and random settings
  // ----------------------------------------------------------------
  task automatic hit_segment(int valid_percent, int cycles, int first, int second = -1, int third = -1,
                             int fourth = -1);
    gen_channel_pattern.delete();
    gen_channel_pattern.push_back(first);
    if (second >= 0)
      gen_channel_pattern.push_back(second);
    if (third >= 0)
      gen_channel_pattern.push_back(third);
    if (fourth >= 0)
      gen_channel_pattern.push_back(fourth);
    gen_valid_percent = valid_percent;
    gen_channel_mode  = CHANNEL_PATTERN;
    wait_sample_cycles(cycles);
  endtask

  task automatic run_datapath();
    int a;
    int b;
    int c;
    int d;
    gen_data_mode     = DATA_RANDOM;
    gen_channel_count = 16;
    bring_up();

    // Four different channels, the last one gated out in every slot
    a = $urandom_range(gen_channel_count - 1);
    b = (a + 1 + $urandom_range(gen_channel_count - 2)) % gen_channel_count;
    c = b;
    while (c == a || c == b)
      c = $urandom_range(gen_channel_count - 1);
    d = c;
    while (d == a || d == b || d == c)
      d = $urandom_range(gen_channel_count - 1);
    settings.fixed_bins(a, b, d);
    settings.channels = gen_channel_count;
    gen_cal_percent   = 30;

    // Only the first 16 coefficients are applied, so the traffic keeps to them from the start
    gen_channel_pattern.push_back(a);
    gen_channel_mode = CHANNEL_PATTERN;
    start_folding();

    hit_segment(100, 300, a, b);
    hit_segment(100, 300, a, b, c);
    hit_segment(100, 200, a, a, b);
    hit_segment(100, 200, a, b, a, c);
    hit_segment(50, 300, a);
    hit_segment(70, 300, a, b);
    hit_segment(100, 200, a, d, b, d);
    hit_segment(100, 300, a);
    next_subintegration();

    // Random settings in slots 0 and 1, staged while folding, and random traffic
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(2, gen_channel_count);
    settings.blank_changed();
    write_all_settings();
    gen_channel_mode    = CHANNEL_RANDOM;
    gen_marker_channel  = -1;
    gen_valid_percent   = 85;
    gen_stray_percent   = 3;
    gen_spectrum_length = 16 + $urandom_range(48);
    commit_and_apply();
    gen_data_mode = DATA_SMALL;
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: profile back-pressure and overruns
  // ----------------------------------------------------------------
  task automatic run_backpressure();
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    gen_valid_percent = 90;
    bring_up();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(2, gen_channel_count);
    start_folding();
    gen_subintegration_cycles = 1200;
    gen_ready_percent = 60;
    while (model().accepted_boundaries < 2)
      @(posedge clk);
    for (int step = 0; step < 6; step++) begin
      gen_ready_percent = step % 3 == 0 ? 25 : (step % 3 == 1 ? 0 : 90);
      wait_sample_cycles(700);
      read_register(ADDRESS_STATUS);
      read_register(ADDRESS_OVERRUN_COUNT);
      read_register(ADDRESS_BOUNDARY_COUNT);
      if (step == 2)
        write_register(ADDRESS_STATUS, 32'h4);
    end
    gen_ready_percent = 50;
    while (model().accepted_boundaries < 5)
      @(posedge clk);
    finish_flushes();
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_OVERRUN_COUNT);
    if (model().refused_boundaries == 0 || model().overrun_count == 0)
      error("testbench: back-pressure run saw no overrun");
  endtask

  // ----------------------------------------------------------------
  // Run: register map and the cases where requests meet
  // ----------------------------------------------------------------
  task automatic run_registers();
    bit [15:0] unmapped[$];
    bit [15:0] target;

    gen_channel_mode = CHANNEL_RANDOM;
    bring_up();
    measure_execution();

    // Reset values, read while the clear runs
    read_register(ADDRESS_ID);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_TARGET);
    read_register(ADDRESS_BOUNDARY_COUNT);
    read_register(ADDRESS_OVERRUN_COUNT);
    read_register(ADDRESS_COMMIT);

    // Boundary during the clear that an apply targets
    write_register(ADDRESS_COMMIT, 32'h0);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_TARGET);
    gen_boundary_requests = 1;
    while (gen_boundary_requests > 0)
      @(posedge clk);
    wait_sample_cycles(8);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_BOUNDARY_COUNT);
    read_register(ADDRESS_OVERRUN_COUNT);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFF9);
    read_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h0000_0002);
    read_register(ADDRESS_STATUS);

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0018, 16'h001C, 16'h0040, 16'h00FC, 16'h0200, 16'h0204, 16'h0800, 16'h0FFC,
                 16'h100C, 16'h1010, 16'h103C, 16'h1064, 16'h107C, 16'h10A4, 16'h1140, 16'h11FC,
                 16'h160C, 16'h1BFC, 16'h1C00, 16'h1C04, 16'h1E40, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      settings.queue_write(unmapped[i], $urandom);
      settings.read_address.push_back(unmapped[i]);
    end
    write_queued();
    read_queued();

    // Read-only registers ignore writes, COMMIT reads 0
    write_register(ADDRESS_ID, $urandom);
    write_register(ADDRESS_TARGET, $urandom);
    write_register(ADDRESS_BOUNDARY_COUNT, $urandom);
    write_register(ADDRESS_OVERRUN_COUNT, $urandom);
    read_register(ADDRESS_ID);
    read_register(ADDRESS_TARGET);
    read_register(ADDRESS_BOUNDARY_COUNT);
    read_register(ADDRESS_OVERRUN_COUNT);

    // Every register of the map, written and read back, with byte offsets 1 to 3. Each GATE is
    // first written with its complement, so that every bit of it reads back at both values.
    // Every slot runs and lanes 0 and 5 keep every sample, for the staging writes further down.
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.every_slot_running(1'b0);
    settings.blank[0] = 2'b00;
    settings.blank[5] = 2'b00;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        settings.queue_write(slot_address(lane, slot, OFFSET_GATE), ~settings.gate[lane][slot]);
        settings.read_address.push_back(slot_address(lane, slot, OFFSET_GATE));
      end
    write_queued();
    read_queued();
    write_all_settings();
    settings.queue_read_all();
    read_queued();
    write_register(lane_address(2, OFFSET_SCALE) | 16'h3, 32'hFFFF_1234);
    read_register(lane_address(2, OFFSET_SCALE) | 16'h1);
    write_register(slot_address(3, 1, OFFSET_GATE) | 16'h2, 32'hFFFF_FFFF);
    read_register(slot_address(3, 1, OFFSET_GATE));
    write_register(lane_address(2, OFFSET_SCALE), 32'(settings.scale[2]));
    write_register(slot_address(3, 1, OFFSET_GATE), settings.gate[3][1]);

    // Folding with everything applied
    commit_next();
    wait_clear_done();
    boundary_accepted();

    // A commit while an apply is armed replaces its target
    settings.phase[0][0] = {16'($urandom), 32'($urandom)};
    settings.queue_slot(0, 0);
    write_queued();
    while (cycles_since_boundary < SUBINTEGRATION_CYCLES - 400)
      @(posedge clk);
    target = model().boundary_count + 2;
    write_register(ADDRESS_COMMIT, 32'(target));
    read_register(ADDRESS_TARGET);
    write_register(ADDRESS_COMMIT, 32'(target - 1));
    read_register(ADDRESS_TARGET);
    read_register(ADDRESS_STATUS);
    next_subintegration();
    read_register(ADDRESS_STATUS);

    // A staging write while armed is copied at the target
    write_register(slot_address(1, 2, OFFSET_FREQUENCY_1), $urandom);
    next_subintegration();
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_TARGET);
    next_subintegration();
    read_register(ADDRESS_STATUS);

    // Staging writes that meet the apply as it travels: a coefficient, lane 0 and lane 5, each
    // timed to reach its register while the boundary sample is at or before that register's
    // lanes. Every slot folds, so the profiles show whether the apply copied the write.
    for (int trial = 0; trial < 3; trial++) begin
      int        offset;
      bit [15:0] address;
      case (trial)
        0:       begin
          address = coefficient_address($urandom_range(CHANNELS - 1));
          offset  = execution_offset - 1;
        end
        1:       begin
          address = slot_address(0, $urandom_range(SLOTS - 1), OFFSET_PHASE_HIGH);
          offset  = execution_offset;
        end
        default: begin
          address = slot_address(5, $urandom_range(SLOTS - 1), OFFSET_PHASE_HIGH);
          offset  = execution_offset + 4;
        end
      endcase
      offset = offset < 0 ? 0 : offset;
      while (cycles_since_boundary < SUBINTEGRATION_CYCLES - 300)
        @(posedge clk);
      wait_flush_done();
      commit_next();
      while (cycles_since_boundary < SUBINTEGRATION_CYCLES)
        @(posedge clk);
      fork
        write_register(address, $urandom);
        boundary_after_request(offset);
      join
      wait_sample_cycles(8);
      read_register(ADDRESS_STATUS);
    end
    commit_and_apply();

    // STATUS write in the cycle that a refused boundary sets OVERRUN
    while (!model().flush_pending)
      @(posedge clk);
    gen_ready_percent = 0;
    for (int trial = 0; trial < 8; trial++) begin
      fork
        write_register(ADDRESS_STATUS, 32'h4);
        boundary_after_request(execution_offset - 4 + trial < 0 ? 0 : execution_offset - 4 + trial);
      join
      read_register(ADDRESS_STATUS);
      read_register(ADDRESS_OVERRUN_COUNT);
    end

    // Running values read back as staged
    for (int lane = 0; lane < LANES; lane += 2) begin
      settings.read_address.push_back(slot_address(lane, lane % SLOTS, OFFSET_PHASE_LOW));
      settings.read_address.push_back(slot_address(lane, lane % SLOTS, OFFSET_FREQUENCY_2));
      settings.read_address.push_back(slot_address(lane, lane % SLOTS, OFFSET_DERIVATIVE_HIGH));
    end
    read_queued();
    finish_flushes();
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Runs: resets
  // ----------------------------------------------------------------
  // One access of the kind picked by the step, with a reset some cycles after its request
  task automatic access_with_reset(int step, int offset, bit sample, bit port);
    bit [31:0] value;
    close_t    outcome;
    bit [15:0] address;
    bit        write;
    bit [31:0] data;
    int        kind;
    kind = step % 4;
    case (kind)
      0: begin
        write   = 1'b1;
        address = ADDRESS_COMMIT;
        data    = 32'(model().boundary_count + 16'd3);
      end
      1: begin
        write   = 1'b0;
        address = ADDRESS_BOUNDARY_COUNT;
        data    = '0;
      end
      2: begin
        write   = 1'b1;
        address = lane_address(step % LANES, OFFSET_SCALE);
        data    = $urandom;
      end
      default: begin
        write   = 1'b0;
        address = ADDRESS_STATUS;
        data    = '0;
      end
    endcase
    if (sample)
      hold_markers();
    fork
      register_access(write, address, data, value, outcome, step % 3);
      begin
        @(posedge cfg_req);
        repeat (offset)
          @(posedge clk);
        @(negedge clk);
        reset_now(sample, port);
      end
    join
    if (kind == 2 && write)
      settings.scale[step % LANES] = 16'(data);

    // First access after the reset, then read what the access may have changed
    if (port)
      wait_port_ready_first();
    read_register(ADDRESS_STATUS);
    if (kind == 0)
      read_register(ADDRESS_TARGET);
    if (kind == 2)
      read_register(address);
  endtask

  // Waits for the second edge after cfg_rst_n rises, so the next request meets the third
  task automatic wait_port_ready_first();
    while (!(cfg_rst_n === 1'b1 && port_edges_since_release >= 1))
      @(posedge cfg_clk);
  endtask

  task automatic sweep_resets(bit sample, bit port);
    int last_offset;
    last_offset = access_cycles_estimate + 40;
    for (int offset = 0; offset <= last_offset; offset++)
      access_with_reset(offset, offset, sample, port);
  endtask

  task automatic refold_after_reset(bit lane_modes = 1'b1);
    write_all_settings(lane_modes);
    commit_next();
    wait_clear_done();
    boundary_accepted();
    next_subintegration();
    finish_flushes();
  endtask

  task automatic run_reset_sample();
    bit [31:0] value;
    close_t    outcome;
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    gen_cal_percent   = 30;
    bring_up();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(2, gen_channel_count);

    // Staged lane modes unlike their reset values, for the last refold
    for (int lane = 0; lane < LANES; lane++) begin
      settings.blank[lane]         = 2'b01;
      settings.schedule[lane][1:0] = 2'd1;
    end
    start_folding();
    measure_access();

    // Staged and not committed: rst_n clears the written flags
    for (int lane = 0; lane < LANES; lane++) begin
      settings.queue_write(lane_address(lane, OFFSET_SCALE), $urandom);
      settings.queue_write(slot_address(lane, 0, OFFSET_PHASE_HIGH), $urandom);
    end
    for (int channel = 0; channel < gen_channel_count; channel++)
      settings.queue_write(coefficient_address(channel), $urandom);
    write_queued();

    // Mid-traffic, with a flush under way, and the first accesses after it
    next_subintegration();
    while (model().flush_sent < 300)
      @(posedge clk);
    sample_reset_pulse();
    read_register(ADDRESS_BOUNDARY_COUNT);
    write_register(ADDRESS_COMMIT, 32'h2);
    read_register(ADDRESS_STATUS);
    read_register(slot_address(3, 1, OFFSET_FREQUENCY_0));

    // In every cycle of a transfer
    gen_subintegration_cycles = 97;
    sweep_resets(1'b1, 1'b0);

    // An access already requested while rst_n is low
    fork
      sample_reset_pulse(8);
      begin
        @(negedge rst_n);
        repeat (3)
          @(posedge cfg_clk);
        register_access(1'b0, ADDRESS_BOUNDARY_COUNT, '0, value, outcome);
      end
    join
    read_register(ADDRESS_STATUS);

    // rst_n while cfg_ack is high and cfg_req not yet lowered
    for (int trial = 0; trial < 3; trial++) begin
      hold_markers();
      fork
        register_access(1'b1, ADDRESS_COMMIT, 32'(model().boundary_count + 16'd4), value, outcome, 40);
        begin
          @(posedge cfg_ack);
          repeat (trial)
            @(posedge cfg_clk);
          @(negedge clk);
          reset_now(1'b1, 1'b0);
        end
      join
      read_register(ADDRESS_STATUS);
      read_register(ADDRESS_TARGET);
    end

    // BLANK and SCHEDULE are left at their reset values, and an apply must not copy their
    // staged values, which were written before the resets
    gen_subintegration_cycles = 0;
    refold_after_reset(1'b0);
  endtask

  task automatic run_reset_port();
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    bring_up();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(2, gen_channel_count);
    start_folding();
    measure_access();
    gen_subintegration_cycles = SUBINTEGRATION_CYCLES;

    // Mid-traffic: folding and flushes go on, and staged flags survive
    for (int lane = 0; lane < LANES; lane++)
      settings.queue_write(slot_address(lane, 1, OFFSET_PHASE_HIGH), $urandom);
    settings.queue_write(coefficient_address(3), $urandom);
    write_queued();
    while (!model().flush_pending)
      @(posedge clk);
    port_reset_pulse();
    read_register(ADDRESS_STATUS);
    sweep_resets(1'b0, 1'b1);
    gen_subintegration_cycles = 0;
    commit_and_apply();
    next_subintegration();
    finish_flushes();
  endtask

  task automatic run_reset_both();
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    gen_ready_percent = 50;

    // Random start: no reset yet, traffic on the sample bus
    tracking = 1'b0;
    wait_sample_cycles(50 + $urandom_range(200));

    // rst_n with test_mode high, released between clock edges
    @(negedge clk);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    repeat (sample_reset_cycles)
      @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    test_mode = 1'b0;

    // rst_n alone from the random state
    sample_reset_pulse();
    wait_sample_cycles(100 + $urandom_range(100));

    // Both together, then everything is tracked
    tracking = 1'b1;
    both_reset_pulse();
    wait_port_ready();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(2, gen_channel_count);
    start_folding();
    measure_access();
    next_subintegration();
    gen_subintegration_cycles = 97;
    sweep_resets(1'b1, 1'b1);
    gen_subintegration_cycles = 0;
    gen_ready_percent         = 100;
    refold_after_reset();
  endtask

  // ----------------------------------------------------------------
  // Run: one slot of one lane committed while the others fold
  // ----------------------------------------------------------------
  task automatic run_slot_commit();
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    gen_cal_percent   = 30;
    bring_up();
    settings.randomize_all(DERIVATIVE_SMALL);
    settings.every_slot_running(1'b0);
    settings.channels = gen_channel_count;
    start_folding();
    next_subintegration();

    // Phase and frequency of lane 2 slot 1 only
    settings.phase[2][1]     = {16'($urandom), 32'($urandom)};
    settings.frequency[2][1] = random_frequency();
    write_register(slot_address(2, 1, OFFSET_PHASE_LOW), settings.phase[2][1][31:0]);
    write_register(slot_address(2, 1, OFFSET_PHASE_HIGH), 32'(settings.phase[2][1][47:32]));
    write_register(slot_address(2, 1, OFFSET_FREQUENCY_0), settings.frequency[2][1][31:0]);
    write_register(slot_address(2, 1, OFFSET_FREQUENCY_1), settings.frequency[2][1][63:32]);
    write_register(slot_address(2, 1, OFFSET_FREQUENCY_2), 32'(settings.frequency[2][1][71:64]));
    commit_and_apply();

    // Only the gate of a running slot
    settings.gate[4][3] = random_gate(1'b0, 1'b1);
    write_register(slot_address(4, 3, OFFSET_GATE), settings.gate[4][3]);
    commit_and_apply();

    // Only the dispersion term, and single registers of the other slots
    write_register(slot_address(0, 2, OFFSET_DISPERSION), $urandom);
    settings.queue_single_registers(0, 0, 2);
    write_queued();
    commit_and_apply();

    // Disabled for a sub-integration, then enabled by its gate alone
    settings.gate[3][0][31] = 1'b0;
    write_register(slot_address(3, 0, OFFSET_GATE), settings.gate[3][0]);
    settings.queue_single_registers(1, 3, 0);
    write_queued();
    commit_and_apply();
    settings.gate[3][0][31] = 1'b1;
    write_register(slot_address(3, 0, OFFSET_GATE), settings.gate[3][0]);
    settings.queue_single_registers(2, 3, 0);
    write_queued();
    commit_and_apply();

    // Half of a phase
    write_register(slot_address(5, 1, OFFSET_PHASE_LOW), $urandom);
    settings.queue_single_registers(3, 5, 1);
    write_queued();
    commit_and_apply();
    settings.queue_single_registers(4, LANES, 0);
    write_queued();
    commit_and_apply();
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: frequency derivative over many spectra
  // ----------------------------------------------------------------
  task automatic run_derivative();
    gen_channel_mode    = CHANNEL_RANDOM;
    gen_channel_count   = 16;
    gen_spectrum_length = 4;
    bring_up();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.every_slot_running(1'b1);
    settings.channels = gen_channel_count;
    start_folding();
    for (int step = 0; step < 3; step++) begin
      wait_sample_cycles(400);
      read_register(slot_address(step, step, OFFSET_PHASE_LOW));
      read_register(slot_address(step, step, OFFSET_FREQUENCY_1));
      read_register(slot_address(step, step, OFFSET_DERIVATIVE_HIGH));
      next_subintegration();
    end
    // One derivative alone, long after the first apply. Any other field that this apply copied
    // again would jump back by hundreds of large derivative steps.
    settings.derivative[1][2] = random_derivative(DERIVATIVE_LARGE);
    write_register(slot_address(1, 2, OFFSET_DERIVATIVE_LOW), settings.derivative[1][2][31:0]);
    write_register(slot_address(1, 2, OFFSET_DERIVATIVE_HIGH), 32'(settings.derivative[1][2][47:32]));
    commit_and_apply();
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: coefficient change and the boundary sample
  // ----------------------------------------------------------------
  task automatic run_coefficient();
    int channel;
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_loud_boundary = 1'b1;
    gen_channel_count = 16;
    bring_up();
    settings.randomize_all(DERIVATIVE_SMALL);
    settings.loud_and_open();
    settings.light(2, gen_channel_count);
    start_folding();
    for (int trial = 0; trial < 4; trial++) begin
      channel            = $urandom_range(gen_channel_count - 1);
      gen_marker_channel = channel;
      settings.coefficient[channel] = settings.coefficient[channel] ^ 16'h8000 ^ 16'($urandom_range(16'h7FFF));
      write_register(coefficient_address(channel), 32'(settings.coefficient[channel]));
      write_register(coefficient_address((channel + 1) % gen_channel_count), $urandom);
      if (trial == 3)
        write_register(slot_address(1, 0, OFFSET_PHASE_HIGH), $urandom);
      commit_and_apply();
    end
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: applies that copy nothing
  // ----------------------------------------------------------------
  task automatic run_apply_missed();
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 16;
    bring_up();
    settings.randomize_all(DERIVATIVE_SMALL);
    settings.light(2, gen_channel_count);
    start_folding();

    // Target already passed when the commit arrives
    write_register(slot_address(0, 0, OFFSET_PHASE_HIGH), $urandom);
    write_register(ADDRESS_COMMIT, 32'(model().boundary_count - 16'd1));
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_TARGET);
    write_register(ADDRESS_COMMIT, 32'(model().boundary_count - 16'd300));
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_TARGET);
    write_register(ADDRESS_STATUS, 32'h2);
    while (cycles_since_boundary < SUBINTEGRATION_CYCLES)
      @(posedge clk);

    // Target refused by an overrun: the flush is held back and the apply is armed
    gen_ready_percent = 0;
    boundary_accepted();
    write_register(slot_address(1, 0, OFFSET_PHASE_LOW), $urandom);
    write_register(lane_address(4, OFFSET_BLANK), 32'h2);
    commit_next();
    read_register(ADDRESS_STATUS);
    write_register(lane_address(3, OFFSET_SCALE), $urandom);
    gen_boundary_requests = 1;
    while (gen_boundary_requests > 0)
      @(posedge clk);
    wait_sample_cycles(8);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_OVERRUN_COUNT);
    read_register(ADDRESS_TARGET);
    write_register(ADDRESS_STATUS, 32'h6);
    read_register(ADDRESS_STATUS);

    // Half of a new phase staged after the miss goes in only with the next commit
    write_register(slot_address(2, 1, OFFSET_PHASE_LOW), $urandom);

    // Commit against its own boundary, swept over the port latency
    measure_access();
    for (int offset = 0; offset <= access_cycles_estimate + 12; offset++) begin
      fork
        commit_next();
        boundary_after_request(offset);
      join
      wait_sample_cycles(4);
      read_register(ADDRESS_STATUS);
      read_register(ADDRESS_TARGET);
      write_register(ADDRESS_STATUS, 32'h6);
    end

    // The flush ends under back-pressure, the next boundary applies nothing
    gen_ready_percent = 40;
    wait_flush_done();
    gen_ready_percent = 100;
    next_subintegration(200);
    read_register(ADDRESS_STATUS);

    // Kept flags go in at the next apply
    commit_and_apply();
    next_subintegration();
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: spectrum markers inside the engine when rst_n falls
  // ----------------------------------------------------------------
  // The model keeps the outcome with the cut marker done and the one with it dropped. After the
  // reset one lane of each pair folds slot 0 again, picked by the distance, and the others stay
  // disabled as rst_n leaves them.
  task automatic marker_then_reset(int distance, bit boundary);
    gen_hold_markers = 1'b1;
    wait_sample_cycles(MARKER_SETTLE + 8);
    scoreboard.keep_snapshots(1'b1);
    @(posedge clk);
    if (boundary)
      gen_boundary_now = 1'b1;
    else
      gen_marker_now = 1'b1;
    repeat (distance)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (sample_reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    scoreboard.keep_snapshots(1'b0);

    // Active values are unknown after rst_n, so every field in use without a reset value is
    // applied again. BLANK and SCHEDULE keep their reset values.
    for (int pair = 0; pair < PAIRS; pair++)
      settings.queue_lane(2 * pair + (distance + pair + int'(boundary)) % 2, 1'b0);
    settings.queue_coefficients();
    write_queued();
    commit_next();
    wait_clear_done();
    boundary_accepted();
    next_subintegration(300);
    wait_flush_done();
  endtask

  task automatic run_reset_marker();
    int distance;
    gen_channel_mode  = CHANNEL_RANDOM;
    gen_channel_count = 4;
    bring_up();
    settings.randomize_all(DERIVATIVE_MIXED);
    settings.light(1, gen_channel_count);
    start_folding();
    next_subintegration(300);
    wait_flush_done();
    for (distance = 1; distance <= 6; distance++)
      marker_then_reset(distance, 1'b0);

    // A boundary that applies a new phase in lanes 0 and 5
    for (distance = 2; distance <= 5; distance++) begin
      settings.queue_write(slot_address(0, 0, OFFSET_PHASE_HIGH), $urandom);
      settings.queue_write(slot_address(5, 0, OFFSET_PHASE_HIGH), $urandom);
      write_queued();
      commit_next();
      marker_then_reset(distance, 1'b1);
    end
    finish_flushes();
  endtask

  // ----------------------------------------------------------------
  // Run: rst_n over the end of a register access
  // ----------------------------------------------------------------
  // rst_n falls, at its minimum length, in each clk cycle from before the sample domain does the
  // access until after cfg_ack has risen. A fall between the two must leave the access to be done
  // again on the reset state after the release.
  int reset_access_count   = 0;
  int reset_access_before  = 0;
  int reset_access_after   = 0;
  int reset_access_between = 0;

  task automatic access_with_sample_reset(bit write, bit [15:0] address, bit [31:0] data, int offset,
                                          output bit [31:0] value, output close_t outcome);
    hold_markers();
    fork
      register_access(write, address, data, value, outcome, 0);
      begin
        @(posedge cfg_req);
        repeat (offset)
          @(posedge clk);
        @(negedge clk);
        reset_now(1'b1, 1'b0);
      end
    join
    reset_access_count++;
    if (outcome == CLOSE_BEFORE_RESET)
      reset_access_before++;
    if (outcome == CLOSE_AFTER_RESET)
      reset_access_after++;
    if (verbose)
      $display("%0.1f ns: rst_n %0d clk cycles after the request to %h, outcome %0d", $realtime, offset, address,
               outcome);
  endtask

  // Reads of BOUNDARY_COUNT, folding with a boundary in every spectrum
  task automatic boundary_count_reads();
    bit [31:0] value;
    close_t    outcome;
    int        first;
    first = execution_offset > 2 ? execution_offset - 2 : 0;
    gen_subintegration_cycles = 1;
    for (int offset = first; offset <= access_cycles_estimate + 6; offset++) begin
      int waited;
      waited = 0;
      while (!(model().folding && model().boundary_count >= 12)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          error("testbench: no folding with BOUNDARY_COUNT at 12 or more");
          return;
        end
      end
      read_register(ADDRESS_BOUNDARY_COUNT);
      access_with_sample_reset(1'b0, ADDRESS_BOUNDARY_COUNT, '0, offset, value, outcome);
      if (offset > execution_offset && offset + 1 < access_cycles_estimate)
        reset_access_between++;

      // No boundary reaches the engine between the release and the access
      if (outcome == CLOSE_AFTER_RESET && value != 0)
        error($sformatf("reset_access: BOUNDARY_COUNT read %0d after the reset", value));
    end
    gen_subintegration_cycles = 0;
  endtask

  // Lane and its partner in the flush pair fold slot 0, from settings applied after the reset
  task automatic fold_pair(int lane);
    settings.queue_lane(lane, 1'b0);
    settings.queue_lane(lane ^ 1, 1'b0);
    settings.queue_coefficients();
    write_queued();
    commit_next();
    wait_clear_done();
    boundary_accepted();
    next_subintegration(200);
    wait_flush_done();
  endtask

  // BLANK = 3 written with the reset, then an apply and a flush. The lane must fold nothing unless
  // the write was acknowledged before rst_n fell, because the reset clears its written flag.
  task automatic blank_writes(int lane);
    bit [31:0] value;
    close_t    outcome;
    longint    start;
    int        latency;
    settings.randomize_all(DERIVATIVE_SMALL);
    settings.loud_and_open();
    settings.light(1, gen_channel_count);

    // Latency of this write, BLANK kept at its reset value
    fork
      write_register(lane_address(lane, OFFSET_BLANK), 32'h0);
      begin
        @(posedge cfg_req);
        start = edge_count;
        @(posedge cfg_ack);
        latency = int'(edge_count - start);
      end
    join
    $display("write of BLANK in lane %0d takes about %0d clk cycles", lane, latency);
    fold_pair(lane);

    for (int offset = latency - 11; offset <= latency + 3; offset++) begin
      access_with_sample_reset(1'b1, lane_address(lane, OFFSET_BLANK), 32'h3, offset, value, outcome);
      fold_pair(lane);
      if (outcome == CLOSE_AFTER_RESET && lane_sum[lane] != 0)
        error($sformatf("reset_access: lane %0d folded %0d with BLANK = 3 written after the reset", lane,
                        lane_sum[lane]));
      if (outcome != CLOSE_AFTER_RESET && lane_sum[lane] == 0)
        error($sformatf("reset_access: lane %0d folded nothing with BLANK = 3 written before the reset", lane));
      if (lane_sum[lane ^ 1] == 0)
        error($sformatf("reset_access: lane %0d folded nothing", lane ^ 1));
    end
  endtask

  task automatic run_reset_access();
    gen_channel_mode          = CHANNEL_RANDOM;
    gen_channel_count         = 4;
    gen_data_mode             = DATA_RANDOM;
    gen_valid_percent         = 100;
    gen_spectrum_length       = 64;
    gen_marker_channel        = 0;
    gen_cal_percent           = 30;
    gen_stray_percent         = 0;
    gen_ready_percent         = 100;
    gen_loud_boundary         = 1'b0;
    gen_subintegration_cycles = 0;
    bring_up();
    measure_execution();
    measure_access();
    boundary_count_reads();
    blank_writes(LANES - 1);
    finish_flushes();
    $display("reset_access: %0d accesses with rst_n, %0d acknowledged before it fell, %0d done after it",
             reset_access_count, reset_access_before, reset_access_after);
    $display("reset_access: %0d falls between the read in the sample domain and cfg_ack", reset_access_between);
    if (reset_access_before == 0 || reset_access_after == 0 || reset_access_between < 4)
      error("testbench: the rst_n sweep missed the end of the access");
  endtask

  // ----------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------
  function automatic void report_summary();
    $display("test %s seed %0d: %0d clk cycles, %0d flushes, %0d beats and %0d reads checked", test_name, seed,
             edge_count, flushes_seen, scoreboard.beats_checked, scoreboard.reads_checked);
    $display("test %s seed %0d: %0d accesses of %0d to %0d cfg_clk cycles, %0d boundaries sent, %0d postponed",
             test_name, seed, access_count, access_cycles_least, access_cycles_most, boundaries_sent,
             boundaries_postponed);
    $display("test %s seed %0d: at most %0d model alternatives", test_name, seed, scoreboard.most_alternatives);
  endfunction

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    real   reset_ns;
    string test_names[$];
    int    name_start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    cfg_phase_ns = 3.701 + 0.010 * (seed % 97);

    // Each reset's minimum: 4 cfg_clk cycles and 16 clk cycles
    reset_ns            = 4.0 * cfg_period_ns > 16.0 * period_ns ? 4.0 * cfg_period_ns : 16.0 * period_ns;
    sample_reset_cycles = int'($ceil(reset_ns / period_ns));
    port_reset_cycles   = int'($ceil(reset_ns / cfg_period_ns));
    $display("test %s seed %0d: clk %0.3f ns, cfg_clk %0.3f ns, resets %0d clk and %0d cfg_clk cycles", test_name,
             seed, period_ns, cfg_period_ns, sample_reset_cycles, port_reset_cycles);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(WATCHDOG_NS);
        error("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    // A run may name several tests, separated by commas, which follow one another
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    foreach (test_names[i])
      case (test_names[i])
        "workload":      run_workload();
        "datapath":      run_datapath();
        "backpressure":  run_backpressure();
        "registers":     run_registers();
        "reset_sample":  run_reset_sample();
        "reset_port":    run_reset_port();
        "reset_both":    run_reset_both();
        "slot_commit":   run_slot_commit();
        "derivative":    run_derivative();
        "coefficient":   run_coefficient();
        "apply_missed":  run_apply_missed();
        "reset_marker":  run_reset_marker();
        "reset_access":  run_reset_access();
        default:         error($sformatf("unknown test %s", test_names[i]));
      endcase
    take_scoreboard_errors();
    if (tracking && scoreboard.alternatives.size() > 1)
      $display("note: %0d model alternatives still open at the end", scoreboard.alternatives.size());
    finish_run();
  end

endmodule
