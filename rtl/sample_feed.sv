// ----------------------------------------------------------------
// sample_feed.sv: pass-through stages, boundary decision, lane taps
// ----------------------------------------------------------------
module sample_feed #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   test_mode,

  // Sample input
  input  logic                   in_valid,
  input  logic [191:0]           in_data,
  input  logic [5:0]             in_channel,
  input  logic                   in_spectrum,
  input  logic                   in_boundary,
  input  logic                   in_cal,

  // Pass-through
  output logic                   out_valid,
  output logic [191:0]           out_data,
  output logic [5:0]             out_channel,
  output logic                   out_spectrum,
  output logic                   out_boundary,
  output logic                   out_cal,

  // Fold state
  input  logic                   clear_done,
  input  logic                   flush_pending,
  input  logic                   folding,
  input  logic                   bank,
  output logic                   boundary_accept,

  // Coefficient lookup
  output logic [5:0]             lookup_channel,
  output logic                   apply_copy,
  input  logic [15:0]            lookup_coefficient,

  // Apply control
  input  logic                   commit,
  input  logic [15:0]            commit_target,
  output logic                   apply_armed,
  output logic [15:0]            apply_target,
  output logic [15:0]            boundary_count,
  output logic                   apply_missed,
  output logic                   overrun,
  output logic                   apply_pending,
  output logic [4:2]             apply_in_stage,

  // Lane taps
  output logic [LANES-1:0]       tap_valid,
  output logic [LANES-1:0][31:0] tap_beam,
  output logic [LANES-1:0]       tap_spectrum,
  output logic [LANES-1:0]       tap_cal,
  output logic [LANES-1:0]       tap_accept,
  output logic [LANES-1:0]       tap_apply,
  output logic [LANES-1:0]       tap_folding,
  output logic [LANES-1:0]       tap_bank,
  output logic [LANES-1:0][15:0] tap_coefficient
);

  localparam int BEAMS = 6;

  // ------------------------------------------------------------
  // Stage 1: port registers
  // ------------------------------------------------------------
  logic         s1_valid;
  logic [191:0] s1_data;
  logic [5:0]   s1_channel;
  logic         s1_spectrum;
  logic         s1_boundary;
  logic         s1_cal;
  logic         s1_side_clk;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : s1_beam
    logic        gated_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= in_data[32*beam +: 32];
    end

    assign s1_data[32*beam +: 32] = word;
  end

  clock_gate u_s1_side_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (s1_side_clk)
  );

  always_ff @(posedge s1_side_clk) begin
    s1_channel  <= in_channel;
    s1_spectrum <= in_spectrum;
    s1_boundary <= in_boundary;
    s1_cal      <= in_cal;
  end

  // ------------------------------------------------------------
  // Boundary decision
  // ------------------------------------------------------------
  logic        s1_marker;
  logic        s1_apply;
  logic        target_behind;
  logic        target_reached;
  logic        target_passed;
  logic        commit_judged;
  logic        next_armed;
  logic        next_due;
  logic        next_folding;
  logic        next_bank;

  assign s1_marker       = s1_valid & s1_spectrum & s1_boundary;
  assign boundary_accept = s1_marker & clear_done & ~flush_pending;
  assign overrun         = s1_marker & clear_done & flush_pending;
  assign apply_copy      = s1_apply & clear_done & ~flush_pending;
  assign apply_pending   = s1_apply;

  assign next_folding    = folding | boundary_accept;
  assign next_bank       = bank ^ (boundary_accept & folding);
  assign lookup_channel  = s1_channel;

  // ------------------------------------------------------------
  // Boundary count and armed apply
  // ------------------------------------------------------------
  // A commit loads its target at once and arms it in the next cycle. Its
  // distance from the count is formed in that cycle and judged in the one
  // after, against the count after the commit's own cycle (lag), so a
  // boundary that meets a commit is counted first. Stage 1 only selects
  // between two compares of registers.
  logic [15:0] count_plus_one;
  logic [15:0] reload;
  logic        lag;
  logic        commit_taken;
  logic        count_clk;
  logic        target_clk;
  logic        reload_clk;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lag           <= 1'b0;
      commit_taken  <= 1'b0;
      commit_judged <= 1'b0;
    end else begin
      lag           <= s1_marker;
      commit_taken  <= commit;
      commit_judged <= commit_taken;
    end
  end

  assign target_behind  = lag ? (reload[15] ? (reload != 16'h8000) : (reload == 16'd0)) : reload[15];
  assign target_reached = s1_marker ? (apply_target == count_plus_one) : (apply_target == boundary_count);
  assign target_passed  = commit_judged & target_behind;
  assign apply_missed   = (s1_apply & ~boundary_accept) | target_passed;
  assign next_armed     = commit_taken | (apply_armed & ~s1_apply & ~target_passed);
  assign next_due       = next_armed & target_reached;

  // Gates of registers with a reset stay open during reset, so the reset
  // also lands where a simulation starts with the reset already low.
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (s1_marker | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  clock_gate u_target_gate (
    .clk       (clk),
    .enable    (commit | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (target_clk)
  );

  clock_gate u_reload_gate (
    .clk       (clk),
    .enable    (commit_taken),
    .test_mode (test_mode),
    .gated_clk (reload_clk)
  );

  always_ff @(posedge count_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      boundary_count <= 16'd0;
      count_plus_one <= 16'd1;
    end else begin
      boundary_count <= count_plus_one;
      count_plus_one <= count_plus_one + 16'd1;
    end
  end

  always_ff @(posedge target_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      apply_target <= 16'd0;
    end else begin
      apply_target <= commit_target;
    end
  end

  always_ff @(posedge reload_clk) begin
    reload <= apply_target - boundary_count;
  end

  // The apply mark of stage 1 has its own register, loaded from the pins,
  // because it fans out to the coefficient table and to the east lanes.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      apply_armed <= 1'b0;
      s1_apply    <= 1'b0;
    end else begin
      apply_armed <= next_armed;
      s1_apply    <= in_valid & in_spectrum & in_boundary & next_due;
    end
  end

  // ------------------------------------------------------------
  // Stages 2 to 4: sample and side fields
  // ------------------------------------------------------------
  for (genvar k = 2; k <= 4; k++) begin : stage
    logic         valid;
    logic         accept;
    logic         apply;
    logic [191:0] data;
    logic [5:0]   channel;
    logic         spectrum;
    logic         boundary;
    logic         cal;
    logic         fold_active;
    logic         fold_bank;
    logic [15:0]  coefficient;

    logic         source_valid;
    logic         source_accept;
    logic         source_apply;
    logic [191:0] source_data;
    logic [5:0]   source_channel;
    logic         source_spectrum;
    logic         source_boundary;
    logic         source_cal;
    logic         source_folding;
    logic         source_bank;
    logic [15:0]  source_coefficient;
    logic         side_clk;

    if (k == 2) begin : from_first
      assign source_valid       = s1_valid;
      assign source_accept      = boundary_accept;
      assign source_apply       = apply_copy;
      assign source_data        = s1_data;
      assign source_channel     = s1_channel;
      assign source_spectrum    = s1_spectrum;
      assign source_boundary    = s1_boundary;
      assign source_cal         = s1_cal;
      assign source_folding     = next_folding;
      assign source_bank        = next_bank;
      assign source_coefficient = lookup_coefficient;
    end else begin : from_previous
      assign source_valid       = stage[k-1].valid;
      assign source_accept      = stage[k-1].accept;
      assign source_apply       = stage[k-1].apply;
      assign source_data        = stage[k-1].data;
      assign source_channel     = stage[k-1].channel;
      assign source_spectrum    = stage[k-1].spectrum;
      assign source_boundary    = stage[k-1].boundary;
      assign source_cal         = stage[k-1].cal;
      assign source_folding     = stage[k-1].fold_active;
      assign source_bank        = stage[k-1].fold_bank;
      assign source_coefficient = stage[k-1].coefficient;
    end

    // Valid and boundary marks
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        valid  <= 1'b0;
        accept <= 1'b0;
        apply  <= 1'b0;
      end else begin
        valid  <= source_valid;
        accept <= source_accept;
        apply  <= source_apply;
      end
    end

    // Sample words, one gate a beam
    for (genvar beam = 0; beam < BEAMS; beam++) begin : beam_word
      logic        gated_clk;
      logic [31:0] word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (source_valid),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= source_data[32*beam +: 32];
      end

      assign data[32*beam +: 32] = word;
    end

    // Sideband and side fields
    clock_gate u_side_gate (
      .clk       (clk),
      .enable    (source_valid),
      .test_mode (test_mode),
      .gated_clk (side_clk)
    );

    always_ff @(posedge side_clk) begin
      channel     <= source_channel;
      spectrum    <= source_spectrum;
      boundary    <= source_boundary;
      cal         <= source_cal;
      fold_active <= source_folding;
      fold_bank   <= source_bank;
      coefficient <= source_coefficient;
    end

    assign apply_in_stage[k] = apply;
  end

  // ------------------------------------------------------------
  // Pass-through outputs
  // ------------------------------------------------------------
  assign out_valid    = stage[4].valid;
  assign out_data     = stage[4].data;
  assign out_channel  = stage[4].channel;
  assign out_spectrum = stage[4].spectrum;
  assign out_boundary = stage[4].boundary;
  assign out_cal      = stage[4].cal;

  // ------------------------------------------------------------
  // Lane taps: lane L from stage 2 + L/2
  // ------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : tap
    localparam int TAP_STAGE = 2 + lane / 2;

    assign tap_valid[lane]       = stage[TAP_STAGE].valid;
    assign tap_beam[lane]        = stage[TAP_STAGE].data[32*lane +: 32];
    assign tap_spectrum[lane]    = stage[TAP_STAGE].valid & stage[TAP_STAGE].spectrum;
    assign tap_cal[lane]         = stage[TAP_STAGE].cal;
    assign tap_accept[lane]      = stage[TAP_STAGE].accept;
    assign tap_apply[lane]       = stage[TAP_STAGE].apply;
    assign tap_folding[lane]     = stage[TAP_STAGE].fold_active;
    assign tap_bank[lane]        = stage[TAP_STAGE].fold_bank;
    assign tap_coefficient[lane] = stage[TAP_STAGE].coefficient;
  end

endmodule
