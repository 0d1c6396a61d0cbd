// Source stream input register and split into pixel beats and configuration writes.
module mvc_src_parser (
  input  logic        clk,
  input  logic        rst_n,

  // SOURCE STREAM
  input  logic [63:0] src_tdata,
  input  logic [2:0]  src_tuser,
  input  logic        src_tlast,
  input  logic        src_tvalid,
  output logic        src_tready,
  input  logic        src_room,          // every router FIFO can take the beats in flight

  // PIXEL BEATS
  output logic        pix_push,
  output logic [1:0]  pix_engine,
  output logic [47:0] pix_data,
  output logic [1:0]  pix_mask,
  output logic [6:0]  pix_pos,
  output logic        pix_half,
  output logic [3:0]  pix_layer,
  output logic        pix_last,

  // REGISTER WRITES
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [23:0] reg_data,

  // PRIMITIVE STORE WRITES
  output logic        cfg_prim_we,
  output logic [8:0]  cfg_prim_addr,
  output logic [31:0] cfg_prim_data,

  // GLYPH STORE WRITES
  output logic        cfg_glyph_we,
  output logic [9:0]  cfg_glyph_addr,
  output logic [7:0]  cfg_glyph_data
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_PRIM     = 2'd1;
  localparam logic [1:0] TARGET_GLYPH    = 2'd2;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        config_beat;
  logic [1:0]  target;

  // READY
  // The room flag is a register of the router. Gating it with the internal
  // reset keeps src_tready low from the first edge that sees the reset, when
  // the room register itself has not yet been cleared.
  assign src_tready = src_room & rst_n;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= src_tvalid & src_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= src_tdata;
    beat_user <= src_tuser;
    beat_last <= src_tlast;
  end

  // DECODE
  assign config_beat = beat_user[2];
  assign target      = beat_data[63:62];

  assign pix_push   = beat_valid & ~config_beat;
  assign pix_data   = beat_data[47:0];
  assign pix_pos    = beat_data[54:48];
  assign pix_half   = beat_data[55];
  assign pix_engine = beat_data[57:56];
  assign pix_layer  = beat_data[61:58];
  assign pix_mask   = beat_user[1:0];
  assign pix_last   = beat_last;

  assign reg_we   = beat_valid & config_beat & (target == TARGET_REGISTER);
  assign reg_addr = beat_data[57:48];
  assign reg_data = beat_data[23:0];

  assign cfg_prim_we   = beat_valid & config_beat & (target == TARGET_PRIM);
  assign cfg_prim_addr = beat_data[56:48];
  assign cfg_prim_data = beat_data[31:0];

  assign cfg_glyph_we   = beat_valid & config_beat & (target == TARGET_GLYPH);
  assign cfg_glyph_addr = beat_data[57:48];
  assign cfg_glyph_data = beat_data[7:0];

endmodule
