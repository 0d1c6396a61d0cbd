// Self-checking top-level testbench of mvc_top.
module mvc_tb;

  localparam int TILES = 8160;
  localparam int CONFIG_DEPTH = 8192;
  localparam longint CYCLE_LIMIT = 6_000_000;
  localparam int PROGRESS_LIMIT = 300_000;
  localparam int GLYPH_ROUNDS = 40;

  // Counted over a frame, in cycles with src_tvalid high and src_tready low. A band that lands
  // in its engine's output slot fills that engine's FIFO, and the source then waits for the rest
  // of the slot, up to 128 cycles, so the limit allows about eight such landings. A fetch
  // scheduler whose model of the DMA drifts makes them all through the frame.
  localparam longint SOURCE_STALL_LIMIT = 1000;

  // CLOCK AND RESET
  real    period_ns = 12.5;
  logic   clk_core = 1'b0;
  logic   rst_n = 1'b0;
  logic   flush = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DESIGN UNDER TEST
  logic [63:0]  src_tdata;
  logic [2:0]   src_tuser;
  logic         src_tlast;
  logic         src_tvalid;
  logic         src_tready;
  logic [31:0]  fetch_data;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [63:0]  tile_tdata;
  logic         tile_tuser;
  logic         tile_tlast;
  logic         tile_tvalid;
  logic         tile_tready;
  logic [127:0] bus_in_data;
  logic [15:0]  bus_in_side;
  logic [127:0] bus_out_data;
  logic [15:0]  bus_out_side;
  logic         irq;
  logic [3:0]   scan_out;
  logic         tile_end;
  logic         frame_end;

  mvc_top dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .src_tdata    (src_tdata),
    .src_tuser    (src_tuser),
    .src_tlast    (src_tlast),
    .src_tvalid   (src_tvalid),
    .src_tready   (src_tready),
    .fetch_data   (fetch_data),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .tile_tdata   (tile_tdata),
    .tile_tuser   (tile_tuser),
    .tile_tlast   (tile_tlast),
    .tile_tvalid  (tile_tvalid),
    .tile_tready  (tile_tready),
    .bus_in_data  (bus_in_data),
    .bus_in_side  (bus_in_side),
    .bus_out_data (bus_out_data),
    .bus_out_side (bus_out_side),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // BENCH UNITS
  mvc_tb_source u_source (
    .clk_core    (clk_core),
    .flush       (flush),
    .cycle       (cycle),
    .src_tdata   (src_tdata),
    .src_tuser   (src_tuser),
    .src_tlast   (src_tlast),
    .src_tvalid  (src_tvalid),
    .src_tready  (src_tready),
    .fetch_data  (fetch_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready)
  );

  mvc_tb_sink u_sink (
    .clk_core    (clk_core),
    .flush       (flush),
    .cycle       (cycle),
    .tile_tdata  (tile_tdata),
    .tile_tuser  (tile_tuser),
    .tile_tlast  (tile_tlast),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_end    (tile_end),
    .frame_end   (frame_end)
  );

  mvc_tb_monitor u_monitor (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .src_tdata   (src_tdata),
    .src_tuser   (src_tuser),
    .src_tvalid  (src_tvalid),
    .src_tready  (src_tready),
    .fetch_data  (fetch_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .tile_tdata  (tile_tdata),
    .tile_tuser  (tile_tuser),
    .tile_tlast  (tile_tlast),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .irq         (irq),
    .frame_end   (frame_end)
  );

  mvc_tb_bus u_bus (
    .clk_core     (clk_core),
    .cycle        (cycle),
    .bus_in_data  (bus_in_data),
    .bus_in_side  (bus_in_side),
    .bus_out_data (bus_out_data),
    .bus_out_side (bus_out_side)
  );

  // CASE DATA
  string       test = "workload";
  logic [63:0] config_beat [0:CONFIG_DEPTH-1];
  int          config_count = 0;
  logic [31:0] frame_expected [0:3];
  int          last_row = 67;          // last tile row that a descriptor in use reaches
  bit          irq_enabled = 1;
  int          errors = 0;
  bit          frame_running = 0;
  longint      progress_cycle = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s at cycle %0d", message, cycle);
  endfunction

  function automatic logic [63:0] register_write(input int address, input logic [31:0] data);
    return {2'd0, 4'd0, 10'(address), 16'd0, data};
  endfunction

  function automatic bit is_register_write(input logic [63:0] beat, input int address);
    return beat[63:62] == 2'd0 && beat[57:48] == 10'(address);
  endfunction

  task automatic load_config(input string name);
    logic [31:0] words [0:511];
    int          count;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_beat[i] = '1;
    $readmemh({"tests/cases/", name, "/config.hex"}, config_beat);
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_beat[config_count] !== '1)
      config_count = config_count + 1;
    if (config_count == 0)
      fail($sformatf("case %s has no configuration", name));

    // Rows in use, for runs that stop after the last tile row with content
    count = 0;
    irq_enabled = 1;
    for (int i = 0; i < config_count; i++) begin
      if (config_beat[i][63:62] == 2'd1)
        words[config_beat[i][56:48]] = config_beat[i][31:0];
      if (is_register_write(config_beat[i], 2))
        count = config_beat[i][7:0] > 8'd128 ? 128 : int'(config_beat[i][7:0]);
      if (is_register_write(config_beat[i], 4))
        irq_enabled = config_beat[i][0];
    end
    last_row = 0;
    for (int w = 0; w < count; w++)
      if (int'(words[4 * w][27:21]) > last_row)
        last_row = int'(words[4 * w][27:21]);
    $display("case %s: %0d configuration beats, %0d descriptors, content to tile row %0d",
             name, config_count, count, last_row);
  endtask

  task automatic load_tiles(input string name);
    for (int i = 0; i < 4; i++)
      frame_expected[i] = '1;
    $readmemh({"tests/cases/", name, "/frame.hex"}, frame_expected);
    if (frame_expected[3] === '1)
      fail($sformatf("case %s has no frame expectations", name));
    u_sink.load(name);
    if (u_sink.loaded != TILES)
      fail($sformatf("case %s has %0d of %0d tile lines", name, u_sink.loaded, TILES));
    u_sink.status_known = 1;
    u_sink.status_expected = frame_expected[0][15:0];
  endtask

  task automatic load_case(input string name);
    load_config(name);
    load_tiles(name);
  endtask

  // RESET
  // The source and sink drop their state at the edge after rst_n rises, and the
  // first beat is written so that it is offered from the edge that releases the
  // synchroniser's second stage, one edge before the top's logic leaves reset.
  task automatic pulse_reset(input int low_cycles, input bit send_first, input logic [63:0] first);
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (low_cycles)
      @(negedge clk_core);
    rst_n = 1'b1;
    flush = 1'b1;
    @(negedge clk_core);
    flush = 1'b0;
    if (send_first)
      u_source.write(first);
    @(negedge clk_core);
  endtask

  // FRAME
  task automatic start_frame(input int skip_address);
    for (int i = 0; i < config_count; i++)
      if (skip_address < 0 || !is_register_write(config_beat[i], skip_address))
        u_source.write(config_beat[i]);
    u_source.clear_counts();
    u_source.write(register_write(0, 1));
    frame_running = 1;
    progress_cycle = cycle;
  endtask

  task automatic wait_tiles(input int count);
    while (u_sink.tiles_seen < count)
      @(posedge tile_end);
    @(negedge clk_core);
  endtask

  function automatic int content_tiles();
    return last_row + 2 > 68 ? TILES : (last_row + 2) * 120;
  endfunction

  task automatic check_counts();
    if (u_source.fetches != int'(frame_expected[1]))
      fail($sformatf("%0d fetch requests, expected %0d", u_source.fetches, frame_expected[1]));
    if (u_source.beats != int'(frame_expected[2]))
      fail($sformatf("%0d pixel beats returned, expected %0d", u_source.beats, frame_expected[2]));
    if (u_source.pixels != int'(frame_expected[3]))
      fail($sformatf("%0d valid window pixels, expected %0d", u_source.pixels, frame_expected[3]));
    $display("fetch requests %0d, pixel beats %0d, window pixels %0d",
             u_source.fetches, u_source.beats, u_source.pixels);
    $display("source stalled by src_tready %0d cycles, idle with requests open %0d cycles",
             u_source.stall_cycles, u_source.idle_cycles);
  endtask

  task automatic check_interrupt(input bit by_reset);
    int waited;
    waited = 0;
    while (irq !== irq_enabled && waited < 32) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (irq !== irq_enabled)
      fail($sformatf("irq is %b 32 cycles after the last beat, IRQ_ENABLE %0d", irq, irq_enabled));
    else
      $display("irq %0d, %0d cycles after the last beat", irq_enabled, waited);

    // A reset must drop irq at once and clear FRAME_DONE
    if (by_reset) begin
      pulse_reset(3, 0, '0);
      repeat (64) begin
        @(negedge clk_core);
        if (irq !== 1'b0)
          fail("irq high after a reset");
      end
      return;
    end

    u_source.write(register_write(3, 32'hFF));
    waited = 0;
    while (irq !== 1'b0 && waited < 32) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (irq !== 1'b0)
      fail("irq still high 32 cycles after STATUS_CLEAR");
    repeat (64) begin
      @(negedge clk_core);
      if (irq !== 1'b0)
        fail("irq high after STATUS_CLEAR");
    end
  endtask

  task automatic run_frame(input bit full, input bit clear_by_reset);
    if (full) begin
      wait_tiles(TILES);
      frame_running = 0;
      check_interrupt(clear_by_reset);
    end else begin
      wait_tiles(content_tiles());
      frame_running = 0;
    end
    check_counts();
  endtask

  function automatic real tile_cycles();
    return real'(u_sink.last_beat_cycle - u_sink.first_beat_cycle + 1) / real'(TILES);
  endfunction

  task automatic check_stalls(input string run);
    if (u_source.stall_cycles > SOURCE_STALL_LIMIT)
      fail($sformatf("source stalled %0d cycles in the %s frame, at most %0d allowed",
                     u_source.stall_cycles, run, SOURCE_STALL_LIMIT));
  endtask

  function automatic string figure(input real value);
    if (value == real'(int'(value)))
      return $sformatf("%0d", int'(value));
    return $sformatf("%.2f", value);
  endfunction

  // The register write offered in the first cycle after a reset must be one
  // that the reset cleared, so its loss shows in the next frame.
  function automatic int first_write();
    int found;
    found = -1;
    for (int i = 0; i < config_count; i++)
      if (is_register_write(config_beat[i], 1) && config_beat[i][23:0] != 24'd0)
        found = i;
    if (found >= 0)
      return found;
    for (int i = 0; i < config_count; i++)
      if (is_register_write(config_beat[i], 2) && config_beat[i][7:0] != 8'd0)
        found = i;
    return found;
  endfunction

  // TESTS
  task automatic initial_reset();
    repeat (8)
      @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);
    flush = 1'b0;
    repeat (4)
      @(negedge clk_core);
  endtask

  task automatic test_frame(input string name, input bit full);
    load_case(name);
    initial_reset();
    start_frame(-1);
    run_frame(full, 0);
  endtask

  task automatic test_reset();
    int first;
    int waited;
    bit fetching;
    load_case("reset");
    initial_reset();

    // Traffic on all three ports when rst_n falls. A waiting fetch request is
    // held by fetch_ready low into the reset, so that its valid must drop.
    start_frame(-1);
    wait_tiles(8);
    waited = 0;
    while (waited < 200000 && !(src_tvalid && !u_source.offering_host && tile_tvalid && fetch_valid && !fetch_ready)) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    fetching = fetch_valid;
    u_source.fetch_hold = fetching;
    while (waited < 208000 && !(src_tvalid && !u_source.offering_host && tile_tvalid && u_source.in_flight() > 0)) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (waited >= 208000)
      fail("no cycle with a pixel beat, a tile beat and a fetch in flight to reset into");
    $display("reset at tile %0d beat %0d: pixel beat %b, tile beat %b, fetch_valid %b, %0d responses in flight",
             u_sink.tile, u_sink.beat, src_tvalid && !u_source.offering_host, tile_tvalid, fetching,
             u_source.in_flight());

    // The frame after the reset runs another case, so that pixels, descriptors or
    // glyphs left from the aborted frame would show in its background gutters.
    load_config("gutter");
    first = first_write();
    if (first < 0) begin
      fail("case gutter has no nonzero BACKGROUND or PRIM_COUNT write to offer after reset");
      first = 0;
    end
    pulse_reset(6, 1, config_beat[first]);
    u_source.fetch_hold = 0;
    frame_running = 0;
    load_tiles("gutter");
    waited = 0;
    while (u_monitor.first_access_cycle < 0 && waited < 64) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (u_monitor.first_access_cycle < 0)
      fail("the beat offered after reset was not accepted within 64 cycles");
    else
      $display("beat offered after reset accepted %0d cycles after the internal reset released",
               u_monitor.first_access_cycle - u_monitor.release_cycle);

    // Full frame with the register write taken in the first cycle
    start_frame(int'(config_beat[first][57:48]));
    run_frame(1, 1);
  endtask

  // The glyphs of descriptor 0, which the first text line uses throughout, are
  // written again, unchanged, while the first tiles draw. The writes take port 0
  // of the glyph store from the engines and meet their reads of the same bytes.
  task automatic test_glyphs();
    logic [31:0] words [0:3];
    logic [6:0]  codes [0:4];
    int          rewrites;
    load_case("glyphs");
    for (int i = 0; i < config_count; i++)
      if (config_beat[i][63:62] == 2'd1 && config_beat[i][56:48] < 9'd4)
        words[config_beat[i][49:48]] = config_beat[i][31:0];
    codes = '{words[2][6:0], words[2][13:7], words[2][20:14], words[2][27:21], words[3][30:24]};
    initial_reset();
    start_frame(-1);

    rewrites = 0;
    for (int round = 0; round < GLYPH_ROUNDS; round++)
      for (int i = 0; i < config_count; i++)
        if (config_beat[i][63:62] == 2'd2 && config_beat[i][57:51] inside {codes}) begin
          u_source.write(config_beat[i]);
          rewrites = rewrites + 1;
        end
    $display("glyph bytes written again during the frame %0d", rewrites);
    run_frame(0, 0);
  endtask

  task automatic test_bus();
    int first;
    load_case("workload");
    initial_reset();
    first = first_write();
    if (first < 0) begin
      fail("case workload has no nonzero BACKGROUND or PRIM_COUNT write");
      first = 0;
    end
    start_frame(-1);
    for (int pulse = 0; pulse < 3; pulse++) begin
      int low_cycles;
      low_cycles = pulse == 0 ? 1 : pulse == 1 ? 2 : 5;
      wait_tiles(2 + pulse);
      repeat ($urandom_range(100))
        @(negedge clk_core);
      pulse_reset(low_cycles, 1, config_beat[first]);
      start_frame(int'(config_beat[first][57:48]));
    end
    wait_tiles(120);
    frame_running = 0;
  endtask

  task automatic finish();
    int total;
    $display("tiles checked %0d, free %0d, mismatched %0d",
             u_sink.tiles_checked, u_sink.tiles_free, u_sink.tiles_mismatched);
    $display("tile stream held by tile_tready %0d cycles, idle inside a frame %0d cycles",
             u_sink.stall_cycles, u_sink.gap_cycles);
    $display("resets %0d, reset edges checked %0d, bus words compared %0d",
             u_monitor.resets_seen, u_monitor.reset_edges, u_bus.compared);
    total = errors + u_source.errors + u_sink.errors + u_monitor.errors + u_bus.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors (bench %0d, source %0d, tiles %0d, ports %0d, bus %0d)", total,
               errors, u_source.errors, u_sink.errors, u_monitor.errors, u_bus.errors);
    $finish;
  endtask

  // WATCHDOG
  always @(negedge clk_core) begin
    if (!frame_running || (tile_tvalid && tile_tready))
      progress_cycle = cycle;
    if (cycle - progress_cycle > PROGRESS_LIMIT || cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no tile beat for %0d cycles, at tile %0d beat %0d, %0d responses in flight",
                     cycle - progress_cycle, u_sink.tile, u_sink.beat, u_source.in_flight()));
      finish();
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s", test);
    case (test)
      "workload": begin
        // Every response starts at the DMA's latency bound, unless +latency says otherwise
        u_source.latency = 64;
        void'($value$plusargs("latency=%d", u_source.latency));
        test_frame("workload", 1);
        $display("FIGURE tile_cycles %s", figure(tile_cycles()));
        check_stalls("workload");
      end
      "spread": begin
        u_source.latency_random = 1;
        test_frame("workload", 1);
        $display("FIGURE tile_cycles_spread %s", figure(tile_cycles()));
        check_stalls("spread");
      end
      "fetch": begin
        u_source.shuffle = 1;
        u_source.latency_random = 1;
        u_source.fetch_stalls = 1;
        u_sink.ready_mode = 1;
        test_frame("fetch", 0);
        $display("responses held back %0d, overtaken by the other half of their engine %0d",
                 u_source.held_back, u_source.overtakes);
        if (u_source.overtakes == 0)
          fail("no response completed before an older one of the other half of its engine");
      end
      "overflow": begin
        u_sink.ready_mode = 1;
        test_frame("overflow", 1);
      end
      "overlap": begin
        u_source.latency_random = 1;
        u_source.fetch_stalls = 1;
        u_sink.ready_mode = 2;
        test_frame("overlap", 0);
      end
      "reset": begin
        u_source.latency_random = 1;
        u_source.fetch_stalls = 1;
        u_sink.ready_mode = 1;
        test_reset();
      end
      "bus": begin
        u_sink.ready_mode = 1;
        test_bus();
      end
      "glyphs": begin
        u_sink.ready_mode = 1;
        test_glyphs();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
