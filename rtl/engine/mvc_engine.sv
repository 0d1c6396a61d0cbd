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
  output logic [27:0]  tb_p0_wdata,
  input  logic [23:0]  tb_p0_rdata,
  output logic         tb_p1_en,
  output logic [8:0]   tb_p1_addr,
  input  logic [27:0]  tb_p1_rdata,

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

  localparam int TURNS       = (3 + BLEND_LANES - 1) / BLEND_LANES;
  localparam int WRITE_STAGE = 6 + TURNS;

  logic        open_valid;
  logic        open_half;
  logic [7:0]  open_expected;
  logic [23:0] background0;
  logic [23:0] background1;
  logic [1:0]  filled;
  logic        draw_half;
  logic [6:0]  draw_column;
  logic [6:0]  draw_row;
  logic        overlay_done;
  logic [1:0]  half_busy;
  logic        tile_finished;
  logic        oldest_half;
  logic        output_begin;
  logic        compose_stop;

  logic        pixel_valid;
  logic [8:0]  pixel_address;
  logic [23:0] pixel_colour;
  logic [3:0]  pixel_layer;
  logic        pixel_grant;
  logic        overlay_valid;
  logic [8:0]  overlay_address;
  logic [23:0] overlay_colour;
  logic [7:0]  overlay_alpha;
  logic        overlay_grant;

  logic        read_valid;
  logic        read_half;
  logic [6:0]  read_pair;
  logic        data_valid;
  logic [23:0] data_even;
  logic [23:0] data_odd;
  logic        data_even_written;
  logic        data_odd_written;

  // TILE CONTROL
  eng_control u_control (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data[23:0]),
    .job_kind       (job_kind),
    .job_ask        (job_ask),
    .open_valid     (open_valid),
    .open_half      (open_half),
    .open_expected  (open_expected),
    .background0    (background0),
    .background1    (background1),
    .filled         (filled),
    .draw_half      (draw_half),
    .draw_column    (draw_column),
    .draw_row       (draw_row),
    .overlay_done   (overlay_done),
    .half_busy      (half_busy),
    .tile_finished  (tile_finished),
    .oldest_half    (oldest_half),
    .output_begin   (output_begin),
    .stat_done      (stat_done),
    .stat_done_half (stat_done_half)
  );

  // WINDOW PIXELS
  eng_pixel_in u_pixel_in (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_mask          (pix_mask),
    .pix_pos           (pix_pos),
    .pix_half          (pix_half),
    .pix_layer         (pix_layer),
    .pix_last          (pix_last),
    .open_valid        (open_valid),
    .open_half         (open_half),
    .open_expected     (open_expected),
    .filled            (filled),
    .candidate_valid   (pixel_valid),
    .candidate_address (pixel_address),
    .candidate_colour  (pixel_colour),
    .candidate_layer   (pixel_layer),
    .candidate_grant   (pixel_grant),
    .stat_drop         (stat_drop)
  );

  // OVERLAYS
  eng_overlay u_overlay (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .job_valid         (job_valid),
    .job_kind          (job_kind),
    .job_data          (job_data),
    .descriptor_ready  (job_ready),
    .draw_half         (draw_half),
    .draw_column       (draw_column),
    .draw_row          (draw_row),
    .overlay_done      (overlay_done),
    .gs_valid          (gs_valid),
    .gs_ready          (gs_ready),
    .gs_addr           (gs_addr),
    .gs_rvalid         (gs_rvalid),
    .gs_rdata          (gs_rdata),
    .candidate_valid   (overlay_valid),
    .candidate_address (overlay_address),
    .candidate_colour  (overlay_colour),
    .candidate_alpha   (overlay_alpha),
    .candidate_grant   (overlay_grant)
  );

  // READ-MODIFY-WRITE PIPELINE
  eng_rmw #(
    .BLEND_LANES (BLEND_LANES)
  ) u_rmw (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .pixel_valid         (pixel_valid),
    .pixel_address       (pixel_address),
    .pixel_colour        (pixel_colour),
    .pixel_layer         (pixel_layer),
    .pixel_grant         (pixel_grant),
    .overlay_valid       (overlay_valid),
    .overlay_address     (overlay_address),
    .overlay_colour      (overlay_colour),
    .overlay_alpha       (overlay_alpha),
    .overlay_grant       (overlay_grant),
    .compose_stop        (compose_stop),
    .clear_valid         (open_valid),
    .clear_half          (open_half),
    .background0         (background0),
    .background1         (background1),
    .half_busy           (half_busy),
    .output_read         (read_valid),
    .output_half         (read_half),
    .output_pair         (read_pair),
    .output_data_valid   (data_valid),
    .output_even         (data_even),
    .output_odd          (data_odd),
    .output_even_written (data_even_written),
    .output_odd_written  (data_odd_written),
    .tb_p0_en            (tb_p0_en),
    .tb_p0_we            (tb_p0_we),
    .tb_p0_addr          (tb_p0_addr),
    .tb_p0_wdata         (tb_p0_wdata),
    .tb_p0_rdata         (tb_p0_rdata),
    .tb_p1_en            (tb_p1_en),
    .tb_p1_addr          (tb_p1_addr),
    .tb_p1_rdata         (tb_p1_rdata)
  );

  // TILE OUTPUT
  eng_tile_out #(
    .READ_DELAY (WRITE_STAGE + 1)
  ) u_tile_out (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .tile_finished     (tile_finished),
    .tile_half         (oldest_half),
    .background0       (background0),
    .background1       (background1),
    .output_begin      (output_begin),
    .compose_stop      (compose_stop),
    .read_valid        (read_valid),
    .read_half         (read_half),
    .read_pair         (read_pair),
    .data_valid        (data_valid),
    .data_even         (data_even),
    .data_odd          (data_odd),
    .data_even_written (data_even_written),
    .data_odd_written  (data_odd_written),
    .out_avail         (out_avail),
    .out_start         (out_start),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .stat_done         (stat_done),
    .stat_done_half    (stat_done_half)
  );

  // PASS-THROUGH BUS
  eng_bus_stage u_bus_stage (
    .clk_core     (clk_core),
    .bus_in_data  (bus_in_data),
    .bus_in_side  (bus_in_side),
    .bus_out_data (bus_out_data),
    .bus_out_side (bus_out_side)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
