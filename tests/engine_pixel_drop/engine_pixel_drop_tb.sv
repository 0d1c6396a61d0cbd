// Unit testbench of the engine's window-pixel intake against stray beats and tile headers.
`timescale 1ns / 1ps

module engine_pixel_drop_tb;

  parameter int BLEND_LANES = 3;

  localparam int WRITE_STAGE = 6 + (3 + BLEND_LANES - 1) / BLEND_LANES;
  localparam longint FIRST_BEAT_DELAY = longint'(WRITE_STAGE) + 5;
  localparam int MAX_TILES = 8;
  localparam int MAX_BEATS = 4096;
  localparam longint SCENARIO_CYCLES = 20_000;
  localparam int SHOWN_ERRORS = 6;

  typedef struct packed {
    int          id;
    int          tile;                 // tile the beat is meant for, -1 for a stray
    logic        paired;               // offered together with its tile's header
    logic [47:0] data;
    logic [1:0]  mask;
    logic [6:0]  pos;
    logic        half;
    logic [3:0]  layer;
    logic        last;
  } beat_t;

  typedef struct packed {
    int          tile;
    int          after_beat;           // offered once this beat has transferred, or -1
    logic        paired;
    logic [1:0]  kind;
    logic [31:0] data;
  } job_t;

  // CLOCK
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #6.25 clk = ~clk;

  // DESIGN UNDER TEST
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [47:0]  pix_data = '0;
  logic [1:0]   pix_mask = '0;
  logic [6:0]   pix_pos = '0;
  logic         pix_half = 1'b0;
  logic [3:0]   pix_layer = '0;
  logic         pix_last = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [31:0]  job_data = '0;
  logic [1:0]   job_kind = '0;
  logic         job_ask;
  logic         gs_valid;
  logic         gs_ready = 1'b0;
  logic [9:0]   gs_addr;
  logic         gs_rvalid = 1'b0;
  logic [7:0]   gs_rdata = '0;
  logic         tb_p0_en;
  logic         tb_p0_we;
  logic [8:0]   tb_p0_addr;
  logic [27:0]  tb_p0_wdata;
  logic [23:0]  tb_p0_rdata;
  logic         tb_p1_en;
  logic [8:0]   tb_p1_addr;
  logic [27:0]  tb_p1_rdata;
  logic         out_avail;
  logic         out_start = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [47:0]  out_data;
  logic         out_last;
  logic         stat_done;
  logic         stat_done_half;
  logic         stat_drop;
  logic [127:0] bus_in_data = '0;
  logic [15:0]  bus_in_side = '0;
  logic [127:0] bus_out_data;
  logic [15:0]  bus_out_side;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  mvc_engine #(
    .BLEND_LANES (BLEND_LANES)
  ) dut (
    .clk_core (clk),
    .*
  );

  // TILE BUFFER
  // Request registers in cycle 0, macro latch at the edge that ends it, the
  // register beside the macro at the next edge, and the engine's own register
  // one edge later. Read data is random in every cycle without a read.
  logic [31:0] tile_memory [512];
  logic [31:0] macro_p0;
  logic [31:0] macro_p1;

  always @(posedge clk) begin
    if (tb_p0_en && tb_p0_we) begin
      tile_memory[tb_p0_addr] <= {4'd0, tb_p0_wdata};
    end
    macro_p0    <= tb_p0_en && !tb_p0_we ? tile_memory[tb_p0_addr] : $urandom;
    macro_p1    <= tb_p1_en ? tile_memory[tb_p1_addr] : $urandom;
    tb_p0_rdata <= macro_p0[23:0];
    tb_p1_rdata <= macro_p1[27:0];
  end

  // GLYPH STORE
  logic [7:0] glyph [1024];
  logic [9:0] glyph_address [$];
  longint     glyph_due [$];

  // OUTPUT SLOT REGISTER
  // out_start follows the top's register beside the engine, which pulses on
  // the first edge at which out_avail is held.
  always @(posedge clk) begin
    out_start <= rst_n && out_avail && !out_start;
  end

  // SCENARIO
  string  scenario;
  bit     running = 1'b0;
  longint started_at;
  int     errors;
  int     passed = 0;
  int     failed = 0;
  bit     timed_out;
  int     source_gap_percent;
  int     out_ready_percent;

  // TILES
  int          tiles;
  int          tile_column [MAX_TILES];
  int          tile_row [MAX_TILES];
  bit          tile_half [MAX_TILES];
  int          tile_expected [MAX_TILES];
  int          tile_received [MAX_TILES];
  int          tile_first_run [MAX_TILES];
  int          next_layer [MAX_TILES];
  longint      header_at [MAX_TILES];
  longint      last_response_at [MAX_TILES];
  longint      asked_at [MAX_TILES];
  longint      list_end_at [MAX_TILES];
  bit          streamed [MAX_TILES];
  bit          header_held [MAX_TILES];      // pix_ready was low at the header edge
  bit          header_still_held [MAX_TILES]; // and at the edge after it
  longint      header_ready_edge [MAX_TILES]; // last pixel transfer before the header edge
  logic [23:0] tile_background [MAX_TILES];
  int          tile_overlays [MAX_TILES];
  logic [31:0] overlay_word [MAX_TILES][4];
  bit          pixel_written [MAX_TILES][256];
  logic [23:0] pixel_colour [MAX_TILES][256];
  logic [3:0]  pixel_layer [MAX_TILES][256];

  // RESPONSES
  // A planned response is a run of beats in the pool, in the order sent.
  beat_t pool [$];
  int    run_first [$];
  int    run_size [$];
  int    beat_count;

  // SOURCES
  beat_t  beat_queue [$];
  beat_t  beat_now;
  bit     beat_moved;
  job_t   job_queue [$];
  job_t   job_now;
  bit     job_moved;
  longint beat_at [MAX_BEATS];

  // HALVES AND ORDER
  int     half_tile [2];                      // tile open in each half, -1 when free
  int     open_order [$];
  int     ask_next;
  int     stream_next;
  longint last_pixel_edge;
  int     done_count [2];

  // OUTPUT
  int          slot_tile;
  longint      slot_start;
  longint      first_valid_at;
  int          beats_out;
  int          slots;
  logic [47:0] expected_beat [128];
  int          beat_mismatches;

  // FIGURES
  int drops_expected;
  int drop_pulses;
  bit drop_early;                             // a pulse has come with no dropped beat before it

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS && !timed_out) begin
      $display("ERROR %s cycle %0d: %s", scenario, cycle - started_at, message);
    end
  endfunction

  // REFERENCE MODEL
  function automatic logic [23:0] blend(logic [23:0] destination, logic [23:0] source, logic [7:0] alpha);
    logic [23:0] result;
    for (int c = 0; c < 3; c++) begin
      int a;
      int s;
      int d;
      a = int'(alpha);
      s = int'(source[8 * c +: 8]);
      d = int'(destination[8 * c +: 8]);
      result[8 * c +: 8] = 8'((a * s + (255 - a) * d + d) >> 8);
    end
    return result;
  endfunction

  function automatic bit covers(int t, int o, int x, int y);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    w0 = overlay_word[t][4 * o];
    w1 = overlay_word[t][4 * o + 1];
    w2 = overlay_word[t][4 * o + 2];
    w3 = overlay_word[t][4 * o + 3];
    if (x > 1919 || y > 1079) begin
      return 1'b0;
    end
    if (x / 16 < int'(w0[6:0]) || x / 16 > int'(w0[13:7]) || y / 16 < int'(w0[20:14]) || y / 16 > int'(w0[27:21])) begin
      return 1'b0;
    end
    case (w0[29:28])
      2'd1: begin
        int         length;
        int         k;
        logic [6:0] code;
        logic [7:0] line;
        x0 = int'(w1[10:0]);
        y0 = int'(w1[21:11]);
        length = w2[30:28] > 3'd5 ? 5 : int'(w2[30:28]);
        if (x < x0 || y < y0 || y > y0 + 7) begin
          return 1'b0;
        end
        k = (x - x0) / 8;
        if (k >= length) begin
          return 1'b0;
        end
        case (k)
          0: code = w2[6:0];
          1: code = w2[13:7];
          2: code = w2[20:14];
          3: code = w2[27:21];
          default: code = w3[30:24];
        endcase
        line = glyph[8 * int'(code) + y - y0];
        return line[7 - (x - x0 - 8 * k)];
      end
      2'd2: begin
        x0 = int'(w1[10:0]);
        x1 = int'(w1[21:11]);
        y0 = int'(w2[10:0]);
        y1 = int'(w2[21:11]);
        return x >= x0 && x <= x1 && y >= y0 && y <= y1 && y > y1 - int'(w2[31:22]);
      end
      2'd3: begin
        int width;
        x0 = int'(w1[10:0]);
        x1 = int'(w1[21:11]);
        y0 = int'(w2[10:0]);
        y1 = int'(w2[21:11]);
        width = int'(w2[25:22]) + 1;
        return x >= x0 && x <= x1 && y >= y0 && y <= y1
               && (x - x0 < width || x1 - x < width || y - y0 < width || y1 - y < width);
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // Window pixels as they stand, then the overlays in list order.
  task automatic expect_tile(int t);
    logic [23:0] colour [256];
    for (int p = 0; p < 256; p++) begin
      colour[p] = pixel_written[t][p] ? pixel_colour[t][p] : tile_background[t];
    end
    for (int o = 0; o < tile_overlays[t]; o++) begin
      for (int p = 0; p < 256; p++) begin
        if (covers(t, o, 16 * tile_column[t] + p % 16, 16 * tile_row[t] + p / 16)) begin
          colour[p] = blend(colour[p], overlay_word[t][4 * o + 3][23:0], overlay_word[t][4 * o + 1][29:22]);
        end
      end
    end
    for (int k = 0; k < 128; k++) begin
      expected_beat[k] = {colour[2 * k + 1], colour[2 * k]};
    end
  endtask

  // MONITOR
  task automatic take_ask();
    int t;
    if (ask_next >= open_order.size()) begin
      fail("job_ask with no open tile left to ask for");
      return;
    end
    t = open_order[ask_next];
    ask_next++;
    asked_at[t] = cycle;
    if (tile_received[t] < tile_expected[t]) begin
      fail($sformatf("job_ask for tile %0d with %0d of its %0d responses in", t, tile_received[t], tile_expected[t]));
    end
    for (int w = 0; w < 4 * tile_overlays[t]; w++) begin
      job_queue.push_back('{tile: t, after_beat: -1, paired: 1'b0, kind: 2'd2, data: overlay_word[t][w]});
    end
    job_queue.push_back('{tile: t, after_beat: -1, paired: 1'b0, kind: 2'd3, data: $urandom});
  endtask

  task automatic take_job();
    int t;
    int h;
    job_moved = 1'b1;
    t = job_now.tile;
    case (job_now.kind)
      2'd0: begin
        h = int'(tile_half[t]);
        if (half_tile[h] >= 0) begin
          fail($sformatf("bench sent the header of tile %0d to half %0d, which is not free", t, h));
        end
        half_tile[h] = t;
        header_at[t] = cycle;
        header_held[t] = !pix_ready;
        header_ready_edge[t] = last_pixel_edge;
        open_order.push_back(t);
        for (int p = 0; p < 256; p++) begin
          pixel_written[t][p] = 1'b0;
        end
      end
      2'd3: begin
        list_end_at[t] = cycle;
      end
      default: begin
      end
    endcase
  endtask

  // A beat belongs to the tile that its half awaits pixels for at the edge on
  // which it transfers, a header on the same edge included.
  task automatic take_beat();
    int    h;
    int    t;
    beat_t beat;
    beat = beat_now;
    beat_moved = 1'b1;
    beat_at[beat.id] = cycle;
    last_pixel_edge = cycle;
    h = int'(beat.half);
    t = half_tile[h];
    if (t >= 0 && tile_received[t] < tile_expected[t]) begin
      if (beat.tile != t) begin
        fail($sformatf("bench sent beat %0d, meant for tile %0d, while half %0d awaits tile %0d", beat.id, beat.tile,
                       h, t));
      end
      for (int i = 0; i < 2; i++) begin
        int p;
        p = 2 * int'(beat.pos) + i;
        if (beat.mask[i] && (!pixel_written[t][p] || beat.layer > pixel_layer[t][p])) begin
          pixel_written[t][p] = 1'b1;
          pixel_colour[t][p] = beat.data[24 * i +: 24];
          pixel_layer[t][p] = beat.layer;
        end
      end
      if (beat.last) begin
        tile_received[t]++;
        if (tile_received[t] == tile_expected[t]) begin
          last_response_at[t] = cycle;
        end
      end
    end else begin
      drops_expected++;
      if (beat.tile >= 0) begin
        fail($sformatf("bench sent beat %0d of tile %0d while its half awaits no pixels", beat.id, beat.tile));
      end
    end
  endtask

  task automatic start_slot();
    int t;
    if (slot_tile >= 0) begin
      fail("output slot started while the previous tile still streams");
    end
    if (stream_next >= open_order.size()) begin
      fail("out_start taken with no open tile");
      return;
    end
    t = open_order[stream_next];
    stream_next++;
    if (list_end_at[t] < 0) begin
      fail($sformatf("tile %0d offered before its end-of-list word", t));
    end
    if (tile_received[t] < tile_expected[t]) begin
      fail($sformatf("tile %0d offered with %0d of %0d responses in", t, tile_received[t], tile_expected[t]));
    end
    expect_tile(t);
    slot_tile = t;
    slot_start = cycle;
    first_valid_at = -1;
    beats_out = 0;
    beat_mismatches = 0;
    slots++;
  endtask

  task automatic watch_output();
    if (out_start && out_avail) begin
      start_slot();
    end
    if (slot_tile < 0) begin
      if (out_valid) begin
        fail("out_valid outside an output slot");
      end
      return;
    end
    if (out_valid && first_valid_at < 0) begin
      first_valid_at = cycle;
      if (cycle - slot_start != FIRST_BEAT_DELAY) begin
        fail($sformatf("first out_valid %0d cycles after out_start, expected %0d", cycle - slot_start,
                       FIRST_BEAT_DELAY));
      end
    end
    if (!out_valid && first_valid_at >= 0 && beats_out < 128) begin
      fail($sformatf("out_valid fell after beat %0d of tile %0d", beats_out, slot_tile));
    end
    if (out_valid && out_ready) begin
      if (beats_out >= 128) begin
        fail($sformatf("beat %0d offered for tile %0d", beats_out, slot_tile));
      end else begin
        if (out_data !== expected_beat[beats_out]) begin
          beat_mismatches++;
          if (beat_mismatches <= 3) begin
            fail($sformatf("tile %0d pixels %0d and %0d are %h %h, expected %h %h", slot_tile, 2 * beats_out,
                           2 * beats_out + 1, out_data[23:0], out_data[47:24], expected_beat[beats_out][23:0],
                           expected_beat[beats_out][47:24]));
          end
        end
        if (out_last !== (beats_out == 127)) begin
          fail($sformatf("out_last is %b on beat %0d of tile %0d", out_last, beats_out, slot_tile));
        end
      end
      beats_out++;
      if (beats_out == 128 && beat_mismatches > 3) begin
        fail($sformatf("tile %0d has %0d mismatching beats in all", slot_tile, beat_mismatches));
      end
    end
  endtask

  task automatic take_done();
    int h;
    h = int'(stat_done_half);
    if (slot_tile < 0 || beats_out != 128) begin
      fail("stat_done before the last beat of a tile");
      return;
    end
    if (h != int'(tile_half[slot_tile])) begin
      fail($sformatf("stat_done names half %0d for tile %0d of half %0d", h, slot_tile, tile_half[slot_tile]));
    end
    streamed[slot_tile] = 1'b1;
    half_tile[tile_half[slot_tile]] = -1;
    done_count[tile_half[slot_tile]]++;
    slot_tile = -1;
  endtask

  // Outputs are registers, so a pulse seen at an edge reports the state
  // before it, and a header or beat on this edge is taken last.
  task automatic observe();
    if (job_ask) begin
      take_ask();
    end
    if (stat_drop) begin
      drop_pulses++;
      if (drop_pulses > drops_expected && !drop_early) begin
        drop_early = 1'b1;
        fail($sformatf("stat_drop pulse %0d with %0d dropped beats so far", drop_pulses, drops_expected));
      end
    end
    if (stat_done) begin
      take_done();
    end
    watch_output();
    if (gs_valid && gs_ready) begin
      longint due;
      due = cycle + longint'($urandom_range(6, 3));
      if (glyph_due.size() > 0 && glyph_due[$] >= due) begin
        due = glyph_due[$] + 1;
      end
      glyph_address.push_back(gs_addr);
      glyph_due.push_back(due);
    end
    if (tb_p0_en && tb_p0_we && tb_p1_en && tb_p0_addr == tb_p1_addr) begin
      fail($sformatf("tile-buffer word %0d written on port 0 and read on port 1 in one cycle", tb_p0_addr));
    end
    if (open_order.size() > 0 && header_at[open_order[$]] == cycle - 1) begin
      header_still_held[open_order[$]] = !pix_ready;
    end
    if (job_valid && job_ready) begin
      take_job();
    end
    if (pix_valid && pix_ready) begin
      take_beat();
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && running) begin
      observe();
    end
    cycle++;
  end

  // DRIVERS
  // Inputs change on the falling edge. A valid, once raised, holds its word
  // until the transfer.
  task automatic offer_beat(beat_t beat);
    beat_now = beat;
    pix_valid = 1'b1;
    pix_data = beat.data;
    pix_mask = beat.mask;
    pix_pos = beat.pos;
    pix_half = beat.half;
    pix_layer = beat.layer;
    pix_last = beat.last;
  endtask

  task automatic offer_job(job_t job);
    job_now = job;
    job_valid = 1'b1;
    job_kind = job.kind;
    job_data = job.data;
  endtask

  task automatic drive_pixels();
    beat_t next;
    if (pix_valid || beat_queue.size() == 0) begin
      return;
    end
    next = beat_queue[0];
    if (next.paired) begin
      if (!job_valid && job_queue.size() > 0 && job_queue[0].paired && job_queue[0].tile == next.tile && pix_ready
          && job_ready) begin
        offer_beat(next);
        offer_job(job_queue[0]);
        void'(beat_queue.pop_front());
        void'(job_queue.pop_front());
      end
      return;
    end
    if (next.tile >= 0 && header_at[next.tile] < 0) begin
      return;
    end
    if ($urandom_range(99, 0) < source_gap_percent) begin
      return;
    end
    offer_beat(next);
    void'(beat_queue.pop_front());
  endtask

  task automatic drive_jobs();
    job_t next;
    if (job_valid || job_queue.size() == 0) begin
      return;
    end
    next = job_queue[0];
    if (next.paired || next.after_beat >= 0 && beat_at[next.after_beat] < 0) begin
      return;
    end
    if (next.kind[1] && $urandom_range(4, 0) == 0) begin
      return;
    end
    offer_job(next);
    void'(job_queue.pop_front());
  endtask

  always @(negedge clk) begin
    if (beat_moved) begin
      pix_valid = 1'b0;
      beat_moved = 1'b0;
    end
    if (job_moved) begin
      job_valid = 1'b0;
      job_moved = 1'b0;
    end
    gs_rvalid = 1'b0;
    if (running && rst_n) begin
      drive_pixels();
      drive_jobs();
      if (glyph_due.size() > 0 && glyph_due[0] < cycle) begin
        gs_rvalid = 1'b1;
        gs_rdata = glyph[glyph_address.pop_front()];
        void'(glyph_due.pop_front());
      end
      gs_ready = $urandom_range(3, 0) != 0;
      out_ready = $urandom_range(99, 0) < out_ready_percent;
    end
  end

  // PLANNING
  function automatic int plan_tile(int column, int row, bit half);
    int t;
    t = tiles;
    tiles++;
    tile_column[t] = column;
    tile_row[t] = row;
    tile_half[t] = half;
    tile_expected[t] = 0;
    tile_received[t] = 0;
    tile_first_run[t] = run_first.size();
    next_layer[t] = 1;
    tile_background[t] = 24'($urandom);
    tile_overlays[t] = 0;
    header_at[t] = -1;
    last_response_at[t] = -1;
    asked_at[t] = -1;
    list_end_at[t] = -1;
    streamed[t] = 1'b0;
    return t;
  endfunction

  function automatic beat_t new_beat(int t, bit half, logic [6:0] pos, logic [1:0] mask, logic [3:0] layer, bit last);
    beat_t beat;
    beat.id = beat_count;
    beat_count++;
    beat.tile = t;
    beat.paired = 1'b0;
    beat.data = {24'($urandom), 24'($urandom)};
    beat.mask = mask;
    beat.pos = pos;
    beat.half = half;
    beat.layer = layer;
    beat.last = last;
    return beat;
  endfunction

  // One response per band of two rows that the window touches, its beats in
  // any order and now and then with an empty beat among them.
  task automatic add_window(int t, int x0, int x1, int y0, int y1);
    int layer;
    layer = next_layer[t];
    next_layer[t]++;
    for (int band = y0 / 2; band <= y1 / 2; band++) begin
      beat_t beats [$];
      for (int y = 2 * band; y <= 2 * band + 1; y++) begin
        if (y < y0 || y > y1) begin
          continue;
        end
        for (int k = 0; k < 8; k++) begin
          logic [1:0] mask;
          mask = {2 * k + 1 >= x0 && 2 * k + 1 <= x1, 2 * k >= x0 && 2 * k <= x1};
          if (mask != 2'b00) begin
            beats.push_back(new_beat(t, tile_half[t], 7'(8 * y + k), mask, 4'(layer), 1'b0));
          end
        end
      end
      if ($urandom_range(3, 0) == 0) begin
        beats.push_back(new_beat(t, tile_half[t], 7'($urandom), 2'b00, 4'(layer), 1'b0));
      end
      for (int i = beats.size() - 1; i > 0; i--) begin
        int    j;
        beat_t swap;
        j = $urandom_range(i, 0);
        swap = beats[i];
        beats[i] = beats[j];
        beats[j] = swap;
      end
      beats[beats.size() - 1].last = 1'b1;
      run_first.push_back(pool.size());
      run_size.push_back(beats.size());
      foreach (beats[i]) begin
        pool.push_back(beats[i]);
      end
      tile_expected[t]++;
    end
  endtask

  // A response of one beat, which carries pix_last
  task automatic add_beat_response(int t, logic [6:0] pos, logic [1:0] mask);
    run_first.push_back(pool.size());
    run_size.push_back(1);
    pool.push_back(new_beat(t, tile_half[t], pos, mask, 4'(next_layer[t]), 1'b1));
    next_layer[t]++;
    tile_expected[t]++;
  endtask

  // Windows of rising layer whose bands bring the tile to the given count of responses
  task automatic add_windows(int t, int responses);
    while (tile_expected[t] < responses) begin
      int remaining;
      int bands;
      int band;
      int x0;
      int y0;
      int y1;
      remaining = responses - tile_expected[t];
      bands = $urandom_range(remaining < 8 ? remaining : 8, remaining < 3 ? remaining : 3);
      band = $urandom_range(8 - bands, 0);
      y0 = 2 * band + $urandom_range(1, 0);
      y1 = 2 * (band + bands) - 1 - $urandom_range(1, 0);
      y1 = y1 < y0 ? y0 : y1;
      x0 = $urandom_range(14, 0);
      add_window(t, x0, $urandom_range(15, x0), y0, y1);
    end
  endtask

  // One overlay of the given type (1 text, 2 level meter, 3 border) that
  // reaches into the tile from around it.
  task automatic add_overlay(int t, int kind);
    int          left;
    int          top;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    int          o;
    logic [7:0]  alpha;
    logic [23:0] colour;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    left = 16 * tile_column[t];
    top = 16 * tile_row[t];
    alpha = $urandom_range(3, 0) == 0 ? 8'd255 : 8'($urandom_range(254, 1));
    colour = 24'($urandom);
    if (kind == 1) begin
      int         length;
      logic [6:0] code [5];
      x0 = left + $urandom_range(16, 0) - 6;
      y0 = top + $urandom_range(18, 0) - 6;
      length = $urandom_range(6, 1);
      for (int g = 0; g < 5; g++) begin
        code[g] = 7'($urandom);
      end
      x1 = x0 + 8 * (length > 5 ? 5 : length) - 1;
      y1 = y0 + 7;
      w1 = {2'd0, alpha, 11'(y0), 11'(x0)};
      w2 = {1'b0, 3'(length), code[3], code[2], code[1], code[0]};
      w3 = {1'b0, code[4], colour};
    end else begin
      x0 = left + $urandom_range(14, 0) - 4;
      y0 = top + $urandom_range(14, 0) - 4;
      x1 = (x0 > left ? x0 : left) + $urandom_range(16, 2);
      y1 = (y0 > top ? y0 : top) + $urandom_range(16, 2);
      w1 = {2'd0, alpha, 11'(x1), 11'(x0)};
      if (kind == 2) begin
        w2 = {10'($urandom_range(y1 - y0 + 3, 0)), 11'(y1), 11'(y0)};
      end else begin
        w2 = {6'd0, 4'($urandom_range(3, 0)), 11'(y1), 11'(y0)};
      end
      w3 = {8'd0, colour};
    end
    o = tile_overlays[t];
    overlay_word[t][4 * o] = {2'd0, 2'(kind), 7'(y1 / 16), 7'(y0 / 16), 7'(x1 / 16), 7'(x0 / 16)};
    overlay_word[t][4 * o + 1] = w1;
    overlay_word[t][4 * o + 2] = w2;
    overlay_word[t][4 * o + 3] = w3;
    tile_overlays[t]++;
  endtask

  function automatic job_t header_job(int t, int after_beat);
    return '{tile: t, after_beat: after_beat, paired: 1'b0, kind: 2'd0,
             data: {9'd0, 8'(tile_expected[t]), tile_half[t], 7'(tile_row[t]), 7'(tile_column[t])}};
  endfunction

  task automatic open_tile(int t, int after_beat = -1);
    job_queue.push_back(header_job(t, after_beat));
    job_queue.push_back('{tile: t, after_beat: -1, paired: 1'b0, kind: 2'd1, data: {8'd0, tile_background[t]}});
  endtask

  // The first beat of the tile's first response is offered together with its header.
  task automatic open_tile_paired(int t);
    job_t header;
    header = header_job(t, -1);
    header.paired = 1'b1;
    pool[run_first[tile_first_run[t]]].paired = 1'b1;
    job_queue.push_back(header);
    job_queue.push_back('{tile: t, after_beat: -1, paired: 1'b0, kind: 2'd1, data: {8'd0, tile_background[t]}});
  endtask

  // SENDING
  // Responses interleave beat by beat, each in its own order.
  task automatic send_runs(int runs [$]);
    int sent [$];
    int left;
    left = 0;
    foreach (runs[i]) begin
      sent.push_back(0);
      left += run_size[runs[i]];
    end
    while (left > 0) begin
      int i;
      i = $urandom_range(runs.size() - 1, 0);
      while (sent[i] == run_size[runs[i]]) begin
        i = (i + 1) % runs.size();
      end
      beat_queue.push_back(pool[run_first[runs[i]] + sent[i]]);
      sent[i]++;
      left--;
    end
  endtask

  function automatic void add_runs(inout int runs [$], input int t, input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      runs.push_back(tile_first_run[t] + r);
    end
  endfunction

  task automatic send_tile(int t);
    int runs [$];
    add_runs(runs, t, 0, tile_expected[t]);
    send_runs(runs);
  endtask

  // The beats still waiting at the source stay in their order as one run.
  task automatic merge_with_waiting(int runs [$]);
    run_first.push_back(pool.size());
    run_size.push_back(beat_queue.size());
    foreach (beat_queue[i]) begin
      pool.push_back(beat_queue[i]);
    end
    beat_queue.delete();
    runs.push_back(run_first.size() - 1);
    send_runs(runs);
  endtask

  // The stray beat goes right behind the first full beat still waiting at the
  // source. That beat needs two cycles in the engine before it leaves the beat
  // buffer, so a stray that follows it on the next edge has to wait behind it.
  task automatic send_stray(beat_t stray, int runs [$]);
    beat_t front [$];
    int    keep;
    keep = 0;
    while (keep < beat_queue.size() && beat_queue[keep].mask != 2'b11) begin
      keep++;
    end
    keep = keep < beat_queue.size() ? keep + 1 : 0;
    for (int i = 0; i < keep; i++) begin
      front.push_back(beat_queue.pop_front());
    end
    front.push_back(stray);
    merge_with_waiting(runs);
    for (int i = front.size() - 1; i >= 0; i--) begin
      beat_queue.push_front(front[i]);
    end
  endtask

  // The last response of a tile is held back until the older tile has drawn its
  // overlays and every other beat has been sent, so that an ask that comes too
  // early has nothing left to wait for.
  task automatic send_last_response(int older, int t);
    int runs [$];
    while ((list_end_at[older] < 0 || beat_queue.size() > 0 || pix_valid) && !timed_out) begin
      tick();
    end
    repeat (30) tick();
    add_runs(runs, t, tile_expected[t] - 1, 1);
    send_runs(runs);
  endtask

  // WAITING
  task automatic tick();
    @(posedge clk);
    #1;
    if (!timed_out && cycle - started_at > SCENARIO_CYCLES) begin
      fail($sformatf("stopped after %0d cycles, %0d of %0d tiles streamed, %0d beats waiting", SCENARIO_CYCLES,
                     slots, tiles, beat_queue.size()));
      timed_out = 1'b1;
      running = 1'b0;
    end
  endtask

  task automatic wait_slots(int count);
    while (slots < count && !timed_out) begin
      tick();
    end
  endtask

  task automatic wait_done(int half, int count);
    while (done_count[half] < count && !timed_out) begin
      tick();
    end
  endtask

  task automatic wait_source_idle(longint quiet);
    while ((beat_queue.size() > 0 || pix_valid || cycle - 1 - last_pixel_edge < quiet) && !timed_out) begin
      tick();
    end
  endtask

  task automatic wait_beat(int id);
    while (beat_at[id] < 0 && !timed_out) begin
      tick();
    end
  endtask

  // SCENARIO FRAME
  task automatic clear_models();
    tiles = 0;
    pool.delete();
    run_first.delete();
    run_size.delete();
    beat_count = 0;
    beat_queue.delete();
    job_queue.delete();
    glyph_address.delete();
    glyph_due.delete();
    beat_moved = 1'b0;
    job_moved = 1'b0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_at[i] = -1;
    end
    half_tile = '{-1, -1};
    open_order.delete();
    ask_next = 0;
    stream_next = 0;
    last_pixel_edge = -1000;
    done_count = '{0, 0};
    slot_tile = -1;
    slots = 0;
    drops_expected = 0;
    drop_pulses = 0;
    drop_early = 1'b0;
  endtask

  task automatic begin_scenario(string name, int gap_percent, int ready_percent);
    scenario = name;
    errors = 0;
    timed_out = 1'b0;
    source_gap_percent = gap_percent;
    out_ready_percent = ready_percent;
    running = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    pix_valid = 1'b0;
    job_valid = 1'b0;
    gs_rvalid = 1'b0;
    out_ready = 1'b0;
    clear_models();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    started_at = cycle;
    running = 1'b1;
    tick();
  endtask

  task automatic end_scenario(int strays, string detail);
    bit idle;
    idle = 1'b0;
    while (!idle && !timed_out) begin
      tick();
      idle = beat_queue.size() == 0 && job_queue.size() == 0 && !pix_valid && !job_valid && slot_tile < 0;
      for (int t = 0; t < tiles; t++) begin
        idle &= streamed[t];
      end
    end
    repeat (40) tick();
    running = 1'b0;

    if (drops_expected != strays) begin
      fail($sformatf("bench sent %0d stray beats, but %0d were dropped by the rules", strays, drops_expected));
    end
    if (drop_pulses != drops_expected) begin
      fail($sformatf("%0d stat_drop pulses for %0d dropped beats", drop_pulses, drops_expected));
    end
    for (int t = 0; t < tiles; t++) begin
      if (asked_at[t] < 0) begin
        fail($sformatf("no job_ask for tile %0d", t));
      end else if (asked_at[t] <= last_response_at[t]) begin
        fail($sformatf("job_ask for tile %0d at edge %0d, not after its last response at edge %0d", t,
                       asked_at[t] - started_at, last_response_at[t] - started_at));
      end
      if (!streamed[t]) begin
        fail($sformatf("tile %0d never streamed", t));
      end
    end
    $display("%s  %s: %0d tiles, %0d stat_drop pulses for %0d stray beats, %s, %0d cycles%s",
             errors == 0 ? "PASS" : "FAIL", scenario, tiles, drop_pulses, strays, detail, cycle - started_at,
             errors == 0 ? "" : $sformatf(", %0d errors", errors));
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // A stray beat must still wait in the engine when the header of its half
  // transfers on the next edge: pix_ready is low at that edge, and no beat
  // has transferred since the stray, so the stray is the engine's newest beat.
  function automatic string check_held(int t, int stray);
    if (header_at[t] != beat_at[stray] + 1 || !header_held[t] || header_ready_edge[t] != beat_at[stray]) begin
      fail($sformatf("condition not reached: stray beat at edge %0d, header of tile %0d at edge %0d, pix_ready %0d",
                     beat_at[stray] - started_at, t, header_at[t] - started_at, !header_held[t]));
      return "stray not held at the header";
    end
    return "stray held in the engine at the header edge";
  endfunction

  // SCENARIOS
  // Tiles with and without overlays, no stray beats
  task automatic normal_tiles();
    int first;
    int second;
    int third;
    begin_scenario("normal_tiles", 20, 85);
    first = plan_tile(5, 3, 1'b0);
    add_window(first, 0, 15, 0, 15);
    add_windows(first, 14);
    add_overlay(first, 1);
    second = plan_tile(9, 3, 1'b1);
    add_windows(second, 5);
    add_overlay(second, 3);
    third = plan_tile(13, 3, 1'b0);
    add_window(third, 0, 15, 0, 15);
    add_overlay(third, 2);

    open_tile(first);
    open_tile(second);
    send_tile(first);
    send_tile(second);
    wait_done(0, 1);
    open_tile(third);
    send_tile(third);
    end_scenario(0, "no stray beat");
  endtask

  // Stray beats that reach an idle engine while their half is free
  task automatic free_half_stray();
    int    first;
    int    second;
    int    third;
    beat_t stray [2];
    string detail;
    begin_scenario("free_half_stray", 10, 90);
    first = plan_tile(21, 7, 1'b0);
    add_window(first, 0, 15, 0, 15);
    add_overlay(first, 3);
    second = plan_tile(25, 7, 1'b1);
    add_windows(second, 6);
    add_overlay(second, 1);
    third = plan_tile(29, 7, 1'b0);
    add_windows(third, 9);

    open_tile(first);
    send_tile(first);
    wait_source_idle(8);
    stray[0] = new_beat(-1, 1'b1, 7'($urandom), 2'b11, 4'd15, 1'b1);
    beat_queue.push_back(stray[0]);
    wait_beat(stray[0].id);
    repeat (20) tick();
    if (drop_pulses != 1) begin
      fail($sformatf("%0d stat_drop pulses 20 cycles after a stray beat for the free half 1", drop_pulses));
    end
    open_tile(second);
    send_tile(second);

    wait_done(0, 1);
    wait_source_idle(8);
    stray[1] = new_beat(-1, 1'b0, 7'($urandom), 2'b01, 4'd15, 1'b0);
    beat_queue.push_back(stray[1]);
    wait_beat(stray[1].id);
    repeat (20) tick();
    if (drop_pulses != 2) begin
      fail($sformatf("%0d stat_drop pulses 20 cycles after a stray beat for the free half 0", drop_pulses));
    end
    open_tile(third);
    send_tile(third);
    while (header_at[third] < 0 && !timed_out) begin
      tick();
    end
    detail = $sformatf("headers %0d and %0d cycles after the strays", header_at[second] - beat_at[stray[0].id],
                       header_at[third] - beat_at[stray[1].id]);
    end_scenario(2, detail);
  endtask

  // Half 1 takes pixels at full rate through the output slot of half 0. A stray
  // beat for half 0 follows its stat_done and waits behind a half 1 beat while
  // the next header of half 0 transfers. That tile's window covers every pixel,
  // including the stray's pixel 178.
  task automatic stray_pixel_taken();
    int    first;
    int    second;
    int    third;
    int    runs [$];
    beat_t stray;
    string detail;
    begin_scenario("stray_pixel_taken", 0, 90);
    first = plan_tile(34, 4, 1'b0);
    add_windows(first, 4);
    add_overlay(first, 2);
    second = plan_tile(38, 4, 1'b1);
    add_window(second, 0, 15, 0, 15);
    add_windows(second, 24);
    third = plan_tile(42, 4, 1'b0);
    next_layer[third] = $urandom_range(14, 1);
    add_window(third, 0, 15, 0, 15);
    add_overlay(third, $urandom_range(3, 1));

    open_tile(first);
    open_tile(second);
    add_runs(runs, first, 0, tile_expected[first]);
    add_runs(runs, second, 0, 7);
    send_runs(runs);
    wait_slots(1);
    runs.delete();
    add_runs(runs, second, 7, tile_expected[second] - 7);
    send_runs(runs);

    wait_done(0, 1);
    runs.delete();
    add_runs(runs, third, 0, tile_expected[third] - 1);
    stray = new_beat(-1, 1'b0, 7'd89, 2'b01, 4'd15, 1'b1);
    send_stray(stray, runs);
    open_tile(third, stray.id);
    wait_beat(stray.id);
    if (tile_received[second] >= tile_expected[second]) begin
      fail("condition not reached: half 1 awaits no pixels when the stray beat transfers");
    end
    send_last_response(second, third);
    wait_slots(2);
    detail = check_held(third, stray.id);
    end_scenario(1, detail);
  endtask

  // As above with an empty stray beat that carries pix_last, while half 1 awaits
  // its only response and the next tile of half 0 expects 26.
  task automatic stray_count_taken();
    int    first;
    int    second;
    int    third;
    int    runs [$];
    beat_t stray;
    string detail;
    begin_scenario("stray_count_taken", 0, 90);
    first = plan_tile(50, 9, 1'b0);
    add_window(first, 0, 15, 0, 15);
    add_overlay(first, 1);
    second = plan_tile(54, 9, 1'b1);
    add_window(second, 0, 15, 6, 7);
    third = plan_tile(58, 9, 1'b0);
    add_window(third, 0, 15, 0, 15);
    add_windows(third, 26);
    add_overlay(third, $urandom_range(3, 1));

    open_tile(first);
    open_tile(second);
    send_tile(first);
    wait_slots(1);
    send_tile(second);

    wait_done(0, 1);
    runs.delete();
    add_runs(runs, third, 0, tile_expected[third] - 1);
    stray = new_beat(-1, 1'b0, 7'($urandom), 2'b00, 4'($urandom), 1'b1);
    send_stray(stray, runs);
    open_tile(third, stray.id);
    wait_beat(stray.id);
    if (tile_received[second] >= tile_expected[second]) begin
      fail("condition not reached: half 1 has its response in when the stray beat transfers");
    end
    send_last_response(second, third);
    wait_slots(3);
    detail = check_held(third, stray.id);
    end_scenario(1, detail);
  endtask

  // Two beats for one pixel make the engine hold the second pixel for a cycle,
  // so the pixel queue is full when the full beat behind them wants its second
  // split. The stray behind that beat then stays in the engine's second beat
  // entry across the header edge instead of moving up on it.
  task automatic stray_behind_stalled_beat();
    int    first;
    int    second;
    int    third;
    int    full;
    int    runs [$];
    beat_t stray;
    string detail;
    begin_scenario("stray_behind_stalled_beat", 0, 90);
    first = plan_tile(86, 15, 1'b0);
    add_windows(first, 3);
    add_overlay(first, 3);
    second = plan_tile(90, 15, 1'b1);
    add_window(second, 0, 15, 0, 15);
    next_layer[second] = 3;
    add_beat_response(second, 7'(8 * 5 + 3), 2'b01);
    add_beat_response(second, 7'(8 * 5 + 3), 2'b01);
    third = plan_tile(94, 15, 1'b0);
    add_window(third, 0, 15, 0, 15);
    add_overlay(third, $urandom_range(3, 1));

    // Full beat first in the first band of the window
    full = tile_first_run[second];
    for (int i = 0; i < run_size[full] - 1; i++) begin
      if (pool[run_first[full] + i].mask == 2'b11) begin
        beat_t swap;
        swap = pool[run_first[full]];
        pool[run_first[full]] = pool[run_first[full] + i];
        pool[run_first[full] + i] = swap;
        break;
      end
    end

    open_tile(first);
    open_tile(second);
    add_runs(runs, first, 0, tile_expected[first]);
    add_runs(runs, second, 1, 7);
    send_runs(runs);
    wait_done(0, 1);
    wait_source_idle(8);

    beat_queue.push_back(pool[run_first[full + 8]]);
    beat_queue.push_back(pool[run_first[full + 9]]);
    beat_queue.push_back(pool[run_first[full]]);
    stray = new_beat(-1, 1'b0, 7'($urandom), 2'b11, 4'd15, 1'b1);
    beat_queue.push_back(stray);
    run_first.push_back(run_first[full] + 1);
    run_size.push_back(run_size[full] - 1);
    runs.delete();
    runs.push_back(run_first.size() - 1);
    add_runs(runs, third, 0, tile_expected[third] - 1);
    send_runs(runs);
    open_tile(third, stray.id);
    wait_beat(stray.id);
    send_last_response(second, third);
    wait_slots(3);
    detail = check_held(third, stray.id);
    if (!header_still_held[third]) begin
      fail("condition not reached: the stray beat moved up on its header's edge");
      detail = "stray moved up on the header edge";
    end else begin
      detail = {detail, " and the edge after"};
    end
    end_scenario(1, detail);
  endtask

  // A beat on the header's own edge belongs to the new tile, into an idle
  // engine and behind a beat of the other half. A beat one edge ahead of the
  // header, which meets an idle engine, is dropped. The beats on the header
  // edges are one-beat responses above the tiles' windows, so both their
  // pixels and their pix_last show.
  task automatic header_edge();
    int    first;
    int    second;
    int    third;
    int    runs [$];
    beat_t paired [2];
    beat_t lead;
    beat_t stray;
    begin_scenario("header_edge", 15, 90);
    first = plan_tile(70, 12, 1'b0);
    next_layer[first] = 10;
    add_beat_response(first, 7'(8 * 9 + 2), 2'b10);
    add_beat_response(first, 7'($urandom), 2'b11);
    next_layer[first] = 1;
    add_window(first, 0, 15, 0, 15);
    add_overlay(first, 3);
    second = plan_tile(74, 12, 1'b1);
    next_layer[second] = 12;
    add_beat_response(second, 7'(8 * 3 + 5), 2'b11);
    next_layer[second] = 1;
    add_windows(second, 7);
    third = plan_tile(78, 12, 1'b0);
    add_windows(third, 5);
    add_overlay(third, 2);
    paired[0] = pool[run_first[tile_first_run[first]]];
    lead = pool[run_first[tile_first_run[first] + 1]];
    paired[1] = pool[run_first[tile_first_run[second]]];

    // Idle engine
    open_tile_paired(first);
    add_runs(runs, first, 0, 1);
    send_runs(runs);
    wait_beat(paired[0].id);
    if (header_at[first] != beat_at[paired[0].id]) begin
      fail("condition not reached: the first beat of tile 0 missed its header's edge");
    end
    wait_source_idle(8);

    // Behind a full beat of half 0, which stays in the engine for two cycles
    runs.delete();
    add_runs(runs, first, 1, 1);
    send_runs(runs);
    open_tile_paired(second);
    runs.delete();
    add_runs(runs, second, 0, 1);
    send_runs(runs);
    wait_beat(paired[1].id);
    if (header_at[second] != beat_at[paired[1].id] || header_at[second] != beat_at[lead.id] + 1) begin
      fail("condition not reached: the first beat of tile 1 did not follow a full beat of half 0 on its header edge");
    end
    runs.delete();
    add_runs(runs, first, 2, tile_expected[first] - 2);
    add_runs(runs, second, 1, tile_expected[second] - 1);
    send_runs(runs);

    // One edge ahead of the header, into an idle engine with no list in flight
    wait_done(0, 1);
    while ((list_end_at[second] < 0 || job_queue.size() > 0 || job_valid || !job_ready) && !timed_out) begin
      tick();
    end
    wait_source_idle(8);
    stray = new_beat(-1, 1'b0, 7'($urandom), 2'b10, 4'd15, 1'b1);
    beat_queue.push_back(stray);
    open_tile(third, stray.id);
    send_tile(third);
    wait_beat(stray.id);
    tick();
    if (header_at[third] != beat_at[stray.id] + 1 || header_held[third]) begin
      fail($sformatf("condition not reached: stray beat at edge %0d, header of tile 2 at edge %0d, pix_ready %0d",
                     beat_at[stray.id] - started_at, header_at[third] - started_at, !header_held[third]));
    end
    end_scenario(1, "two beats on their header's edge, one stray an edge ahead");
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int a = 0; a < 512; a++) begin
      tile_memory[a] = $urandom;
    end
    for (int a = 0; a < 1024; a++) begin
      glyph[a] = 8'($urandom);
    end

    normal_tiles();
    free_half_stray();
    stray_pixel_taken();
    stray_count_taken();
    stray_behind_stalled_beat();
    header_edge();

    $display("engine_pixel_drop_tb: %0d of %0d scenarios passed, seed %0d, %0d blend lanes", passed, passed + failed,
             seed, BLEND_LANES);
    $finish;
  end

endmodule
