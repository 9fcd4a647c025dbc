// ----------------------------------------------------------------
// reset_unknown_tb.sv: no unknown control output after reset
// ----------------------------------------------------------------
`timescale 1ns/1ps

module reset_unknown_tb;

  localparam real CLK_PERIOD = 9.09;
  localparam real CFG_PERIOD = 40.0;
  localparam int  CHECK_CYCLES = 700;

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

  int unknown_count = 0;
  int checked       = 0;
  bit checking      = 1'b0;

  // Control outputs of the sample domain
  always @(posedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({out_valid, profile_valid})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("UNKNOWN at time %0t: out_valid %b profile_valid %b", $time, out_valid, profile_valid);
      end
      if (profile_valid === 1'b1 && $isunknown(profile_last)) begin
        unknown_count++;
        $display("UNKNOWN at time %0t: profile_last with profile_valid high", $time);
      end
    end
  end

  // Control output of the register port
  always @(posedge cfg_clk) begin
    if (checking && $isunknown(cfg_ack)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("UNKNOWN at time %0t: cfg_ack %b", $time, cfg_ack);
    end
  end

  initial begin
    // Both resets at their minimum length: 4 cfg_clk and 16 clk cycles
    #(4 * CFG_PERIOD + 1.0);
    checking = 1'b1;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // One register read once the port is out of reset
    repeat (4) @(posedge cfg_clk);
    cfg_address <= 16'h0000;
    cfg_req     <= 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    if (cfg_read_data !== 32'h464F0006) begin
      unknown_count++;
      $display("ID read %h, expected 464f0006", cfg_read_data);
    end

    repeat (CHECK_CYCLES) @(posedge clk);
    $display("reset_unknown: %0d clk cycles checked, %0d unknown control outputs", checked, unknown_count);
    if (unknown_count != 0 || checked < CHECK_CYCLES) begin
      $display("RESET UNKNOWN FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET UNKNOWN PASS");
    end
    $finish;
  end

endmodule
