// ----------------------------------------------------------------
// aligner.sv: sample phase, bin, gate windows and fold decision
// ----------------------------------------------------------------
module aligner (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 test_mode,

  input  logic                 sample_valid,
  input  logic                 sample_accept,
  input  logic                 sample_folding,
  input  logic                 sample_bank,
  input  logic                 sample_cal,
  input  logic [15:0]          sample_coefficient,
  input  logic [1:0]           owning_slot,
  input  logic [31:0]          owning_phase,

  input  logic [1:0]           blank,
  input  logic [3:0][15:0]     dispersion,
  input  logic [3:0]           slot_enable,
  input  logic [3:0][1:0]      window_enable,
  input  logic [3:0][1:0][6:0] window_start,
  input  logic [3:0][1:0][6:0] window_stop,

  output logic                 fold_valid,
  output logic                 fold_accept,
  output logic                 fold_bank,
  output logic [8:0]           fold_address
);

  // ---------------------------------------------------------------
  // Select: owning slot's set-up and the lane's blanking
  // ---------------------------------------------------------------
  // Active set-up is read here and nowhere later, since a following
  // apply can change it while this sample is still in flight.
  logic keep;
  logic pass;

  assign keep = !(blank[0] && sample_cal) && !(blank[1] && !sample_cal);
  assign pass = sample_valid && sample_folding && keep && slot_enable[owning_slot];

  logic                select_pass;
  logic                select_accept;
  logic                select_bank;
  logic [1:0]          select_slot;
  logic [31:0]         select_phase;
  logic [15:0]         select_dispersion;
  logic [15:0]         select_coefficient;
  logic [1:0]          select_window_enable;
  logic [1:0][6:0]     select_window_start;
  logic [1:0][6:0]     select_window_stop;
  logic                select_clk;

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (pass),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_bank          <= sample_bank;
    select_slot          <= owning_slot;
    select_phase         <= owning_phase;
    select_dispersion    <= dispersion[owning_slot];
    select_coefficient   <= sample_coefficient;
    select_window_enable <= window_enable[owning_slot];
    select_window_start  <= window_start[owning_slot];
    select_window_stop   <= window_stop[owning_slot];
  end

  // ---------------------------------------------------------------
  // Dispersion products, one per coefficient nibble
  // ---------------------------------------------------------------
  logic                product_pass;
  logic                product_accept;
  logic                product_bank;
  logic [1:0]          product_slot;
  logic [31:0]         product_phase;
  logic [3:0][19:0]    product;
  logic [1:0]          product_window_enable;
  logic [1:0][6:0]     product_window_start;
  logic [1:0][6:0]     product_window_stop;
  logic                product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (select_pass),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_bank          <= select_bank;
    product_slot          <= select_slot;
    product_phase         <= select_phase;
    product_window_enable <= select_window_enable;
    product_window_start  <= select_window_start;
    product_window_stop   <= select_window_stop;
    for (int nibble = 0; nibble < 4; nibble++) begin
      product[nibble] <= 20'(select_dispersion) * 20'(select_coefficient[4 * nibble +: 4]);
    end
  end

  // ---------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------
  logic                pair_pass;
  logic                pair_accept;
  logic                pair_bank;
  logic [1:0]          pair_slot;
  logic [31:0]         pair_phase;
  logic [23:0]         pair_low;
  logic [23:0]         pair_high;
  logic [1:0]          pair_window_enable;
  logic [1:0][6:0]     pair_window_start;
  logic [1:0][6:0]     pair_window_stop;
  logic                pair_clk;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (product_pass),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bank          <= product_bank;
    pair_slot          <= product_slot;
    pair_phase         <= product_phase;
    pair_low           <= 24'(product[0]) + {product[1], 4'd0};
    pair_high          <= 24'(product[2]) + {product[3], 4'd0};
    pair_window_enable <= product_window_enable;
    pair_window_start  <= product_window_start;
    pair_window_stop   <= product_window_stop;
  end

  // ---------------------------------------------------------------
  // Phase word and bin
  // ---------------------------------------------------------------
  logic                bin_pass;
  logic                bin_accept;
  logic                bin_bank;
  logic [1:0]          bin_slot;
  logic [6:0]          bin;
  logic [1:0]          bin_window_enable;
  logic [1:0][6:0]     bin_window_start;
  logic [1:0][6:0]     bin_window_stop;
  logic                bin_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (pair_pass),
    .test_mode (test_mode),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_bank          <= pair_bank;
    bin_slot          <= pair_slot;
    bin               <= 7'((pair_phase + 32'(pair_low) + {pair_high, 8'd0}) >> 25);
    bin_window_enable <= pair_window_enable;
    bin_window_start  <= pair_window_start;
    bin_window_stop   <= pair_window_stop;
  end

  // ---------------------------------------------------------------
  // Gate windows and fold decision
  // ---------------------------------------------------------------
  function automatic logic window_hit(input logic [6:0] value, input logic [6:0] start, input logic [6:0] stop);
    if (start <= stop) begin
      return value >= start && value <= stop;
    end
    return value >= start || value <= stop;
  endfunction

  logic [1:0] hit;
  logic       gate_pass;

  assign hit[0]    = bin_window_enable[0] && window_hit(bin, bin_window_start[0], bin_window_stop[0]);
  assign hit[1]    = bin_window_enable[1] && window_hit(bin, bin_window_start[1], bin_window_stop[1]);
  assign gate_pass = bin_window_enable == 2'b00 || hit != 2'b00;

  logic fold_clk;

  clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (bin_pass),
    .test_mode (test_mode),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_bank    <= bin_bank;
    fold_address <= {bin_slot, bin};
  end

  // ---------------------------------------------------------------
  // Pass and accept markers
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      select_pass    <= 1'b0;
      select_accept  <= 1'b0;
      product_pass   <= 1'b0;
      product_accept <= 1'b0;
      pair_pass      <= 1'b0;
      pair_accept    <= 1'b0;
      bin_pass       <= 1'b0;
      bin_accept     <= 1'b0;
      fold_valid     <= 1'b0;
      fold_accept    <= 1'b0;
    end else begin
      select_pass    <= pass;
      select_accept  <= sample_valid && sample_accept;
      product_pass   <= select_pass;
      product_accept <= select_accept;
      pair_pass      <= product_pass;
      pair_accept    <= product_accept;
      bin_pass       <= pair_pass;
      bin_accept     <= pair_accept;
      fold_valid     <= bin_pass && gate_pass;
      fold_accept    <= bin_accept;
    end
  end

endmodule
