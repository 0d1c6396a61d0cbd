// Tile buffer of one engine: the 512x32 macro and its two read registers.
module mvc_tbuf (
  input  logic        clk,
  input  logic        rst_n,

  // PORT 0, READ AND WRITE
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [27:0] p0_wdata,
  output logic [23:0] p0_rdata,

  // PORT 1, READ
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [27:0] p1_rdata
);

  logic [31:0] p0_macro_rdata;
  logic [31:0] p1_macro_rdata;
  logic [23:0] p0_read_q;               // north of the macro
  logic [27:0] p1_read_q;               // south channel

  // MACRO
  // The engine's tb_ outputs are already its request registers, so they
  // drive the macro pins directly. The four flag bits of a stored word are
  // reserved, so they are written as zero here and never read back.
  mvc_sram_32x512 u_sram (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_addr  (p0_addr),
    .p0_wdata ({4'd0, p0_wdata}),
    .p0_rdata (p0_macro_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_macro_rdata)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    p0_read_q <= p0_macro_rdata[23:0];
    p1_read_q <= p1_macro_rdata[27:0];
  end

  assign p0_rdata = p0_read_q;
  assign p1_rdata = p1_read_q;

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // PORT RULE
  // The engine suppresses a port 1 read that meets a port 0 write of the
  // same word, because the macro gives no defined data for it.
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(p0_en && p0_we && p1_en && p0_addr == p1_addr));
    end
  end

endmodule
