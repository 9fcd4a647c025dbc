// ----------------------------------------------------------------
// pass_latency_tb.sv: pass-through latency on the final netlist
// ----------------------------------------------------------------
`timescale 1ns/1ps

module pass_latency_tb;

  localparam real CLK_PERIOD   = 9.09;
  localparam real CFG_PERIOD   = 40.0;
  localparam int  RESET_CYCLES = 18;
  localparam int  TRAFFIC      = 400;
  localparam int  LATENCY      = 4;
  localparam int  FIELDS       = 201;
  localparam int  LEAST_CHECKS = 200;

  logic         clk            = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         in_valid       = 1'b0;
  logic [191:0] in_data        = '0;
  logic [5:0]   in_channel     = '0;
  logic         in_spectrum    = 1'b0;
  logic         in_boundary    = 1'b0;
  logic         in_cal         = 1'b0;
  logic         profile_ready  = 1'b1;
  logic         cfg_req        = 1'b0;
  logic         cfg_write      = 1'b0;
  logic [15:0]  cfg_address    = '0;
  logic [31:0]  cfg_write_data = '0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // Sent samples, oldest first: {taken as a sample, fields}
  logic [FIELDS:0] pipeline [$];

  int valid_checks  = 0;
  int valid_high    = 0;
  int field_checks  = 0;
  int field_holding = 0;
  int mismatches    = 0;
  int unknowns      = 0;

  initial begin
    logic [FIELDS:0]   sent;
    logic [FIELDS-1:0] expected;
    logic [FIELDS-1:0] seen;
    bit                left;

    left = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + TRAFFIC; cycle++) begin
      @(negedge clk);

      // Outputs against the sample of four edges back
      if (cycle >= LATENCY) begin
        sent = pipeline.pop_front();
        seen = {out_data, out_channel, out_spectrum, out_boundary, out_cal};
        valid_checks++;
        if (sent[FIELDS]) begin
          expected = sent[FIELDS-1:0];
          left     = 1'b1;
          valid_high++;
        end
        if ($isunknown(out_valid) || (left && $isunknown(seen)))
          unknowns++;
        if (out_valid !== sent[FIELDS]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, sent[FIELDS]);
        end

        // Fields hold the last sample that left while out_valid is low
        if (left) begin
          field_checks++;
          if (!sent[FIELDS])
            field_holding++;
          if (seen !== expected) begin
            mismatches++;
            if (mismatches <= 10)
              $display("cycle %0d: fields %h, expected %h", cycle, seen, expected);
          end
        end
      end

      // Both resets released between edges after 164 ns, over 4 cfg_clk and 16 clk cycles
      if (cycle == RESET_CYCLES) begin
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
      end

      // Fresh inputs for the next edge, in reset as well
      in_valid    = $urandom;
      in_data     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_channel  = $urandom;
      in_spectrum = $urandom;
      in_boundary = $urandom;
      in_cal      = $urandom;

      // Valid at every edge near the release, so the first sample taken is seen
      if (cycle >= RESET_CYCLES - 2 && cycle <= RESET_CYCLES + 4)
        in_valid = 1'b1;

      // The first sample is taken at the third rising edge after release
      pipeline.push_back({in_valid && cycle >= RESET_CYCLES + 2,
                          in_data, in_channel, in_spectrum, in_boundary, in_cal});
    end

    $write("pass_latency: out_valid compared in %0d cycles (%0d high), %0d bits of out_data, out_channel, ",
           valid_checks, valid_high, FIELDS);
    $display("out_spectrum, out_boundary and out_cal in %0d cycles (%0d holding), %0d mismatches, %0d unknown",
             field_checks, field_holding, mismatches, unknowns);
    if (mismatches != 0 || unknowns != 0 || field_checks < LEAST_CHECKS || valid_high == 0) begin
      $display("PASS LATENCY FAIL");
      $error("pass-through latency failed");
    end else begin
      $display("PASS LATENCY PASS");
    end
    $finish;
  end

endmodule
