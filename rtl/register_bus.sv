// ----------------------------------------------------------------
// register_bus.sv: access decoding, global registers, lane bus
// ----------------------------------------------------------------
module register_bus #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   cfg_rst_sync_n,
  input  logic                   test_mode,

  // Crossing from the port clock
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:2]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_acknowledge,
  output logic [31:0]            access_read_data,

  // Status sources
  input  logic                   apply_armed,
  input  logic [15:0]            apply_target,
  input  logic [15:0]            boundary_count,
  input  logic                   apply_missed,
  input  logic                   overrun,
  input  logic                   clearing,
  input  logic                   flush_pending,
  input  logic                   folding,

  // Apply control
  output logic                   commit,
  output logic [15:0]            commit_target,
  input  logic                   apply_pending,
  input  logic [4:2]             apply_in_stage,

  // Coefficient table
  output logic                   coefficient_write,
  output logic [5:0]             coefficient_index,
  output logic [15:0]            coefficient_write_data,
  input  logic [15:0]            coefficient_read_data,

  // Lane register bus
  output logic [LANES-1:0]       reg_write,
  output logic [LANES-1:0]       reg_read,
  output logic [LANES-1:0][8:0]  reg_address,
  output logic [LANES-1:0][31:0] reg_write_data,
  input  logic [LANES-1:0][31:0] reg_read_data
);

  localparam logic [23:0] ID_PREFIX = 24'h464F00;

  localparam logic [5:0] INDEX_ID             = 6'h00;
  localparam logic [5:0] INDEX_STATUS         = 6'h01;
  localparam logic [5:0] INDEX_COMMIT         = 6'h02;
  localparam logic [5:0] INDEX_TARGET         = 6'h03;
  localparam logic [5:0] INDEX_BOUNDARY_COUNT = 6'h04;
  localparam logic [5:0] INDEX_OVERRUN_COUNT  = 6'h05;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LANE_WAIT
  } access_state_t;

  // ------------------------------------------------------------
  // Request edge and access capture
  // ------------------------------------------------------------
  access_state_t state;
  logic          request_seen;
  logic          request_low_seen;
  logic          start;
  logic          done;
  logic          issue;
  logic          capture_clk;
  logic          operation_write;
  logic [15:2]   operation_address;
  logic [31:0]   operation_data;

  // Cleared by either reset. A request level from before a port reset
  // must not open an access after it.
  logic request_sync_rst_n;

  assign request_sync_rst_n = rst_sync_n & cfg_rst_sync_n;

  bit_synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (request_sync_rst_n),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // One access per rising request, also when the request rose again
  // while the previous, abandoned access was still running.
  assign start = (state == IDLE) & request_seen & request_low_seen;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    operation_write   <= access_write;
    operation_address <= access_address;
    operation_data    <= access_write_data;
  end

  // ------------------------------------------------------------
  // Decoding
  // ------------------------------------------------------------
  logic       is_global;
  logic       is_coefficient;
  logic       is_lane;
  logic [2:0] lane_index;
  logic [5:0] register_index;
  logic       write_hold;
  logic       status_write;

  assign register_index = operation_address[7:2];
  assign lane_index     = operation_address[11:9];
  assign is_global      = operation_address[15:8] == 8'h00;
  assign is_coefficient = operation_address[15:8] == 8'h01;
  assign is_lane        = (operation_address[15:12] == 4'h1) & ({29'd0, lane_index} < LANES);

  // Staging writes wait while an apply is between stage 1 and the last lane.
  assign write_hold = apply_pending | (|apply_in_stage);

  assign commit                 = (state == EXECUTE) & operation_write & is_global & (register_index == INDEX_COMMIT);
  assign commit_target          = operation_data[15:0];
  assign status_write           = (state == EXECUTE) & operation_write & is_global & (register_index == INDEX_STATUS);
  assign coefficient_write      = (state == EXECUTE) & operation_write & is_coefficient & ~write_hold;
  assign coefficient_index      = register_index;
  assign coefficient_write_data = operation_data[15:0];

  // ------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------
  logic        return_valid;
  logic [31:0] return_data;

  assign issue = (state == EXECUTE) & is_lane;
  assign done  = ((state == EXECUTE) & ~is_lane & ~(operation_write & is_coefficient & write_hold))
                 | ((state == LANE_WAIT) & return_valid);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state              <= IDLE;
      request_low_seen   <= 1'b1;
      access_acknowledge <= 1'b0;
    end else begin
      request_low_seen   <= ~request_seen | (request_low_seen & ~start);
      access_acknowledge <= request_seen & (done | access_acknowledge);
      unique case (state)
        IDLE:      state <= start ? EXECUTE : IDLE;
        EXECUTE:   state <= issue ? LANE_WAIT : (done ? IDLE : EXECUTE);
        LANE_WAIT: state <= done ? IDLE : LANE_WAIT;
        default:   state <= IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------
  // Global registers
  // ------------------------------------------------------------
  logic        missed_flag;
  logic        overrun_flag;
  logic [15:0] overrun_count;
  logic        overrun_clk;

  // A status bit set in the cycle of its clearing write stays set.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      missed_flag  <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      missed_flag  <= apply_missed | (missed_flag & ~(status_write & operation_data[1]));
      overrun_flag <= overrun | (overrun_flag & ~(status_write & operation_data[2]));
    end
  end

  // Gates of registers with a reset stay open during reset, so the reset
  // also lands where a simulation starts with the reset already low.
  clock_gate u_overrun_gate (
    .clk       (clk),
    .enable    (overrun | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      overrun_count <= 16'd0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------
  logic [31:0] global_value;
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    global_value = 32'd0;
    if (is_global) begin
      unique case (register_index)
        INDEX_ID:             global_value = {ID_PREFIX, 8'(LANES)};
        INDEX_STATUS:         global_value = {26'd0, folding, flush_pending, clearing, overrun_flag, missed_flag, apply_armed};
        INDEX_TARGET:         global_value = {16'd0, apply_target};
        INDEX_BOUNDARY_COUNT: global_value = {16'd0, boundary_count};
        INDEX_OVERRUN_COUNT:  global_value = {16'd0, overrun_count};
        default:              global_value = 32'd0;
      endcase
    end else if (is_coefficient) begin
      global_value = {16'd0, coefficient_read_data};
    end
  end

  assign read_value = operation_write ? 32'd0 : ((state == LANE_WAIT) ? return_data : global_value);

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (done),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= read_value;
  end

  // ------------------------------------------------------------
  // Lane bus, one stage a lane column
  // ------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : column
    localparam int         TAP_STAGE  = 2 + lane / 2;
    localparam logic [4:2] STAGE_MASK = {TAP_STAGE >= 4, TAP_STAGE >= 3, 1'b1};

    logic        valid;
    logic        write;
    logic [2:0]  target;
    logic [6:0]  word;
    logic [31:0] data;
    logic        load;
    logic        source_write;
    logic [2:0]  source_target;
    logic [6:0]  source_word;
    logic [31:0] source_data;
    logic        here;
    logic        hold;
    logic        bus_clk;

    if (lane == 0) begin : from_controller
      assign load          = issue;
      assign source_write  = operation_write;
      assign source_target = lane_index;
      assign source_word   = operation_address[8:2];
      assign source_data   = operation_data;
    end else begin : from_west
      assign load          = column[lane-1].valid & ~column[lane-1].here;
      assign source_write  = column[lane-1].write;
      assign source_target = column[lane-1].target;
      assign source_word   = column[lane-1].word;
      assign source_data   = column[lane-1].data;
    end

    // A write waits here while an apply is at or before this lane's tap.
    assign here = valid & (target == 3'(lane));
    assign hold = apply_pending | (|(apply_in_stage & STAGE_MASK));

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load | (here & write & hold);
      end
    end

    clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      write  <= source_write;
      target <= source_target;
      word   <= source_word;
      data   <= source_data;
    end

    assign reg_write[lane]      = here & write & ~hold;
    assign reg_read[lane]       = here & ~write;
    assign reg_address[lane]    = {word, 2'b00};
    assign reg_write_data[lane] = data;

    // Answer token back to the west end
    logic        answer;
    logic        answer_valid;
    logic [31:0] answer_data;
    logic        east_valid;
    logic [31:0] east_data;
    logic        answer_clk;

    if (lane == LANES - 1) begin : east_end
      assign east_valid = 1'b0;
      assign east_data  = 32'd0;
    end else begin : from_east
      assign east_valid = column[lane+1].answer_valid;
      assign east_data  = column[lane+1].answer_data;
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        answer       <= 1'b0;
        answer_valid <= 1'b0;
      end else begin
        answer       <= reg_write[lane] | reg_read[lane];
        answer_valid <= answer | east_valid;
      end
    end

    clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (answer | east_valid),
      .test_mode (test_mode),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_data <= answer ? reg_read_data[lane] : east_data;
    end
  end

  assign return_valid = column[0].answer_valid;
  assign return_data  = column[0].answer_data;

endmodule
