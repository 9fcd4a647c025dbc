// ----------------------------------------------------------------
// fold_engine.sv: top level of the fold engine
// ----------------------------------------------------------------
module fold_engine #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Sample input
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [5:0]   in_channel,
  input  logic         in_spectrum,
  input  logic         in_boundary,
  input  logic         in_cal,

  // Pass-through
  output logic         out_valid,
  output logic [191:0] out_data,
  output logic [5:0]   out_channel,
  output logic         out_spectrum,
  output logic         out_boundary,
  output logic         out_cal,

  // Profile bus
  output logic         profile_valid,
  input  logic         profile_ready,
  output logic [63:0]  profile_data,
  output logic         profile_last,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         cfg_ack,
  output logic [31:0]  cfg_read_data,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // One credit for each cycle of the round trip from a flush read to its
  // returned credit, so a flush streams a beat in every cycle.
  localparam int CREDITS = 2 * LANES + 6;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  logic rst_sync_n;
  logic cfg_rst_sync_n;

  reset_synchronizer u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // Each side of the register port crossing also clears its synchronizer
  // with the other domain's reset, so that no level from before a reset
  // of the sending domain is taken after it.
  logic rst_port_sync_n;
  logic cfg_rst_sample_sync_n;

  reset_synchronizer u_reset_port_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_port_sync_n)
  );

  reset_synchronizer u_cfg_reset_sample_sync (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sample_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 16'h0000;

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------
  logic        access_request;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  config_port u_config_port (
    .cfg_clk            (cfg_clk),
    .cfg_rst_sync_n     (cfg_rst_sync_n),
    .rst_port_sync_n    (rst_port_sync_n),
    .test_mode          (test_mode),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_ack            (cfg_ack),
    .cfg_read_data      (cfg_read_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  // ------------------------------------------------------------
  // Global units
  // ------------------------------------------------------------
  logic                   clear_done;
  logic                   flush_pending;
  logic                   folding;
  logic                   bank;
  logic                   boundary_accept;
  logic [5:0]             lookup_channel;
  logic                   apply_copy;
  logic [15:0]            lookup_coefficient;
  logic                   commit;
  logic [15:0]            commit_target;
  logic                   apply_armed;
  logic [15:0]            apply_target;
  logic [15:0]            boundary_count;
  logic                   apply_missed;
  logic                   overrun;
  logic                   apply_pending;
  logic [4:2]             apply_in_stage;
  logic                   coefficient_write;
  logic [5:0]             coefficient_index;
  logic [15:0]            coefficient_write_data;
  logic [15:0]            coefficient_read_data;
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic                   beat_last;
  logic                   credit_return;

  logic [LANES-1:0]       tap_valid;
  logic [LANES-1:0][31:0] tap_beam;
  logic [LANES-1:0]       tap_spectrum;
  logic [LANES-1:0]       tap_cal;
  logic [LANES-1:0]       tap_accept;
  logic [LANES-1:0]       tap_apply;
  logic [LANES-1:0]       tap_folding;
  logic [LANES-1:0]       tap_bank;
  logic [LANES-1:0][15:0] tap_coefficient;

  logic [LANES-1:0]       reg_write;
  logic [LANES-1:0]       reg_read;
  logic [LANES-1:0][8:0]  reg_address;
  logic [LANES-1:0][31:0] reg_write_data;
  logic [LANES-1:0][31:0] reg_read_data;

  logic [LANES-1:0]       clear;
  logic [LANES-1:0][8:0]  clear_address;
  logic [LANES-1:0]       flush_read;
  logic [LANES-1:0][8:0]  flush_address;
  logic [LANES-1:0]       flush_bank;
  logic [LANES-1:0][31:0] flush_read_data;
  logic [LANES-1:0]       drained;

  sample_feed #(
    .LANES (LANES)
  ) u_sample_feed (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_channel         (in_channel),
    .in_spectrum        (in_spectrum),
    .in_boundary        (in_boundary),
    .in_cal             (in_cal),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_channel        (out_channel),
    .out_spectrum       (out_spectrum),
    .out_boundary       (out_boundary),
    .out_cal            (out_cal),
    .clear_done         (clear_done),
    .flush_pending      (flush_pending),
    .folding            (folding),
    .bank               (bank),
    .boundary_accept    (boundary_accept),
    .lookup_channel     (lookup_channel),
    .apply_copy         (apply_copy),
    .lookup_coefficient (lookup_coefficient),
    .commit             (commit),
    .commit_target      (commit_target),
    .apply_armed        (apply_armed),
    .apply_target       (apply_target),
    .boundary_count     (boundary_count),
    .apply_missed       (apply_missed),
    .overrun            (overrun),
    .apply_pending      (apply_pending),
    .apply_in_stage     (apply_in_stage),
    .tap_valid          (tap_valid),
    .tap_beam           (tap_beam),
    .tap_spectrum       (tap_spectrum),
    .tap_cal            (tap_cal),
    .tap_accept         (tap_accept),
    .tap_apply          (tap_apply),
    .tap_folding        (tap_folding),
    .tap_bank           (tap_bank),
    .tap_coefficient    (tap_coefficient)
  );

  coefficient_table u_coefficient_table (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .write              (coefficient_write),
    .write_index        (coefficient_index),
    .write_data         (coefficient_write_data),
    .read_index         (coefficient_index),
    .read_data          (coefficient_read_data),
    .lookup_channel     (lookup_channel),
    .apply              (apply_copy),
    .lookup_coefficient (lookup_coefficient)
  );

  register_bus #(
    .LANES (LANES)
  ) u_register_bus (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .cfg_rst_sync_n         (cfg_rst_sample_sync_n),
    .test_mode              (test_mode),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .apply_armed            (apply_armed),
    .apply_target           (apply_target),
    .boundary_count         (boundary_count),
    .apply_missed           (apply_missed),
    .overrun                (overrun),
    .clearing               (~clear_done),
    .flush_pending          (flush_pending),
    .folding                (folding),
    .commit                 (commit),
    .commit_target          (commit_target),
    .apply_pending          (apply_pending),
    .apply_in_stage         (apply_in_stage),
    .coefficient_write      (coefficient_write),
    .coefficient_index      (coefficient_index),
    .coefficient_write_data (coefficient_write_data),
    .coefficient_read_data  (coefficient_read_data),
    .reg_write              (reg_write),
    .reg_read               (reg_read),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data)
  );

  flush_sequencer #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_flush_sequencer (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .test_mode       (test_mode),
    .boundary_accept (boundary_accept),
    .clear_done      (clear_done),
    .flush_pending   (flush_pending),
    .folding         (folding),
    .bank            (bank),
    .clear           (clear),
    .clear_address   (clear_address),
    .flush_read      (flush_read),
    .flush_address   (flush_address),
    .flush_bank      (flush_bank),
    .flush_read_data (flush_read_data),
    .drained         (drained),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .credit_return   (credit_return)
  );

  profile_output #(
    .DEPTH (CREDITS)
  ) u_profile_output (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .credit_return (credit_return),
    .profile_ready (profile_ready),
    .profile_valid (profile_valid),
    .profile_data  (profile_data),
    .profile_last  (profile_last)
  );

  // ------------------------------------------------------------
  // Beam lanes
  // ------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_column
    beam_lane u_beam_lane (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .test_mode       (test_mode),
      .tap_valid       (tap_valid[lane]),
      .tap_beam        (tap_beam[lane]),
      .tap_spectrum    (tap_spectrum[lane]),
      .tap_cal         (tap_cal[lane]),
      .tap_accept      (tap_accept[lane]),
      .tap_apply       (tap_apply[lane]),
      .tap_folding     (tap_folding[lane]),
      .tap_bank        (tap_bank[lane]),
      .tap_coefficient (tap_coefficient[lane]),
      .reg_write       (reg_write[lane]),
      .reg_read        (reg_read[lane]),
      .reg_address     (reg_address[lane]),
      .reg_write_data  (reg_write_data[lane]),
      .reg_read_data   (reg_read_data[lane]),
      .clear           (clear[lane]),
      .clear_address   (clear_address[lane]),
      .flush_read      (flush_read[lane]),
      .flush_address   (flush_address[lane]),
      .flush_bank      (flush_bank[lane]),
      .flush_read_data (flush_read_data[lane]),
      .drained         (drained[lane])
    );
  end

endmodule
