// ----------------------------------------------------------------
// scan_shift_tb.sv: shift a pattern through every scan chain
// ----------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 16;
  localparam int  MOST_LENGTH  = 2000;
  localparam int  PATTERN      = 96;

  logic         clk            = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         rst_n          = 1'b1;
  logic         cfg_rst_n      = 1'b1;
  logic         in_valid       = 1'b0;
  logic [191:0] in_data        = '0;
  logic [5:0]   in_channel     = '0;
  logic         in_spectrum    = 1'b0;
  logic         in_boundary    = 1'b0;
  logic         in_cal         = 1'b0;
  logic         profile_ready  = 1'b0;
  logic         cfg_req        = 1'b0;
  logic         cfg_write      = 1'b0;
  logic [15:0]  cfg_address    = '0;
  logic [31:0]  cfg_write_data = '0;
  logic         scan_en        = 1'b1;
  logic         test_mode      = 1'b1;
  logic [15:0]  scan_in        = '0;

  logic         out_valid;
  logic [191:0] out_data;
  logic [5:0]   out_channel;
  logic         out_spectrum;
  logic         out_boundary;
  logic         out_cal;
  logic         profile_valid;
  logic [63:0]  profile_data;
  logic         profile_last;
  logic         cfg_ack;
  logic [31:0]  cfg_read_data;
  logic [15:0]  scan_out;

  fold_engine dut (.*);

  // Both clocks shift at 40 ns, in phase
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  bit [PATTERN-1:0] pattern [CHAINS];
  int               length  [CHAINS];
  int               failures = 0;

  initial begin
    int cycle;
    int seen [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom, $urandom};
      pattern[chain][0] = 1'b1;
      length[chain] = -1;
      seen[chain]   = 0;
    end

    // Zeros first, so every flop is known, then each chain's pattern
    for (cycle = 0; cycle < 2 * MOST_LENGTH + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - MOST_LENGTH;
        scan_in[chain] = (bit_index >= 0 && bit_index < PATTERN) ? pattern[chain][bit_index] : 1'b0;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        if (cycle < MOST_LENGTH)
          continue;
        if (length[chain] < 0 && scan_out[chain] === 1'b1)
          length[chain] = cycle - MOST_LENGTH;
        if (length[chain] >= 0) begin
          offset = cycle - MOST_LENGTH - length[chain];
          if (offset < PATTERN) begin
            if (scan_out[chain] !== pattern[chain][offset]) begin
              failures++;
              if (failures <= 10)
                $display("chain %0d: bit %0d of the pattern came out as %b", chain, offset, scan_out[chain]);
            end
            seen[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d length %0d, %0d pattern bits seen", chain, length[chain] + 1, seen[chain]);
      if (length[chain] < 0 || seen[chain] != PATTERN)
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d faults", failures);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
