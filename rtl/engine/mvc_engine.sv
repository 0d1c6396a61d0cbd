// Tile engine partition: composes one tile at a time into its half of a tile buffer.
module mvc_engine #(
  parameter int BLEND_LANES = 3
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // WINDOW PIXELS
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [47:0]  pix_data,
  input  logic [1:0]   pix_mask,
  input  logic [6:0]   pix_pos,
  input  logic         pix_half,
  input  logic [3:0]   pix_layer,
  input  logic         pix_last,

  // JOBS
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [31:0]  job_data,
  input  logic [1:0]   job_kind,
  output logic         job_ask,

  // GLYPH READS
  output logic         gs_valid,
  input  logic         gs_ready,
  output logic [9:0]   gs_addr,
  input  logic         gs_rvalid,
  input  logic [7:0]   gs_rdata,

  // TILE BUFFER
  output logic         tb_p0_en,
  output logic         tb_p0_we,
  output logic [8:0]   tb_p0_addr,
  output logic [31:0]  tb_p0_wdata,
  input  logic [31:0]  tb_p0_rdata,
  output logic         tb_p1_en,
  output logic [8:0]   tb_p1_addr,
  input  logic [31:0]  tb_p1_rdata,

  // FINISHED TILES
  output logic         out_avail,
  input  logic         out_start,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [47:0]  out_data,
  output logic         out_last,

  // STATUS
  output logic         stat_done,
  output logic         stat_done_half,
  output logic         stat_drop,

  // PASS-THROUGH BUS
  input  logic [127:0] bus_in_data,
  input  logic [15:0]  bus_in_side,
  output logic [127:0] bus_out_data,
  output logic [15:0]  bus_out_side,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
