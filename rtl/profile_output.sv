// ----------------------------------------------------------------
// profile_output.sv: beat FIFO and profile bus registers
// ----------------------------------------------------------------
module profile_output #(
  parameter int DEPTH = 18
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  // Beats from the flush
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        credit_return,

  // Profile bus
  input  logic        profile_ready,
  output logic        profile_valid,
  output logic [63:0] profile_data,
  output logic        profile_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS    = $clog2(DEPTH + 1);
  localparam int SLOTS        = 2 ** POINTER_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic                    not_empty;
  logic                    load;
  logic                    pop;
  logic [SLOTS-1:0][64:0]  words;
  logic [64:0]             head;

  // ------------------------------------------------------------
  // FIFO words
  // ------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : entry
    logic        word_clk;
    logic [64:0] word;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (beat_valid & (write_pointer == POINTER_BITS'(index))),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {beat_last, beat_data};
    end

    assign words[index] = word;
  end

  // Pointer codes past the last word never occur
  for (genvar index = DEPTH; index < SLOTS; index++) begin : spare
    assign words[index] = '0;
  end

  assign head = words[read_pointer];

  // ------------------------------------------------------------
  // Pointers and fill
  // ------------------------------------------------------------
  // profile_ready reaches only the pop and the pin bank's clock gate,
  // so no output depends on it within the cycle.
  assign not_empty = fill != '0;
  assign load      = ~profile_valid | profile_ready;
  assign pop       = load & not_empty;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (beat_valid & ~pop) begin
        fill <= fill + 1'b1;
      end else if (~beat_valid & pop) begin
        fill <= fill - 1'b1;
      end
      credit_return <= pop;
    end
  end

  // ------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------
  logic pin_clk;

  // Gates of registers with a reset stay open during reset, so the reset
  // also lands where a simulation starts with the reset already low.
  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (load | ~rst_sync_n),
    .test_mode (test_mode),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      profile_valid <= 1'b0;
      profile_last  <= 1'b0;
    end else begin
      profile_valid <= not_empty;
      profile_last  <= not_empty & head[64];
    end
  end

  always_ff @(posedge pin_clk) begin
    profile_data <= head[63:0];
  end

endmodule
