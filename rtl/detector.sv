// ----------------------------------------------------------------
// detector.sv: total intensity, scaled and saturated to 8 bits
// ----------------------------------------------------------------
module detector (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic [31:0] sample_beam,
  input  logic [15:0] scale,
  output logic [7:0]  weight
);

  // ---------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------
  logic part_valid;
  logic square_valid;
  logic power_valid;
  logic product_valid;
  logic pair_valid;
  logic shifted_valid;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      part_valid    <= 1'b0;
      square_valid  <= 1'b0;
      power_valid   <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      part_valid    <= sample_valid;
      square_valid  <= part_valid;
      power_valid   <= square_valid;
      product_valid <= power_valid;
      pair_valid    <= product_valid;
      shifted_valid <= pair_valid;
    end
  end

  // ---------------------------------------------------------------
  // Square halves and squares
  // ---------------------------------------------------------------
  // Each component is multiplied by its own low nibble (unsigned) and
  // high nibble (signed), so that a square is two 8x4 products. A square
  // of an 8-bit two's complement value is at most 2**14.
  logic [15:0]      part_scale;
  logic [15:0]      square_scale;
  logic [3:0][14:0] square;
  logic             part_clk;
  logic             square_clk;

  clock_gate u_part_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .test_mode (test_mode),
    .gated_clk (part_clk)
  );

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (part_valid),
    .test_mode (test_mode),
    .gated_clk (square_clk)
  );

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [7:0]  value;
    logic signed [11:0] part_low;
    logic signed [11:0] part_high;
    logic        [14:0] square_value;

    assign value = sample_beam[8 * component +: 8];

    always_ff @(posedge part_clk) begin
      part_low  <= 12'(value * $signed({1'b0, value[3:0]}));
      part_high <= 12'(value * $signed(value[7:4]));
    end

    always_ff @(posedge square_clk) begin
      square_value <= 15'(part_low) + (15'(part_high) << 4);
    end

    assign square[component] = square_value;
  end

  always_ff @(posedge part_clk) begin
    part_scale <= scale;
  end

  always_ff @(posedge square_clk) begin
    square_scale <= part_scale;
  end

  // ---------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------
  logic [16:0] power;
  logic [15:0] power_scale;
  logic        power_clk;

  clock_gate u_power_gate (
    .clk       (clk),
    .enable    (square_valid),
    .test_mode (test_mode),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power       <= 17'(square[0]) + 17'(square[1]) + 17'(square[2]) + 17'(square[3]);
    power_scale <= square_scale;
  end

  // ---------------------------------------------------------------
  // Scale products, one per scale nibble
  // ---------------------------------------------------------------
  logic [3:0][20:0] product;
  logic             product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (power_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      product[nibble] <= 21'(power) * 21'(power_scale[4 * nibble +: 4]);
    end
  end

  // ---------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------
  logic [24:0] pair_low;
  logic [24:0] pair_high;
  logic        pair_clk;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low  <= 25'(product[0]) + {product[1], 4'd0};
    pair_high <= 25'(product[2]) + {product[3], 4'd0};
  end

  // ---------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------
  logic [16:0] shifted;
  logic        shifted_clk;
  logic        weight_clk;

  clock_gate u_shifted_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .test_mode (test_mode),
    .gated_clk (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted <= 17'((33'(pair_low) + {pair_high, 8'd0}) >> 16);
  end

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (shifted_valid),
    .test_mode (test_mode),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= (shifted[16:8] != 9'd0) ? 8'hFF : shifted[7:0];
  end

endmodule
