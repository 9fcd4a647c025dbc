// ----------------------------------------------------------------
// flush_sequencer.sv: bank clear, swap state and profile readout
// ----------------------------------------------------------------
module flush_sequencer #(
  parameter int LANES   = 6,
  parameter int CREDITS = 18
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   test_mode,

  // Boundary decision
  input  logic                   boundary_accept,
  output logic                   clear_done,
  output logic                   flush_pending,
  output logic                   folding,
  output logic                   bank,

  // Lane flush and clear ports
  output logic [LANES-1:0]       clear,
  output logic [LANES-1:0][8:0]  clear_address,
  output logic [LANES-1:0]       flush_read,
  output logic [LANES-1:0][8:0]  flush_address,
  output logic [LANES-1:0]       flush_bank,
  input  logic [LANES-1:0][31:0] flush_read_data,
  input  logic [LANES-1:0]       drained,

  // Beats to the profile output
  output logic                   beat_valid,
  output logic [63:0]            beat_data,
  output logic                   beat_last,
  input  logic                   credit_return
);

  localparam int PAIRS       = (LANES + 1) / 2;
  localparam int WORDS       = 512;
  localparam int CLEAR_END   = WORDS + LANES + 1;
  localparam int TAIL_CYCLES = LANES + 3;
  localparam int READ_DELAY  = 3;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    READ,
    TAIL
  } flush_state_t;

  // ------------------------------------------------------------
  // Post-reset clear
  // ------------------------------------------------------------
  // The clear wave needs LANES cycles more to reach the east column,
  // so boundaries are refused until it has left the last lane.
  logic [9:0] clear_count;
  logic       clear_clk;
  logic       clear_issue;

  assign clear_issue = clear_count < 10'(WORDS);

  // Gates of registers with a reset stay open during reset, so the reset
  // also lands where a simulation starts with the reset already low.
  clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (~clear_done | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clear_count <= 10'd0;
      clear_done  <= 1'b0;
    end else begin
      clear_count <= clear_count + 10'd1;
      clear_done  <= clear_count == 10'(CLEAR_END - 1);
    end
  end

  // ------------------------------------------------------------
  // Bank swap and flush state
  // ------------------------------------------------------------
  flush_state_t state;
  logic         read_bank;
  logic         all_drained;
  logic         issue;
  logic         last_issue;
  logic [8:0]   word;
  logic [1:0]   pair;
  logic [3:0]   tail_count;

  assign last_issue = issue & (word == 9'(WORDS - 1)) & (pair == 2'(PAIRS - 1));

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      folding       <= 1'b0;
      bank          <= 1'b0;
      read_bank     <= 1'b0;
      flush_pending <= 1'b0;
      state         <= IDLE;
      tail_count    <= 4'd0;
    end else begin
      if (boundary_accept) begin
        folding <= 1'b1;
        if (folding) begin
          bank          <= ~bank;
          read_bank     <= bank;
          flush_pending <= 1'b1;
        end
      end
      unique case (state)
        IDLE: begin
          if (boundary_accept & folding) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (all_drained) begin
            state <= READ;
          end
        end
        READ: begin
          if (last_issue) begin
            state      <= TAIL;
            tail_count <= 4'(TAIL_CYCLES);
          end
        end
        TAIL: begin
          tail_count <= tail_count - 4'd1;
          if (tail_count == 4'd1) begin
            state         <= IDLE;
            flush_pending <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------
  // Drain tracking
  // ------------------------------------------------------------
  // Every accepted boundary brings one drained pulse from each lane.
  // Counting them keeps a late pulse of the first boundary from
  // releasing the flush of the next one.
  logic [LANES-1:0] lane_drained;

  for (genvar lane = 0; lane < LANES; lane++) begin : drain
    logic       pulse;
    logic [1:0] outstanding;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        pulse       <= 1'b0;
        outstanding <= 2'd0;
      end else begin
        pulse <= drained[lane];
        if (boundary_accept & ~(pulse & (outstanding != 2'd0))) begin
          outstanding <= outstanding + 2'd1;
        end else if (~boundary_accept & pulse & (outstanding != 2'd0)) begin
          outstanding <= outstanding - 2'd1;
        end
      end
    end

    assign lane_drained[lane] = outstanding == 2'd0;
  end

  assign all_drained = &lane_drained;

  // ------------------------------------------------------------
  // Read order and credits
  // ------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_in;
  logic                   order_clk;

  assign issue = (state == READ) & ((credit_count != '0) | credit_in);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else if (credit_in & ~issue) begin
      credit_count <= credit_count + 1'b1;
    end else if (~credit_in & issue) begin
      credit_count <= credit_count - 1'b1;
    end
  end

  clock_gate u_order_gate (
    .clk       (clk),
    .enable    (issue | (state == DRAIN) | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      word <= 9'd0;
      pair <= 2'd0;
    end else if (state == DRAIN) begin
      word <= 9'd0;
      pair <= 2'd0;
    end else begin
      word <= word + 9'd1;
      if (word == 9'(WORDS - 1)) begin
        pair <= pair + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Request wave, west to east
  // ------------------------------------------------------------
  logic       head_clear;
  logic       head_read;
  logic       head_last;
  logic [8:0] head_address;
  logic [1:0] head_pair;

  assign head_clear   = clear_issue & ~clear_done;
  assign head_read    = issue;
  assign head_last    = last_issue;
  assign head_address = head_clear ? clear_count[8:0] : word;
  assign head_pair    = pair;

  for (genvar lane = 0; lane < LANES; lane++) begin : request
    localparam logic [1:0] LANE_PAIR = 2'(lane / 2);

    logic       clear_valid;
    logic       read_valid;
    logic [8:0] address;
    logic       read_bank_bit;
    logic [1:0] pair_index;
    logic       load;
    logic       source_clear;
    logic       source_read;
    logic [8:0] source_address;
    logic       source_bank;
    logic [1:0] source_pair;
    logic       request_clk;

    if (lane == 0) begin : from_sequencer
      assign source_clear   = head_clear;
      assign source_read    = head_read;
      assign source_address = head_address;
      assign source_bank    = read_bank;
      assign source_pair    = head_pair;
    end else begin : from_west
      assign source_clear   = request[lane-1].clear_valid;
      assign source_read    = request[lane-1].read_valid;
      assign source_address = request[lane-1].address;
      assign source_bank    = request[lane-1].read_bank_bit;
      assign source_pair    = request[lane-1].pair_index;
    end

    assign load = source_clear | source_read;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        clear_valid <= 1'b0;
        read_valid  <= 1'b0;
      end else begin
        clear_valid <= source_clear;
        read_valid  <= source_read;
      end
    end

    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      address       <= source_address;
      read_bank_bit <= source_bank;
      pair_index    <= source_pair;
    end

    assign clear[lane]         = clear_valid;
    assign clear_address[lane] = address;
    assign flush_read[lane]    = read_valid & (pair_index == LANE_PAIR);
    assign flush_address[lane] = address;
    assign flush_bank[lane]    = read_bank_bit;
  end

  // ------------------------------------------------------------
  // Beat control delayed to the lanes' read data
  // ------------------------------------------------------------
  // Column 0 sees its request one cycle after issue and its read data
  // three cycles later, so the beat starts READ_DELAY stages behind.
  logic [READ_DELAY:0]      delay_valid;
  logic [READ_DELAY:0]      delay_last;
  logic [READ_DELAY:0][1:0] delay_pair;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      delay_valid <= '0;
      delay_last  <= '0;
    end else begin
      delay_valid <= {delay_valid[READ_DELAY-1:0], head_read};
      delay_last  <= {delay_last[READ_DELAY-1:0], head_last};
    end
  end

  always_ff @(posedge clk) begin
    delay_pair <= {delay_pair[READ_DELAY-1:0], head_pair};
  end

  // ------------------------------------------------------------
  // Data wave, west to east
  // ------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : beat
    localparam logic [1:0] LANE_PAIR = 2'(lane / 2);

    logic        valid;
    logic        last;
    logic [63:0] data;
    logic        source_valid;
    logic        source_last;
    logic [1:0]  source_pair;
    logic        take;
    logic        beat_clk;

    if (lane == 0) begin : from_delay
      assign source_valid = delay_valid[READ_DELAY];
      assign source_last  = delay_last[READ_DELAY];
      assign source_pair  = delay_pair[READ_DELAY];
    end else begin : from_west
      assign source_valid = beat[lane-1].valid;
      assign source_last  = beat[lane-1].last;
      assign source_pair  = beat[lane-1].pass_pair.pair_index;
    end

    assign take = source_pair == LANE_PAIR;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        valid <= 1'b0;
        last  <= 1'b0;
      end else begin
        valid <= source_valid;
        last  <= source_valid & source_last;
      end
    end

    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (source_valid),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    // Merge this lane's word into its half of the beat
    if (lane == 0) begin : first_column
      logic [31:0] lower;

      always_ff @(posedge beat_clk) begin
        lower <= take ? flush_read_data[lane] : 32'd0;
      end

      assign data = {32'd0, lower};
    end else if (lane % 2 == 0) begin : lower_half
      always_ff @(posedge beat_clk) begin
        data[63:32] <= beat[lane-1].data[63:32];
        data[31:0]  <= take ? flush_read_data[lane] : beat[lane-1].data[31:0];
      end
    end else begin : upper_half
      always_ff @(posedge beat_clk) begin
        data[63:32] <= take ? flush_read_data[lane] : beat[lane-1].data[63:32];
        data[31:0]  <= beat[lane-1].data[31:0];
      end
    end

    // Pair index for the next column
    if (lane < LANES - 1) begin : pass_pair
      logic [1:0] pair_index;

      always_ff @(posedge beat_clk) begin
        pair_index <= source_pair;
      end
    end
  end

  assign beat_valid = beat[LANES-1].valid;
  assign beat_last  = beat[LANES-1].last;
  assign beat_data  = beat[LANES-1].data;

  // ------------------------------------------------------------
  // Credit return, east to west
  // ------------------------------------------------------------
  logic [LANES-1:0] credit_stage;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      credit_stage <= '0;
    end else begin
      credit_stage <= {credit_return, credit_stage[LANES-1:1]};
    end
  end

  assign credit_in = credit_stage[0];

endmodule
