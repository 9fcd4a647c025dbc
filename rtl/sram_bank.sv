// ----------------------------------------------------------------
// sram_bank.sv: one 512x32 bank, write port and read port
// ----------------------------------------------------------------
module sram_bank (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // The macro leaves a read of the word that port 0 writes at the same edge
  // undefined. The enables are random until the lane's reset has acted once,
  // so the check starts at the first edge that sees the reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
  end

  write_read_apart : assert property (@(posedge clk) disable iff (!reset_seen)
    !(write_enable && read_enable && write_address == read_address));

endmodule
