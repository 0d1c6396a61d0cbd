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

  logic                rst_sync_n;
  logic                rst_top_n;
  logic [3:0]          engine_rst_n;
  logic                source_ready;
  logic                fetch_request;
  logic                tile_valid;
  logic                irq_level;

  // PARSER OUTPUTS
  logic                pix_push;
  logic [1:0]          pix_engine;
  logic [47:0]         pix_push_data;
  logic [1:0]          pix_push_mask;
  logic [6:0]          pix_push_pos;
  logic                pix_push_half;
  logic [3:0]          pix_push_layer;
  logic                pix_push_last;
  logic                src_room;
  logic                reg_we;
  logic [9:0]          reg_addr;
  logic [23:0]         reg_data;
  logic                cfg_prim_we;
  logic [8:0]          cfg_prim_addr;
  logic [31:0]         cfg_prim_data;
  logic                cfg_glyph_we;
  logic [9:0]          cfg_glyph_addr;
  logic [7:0]          cfg_glyph_data;

  // FRAME CONTROL
  logic                frame_start;
  logic                frame_done;
  logic [23:0]         background;
  logic [7:0]          prim_count;
  logic [7:0]          frame_count;
  logic [7:0]          status;
  logic                flag_tile_overflow;
  logic                flag_row_overflow;
  logic                flag_layer_conflict;

  // PRIMITIVE STORE AND BIN LISTS
  logic                prim_p0_en;
  logic                prim_p0_we;
  logic [8:0]          prim_p0_addr;
  logic [31:0]         prim_p0_wdata;
  logic [31:0]         prim_p0_macro_rdata;
  logic [31:0]         prim_p0_read_q;
  logic                prim_p1_en;
  logic [8:0]          prim_p1_addr;
  logic [31:0]         prim_p1_macro_rdata;
  logic [31:0]         prim_p1_read_q;
  logic                bin_p0_en;
  logic                bin_p0_we;
  logic [9:0]          bin_p0_addr;
  logic [7:0]          bin_p0_wdata;
  logic [7:0]          bin_p0_rdata_unused;
  logic                bin_p1_en;
  logic [9:0]          bin_p1_addr;
  logic [7:0]          bin_p1_macro_rdata;
  logic [7:0]          bin_p1_read_q;

  // GLYPH STORE
  logic                glyph_p0_en;
  logic                glyph_p0_we;
  logic [9:0]          glyph_p0_addr;
  logic [7:0]          glyph_p0_wdata;
  logic [7:0]          glyph_p0_rdata;
  logic                glyph_p1_en;
  logic [9:0]          glyph_p1_addr;
  logic [7:0]          glyph_p1_rdata;

  // ENGINE PORTS
  logic [3:0]          pix_valid;
  logic [3:0]          pix_ready;
  logic [3:0][47:0]    pix_data;
  logic [3:0][1:0]     pix_mask;
  logic [3:0][6:0]     pix_pos;
  logic [3:0]          pix_half;
  logic [3:0][3:0]     pix_layer;
  logic [3:0]          pix_last;
  logic [3:0][4:0]     fifo_level;
  logic [3:0]          job_valid;
  logic [3:0]          job_ready;
  logic [3:0][31:0]    job_data;
  logic [3:0][1:0]     job_kind;
  logic [3:0]          job_ask;
  logic [3:0]          gs_valid;
  logic [3:0]          gs_ready;
  logic [3:0][9:0]     gs_addr;
  logic [3:0]          gs_rvalid;
  logic [3:0][7:0]     gs_rdata;
  logic [3:0]          tb_p0_en;
  logic [3:0]          tb_p0_we;
  logic [3:0][8:0]     tb_p0_addr;
  logic [3:0][27:0]    tb_p0_wdata;
  logic [3:0][23:0]    tb_p0_rdata;
  logic [3:0]          tb_p1_en;
  logic [3:0][8:0]     tb_p1_addr;
  logic [3:0][27:0]    tb_p1_rdata;
  logic [3:0]          out_avail;
  logic [3:0]          out_start;
  logic [3:0]          out_valid;
  logic [3:0]          out_ready;
  logic [3:0][47:0]    out_data;
  logic [3:0]          out_last;
  logic [3:0]          out_turn;
  logic [3:0]          beat_valid;
  logic [3:0][47:0]    beat_data;
  logic [3:0]          beat_last;
  logic [1:0]          out_engine;
  logic                out_streaming;
  logic [3:0]          stat_done;
  logic [3:0]          stat_done_half;
  logic [3:0]          stat_drop;

  // PASS-THROUGH BUS AND SCAN CHAINS
  logic [4:0][127:0]   bus_data;
  logic [4:0][15:0]    bus_side;
  logic [4:0][3:0]     scan_chain;

  // RESET
  mvc_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .rst_top_n  (rst_top_n)
  );

  // PORT HANDSHAKES
  // The units gate these with the top's reset, which releases one edge after
  // the second synchroniser stage. Gating them with the second stage as well
  // closes them at the edge that asserts it, one edge before the top's logic
  // and the engines enter reset.
  assign src_tready  = source_ready & rst_sync_n;
  assign fetch_valid = fetch_request & rst_top_n & rst_sync_n;
  assign tile_tvalid = tile_valid & rst_sync_n;
  assign irq         = irq_level & rst_sync_n;

  // SOURCE PARSER
  mvc_src_parser u_src_parser (
    .clk            (clk_core),
    .rst_n          (rst_top_n),
    .src_tdata      (src_tdata),
    .src_tuser      (src_tuser),
    .src_tlast      (src_tlast),
    .src_tvalid     (src_tvalid),
    .src_tready     (source_ready),
    .src_room       (src_room),
    .pix_push       (pix_push),
    .pix_engine     (pix_engine),
    .pix_data       (pix_push_data),
    .pix_mask       (pix_push_mask),
    .pix_pos        (pix_push_pos),
    .pix_half       (pix_push_half),
    .pix_layer      (pix_push_layer),
    .pix_last       (pix_push_last),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .cfg_prim_we    (cfg_prim_we),
    .cfg_prim_addr  (cfg_prim_addr),
    .cfg_prim_data  (cfg_prim_data),
    .cfg_glyph_we   (cfg_glyph_we),
    .cfg_glyph_addr (cfg_glyph_addr),
    .cfg_glyph_data (cfg_glyph_data)
  );

  // REGISTERS
  mvc_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_top_n),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_data            (reg_data),
    .flag_tile_overflow  (flag_tile_overflow),
    .flag_row_overflow   (flag_row_overflow),
    .flag_layer_conflict (flag_layer_conflict),
    .stat_drop           (stat_drop),
    .frame_done          (frame_done),
    .frame_start         (frame_start),
    .background          (background),
    .prim_count          (prim_count),
    .frame_count         (frame_count),
    .status              (status),
    .irq                 (irq_level)
  );

  // BINNING UNIT
  mvc_binner u_binner (
    .clk                 (clk_core),
    .rst_n               (rst_top_n),
    .frame_start         (frame_start),
    .prim_count          (prim_count),
    .background          (background),
    .cfg_prim_we         (cfg_prim_we),
    .cfg_prim_addr       (cfg_prim_addr),
    .cfg_prim_data       (cfg_prim_data),
    .prim_p0_en          (prim_p0_en),
    .prim_p0_we          (prim_p0_we),
    .prim_p0_addr        (prim_p0_addr),
    .prim_p0_wdata       (prim_p0_wdata),
    .prim_p0_rdata       (prim_p0_read_q),
    .prim_p1_en          (prim_p1_en),
    .prim_p1_addr        (prim_p1_addr),
    .prim_p1_rdata       (prim_p1_read_q),
    .bin_p0_en           (bin_p0_en),
    .bin_p0_we           (bin_p0_we),
    .bin_p0_addr         (bin_p0_addr),
    .bin_p0_wdata        (bin_p0_wdata),
    .bin_p1_en           (bin_p1_en),
    .bin_p1_addr         (bin_p1_addr),
    .bin_p1_rdata        (bin_p1_read_q),
    .fetch_data          (fetch_data),
    .fetch_valid         (fetch_request),
    .fetch_ready         (fetch_ready),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_data            (job_data),
    .job_kind            (job_kind),
    .job_ask             (job_ask),
    .stat_done           (stat_done),
    .stat_done_half      (stat_done_half),
    .fifo_level          (fifo_level),
    .out_engine          (out_engine),
    .out_streaming       (out_streaming),
    .flag_tile_overflow  (flag_tile_overflow),
    .flag_row_overflow   (flag_row_overflow),
    .flag_layer_conflict (flag_layer_conflict)
  );

  // PRIMITIVE STORE
  mvc_sram_32x512 u_prim_store (
    .clk      (clk_core),
    .p0_en    (prim_p0_en),
    .p0_we    (prim_p0_we),
    .p0_addr  (prim_p0_addr),
    .p0_wdata (prim_p0_wdata),
    .p0_rdata (prim_p0_macro_rdata),
    .p1_en    (prim_p1_en),
    .p1_addr  (prim_p1_addr),
    .p1_rdata (prim_p1_macro_rdata)
  );

  // BIN LISTS
  mvc_sram_8x1024 u_bin_lists (
    .clk      (clk_core),
    .p0_en    (bin_p0_en),
    .p0_we    (bin_p0_we),
    .p0_addr  (bin_p0_addr),
    .p0_wdata (bin_p0_wdata),
    .p0_rdata (bin_p0_rdata_unused),
    .p1_en    (bin_p1_en),
    .p1_addr  (bin_p1_addr),
    .p1_rdata (bin_p1_macro_rdata)
  );

  // READ REGISTERS BESIDE THE BINNER MACROS
  always_ff @(posedge clk_core) begin
    prim_p0_read_q <= prim_p0_macro_rdata;
    prim_p1_read_q <= prim_p1_macro_rdata;
    bin_p1_read_q  <= bin_p1_macro_rdata;
  end

  // PIXEL ROUTER
  mvc_pixel_router u_pixel_router (
    .clk         (clk_core),
    .rst_n       (rst_top_n),
    .scan_en     (scan_en),
    .push        (pix_push),
    .push_engine (pix_engine),
    .push_data   (pix_push_data),
    .push_mask   (pix_push_mask),
    .push_pos    (pix_push_pos),
    .push_half   (pix_push_half),
    .push_layer  (pix_push_layer),
    .push_last   (pix_push_last),
    .src_room    (src_room),
    .fifo_level  (fifo_level),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_mask    (pix_mask),
    .pix_pos     (pix_pos),
    .pix_half    (pix_half),
    .pix_layer   (pix_layer),
    .pix_last    (pix_last)
  );

  // GLYPH STORE
  mvc_glyph_arb u_glyph_arb (
    .clk            (clk_core),
    .rst_n          (rst_top_n),
    .cfg_we         (cfg_glyph_we),
    .cfg_addr       (cfg_glyph_addr),
    .cfg_data       (cfg_glyph_data),
    .gs_valid       (gs_valid),
    .gs_ready       (gs_ready),
    .gs_addr        (gs_addr),
    .gs_rvalid      (gs_rvalid),
    .gs_rdata       (gs_rdata),
    .store_p0_en    (glyph_p0_en),
    .store_p0_we    (glyph_p0_we),
    .store_p0_addr  (glyph_p0_addr),
    .store_p0_wdata (glyph_p0_wdata),
    .store_p0_rdata (glyph_p0_rdata),
    .store_p1_en    (glyph_p1_en),
    .store_p1_addr  (glyph_p1_addr),
    .store_p1_rdata (glyph_p1_rdata)
  );

  mvc_sram_8x1024 u_glyph_store (
    .clk      (clk_core),
    .p0_en    (glyph_p0_en),
    .p0_we    (glyph_p0_we),
    .p0_addr  (glyph_p0_addr),
    .p0_wdata (glyph_p0_wdata),
    .p0_rdata (glyph_p0_rdata),
    .p1_en    (glyph_p1_en),
    .p1_addr  (glyph_p1_addr),
    .p1_rdata (glyph_p1_rdata)
  );

  // WRITE-OUT ARBITER
  mvc_writeout u_writeout (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .frame_start   (frame_start),
    .status        (status),
    .frame_count   (frame_count),
    .frame_done    (frame_done),
    .out_turn      (out_turn),
    .out_start     (out_start),
    .out_ready     (out_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .out_engine    (out_engine),
    .out_streaming (out_streaming),
    .tile_tdata    (tile_tdata),
    .tile_tuser    (tile_tuser),
    .tile_tlast    (tile_tlast),
    .tile_tvalid   (tile_valid),
    .tile_tready   (tile_tready)
  );

  // PASS-THROUGH BUS AND SCAN ENDS
  // No register here: the four engine stages give the bus its 4 cycles.
  assign bus_data[0]   = bus_in_data;
  assign bus_side[0]   = bus_in_side;
  assign bus_out_data  = bus_data[4];
  assign bus_out_side  = bus_side[4];
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  // ENGINE 0
  mvc_tbuf u_tbuf0 (
    .clk      (clk_core),
    .rst_n    (rst_top_n),
    .p0_en    (tb_p0_en[0]),
    .p0_we    (tb_p0_we[0]),
    .p0_addr  (tb_p0_addr[0]),
    .p0_wdata (tb_p0_wdata[0]),
    .p0_rdata (tb_p0_rdata[0]),
    .p1_en    (tb_p1_en[0]),
    .p1_addr  (tb_p1_addr[0]),
    .p1_rdata (tb_p1_rdata[0])
  );

  // The engine's reset comes from a register beside its rst_n pin, because
  // one net from the synchroniser cannot cross the die within the engine's
  // input budget. It is a copy of the top's reset register, so the engine
  // enters and leaves reset at the same edges as the top's logic.
  mvc_engine_reset u_engine_reset0 (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .engine_rst_n (engine_rst_n[0])
  );

  // The engine's out_ port ends in a slice of registers beside it, so that
  // no path runs from an engine output across the die and back. The
  // write-out arbiter at the east end sees only the slices' registers.
  mvc_out_slice u_out_slice0 (
    .clk        (clk_core),
    .rst_n      (engine_rst_n[0]),
    .turn       (out_turn[0]),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0]),
    .beat_last  (beat_last[0]),
    .out_avail  (out_avail[0]),
    .out_start  (out_start[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_data   (out_data[0]),
    .out_last   (out_last[0])
  );

  mvc_engine u_engine0 (
    .clk_core       (clk_core),
    .rst_n          (engine_rst_n[0]),
    .pix_valid      (pix_valid[0]),
    .pix_ready      (pix_ready[0]),
    .pix_data       (pix_data[0]),
    .pix_mask       (pix_mask[0]),
    .pix_pos        (pix_pos[0]),
    .pix_half       (pix_half[0]),
    .pix_layer      (pix_layer[0]),
    .pix_last       (pix_last[0]),
    .job_valid      (job_valid[0]),
    .job_ready      (job_ready[0]),
    .job_data       (job_data[0]),
    .job_kind       (job_kind[0]),
    .job_ask        (job_ask[0]),
    .gs_valid       (gs_valid[0]),
    .gs_ready       (gs_ready[0]),
    .gs_addr        (gs_addr[0]),
    .gs_rvalid      (gs_rvalid[0]),
    .gs_rdata       (gs_rdata[0]),
    .tb_p0_en       (tb_p0_en[0]),
    .tb_p0_we       (tb_p0_we[0]),
    .tb_p0_addr     (tb_p0_addr[0]),
    .tb_p0_wdata    (tb_p0_wdata[0]),
    .tb_p0_rdata    (tb_p0_rdata[0]),
    .tb_p1_en       (tb_p1_en[0]),
    .tb_p1_addr     (tb_p1_addr[0]),
    .tb_p1_rdata    (tb_p1_rdata[0]),
    .out_avail      (out_avail[0]),
    .out_start      (out_start[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_data       (out_data[0]),
    .out_last       (out_last[0]),
    .stat_done      (stat_done[0]),
    .stat_done_half (stat_done_half[0]),
    .stat_drop      (stat_drop[0]),
    .bus_in_data    (bus_data[0]),
    .bus_in_side    (bus_side[0]),
    .bus_out_data   (bus_data[1]),
    .bus_out_side   (bus_side[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  // ENGINE 1
  mvc_tbuf u_tbuf1 (
    .clk      (clk_core),
    .rst_n    (rst_top_n),
    .p0_en    (tb_p0_en[1]),
    .p0_we    (tb_p0_we[1]),
    .p0_addr  (tb_p0_addr[1]),
    .p0_wdata (tb_p0_wdata[1]),
    .p0_rdata (tb_p0_rdata[1]),
    .p1_en    (tb_p1_en[1]),
    .p1_addr  (tb_p1_addr[1]),
    .p1_rdata (tb_p1_rdata[1])
  );

  mvc_engine_reset u_engine_reset1 (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .engine_rst_n (engine_rst_n[1])
  );

  mvc_out_slice u_out_slice1 (
    .clk        (clk_core),
    .rst_n      (engine_rst_n[1]),
    .turn       (out_turn[1]),
    .beat_valid (beat_valid[1]),
    .beat_data  (beat_data[1]),
    .beat_last  (beat_last[1]),
    .out_avail  (out_avail[1]),
    .out_start  (out_start[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_data   (out_data[1]),
    .out_last   (out_last[1])
  );

  mvc_engine u_engine1 (
    .clk_core       (clk_core),
    .rst_n          (engine_rst_n[1]),
    .pix_valid      (pix_valid[1]),
    .pix_ready      (pix_ready[1]),
    .pix_data       (pix_data[1]),
    .pix_mask       (pix_mask[1]),
    .pix_pos        (pix_pos[1]),
    .pix_half       (pix_half[1]),
    .pix_layer      (pix_layer[1]),
    .pix_last       (pix_last[1]),
    .job_valid      (job_valid[1]),
    .job_ready      (job_ready[1]),
    .job_data       (job_data[1]),
    .job_kind       (job_kind[1]),
    .job_ask        (job_ask[1]),
    .gs_valid       (gs_valid[1]),
    .gs_ready       (gs_ready[1]),
    .gs_addr        (gs_addr[1]),
    .gs_rvalid      (gs_rvalid[1]),
    .gs_rdata       (gs_rdata[1]),
    .tb_p0_en       (tb_p0_en[1]),
    .tb_p0_we       (tb_p0_we[1]),
    .tb_p0_addr     (tb_p0_addr[1]),
    .tb_p0_wdata    (tb_p0_wdata[1]),
    .tb_p0_rdata    (tb_p0_rdata[1]),
    .tb_p1_en       (tb_p1_en[1]),
    .tb_p1_addr     (tb_p1_addr[1]),
    .tb_p1_rdata    (tb_p1_rdata[1]),
    .out_avail      (out_avail[1]),
    .out_start      (out_start[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_data       (out_data[1]),
    .out_last       (out_last[1]),
    .stat_done      (stat_done[1]),
    .stat_done_half (stat_done_half[1]),
    .stat_drop      (stat_drop[1]),
    .bus_in_data    (bus_data[1]),
    .bus_in_side    (bus_side[1]),
    .bus_out_data   (bus_data[2]),
    .bus_out_side   (bus_side[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  // ENGINE 2
  mvc_tbuf u_tbuf2 (
    .clk      (clk_core),
    .rst_n    (rst_top_n),
    .p0_en    (tb_p0_en[2]),
    .p0_we    (tb_p0_we[2]),
    .p0_addr  (tb_p0_addr[2]),
    .p0_wdata (tb_p0_wdata[2]),
    .p0_rdata (tb_p0_rdata[2]),
    .p1_en    (tb_p1_en[2]),
    .p1_addr  (tb_p1_addr[2]),
    .p1_rdata (tb_p1_rdata[2])
  );

  mvc_engine_reset u_engine_reset2 (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .engine_rst_n (engine_rst_n[2])
  );

  mvc_out_slice u_out_slice2 (
    .clk        (clk_core),
    .rst_n      (engine_rst_n[2]),
    .turn       (out_turn[2]),
    .beat_valid (beat_valid[2]),
    .beat_data  (beat_data[2]),
    .beat_last  (beat_last[2]),
    .out_avail  (out_avail[2]),
    .out_start  (out_start[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_data   (out_data[2]),
    .out_last   (out_last[2])
  );

  mvc_engine u_engine2 (
    .clk_core       (clk_core),
    .rst_n          (engine_rst_n[2]),
    .pix_valid      (pix_valid[2]),
    .pix_ready      (pix_ready[2]),
    .pix_data       (pix_data[2]),
    .pix_mask       (pix_mask[2]),
    .pix_pos        (pix_pos[2]),
    .pix_half       (pix_half[2]),
    .pix_layer      (pix_layer[2]),
    .pix_last       (pix_last[2]),
    .job_valid      (job_valid[2]),
    .job_ready      (job_ready[2]),
    .job_data       (job_data[2]),
    .job_kind       (job_kind[2]),
    .job_ask        (job_ask[2]),
    .gs_valid       (gs_valid[2]),
    .gs_ready       (gs_ready[2]),
    .gs_addr        (gs_addr[2]),
    .gs_rvalid      (gs_rvalid[2]),
    .gs_rdata       (gs_rdata[2]),
    .tb_p0_en       (tb_p0_en[2]),
    .tb_p0_we       (tb_p0_we[2]),
    .tb_p0_addr     (tb_p0_addr[2]),
    .tb_p0_wdata    (tb_p0_wdata[2]),
    .tb_p0_rdata    (tb_p0_rdata[2]),
    .tb_p1_en       (tb_p1_en[2]),
    .tb_p1_addr     (tb_p1_addr[2]),
    .tb_p1_rdata    (tb_p1_rdata[2]),
    .out_avail      (out_avail[2]),
    .out_start      (out_start[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_data       (out_data[2]),
    .out_last       (out_last[2]),
    .stat_done      (stat_done[2]),
    .stat_done_half (stat_done_half[2]),
    .stat_drop      (stat_drop[2]),
    .bus_in_data    (bus_data[2]),
    .bus_in_side    (bus_side[2]),
    .bus_out_data   (bus_data[3]),
    .bus_out_side   (bus_side[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  // ENGINE 3
  mvc_tbuf u_tbuf3 (
    .clk      (clk_core),
    .rst_n    (rst_top_n),
    .p0_en    (tb_p0_en[3]),
    .p0_we    (tb_p0_we[3]),
    .p0_addr  (tb_p0_addr[3]),
    .p0_wdata (tb_p0_wdata[3]),
    .p0_rdata (tb_p0_rdata[3]),
    .p1_en    (tb_p1_en[3]),
    .p1_addr  (tb_p1_addr[3]),
    .p1_rdata (tb_p1_rdata[3])
  );

  mvc_engine_reset u_engine_reset3 (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .engine_rst_n (engine_rst_n[3])
  );

  mvc_out_slice u_out_slice3 (
    .clk        (clk_core),
    .rst_n      (engine_rst_n[3]),
    .turn       (out_turn[3]),
    .beat_valid (beat_valid[3]),
    .beat_data  (beat_data[3]),
    .beat_last  (beat_last[3]),
    .out_avail  (out_avail[3]),
    .out_start  (out_start[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_data   (out_data[3]),
    .out_last   (out_last[3])
  );

  mvc_engine u_engine3 (
    .clk_core       (clk_core),
    .rst_n          (engine_rst_n[3]),
    .pix_valid      (pix_valid[3]),
    .pix_ready      (pix_ready[3]),
    .pix_data       (pix_data[3]),
    .pix_mask       (pix_mask[3]),
    .pix_pos        (pix_pos[3]),
    .pix_half       (pix_half[3]),
    .pix_layer      (pix_layer[3]),
    .pix_last       (pix_last[3]),
    .job_valid      (job_valid[3]),
    .job_ready      (job_ready[3]),
    .job_data       (job_data[3]),
    .job_kind       (job_kind[3]),
    .job_ask        (job_ask[3]),
    .gs_valid       (gs_valid[3]),
    .gs_ready       (gs_ready[3]),
    .gs_addr        (gs_addr[3]),
    .gs_rvalid      (gs_rvalid[3]),
    .gs_rdata       (gs_rdata[3]),
    .tb_p0_en       (tb_p0_en[3]),
    .tb_p0_we       (tb_p0_we[3]),
    .tb_p0_addr     (tb_p0_addr[3]),
    .tb_p0_wdata    (tb_p0_wdata[3]),
    .tb_p0_rdata    (tb_p0_rdata[3]),
    .tb_p1_en       (tb_p1_en[3]),
    .tb_p1_addr     (tb_p1_addr[3]),
    .tb_p1_rdata    (tb_p1_rdata[3]),
    .out_avail      (out_avail[3]),
    .out_start      (out_start[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_data       (out_data[3]),
    .out_last       (out_last[3]),
    .stat_done      (stat_done[3]),
    .stat_done_half (stat_done_half[3]),
    .stat_drop      (stat_drop[3]),
    .bus_in_data    (bus_data[3]),
    .bus_in_side    (bus_side[3]),
    .bus_out_data   (bus_data[4]),
    .bus_out_side   (bus_side[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

endmodule
