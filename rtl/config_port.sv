// ----------------------------------------------------------------
// config_port.sv: register-port handshake on the port clock
// ----------------------------------------------------------------
module config_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        rst_port_sync_n,
  input  logic        test_mode,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_write_data,
  output logic        cfg_ack,
  output logic [31:0] cfg_read_data,

  // Crossing to the sample domain
  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  logic acknowledge_seen;
  logic acknowledge_sync_rst_n;
  logic start;
  logic finish;
  logic holding_clk;
  logic read_clk;

  // Cleared by either reset. An acknowledge from before a sample-domain
  // reset must not finish the access, which the sample domain takes again
  // on its reset state because the request stays high.
  assign acknowledge_sync_rst_n = cfg_rst_sync_n & rst_port_sync_n;

  bit_synchronizer u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (acknowledge_sync_rst_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // ------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------
  // A new access waits for the returned acknowledge to fall, so the
  // sample domain sees one rising request per host access. The holding
  // registers never load during reset, because the sample domain may
  // still be taking them for a request that the reset cut.
  assign start  = cfg_rst_sync_n & cfg_req & ~cfg_ack & ~access_request & ~acknowledge_seen;
  assign finish = access_request & acknowledge_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      access_request <= 1'b0;
      cfg_ack        <= 1'b0;
    end else begin
      access_request <= start | (access_request & ~finish);
      cfg_ack        <= finish | (cfg_ack & cfg_req);
    end
  end

  // ------------------------------------------------------------
  // Holding and read-data registers
  // ------------------------------------------------------------
  clock_gate u_holding_gate (
    .clk       (cfg_clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (holding_clk)
  );

  clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (finish),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge holding_clk) begin
    access_write      <= cfg_write;
    access_address    <= cfg_address[15:2];
    access_write_data <= cfg_write_data;
  end

  always_ff @(posedge read_clk) begin
    cfg_read_data <= access_read_data;
  end

endmodule
