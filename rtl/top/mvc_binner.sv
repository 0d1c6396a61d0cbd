// Binning unit: list builder for tile row r+1 and tile issuer for row r.
module mvc_binner (
  input  logic             clk,
  input  logic             rst_n,

  // FRAME CONTROL
  input  logic             frame_start,
  input  logic [7:0]       prim_count,
  input  logic [23:0]      background,

  // CONFIGURATION WRITES TO THE PRIMITIVE STORE
  input  logic             cfg_prim_we,
  input  logic [8:0]       cfg_prim_addr,
  input  logic [31:0]      cfg_prim_data,

  // PRIMITIVE STORE
  output logic             prim_p0_en,
  output logic             prim_p0_we,
  output logic [8:0]       prim_p0_addr,
  output logic [31:0]      prim_p0_wdata,
  input  logic [31:0]      prim_p0_rdata,
  output logic             prim_p1_en,
  output logic [8:0]       prim_p1_addr,
  input  logic [31:0]      prim_p1_rdata,

  // BIN LISTS
  output logic             bin_p0_en,
  output logic             bin_p0_we,
  output logic [9:0]       bin_p0_addr,
  output logic [7:0]       bin_p0_wdata,
  output logic             bin_p1_en,
  output logic [9:0]       bin_p1_addr,
  input  logic [7:0]       bin_p1_rdata,

  // FETCH REQUESTS
  output logic [31:0]      fetch_data,
  output logic             fetch_valid,
  input  logic             fetch_ready,

  // ENGINE JOBS
  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][31:0] job_data,
  output logic [3:0][1:0]  job_kind,
  input  logic [3:0]       job_ask,
  input  logic [3:0]       stat_done,
  input  logic [3:0]       stat_done_half,

  // SCHEDULE HINTS
  input  logic [3:0][4:0]  fifo_level,
  input  logic [1:0]       out_engine,
  input  logic             out_streaming,

  // STATUS
  output logic             flag_tile_overflow,
  output logic             flag_row_overflow,
  output logic             flag_layer_conflict
);

endmodule
