// ----------------------------------------------------------------
// predictor.sv: slot phase, frequency, derivative and schedule
// ----------------------------------------------------------------
module predictor (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_mode,

  input  logic             tap_spectrum,
  input  logic             tap_accept,
  input  logic             tap_apply,

  input  logic [3:0][47:0] staged_phase,
  input  logic [3:0][71:0] staged_frequency,
  input  logic [3:0][47:0] staged_derivative,
  input  logic [3:0]       phase_written,
  input  logic [3:0]       frequency_written,
  input  logic [3:0]       derivative_written,

  input  logic [15:0]      schedule_slots,
  input  logic [2:0]       schedule_last,

  output logic [1:0]       owning_slot,
  output logic [31:0]      owning_phase
);

  // ---------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------
  // An apply lands on a spectrum marker, and a copied field replaces
  // that marker's advance. Fields that are not copied advance as usual.
  logic             advance;
  logic [3:0][47:0] phase;

  assign advance = tap_spectrum || tap_apply;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [47:0] slot_phase;
    logic [71:0] frequency;
    logic [47:0] derivative;
    logic [47:0] phase_next;
    logic [71:0] frequency_next;
    logic        advance_clk;
    logic        derivative_clk;

    assign phase_next = (tap_apply && phase_written[slot])
                      ? staged_phase[slot]
                      : slot_phase + frequency[71:24];

    assign frequency_next = (tap_apply && frequency_written[slot])
                          ? staged_frequency[slot]
                          : frequency + {{24{derivative[47]}}, derivative};

    clock_gate u_advance_gate (
      .clk       (clk),
      .enable    (advance),
      .test_mode (test_mode),
      .gated_clk (advance_clk)
    );

    always_ff @(posedge advance_clk) begin
      slot_phase <= phase_next;
      frequency  <= frequency_next;
    end

    clock_gate u_derivative_gate (
      .clk       (clk),
      .enable    (tap_apply && derivative_written[slot]),
      .test_mode (test_mode),
      .gated_clk (derivative_clk)
    );

    always_ff @(posedge derivative_clk) begin
      derivative <= staged_derivative[slot];
    end

    assign phase[slot] = slot_phase;
  end

  // ---------------------------------------------------------------
  // Schedule pointer
  // ---------------------------------------------------------------
  logic [2:0] pointer;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pointer <= 3'd0;
    end else if (tap_accept) begin
      pointer <= 3'd0;
    end else if (tap_spectrum) begin
      pointer <= (pointer == schedule_last) ? 3'd0 : pointer + 3'd1;
    end
  end

  // ---------------------------------------------------------------
  // Owning slot of the sample past the tap
  // ---------------------------------------------------------------
  assign owning_slot  = schedule_slots[2 * pointer +: 2];
  assign owning_phase = phase[owning_slot][47:16];

endmodule
