// ----------------------------------------------------------------
// lane_registers.sv: staged, written flags and active lane set-up
// ----------------------------------------------------------------
module lane_registers (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 test_mode,

  input  logic                 reg_write,
  input  logic                 reg_read,
  input  logic [8:0]           reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,

  input  logic                 tap_apply,

  output logic [3:0][47:0]     staged_phase,
  output logic [3:0][71:0]     staged_frequency,
  output logic [3:0][47:0]     staged_derivative,
  output logic [3:0]           phase_written,
  output logic [3:0]           frequency_written,
  output logic [3:0]           derivative_written,

  output logic [15:0]          scale,
  output logic [1:0]           blank,
  output logic [15:0]          schedule_slots,
  output logic [2:0]           schedule_last,
  output logic [3:0][15:0]     dispersion,
  output logic [3:0]           slot_enable,
  output logic [3:0][1:0]      window_enable,
  output logic [3:0][1:0][6:0] window_start,
  output logic [3:0][1:0][6:0] window_stop
);

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------
  localparam logic [3:0] PHASE_LOW       = 4'h0;
  localparam logic [3:0] PHASE_HIGH      = 4'h1;
  localparam logic [3:0] FREQUENCY_0     = 4'h2;
  localparam logic [3:0] FREQUENCY_1     = 4'h3;
  localparam logic [3:0] FREQUENCY_2     = 4'h4;
  localparam logic [3:0] DERIVATIVE_LOW  = 4'h5;
  localparam logic [3:0] DERIVATIVE_HIGH = 4'h6;
  localparam logic [3:0] DISPERSION      = 4'h7;
  localparam logic [3:0] GATE            = 4'h8;

  localparam logic [6:0] SCALE    = 7'h00;
  localparam logic [6:0] BLANK    = 7'h01;
  localparam logic [6:0] SCHEDULE = 7'h02;

  logic [1:0] unused_byte_offset;
  logic       scale_hit;
  logic       blank_hit;
  logic       schedule_hit;
  logic [6:0] lane_word;
  logic [3:0] word;
  logic [2:0] region;

  assign unused_byte_offset = reg_address[1:0];
  assign lane_word          = reg_address[8:2];
  assign word               = reg_address[5:2];
  assign region             = reg_address[8:6];
  assign scale_hit          = reg_write && lane_word == SCALE;
  assign blank_hit          = reg_write && lane_word == BLANK;
  assign schedule_hit       = reg_write && lane_word == SCHEDULE;

  // ---------------------------------------------------------------
  // Lane fields
  // ---------------------------------------------------------------
  logic [15:0] staged_scale;
  logic [1:0]  staged_blank;
  logic [18:0] staged_schedule;
  logic        scale_written;
  logic        blank_written;
  logic        schedule_written;
  logic        staged_scale_clk;
  logic        staged_schedule_clk;
  logic        scale_clk;
  logic        schedule_clk;

  clock_gate u_staged_scale_gate (
    .clk       (clk),
    .enable    (scale_hit),
    .test_mode (test_mode),
    .gated_clk (staged_scale_clk)
  );

  clock_gate u_staged_schedule_gate (
    .clk       (clk),
    .enable    (schedule_hit),
    .test_mode (test_mode),
    .gated_clk (staged_schedule_clk)
  );

  always_ff @(posedge staged_scale_clk) begin
    staged_scale <= reg_write_data[15:0];
  end

  always_ff @(posedge staged_schedule_clk) begin
    staged_schedule <= reg_write_data[18:0];
  end

  // Two bits do not pay for a clock gate
  always_ff @(posedge clk) begin
    if (blank_hit) begin
      staged_blank <= reg_write_data[1:0];
    end
  end

  // A write in the cycle of an apply keeps its flag for a later apply
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scale_written    <= 1'b0;
      blank_written    <= 1'b0;
      schedule_written <= 1'b0;
    end else begin
      scale_written    <= scale_hit    || (scale_written    && !tap_apply);
      blank_written    <= blank_hit    || (blank_written    && !tap_apply);
      schedule_written <= schedule_hit || (schedule_written && !tap_apply);
    end
  end

  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (tap_apply && scale_written),
    .test_mode (test_mode),
    .gated_clk (scale_clk)
  );

  clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (tap_apply && schedule_written),
    .test_mode (test_mode),
    .gated_clk (schedule_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= staged_scale;
  end

  always_ff @(posedge schedule_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      schedule_slots <= 16'd0;
      schedule_last  <= 3'd0;
    end else begin
      schedule_slots <= staged_schedule[15:0];
      schedule_last  <= staged_schedule[18:16];
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      blank <= 2'd0;
    end else if (tap_apply && blank_written) begin
      blank <= staged_blank;
    end
  end

  // ---------------------------------------------------------------
  // Slot fields
  // ---------------------------------------------------------------
  logic [3:0][15:0] staged_dispersion;
  logic [3:0][30:0] staged_gate;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        selected;
    logic [8:0]  hit;
    logic [8:0]  word_clk;
    logic [31:0] phase_low;
    logic [15:0] phase_high;
    logic [31:0] frequency_low;
    logic [31:0] frequency_middle;
    logic [7:0]  frequency_high;
    logic [31:0] derivative_low;
    logic [15:0] derivative_high;
    logic [15:0] dispersion_value;
    logic [30:0] gate_value;
    logic        phase_flag;
    logic        frequency_flag;
    logic        derivative_flag;
    logic        setup_flag;
    logic        setup_clk;
    logic [15:0] active_dispersion;
    logic [13:0] active_start;
    logic [13:0] active_stop;
    logic        active_slot_enable;
    logic [1:0]  active_window_enable;

    assign selected = reg_write && region == 3'(slot + 1);

    for (genvar index = 0; index < 9; index++) begin : g_word
      assign hit[index] = selected && word == 4'(index);

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (hit[index]),
        .test_mode (test_mode),
        .gated_clk (word_clk[index])
      );
    end

    // Staged words
    always_ff @(posedge word_clk[PHASE_LOW]) begin
      phase_low <= reg_write_data;
    end

    always_ff @(posedge word_clk[PHASE_HIGH]) begin
      phase_high <= reg_write_data[15:0];
    end

    always_ff @(posedge word_clk[FREQUENCY_0]) begin
      frequency_low <= reg_write_data;
    end

    always_ff @(posedge word_clk[FREQUENCY_1]) begin
      frequency_middle <= reg_write_data;
    end

    always_ff @(posedge word_clk[FREQUENCY_2]) begin
      frequency_high <= reg_write_data[7:0];
    end

    always_ff @(posedge word_clk[DERIVATIVE_LOW]) begin
      derivative_low <= reg_write_data;
    end

    always_ff @(posedge word_clk[DERIVATIVE_HIGH]) begin
      derivative_high <= reg_write_data[15:0];
    end

    always_ff @(posedge word_clk[DISPERSION]) begin
      dispersion_value <= reg_write_data[15:0];
    end

    always_ff @(posedge word_clk[GATE]) begin
      gate_value <= {reg_write_data[31], reg_write_data[29:0]};
    end

    // Written flags
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        phase_flag      <= 1'b0;
        frequency_flag  <= 1'b0;
        derivative_flag <= 1'b0;
        setup_flag      <= 1'b0;
      end else begin
        phase_flag      <= hit[PHASE_LOW] || hit[PHASE_HIGH] || (phase_flag && !tap_apply);
        frequency_flag  <= hit[FREQUENCY_0] || hit[FREQUENCY_1] || hit[FREQUENCY_2]
                        || (frequency_flag && !tap_apply);
        derivative_flag <= hit[DERIVATIVE_LOW] || hit[DERIVATIVE_HIGH] || (derivative_flag && !tap_apply);
        setup_flag      <= hit[DISPERSION] || hit[GATE] || (setup_flag && !tap_apply);
      end
    end

    // Active set-up
    clock_gate u_setup_gate (
      .clk       (clk),
      .enable    (tap_apply && setup_flag),
      .test_mode (test_mode),
      .gated_clk (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
      active_dispersion <= dispersion_value;
      active_start      <= {gate_value[21:15], gate_value[6:0]};
      active_stop       <= {gate_value[28:22], gate_value[13:7]};
    end

    always_ff @(posedge setup_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        active_slot_enable   <= 1'b0;
        active_window_enable <= 2'd0;
      end else begin
        active_slot_enable   <= gate_value[30];
        active_window_enable <= {gate_value[29], gate_value[14]};
      end
    end

    assign staged_phase[slot]       = {phase_high, phase_low};
    assign staged_frequency[slot]   = {frequency_high, frequency_middle, frequency_low};
    assign staged_derivative[slot]  = {derivative_high, derivative_low};
    assign staged_dispersion[slot]  = dispersion_value;
    assign staged_gate[slot]        = gate_value;
    assign phase_written[slot]      = phase_flag;
    assign frequency_written[slot]  = frequency_flag;
    assign derivative_written[slot] = derivative_flag;
    assign dispersion[slot]         = active_dispersion;
    assign window_start[slot]       = active_start;
    assign window_stop[slot]        = active_stop;
    assign slot_enable[slot]        = active_slot_enable;
    assign window_enable[slot]      = active_window_enable;
  end

  // ---------------------------------------------------------------
  // Read back of staged copies
  // ---------------------------------------------------------------
  logic [1:0]  read_slot;
  logic [31:0] slot_value;
  logic [31:0] read_value;
  logic        read_clk;

  assign read_slot = 2'(region - 3'd1);

  always_comb begin
    case (word)
      PHASE_LOW:       slot_value = staged_phase[read_slot][31:0];
      PHASE_HIGH:      slot_value = {16'd0, staged_phase[read_slot][47:32]};
      FREQUENCY_0:     slot_value = staged_frequency[read_slot][31:0];
      FREQUENCY_1:     slot_value = staged_frequency[read_slot][63:32];
      FREQUENCY_2:     slot_value = {24'd0, staged_frequency[read_slot][71:64]};
      DERIVATIVE_LOW:  slot_value = staged_derivative[read_slot][31:0];
      DERIVATIVE_HIGH: slot_value = {16'd0, staged_derivative[read_slot][47:32]};
      DISPERSION:      slot_value = {16'd0, staged_dispersion[read_slot]};
      GATE:            slot_value = {staged_gate[read_slot][30], 1'b0, staged_gate[read_slot][29:0]};
      default:         slot_value = 32'd0;
    endcase
  end

  always_comb begin
    if (region >= 3'd1 && region <= 3'd4) begin
      read_value = slot_value;
    end else if (lane_word == SCALE) begin
      read_value = {16'd0, staged_scale};
    end else if (lane_word == BLANK) begin
      read_value = {30'd0, staged_blank};
    end else if (lane_word == SCHEDULE) begin
      read_value = {13'd0, staged_schedule};
    end else begin
      read_value = 32'd0;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reg_read),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_read_data <= read_value;
  end

endmodule
