// Tile compositor top: binning, memories, four tile engines and the tile stream.
module mvc_top (
  input  logic         clk_core,
  input  logic         rst_n,

  // SOURCE STREAM
  input  logic [63:0]  src_tdata,
  input  logic [2:0]   src_tuser,
  input  logic         src_tlast,
  input  logic         src_tvalid,
  output logic         src_tready,

  // FETCH REQUESTS
  output logic [31:0]  fetch_data,
  output logic         fetch_valid,
  input  logic         fetch_ready,

  // TILE STREAM
  output logic [63:0]  tile_tdata,
  output logic         tile_tuser,
  output logic         tile_tlast,
  output logic         tile_tvalid,
  input  logic         tile_tready,

  // PASS-THROUGH BUS
  input  logic [127:0] bus_in_data,
  input  logic [15:0]  bus_in_side,
  output logic [127:0] bus_out_data,
  output logic [15:0]  bus_out_side,

  // INTERRUPT
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
