// ----------------------------------------------------------------
// accumulator.sv: saturating read-modify-write into the banks
// ----------------------------------------------------------------
module accumulator (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_mode,

  input  logic             fold_valid,
  input  logic             fold_bank,
  input  logic [8:0]       fold_address,
  input  logic [7:0]       fold_weight,
  input  logic             fold_accept,

  input  logic             clear,
  input  logic [8:0]       clear_address,
  input  logic             flush_read,
  input  logic [8:0]       flush_address,
  input  logic             flush_bank,
  output logic [31:0]      flush_read_data,
  output logic             drained,

  output logic [1:0]       bank_write_enable,
  output logic [1:0][8:0]  bank_write_address,
  output logic [1:0][31:0] bank_write_data,
  output logic [1:0]       bank_read_enable,
  output logic [1:0][8:0]  bank_read_address,
  input  logic [1:0][31:0] bank_read_data
);

  // ---------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------
  logic             issue_valid;
  logic             issue_accept;
  logic             issue_match_one;
  logic             issue_match_two;
  logic             issue_bank;
  logic [8:0]       issue_address;

  logic             fetch_valid;
  logic             fetch_accept;
  logic             fetch_match_one;
  logic             fetch_match_two;
  logic             fetch_bank;
  logic [8:0]       fetch_address;

  logic             add_valid;
  logic             add_accept;
  logic [3:0]       add_select;
  logic [7:0]       add_weight;

  logic             result_one_valid;
  logic [31:0]      result_one;
  logic [31:0]      result_two;

  logic [1:0]       flush_data;
  logic [1:0][31:0] bank_data;
  logic             output_bank;

  logic [31:0]      previous;
  logic [32:0]      sum;
  logic [31:0]      total;

  // ---------------------------------------------------------------
  // Issue: forwarding compares and read request
  // ---------------------------------------------------------------
  // A match at distance two must not read the bank, because its word
  // is written at the same edge as the read address is captured.
  logic match_one;
  logic match_two;

  assign match_one = issue_valid && issue_bank == fold_bank && issue_address == fold_address;
  assign match_two = fetch_valid && fetch_bank == fold_bank && fetch_address == fold_address;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      issue_valid     <= 1'b0;
      issue_accept    <= 1'b0;
      issue_match_one <= 1'b0;
      issue_match_two <= 1'b0;
    end else begin
      issue_valid     <= fold_valid;
      issue_accept    <= fold_accept;
      issue_match_one <= fold_valid && match_one;
      issue_match_two <= fold_valid && match_two;
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (fold_valid),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bank    <= fold_bank;
    issue_address <= fold_address;
  end

  // ---------------------------------------------------------------
  // Fetch: read data arrives at the bank registers
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fetch_valid     <= 1'b0;
      fetch_accept    <= 1'b0;
      fetch_match_one <= 1'b0;
      fetch_match_two <= 1'b0;
    end else begin
      fetch_valid     <= issue_valid;
      fetch_accept    <= issue_accept;
      fetch_match_one <= issue_match_one;
      fetch_match_two <= issue_match_two;
    end
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_bank    <= issue_bank;
    fetch_address <= issue_address;
  end

  // ---------------------------------------------------------------
  // Add: source select, add and saturate
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      add_valid  <= 1'b0;
      add_accept <= 1'b0;
      drained    <= 1'b0;
    end else begin
      add_valid  <= fetch_valid;
      add_accept <= fetch_accept;
      drained    <= add_accept;
    end
  end

  logic add_clk;

  clock_gate u_add_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .test_mode (test_mode),
    .gated_clk (add_clk)
  );

  // One-hot source: distance one, distance two, bank 0, bank 1.
  // The weight comes from the detector two cycles after its operation.
  always_ff @(posedge add_clk) begin
    add_weight    <= fold_weight;
    add_select[0] <= fetch_match_one;
    add_select[1] <= !fetch_match_one && fetch_match_two;
    add_select[2] <= !fetch_match_one && !fetch_match_two && !fetch_bank;
    add_select[3] <= !fetch_match_one && !fetch_match_two && fetch_bank;
  end

  assign previous = ({32{add_select[0]}} & result_one)
                  | ({32{add_select[1]}} & result_two)
                  | ({32{add_select[2]}} & bank_data[0])
                  | ({32{add_select[3]}} & bank_data[1]);

  assign sum   = {1'b0, previous} + {25'd0, add_weight};
  assign total = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  // ---------------------------------------------------------------
  // Results for forwarding
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      result_one_valid <= 1'b0;
    end else begin
      result_one_valid <= add_valid;
    end
  end

  logic result_one_clk;
  logic result_two_clk;

  clock_gate u_result_one_gate (
    .clk       (clk),
    .enable    (add_valid),
    .test_mode (test_mode),
    .gated_clk (result_one_clk)
  );

  clock_gate u_result_two_gate (
    .clk       (clk),
    .enable    (result_one_valid),
    .test_mode (test_mode),
    .gated_clk (result_two_clk)
  );

  always_ff @(posedge result_one_clk) begin
    result_one <= total;
  end

  always_ff @(posedge result_two_clk) begin
    result_two <= result_one;
  end

  // ---------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        flush_hit;
    logic        fold_hit;
    logic        read_next;
    logic        read_enable;
    logic        data_arrival;
    logic [8:0]  read_address;
    logic        accumulate_hit;
    logic        write_next;
    logic        write_enable;
    logic [8:0]  write_address;
    logic        zero_pending;
    logic        flush_pending;
    logic        accumulate;
    logic [31:0] data;
    logic        read_clk;
    logic        data_clk;
    logic        write_clk;

    assign flush_hit      = flush_read && flush_bank == 1'(bank);
    assign fold_hit       = fold_valid && fold_bank == 1'(bank) && !match_one && !match_two;
    assign read_next      = flush_hit || fold_hit;
    assign accumulate_hit = fetch_valid && fetch_bank == 1'(bank);
    assign write_next     = clear || zero_pending || accumulate_hit;

    // Read port
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        read_enable   <= 1'b0;
        data_arrival  <= 1'b0;
        zero_pending  <= 1'b0;
        flush_pending <= 1'b0;
      end else begin
        read_enable   <= read_next;
        data_arrival  <= read_enable;
        zero_pending  <= flush_hit;
        flush_pending <= zero_pending;
      end
    end

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_next),
      .test_mode (test_mode),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_address <= flush_hit ? flush_address : fold_address;
    end

    // Read data register at the macro's output pins
    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_arrival),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bank_read_data[bank];
    end

    // Write port: clear, flush zero write, then accumulation
    // The flush zero write takes its address from the read address register,
    // one edge after the read, never at the edge of the read itself.
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        write_enable <= 1'b0;
        accumulate   <= 1'b0;
      end else begin
        write_enable <= write_next;
        accumulate   <= accumulate_hit && !clear && !zero_pending;
      end
    end

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_next),
      .test_mode (test_mode),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (clear) begin
        write_address <= clear_address;
      end else if (zero_pending) begin
        write_address <= read_address;
      end else begin
        write_address <= fetch_address;
      end
    end

    assign bank_read_enable[bank]   = read_enable;
    assign bank_read_address[bank]  = read_address;
    assign bank_write_enable[bank]  = write_enable;
    assign bank_write_address[bank] = write_address;
    assign bank_write_data[bank]    = {32{accumulate}} & total;
    assign bank_data[bank]          = data;
    assign flush_data[bank]         = flush_pending;
  end

  // ---------------------------------------------------------------
  // Flush read data
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      output_bank <= 1'b0;
    end else if (flush_data[0] || flush_data[1]) begin
      output_bank <= flush_data[1];
    end
  end

  assign flush_read_data = output_bank ? bank_data[1] : bank_data[0];

endmodule
