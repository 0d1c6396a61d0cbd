// Tile stream receiver: back-pressure, framing and tile signatures.
module mvc_tb_sink (
  input  logic        clk_core,
  input  logic        flush,
  input  longint      cycle,

  // TILE STREAM
  input  logic [63:0] tile_tdata,
  input  logic        tile_tuser,
  input  logic        tile_tlast,
  input  logic        tile_tvalid,
  output logic        tile_tready = 1'b0,

  output logic        tile_end = 1'b0,
  output logic        frame_end = 1'b0
);

  localparam int TILES = 8160;
  localparam logic [31:0] FNV_OFFSET = 32'h811C9DC5;
  localparam logic [31:0] FNV_PRIME = 32'h01000193;

  // SETTINGS
  int          ready_mode = 0;       // 0 always ready, 1 random gaps, 2 long stalls
  bit          status_known = 0;
  logic [15:0] status_expected;

  // EXPECTED TILES
  logic [35:0] expected [0:TILES-1];
  int          loaded = 0;

  // PROGRESS
  int          tile = 0;
  int          beat = 0;
  int          tiles_seen = 0;
  logic [31:0] signature = FNV_OFFSET;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle = -1;
  int          ready_phase = 0;
  longint      stall_cycles = 0;
  longint      gap_cycles = 0;       // tile_tvalid low inside a frame

  // RESULTS
  int          tiles_checked = 0;
  int          tiles_free = 0;
  int          tiles_mismatched = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s at cycle %0d", message, cycle);
  endfunction

  task automatic load(input string name);
    for (int i = 0; i < TILES; i++)
      expected[i] = '1;
    $readmemh({"tests/cases/", name, "/tiles.hex"}, expected);
    loaded = 0;
    for (int i = 0; i < TILES; i++)
      if (expected[i][35:33] == 3'd0)
        loaded = loaded + 1;
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1;
      1: return ($urandom_range(15) != 0);
      default: begin
        // Long stalls: alternate a busy stretch with a few hundred cycles low.
        if (ready_phase == 0)
          ready_phase = $urandom_range(6000, 3000);
        if (ready_phase > 0) begin
          ready_phase = ready_phase - 1;
          if (ready_phase == 0)
            ready_phase = -int'($urandom_range(500, 150));
          return ($urandom_range(15) != 0);
        end
        ready_phase = ready_phase + 1;
        return 0;
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    tile_end <= 1'b0;
    frame_end <= 1'b0;

    if (flush) begin
      tile = 0;
      beat = 0;
      tiles_seen = 0;
      signature = FNV_OFFSET;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    end else if (tile_tvalid && tile_tready) begin
      bit first;
      bit last;
      first = tile == 0 && beat == 0;
      last = tile == TILES - 1 && beat == 127;

      // FRAMING
      if (tile_tuser !== first)
        fail($sformatf("tile %0d beat %0d: tile_tuser %b, expected %b", tile, beat, tile_tuser, first));
      if (tile_tlast !== (beat == 127))
        fail($sformatf("tile %0d beat %0d: tile_tlast %b", tile, beat, tile_tlast));
      if (first)
        first_beat_cycle = cycle;

      // STATUS
      if (!last && tile_tdata[63:48] !== 16'd0)
        fail($sformatf("tile %0d beat %0d: bits 63:48 are %h, expected zero", tile, beat, tile_tdata[63:48]));
      if (last) begin
        last_beat_cycle = cycle;
        frame_end <= 1'b1;
        if (tile_tdata[48] !== 1'b1)
          fail($sformatf("last beat of the frame without FRAME_DONE, status %h", tile_tdata[63:48]));
        if (status_known && tile_tdata[63:48] !== status_expected)
          fail($sformatf("last beat of the frame: status %h, expected %h", tile_tdata[63:48], status_expected));
      end

      // SIGNATURE
      signature = (signature ^ tile_tdata[31:0]) * FNV_PRIME;
      signature = (signature ^ {16'd0, tile_tdata[47:32]}) * FNV_PRIME;
      if (beat == 127) begin
        if (expected[tile][35:32] == 4'h1) begin
          tiles_checked = tiles_checked + 1;
          if (signature !== expected[tile][31:0]) begin
            tiles_mismatched = tiles_mismatched + 1;
            fail($sformatf("tile %0d (row %0d, column %0d): signature %h, expected %h",
                           tile, tile / 120, tile % 120, signature, expected[tile][31:0]));
          end
        end else begin
          tiles_free = tiles_free + 1;
        end
        signature = FNV_OFFSET;
      end

      // POSITION
      if (beat == 127) begin
        beat = 0;
        tile = last ? 0 : tile + 1;
        tiles_seen = tiles_seen + 1;
        tile_end <= 1'b1;
      end else begin
        beat = beat + 1;
      end
    end

    if (tile_tvalid && !tile_tready)
      stall_cycles = stall_cycles + 1;
    if (!tile_tvalid && (tile > 0 || beat > 0))
      gap_cycles = gap_cycles + 1;
    tile_tready <= next_ready();
  end

endmodule
