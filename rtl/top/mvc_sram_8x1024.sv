// Wrapper of the 1024x8 dual-port SRAM macro, port 0 read/write and port 1 read.
module mvc_sram_8x1024 (
  input  logic       clk,
  input  logic       p0_en,
  input  logic       p0_we,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic       p1_en,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);

  // Same read timing as the 512x32 macro: data after the falling edge.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (1'b1),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
