// ----------------------------------------------------------------
// beam_lane.sv: one beam's detector, predictor, aligner and banks
// ----------------------------------------------------------------
module beam_lane (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  input  logic        tap_valid,
  input  logic [31:0] tap_beam,
  input  logic        tap_spectrum,
  input  logic        tap_cal,
  input  logic        tap_accept,
  input  logic        tap_apply,
  input  logic        tap_folding,
  input  logic        tap_bank,
  input  logic [15:0] tap_coefficient,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [8:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  input  logic        clear,
  input  logic [8:0]  clear_address,
  input  logic        flush_read,
  input  logic [8:0]  flush_address,
  input  logic        flush_bank,
  output logic [31:0] flush_read_data,
  output logic        drained
);

  // ---------------------------------------------------------------
  // Sample register
  // ---------------------------------------------------------------
  // Apply, advance and schedule act at the tap itself, so that the
  // sample reads its own new values from this register on.
  logic spectrum;
  logic accept;
  logic apply;

  assign spectrum = tap_valid && tap_spectrum;
  assign accept   = tap_valid && tap_accept;
  assign apply    = tap_valid && tap_apply;

  logic        sample_valid;
  logic        sample_accept;
  logic [31:0] sample_beam;
  logic [15:0] sample_coefficient;
  logic        sample_folding;
  logic        sample_bank;
  logic        sample_cal;
  logic        sample_clk;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sample_valid  <= 1'b0;
      sample_accept <= 1'b0;
    end else begin
      sample_valid  <= tap_valid;
      sample_accept <= accept;
    end
  end

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (tap_valid),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_beam        <= tap_beam;
    sample_coefficient <= tap_coefficient;
    sample_folding     <= tap_folding;
    sample_bank        <= tap_bank;
    sample_cal         <= tap_cal;
  end

  // ---------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------
  logic [3:0][47:0]     staged_phase;
  logic [3:0][71:0]     staged_frequency;
  logic [3:0][47:0]     staged_derivative;
  logic [3:0]           phase_written;
  logic [3:0]           frequency_written;
  logic [3:0]           derivative_written;
  logic [15:0]          scale;
  logic [1:0]           blank;
  logic [15:0]          schedule_slots;
  logic [2:0]           schedule_last;
  logic [3:0][15:0]     dispersion;
  logic [3:0]           slot_enable;
  logic [3:0][1:0]      window_enable;
  logic [3:0][1:0][6:0] window_start;
  logic [3:0][1:0][6:0] window_stop;

  lane_registers u_registers (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .tap_apply          (apply),
    .staged_phase       (staged_phase),
    .staged_frequency   (staged_frequency),
    .staged_derivative  (staged_derivative),
    .phase_written      (phase_written),
    .frequency_written  (frequency_written),
    .derivative_written (derivative_written),
    .scale              (scale),
    .blank              (blank),
    .schedule_slots     (schedule_slots),
    .schedule_last      (schedule_last),
    .dispersion         (dispersion),
    .slot_enable        (slot_enable),
    .window_enable      (window_enable),
    .window_start       (window_start),
    .window_stop        (window_stop)
  );

  // ---------------------------------------------------------------
  // Predictor
  // ---------------------------------------------------------------
  logic [1:0]  owning_slot;
  logic [31:0] owning_phase;

  predictor u_predictor (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .tap_spectrum       (spectrum),
    .tap_accept         (accept),
    .tap_apply          (apply),
    .staged_phase       (staged_phase),
    .staged_frequency   (staged_frequency),
    .staged_derivative  (staged_derivative),
    .phase_written      (phase_written),
    .frequency_written  (frequency_written),
    .derivative_written (derivative_written),
    .schedule_slots     (schedule_slots),
    .schedule_last      (schedule_last),
    .owning_slot        (owning_slot),
    .owning_phase       (owning_phase)
  );

  // ---------------------------------------------------------------
  // Detector
  // ---------------------------------------------------------------
  logic [7:0] weight;

  detector u_detector (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .test_mode    (test_mode),
    .sample_valid (sample_valid),
    .sample_beam  (sample_beam),
    .scale        (scale),
    .weight       (weight)
  );

  // ---------------------------------------------------------------
  // Aligner
  // ---------------------------------------------------------------
  logic       fold_valid;
  logic       fold_accept;
  logic       fold_bank;
  logic [8:0] fold_address;

  aligner u_aligner (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .sample_valid       (sample_valid),
    .sample_accept      (sample_accept),
    .sample_folding     (sample_folding),
    .sample_bank        (sample_bank),
    .sample_cal         (sample_cal),
    .sample_coefficient (sample_coefficient),
    .owning_slot        (owning_slot),
    .owning_phase       (owning_phase),
    .blank              (blank),
    .dispersion         (dispersion),
    .slot_enable        (slot_enable),
    .window_enable      (window_enable),
    .window_start       (window_start),
    .window_stop        (window_stop),
    .fold_valid         (fold_valid),
    .fold_accept        (fold_accept),
    .fold_bank          (fold_bank),
    .fold_address       (fold_address)
  );

  // ---------------------------------------------------------------
  // Accumulator and banks
  // ---------------------------------------------------------------
  logic [1:0]       bank_write_enable;
  logic [1:0][8:0]  bank_write_address;
  logic [1:0][31:0] bank_write_data;
  logic [1:0]       bank_read_enable;
  logic [1:0][8:0]  bank_read_address;
  logic [1:0][31:0] bank_read_data;

  accumulator u_accumulator (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .fold_valid         (fold_valid),
    .fold_bank          (fold_bank),
    .fold_address       (fold_address),
    .fold_weight        (weight),
    .fold_accept        (fold_accept),
    .clear              (clear),
    .clear_address      (clear_address),
    .flush_read         (flush_read),
    .flush_address      (flush_address),
    .flush_bank         (flush_bank),
    .flush_read_data    (flush_read_data),
    .drained            (drained),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data)
  );

  // Bank 0 in the north row, bank 1 in the south row
  sram_bank u_bank_north (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  sram_bank u_bank_south (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

endmodule
