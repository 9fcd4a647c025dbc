// ----------------------------------------------------------------
// coefficient_table.sv: staged and active channel coefficients
// ----------------------------------------------------------------
module coefficient_table (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  // Register access
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  input  logic [5:0]  read_index,
  output logic [15:0] read_data,

  // Lookup at stage 1
  input  logic [5:0]  lookup_channel,
  input  logic        apply,
  output logic [15:0] lookup_coefficient
);

  localparam int CHANNELS = 64;

  logic [CHANNELS-1:0]       written;
  logic [CHANNELS-1:0][15:0] staged;
  logic [CHANNELS-1:0][15:0] active;

  // ------------------------------------------------------------
  // Staged and active entries
  // ------------------------------------------------------------
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : entry
    logic        write_hit;
    logic        copy;
    logic        staged_clk;
    logic        active_clk;
    logic [15:0] staged_value;
    logic [15:0] active_value;
    logic        flag;

    assign write_hit = write & (write_index == channel[5:0]);
    assign copy      = apply & flag;

    clock_gate u_staged_gate (
      .clk       (clk),
      .enable    (write_hit),
      .test_mode (test_mode),
      .gated_clk (staged_clk)
    );

    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (copy),
      .test_mode (test_mode),
      .gated_clk (active_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_value <= write_data;
    end

    always_ff @(posedge active_clk) begin
      active_value <= staged_value;
    end

    // Writes are held while an apply travels, so set and clear never meet.
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        flag <= 1'b0;
      end else if (write_hit) begin
        flag <= 1'b1;
      end else if (copy) begin
        flag <= 1'b0;
      end
    end

    assign written[channel] = flag;
    assign staged[channel]  = staged_value;
    assign active[channel] = active_value;
  end

  // ------------------------------------------------------------
  // Read and lookup
  // ------------------------------------------------------------
  // The sample that carries the apply already sees the copied value.
  assign read_data          = staged[read_index];
  assign lookup_coefficient = (apply & written[lookup_channel]) ? staged[lookup_channel] : active[lookup_channel];

endmodule
