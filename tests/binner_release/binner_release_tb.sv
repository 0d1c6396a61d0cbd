// Unit testbench of the binner's job channels and bin-list row release.
`timescale 1ns / 1ps

module binner_release_tb;

  localparam int ROW_TILES = 120;
  localparam int ENGINE_ROW_TILES = ROW_TILES / 4;
  localparam int MAX_ROWS = 5;
  localparam int MAX_TILES = MAX_ROWS * ROW_TILES;
  localparam int MAX_ENTRIES = 4;
  localparam longint SCENARIO_CYCLES = 50_000;
  localparam int SHOWN_ERRORS = 4;

  typedef enum int {STAGGERED, ASKED, HELD} mode_t;
  typedef enum int {WAITING, HOLDING, CLOSING, RESTING, FINISHED} phase_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] engine;
    logic [9:0] address;
  } read_t;

  // CLOCK
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #6.25 clk = ~clk;

  // DESIGN UNDER TEST
  logic             frame_start = 1'b0;
  logic [23:0]      background = 24'd0;
  logic             open_valid = 1'b0;
  logic [1:0]       open_engine;
  logic             open_half;
  logic [6:0]       open_column;
  logic [6:0]       open_row;
  logic [7:0]       open_responses;
  logic [9:0]       open_list;
  logic             open_list_empty;
  logic [3:0][1:0]  half_busy;
  logic [3:0]       header_free;
  logic [3:0]       header_taken;
  logic [3:0]       header_taken_half;
  logic [3:0]       bin_request;
  logic [3:0][9:0]  bin_address;
  logic [3:0]       bin_grant = 4'd0;
  logic [3:0]       bin_return = 4'd0;
  logic [7:0]       bin_data;
  logic [3:0]       prim_request;
  logic [3:0][8:0]  prim_address;
  logic [3:0]       prim_grant = 4'd0;
  logic [3:0]       prim_return = 4'd0;
  logic [1:0]       prim_word;
  logic [31:0]      prim_data;
  logic [3:0]       job_valid;
  logic [3:0]       job_ready = 4'd0;
  logic [3:0][31:0] job_data;
  logic [3:0][1:0]  job_kind;
  logic [3:0]       job_ask = 4'd0;
  logic [3:0]       stat_done = 4'd0;
  logic [3:0]       stat_done_half;
  logic             release_valid;
  logic             release_half;

  mvc_binner_jobs dut (.*);

  // MEMORY MODELS
  logic [7:0]  bin_lists [1024];
  int          list_owner [1024];    // tile whose list holds the entry, or -1
  logic [31:0] prim_store [512];
  read_t       bin_pipe [4];
  read_t       prim_pipe [4];
  int          read_tile [4];        // tile of the engine's latest bin-list return

  // SCENARIO
  string  scenario;
  mode_t  mode;
  int     rows;
  int     tiles;
  int     groups;
  int     group_first [MAX_TILES + 1];
  int     planned_together [5];
  int     planned_both;

  // TILES
  int         entries [MAX_TILES];
  logic [6:0] entry [MAX_TILES][MAX_ENTRIES];
  int         overlays [MAX_TILES];
  logic [6:0] overlay [MAX_TILES][MAX_ENTRIES];
  logic [9:0] tile_list [MAX_TILES];
  logic [7:0] tile_responses [MAX_TILES];
  longint     asked_at [MAX_TILES];
  int         reads_back [MAX_TILES];
  longint     last_back [MAX_TILES];
  longint     ended_at [MAX_TILES];

  // ENGINES
  int     opened [4];
  int     headers [4];
  int     ended [4];
  int     words [4];                 // descriptor words taken of the oldest open list
  bit     background_next [4];
  bit     busy [4][2];
  bit     header_expected [4];
  bit     header_expected_half [4];
  int     quiet [4];
  longint done_due [4][2];
  bit     done_half [4][2];
  int     done_count [4];

  // ROWS
  int     built_row [2];
  int     row_ends [MAX_ROWS];
  longint row_last_end [MAX_ROWS];
  bit     row_released [MAX_ROWS];

  // PROGRESS
  int     next_open;
  int     group;
  phase_t phase;
  int     rest;
  bit     running = 1'b0;
  bit     was_reset = 1'b0;
  int     reset_left = 0;
  bit     start_pending = 1'b0;
  bit     first_open_due = 1'b0;
  int     interrupt_after = 0;
  longint interrupt_wait;
  longint started_at;

  // FIGURES
  int errors;
  int together [5];
  int both_halves;
  int releases;
  int total_ends;
  int passed = 0;
  int failed = 0;

  function automatic int engine_tile(int e, int k);
    return k / ENGINE_ROW_TILES * ROW_TILES + k % ENGINE_ROW_TILES * 4 + e;
  endfunction

  function automatic int expected_reads(int t);
    return 2 * entries[t] + 3 * overlays[t];
  endfunction

  function automatic bit in_group(int e);
    if (phase == FINISHED) begin
      return 1'b0;
    end
    for (int t = group_first[group]; t < group_first[group + 1]; t++) begin
      if (t % 4 == e) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The engine offers word 2 of the tile's last overlay, with word 3 still to come.
  function automatic bit last_pair(int e, int t);
    return job_valid[e] && job_kind[e] == 2'd2 && engine_tile(e, ended[e]) == t
           && words[e] == 4 * overlays[t] - 2;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %s cycle %0d: %s", scenario, cycle - started_at, message);
    end
  endtask

  // DESCRIPTORS
  // Even descriptors are windows and odd ones overlays, so a list's content can be steered by parity.
  task automatic fill_descriptors();
    for (int d = 0; d < 128; d++) begin
      logic [1:0] kind;
      kind = d % 2 == 0 ? 2'd0 : 2'(1 + d / 2 % 3);
      prim_store[4 * d] = {2'b00, kind, 28'($urandom)};
      for (int w = 1; w < 4; w++) begin
        prim_store[4 * d + w] = $urandom;
      end
    end
  endtask

  // TILE LISTS
  task automatic make_tiles();
    for (int t = 0; t < tiles; t++) begin
      int d;
      d = -1;
      entries[t] = $urandom_range(MAX_ENTRIES, mode == HELD ? 1 : 0);
      overlays[t] = 0;
      tile_responses[t] = 8'($urandom_range(128, 0));
      for (int i = 0; i < entries[t]; i++) begin
        d += $urandom_range(30, 1);
        if (mode == ASKED && d % 2 == 1) begin
          d++;
        end
        if (mode == HELD && i == entries[t] - 1 && d % 2 == 0) begin
          d++;
        end
        entry[t][i] = 7'(d);
        if (d % 2 == 1) begin
          overlay[t][overlays[t]] = 7'(d);
          overlays[t]++;
        end
      end
    end
  endtask

  // Closings of each half in one cycle, counted by how many close at once
  task automatic tally_closings(input int count [2], inout int histogram [5], inout int both);
    for (int h = 0; h < 2; h++) begin
      if (count[h] > 0) begin
        histogram[count[h]]++;
      end
    end
    if (count[0] > 0 && count[1] > 0) begin
      both++;
    end
  endtask

  // Groups of consecutive tiles in raster order close together. A group that crosses a row
  // boundary closes lists of both halves in one cycle.
  task automatic plan_groups(int size, int crossing_size[$], int crossing_split[$]);
    int n;
    n = 0;
    groups = 0;
    for (int b = 0; b <= crossing_size.size(); b++) begin
      int stop;
      stop = b < crossing_size.size() ? (b + 1) * ROW_TILES - crossing_split[b] : tiles;
      while (n < stop) begin
        group_first[groups] = n;
        groups++;
        n += stop - n < size ? stop - n : size;
      end
      if (b < crossing_size.size()) begin
        group_first[groups] = n;
        groups++;
        n += crossing_size[b];
      end
    end
    group_first[groups] = tiles;
    planned_together = '{default: 0};
    planned_both = 0;
    for (int g = 0; g < groups; g++) begin
      int count [2];
      count = '{0, 0};
      for (int t = group_first[g]; t < group_first[g + 1]; t++) begin
        count[t / ROW_TILES % 2]++;
      end
      tally_closings(count, planned_together, planned_both);
    end
  endtask

  // BIN-LIST HALVES
  // A half is written in full when its row is built, with noise outside the lists.
  task automatic build(int h, int r);
    int fill;
    built_row[h] = r;
    for (int a = h * 512; a < h * 512 + 512; a++) begin
      bin_lists[a] = 8'($urandom);
      list_owner[a] = -1;
    end
    if (r < rows) begin
      fill = 0;
      for (int c = 0; c < ROW_TILES; c++) begin
        int t;
        t = r * ROW_TILES + c;
        tile_list[t] = 10'(h * 512 + fill);
        for (int i = 0; i < entries[t]; i++) begin
          bin_lists[h * 512 + fill] = {i == entries[t] - 1, entry[t][i]};
          list_owner[h * 512 + fill] = t;
          fill++;
        end
      end
    end
  endtask

  task automatic clear_models();
    for (int e = 0; e < 4; e++) begin
      opened[e] = 0;
      headers[e] = 0;
      ended[e] = 0;
      words[e] = 0;
      background_next[e] = 1'b0;
      busy[e] = '{1'b0, 1'b0};
      header_expected[e] = 1'b0;
      quiet[e] = 0;
      done_count[e] = 0;
      read_tile[e] = -1;
      bin_pipe[e] = '0;
      prim_pipe[e] = '0;
    end
    for (int t = 0; t < tiles; t++) begin
      asked_at[t] = -1;
      reads_back[t] = 0;
      last_back[t] = -1;
      ended_at[t] = -1;
    end
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_ends[r] = 0;
      row_released[r] = 1'b0;
    end
    build(0, 0);
    build(1, 1);
    next_open = 0;
    group = 0;
    phase = WAITING;
    together = '{default: 0};
    both_halves = 0;
    releases = 0;
    total_ends = 0;
  endtask

  // MONITOR
  task automatic count_back(int t);
    if (t >= 0) begin
      reads_back[t]++;
      last_back[t] = cycle;
    end
  endtask

  task automatic check_list_read(int e, logic [9:0] address);
    int t;
    int k;
    t = list_owner[address];
    k = ended[e];
    if (t < 0) begin
      fail($sformatf("engine %0d read bin-list address %0d, which holds no list of the half's row", e, address));
    end else if (t % 4 != e || !(t == engine_tile(e, k) || t == engine_tile(e, k + 1) && opened[e] > k + 1)) begin
      fail($sformatf("engine %0d read the list of tile %0d of row %0d out of turn", e, t % ROW_TILES,
                     t / ROW_TILES));
    end
  endtask

  // A list word needs an open tile that has had its background word and its ask
  task automatic check_list_word(int e, int k, int t, string word, output bit due);
    due = 1'b0;
    if (background_next[e]) begin
      fail($sformatf("engine %0d got %s between a header and its background", e, word));
    end else if (headers[e] <= k || t >= tiles) begin
      fail($sformatf("engine %0d got %s with no open tile", e, word));
    end else if (asked_at[t] < 0) begin
      fail($sformatf("engine %0d got %s before it asked", e, word));
    end else begin
      due = 1'b1;
    end
  endtask

  task automatic take_word(int e, inout int ends_now [2]);
    int k;
    int t;
    bit due;
    k = ended[e];
    t = engine_tile(e, k);
    case (job_kind[e])
      2'd0: begin
        int next;
        next = engine_tile(e, headers[e]);
        if (headers[e] >= opened[e]) begin
          fail($sformatf("engine %0d got a header with no tile opened", e));
        end else if (background_next[e]) begin
          fail($sformatf("engine %0d got a header where a background word was due", e));
        end else if (words[e] % 4 != 0) begin
          fail($sformatf("engine %0d got a header inside a descriptor", e));
        end else if (job_data[e] !== {9'd0, tile_responses[next], 1'(headers[e] % 2), 7'(next / ROW_TILES),
                                      7'(next % ROW_TILES)}) begin
          fail($sformatf("engine %0d header %h, expected tile %0d of row %0d", e, job_data[e], next % ROW_TILES,
                         next / ROW_TILES));
        end
        header_expected[e] = 1'b1;
        header_expected_half[e] = 1'(headers[e] % 2);
        headers[e]++;
        background_next[e] = 1'b1;
      end

      2'd1: begin
        if (!background_next[e]) begin
          fail($sformatf("engine %0d got a background word that follows no header", e));
        end else if (job_data[e] !== {8'd0, background}) begin
          fail($sformatf("engine %0d background %h, expected %h", e, job_data[e], background));
        end
        background_next[e] = 1'b0;
      end

      2'd2: begin
        check_list_word(e, k, t, "a descriptor word", due);
        if (due) begin
          if (words[e] >= 4 * overlays[t]) begin
            fail($sformatf("engine %0d got more than the %0d descriptor words of its tile", e, 4 * overlays[t]));
          end else if (job_data[e] !== prim_store[{overlay[t][words[e] / 4], 2'(words[e] % 4)}]) begin
            fail($sformatf("engine %0d descriptor word %0d is %h, expected %h", e, words[e], job_data[e],
                           prim_store[{overlay[t][words[e] / 4], 2'(words[e] % 4)}]));
          end
        end
        words[e]++;
      end

      default: begin
        check_list_word(e, k, t, "an end-of-list word", due);
        if (due) begin
          if (words[e] != 4 * overlays[t]) begin
            fail($sformatf("engine %0d got an end-of-list word after %0d of %0d descriptor words", e, words[e],
                           4 * overlays[t]));
          end
          ended_at[t] = cycle;
          ended[e]++;
          words[e] = 0;
          total_ends++;
          row_ends[t / ROW_TILES]++;
          if (row_ends[t / ROW_TILES] == ROW_TILES) begin
            row_last_end[t / ROW_TILES] = cycle;
          end
          ends_now[t / ROW_TILES % 2]++;
          done_due[e][done_count[e]] = cycle + longint'($urandom_range(40, 2));
          done_half[e][done_count[e]] = 1'(k % 2);
          done_count[e]++;
        end
      end
    endcase
  endtask

  // A row can close once each of its lists has had its ask and all its reads back. The release
  // comes at least three cycles after the latest of these, and at the latest in the cycle after the
  // row's last end-of-list word is taken, which is exact while job_ready stays high.
  task automatic check_release();
    int h;
    int r;
    int waiting;
    longint latest;
    h = int'(release_half);
    r = built_row[h];
    releases++;
    if (r >= rows) begin
      fail($sformatf("half %0d released with no row left in it", h));
      return;
    end
    waiting = 0;
    latest = 0;
    for (int c = 0; c < ROW_TILES; c++) begin
      int t;
      t = r * ROW_TILES + c;
      if (asked_at[t] < 0 || reads_back[t] < expected_reads(t)) begin
        waiting++;
      end else begin
        latest = asked_at[t] > latest ? asked_at[t] : latest;
        latest = last_back[t] > latest ? last_back[t] : latest;
      end
    end
    if (waiting > 0) begin
      fail($sformatf("half %0d released with %0d lists of row %0d still to close", h, waiting, r));
    end else if (cycle < latest + 3) begin
      fail($sformatf("half %0d released %0d cycles after its row's last list could close, expected 3 or more", h,
                     cycle - latest));
    end else if (mode != STAGGERED && !(row_ends[r] == ROW_TILES && cycle == row_last_end[r] + 1)) begin
      fail($sformatf("half %0d released with %0d end-of-list words of row %0d taken, expected %0d a cycle before",
                     h, row_ends[r], r, ROW_TILES));
    end
    row_released[r] = 1'b1;
    build(h, r + 2);
  endtask

  task automatic observe();
    int ends_now [2];
    int e;
    ends_now = '{0, 0};

    // Half-busy flags and header echo
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 2; h++) begin
        if (half_busy[i][h] !== busy[i][h]) begin
          fail($sformatf("half_busy of engine %0d half %0d is %b, expected %b", i, h, half_busy[i][h], busy[i][h]));
        end
      end
      if (header_taken[i] !== header_expected[i]) begin
        fail($sformatf("header_taken of engine %0d is %b, expected %b", i, header_taken[i], header_expected[i]));
      end else if (header_expected[i] && header_taken_half[i] !== header_expected_half[i]) begin
        fail($sformatf("header_taken_half of engine %0d is %b, expected %b", i, header_taken_half[i],
                       header_expected_half[i]));
      end
      header_expected[i] = 1'b0;
    end

    // Read returns
    if (bin_pipe[3].valid) begin
      e = int'(bin_pipe[3].engine);
      read_tile[e] = list_owner[bin_pipe[3].address];
      count_back(read_tile[e]);
    end
    if (prim_pipe[3].valid) begin
      count_back(read_tile[int'(prim_pipe[3].engine)]);
    end
    for (int s = 3; s > 0; s--) begin
      bin_pipe[s] = bin_pipe[s - 1];
      prim_pipe[s] = prim_pipe[s - 1];
    end
    bin_pipe[0] = '0;
    prim_pipe[0] = '0;
    for (int i = 0; i < 4; i++) begin
      if (bin_grant[i]) begin
        check_list_read(i, bin_address[i]);
        bin_pipe[0] = '{1'b1, 2'(i), bin_address[i]};
      end
      if (prim_grant[i]) begin
        prim_pipe[0] = '{1'b1, 2'(i), {1'b0, prim_address[i]}};
      end
    end

    // Opens and freed halves
    if (open_valid) begin
      busy[open_engine][open_half] = 1'b1;
      opened[open_engine]++;
      next_open++;
    end
    for (int i = 0; i < 4; i++) begin
      if (stat_done[i]) begin
        busy[i][stat_done_half[i]] = 1'b0;
        done_due[i][0] = done_due[i][1];
        done_half[i][0] = done_half[i][1];
        done_count[i]--;
      end
    end

    // Job words
    for (int i = 0; i < 4; i++) begin
      if (job_valid[i] && job_ready[i]) begin
        take_word(i, ends_now);
      end
    end

    // Row release
    if (release_valid) begin
      check_release();
    end
    for (int r = 0; r < rows; r++) begin
      if (!row_released[r] && row_ends[r] == ROW_TILES && cycle >= row_last_end[r] + 1) begin
        fail($sformatf("half %0d not released in the cycle after the last end-of-list word of row %0d", r % 2, r));
        row_released[r] = 1'b1;
        if (built_row[r % 2] == r) begin
          build(r % 2, r + 2);
        end
      end
    end

    // Closings per cycle
    tally_closings(ends_now, together, both_halves);

    // Engines with no read in flight or requested
    for (int i = 0; i < 4; i++) begin
      bit active;
      active = bin_request[i] || prim_request[i] || !header_free[i];
      for (int s = 0; s < 4; s++) begin
        active |= bin_pipe[s].valid && bin_pipe[s].engine == 2'(i);
        active |= prim_pipe[s].valid && prim_pipe[s].engine == 2'(i);
      end
      quiet[i] = active ? 0 : quiet[i] + 1;
    end
  endtask

  always @(posedge clk) begin
    if (was_reset && (job_valid != 4'd0 || release_valid || header_taken != 4'd0 || bin_request != 4'd0
                      || prim_request != 4'd0 || half_busy != '0 || header_free != 4'hf)) begin
      fail("outputs not idle during reset");
    end
    was_reset = !rst_n;
    if (rst_n && running) begin
      observe();
    end
    cycle++;
  end

  // DRIVER
  // Inputs change on the falling edge, from the outputs and the models as they stand after the
  // rising edge.
  function automatic logic [3:0] pick(logic [3:0] request);
    int first;
    if (request == 4'd0 || $urandom_range(7, 0) == 0) begin
      return 4'd0;
    end
    first = $urandom_range(3, 0);
    for (int i = 0; i < 4; i++) begin
      if (request[(first + i) % 4]) begin
        return 4'd1 << (first + i) % 4;
      end
    end
    return 4'd0;
  endfunction

  // Asked groups hold empty or window-only lists, which wait in their close state and end one cycle
  // after the ask. Held groups end on an overlay, and job_ready stays low on its word 2 until every
  // engine of the group holds words 2 and 3, so raising job_ready together ends the lists together.
  task automatic step_group();
    bit ready;
    case (phase)
      WAITING: begin
        ready = 1'b1;
        for (int t = group_first[group]; t < group_first[group + 1]; t++) begin
          int e;
          e = t % 4;
          if (ended[e] >= opened[e] || engine_tile(e, ended[e]) != t || headers[e] <= ended[e]
              || headers[e] == ended[e] + 1 && background_next[e]) begin
            ready = 1'b0;
          end
          if (mode != STAGGERED && (quiet[e] < 3 || !header_free[e] || bin_request[e] || prim_request[e])) begin
            ready = 1'b0;
          end
        end
        if (ready) begin
          for (int t = group_first[group]; t < group_first[group + 1]; t++) begin
            job_ask[t % 4] = 1'b1;
            asked_at[t] = cycle;
          end
          phase = mode == HELD ? HOLDING : CLOSING;
        end
      end

      HOLDING: begin
        ready = 1'b1;
        for (int t = group_first[group]; t < group_first[group + 1]; t++) begin
          if (!last_pair(t % 4, t) || quiet[t % 4] < 3) begin
            ready = 1'b0;
          end
        end
        if (ready) begin
          phase = CLOSING;
        end
      end

      CLOSING: begin
        ready = 1'b1;
        for (int t = group_first[group]; t < group_first[group + 1]; t++) begin
          if (ended_at[t] < 0) begin
            ready = 1'b0;
          end
        end
        if (ready) begin
          rest = mode == STAGGERED ? $urandom_range(12, 0) : $urandom_range(3, 0);
          phase = RESTING;
        end
      end

      RESTING: begin
        if (rest > 0) begin
          rest--;
        end else begin
          group++;
          phase = group < groups ? WAITING : FINISHED;
        end
      end

      default: begin
      end
    endcase
  endtask

  task automatic open_next();
    int t;
    int e;
    int k;
    int r;
    bit allowed;
    if (next_open >= tiles) begin
      return;
    end
    t = next_open;
    e = t % 4;
    k = opened[e];
    r = t / ROW_TILES;

    // A header pending behind a held or closing list would delay its end-of-list word.
    allowed = opened[e] - ended[e] < 2 && header_free[e] && !busy[e][k % 2] && built_row[r % 2] == r
              && !((phase == HOLDING || phase == CLOSING) && in_group(e));
    if (mode == STAGGERED && !first_open_due && $urandom_range(1, 0) == 0) begin
      allowed = 1'b0;
    end
    if (!allowed) begin
      return;
    end
    if (engine_tile(e, k) != t) begin
      fail($sformatf("bench opens tile %0d out of engine %0d's order", t, e));
    end
    open_valid = 1'b1;
    open_engine = 2'(e);
    open_half = 1'(k % 2);
    open_column = 7'(t % ROW_TILES);
    open_row = 7'(r);
    open_responses = tile_responses[t];
    open_list = tile_list[t];
    open_list_empty = entries[t] == 0;
  endtask

  task automatic drive();
    // Read returns
    bin_return = bin_pipe[3].valid ? 4'd1 << bin_pipe[3].engine : 4'd0;
    bin_data = bin_pipe[3].valid ? bin_lists[bin_pipe[3].address] : 8'($urandom);
    prim_return = prim_pipe[3].valid ? 4'd1 << prim_pipe[3].engine : 4'd0;
    prim_word = prim_pipe[3].valid ? prim_pipe[3].address[1:0] : 2'($urandom);
    prim_data = prim_pipe[3].valid ? prim_store[prim_pipe[3].address[8:0]] : $urandom;

    // One grant a cycle on each port, and now and then none while the tile walk has the port
    bin_grant = pick(bin_request);
    prim_grant = pick(prim_request);

    step_group();

    for (int e = 0; e < 4; e++) begin
      case (mode)
        STAGGERED: job_ready[e] = $urandom_range(3, 0) != 0;
        HELD: job_ready[e] = !(phase == HOLDING && in_group(e) && last_pair(e, engine_tile(e, ended[e])));
        default: job_ready[e] = 1'b1;
      endcase
      if (done_count[e] > 0 && cycle >= done_due[e][0]) begin
        stat_done[e] = 1'b1;
        stat_done_half[e] = done_half[e][0];
      end
    end

    open_next();
    if (first_open_due && !open_valid) begin
      fail("no tile opened in the first cycle after reset");
    end
    first_open_due = 1'b0;
  endtask

  always @(negedge clk) begin
    frame_start = 1'b0;
    open_valid = 1'b0;
    job_ask = 4'd0;
    stat_done = 4'd0;
    bin_grant = 4'd0;
    prim_grant = 4'd0;
    bin_return = 4'd0;
    prim_return = 4'd0;
    job_ready = 4'd0;

    // Reset in mid-row once enough lists have closed, preferably while a descriptor streams
    if (running && rst_n && interrupt_after > 0 && total_ends >= interrupt_after) begin
      if (words[0] + words[1] + words[2] + words[3] > 0 || interrupt_wait > 300) begin
        $display("NOTE  %s: reset in cycle %0d after %0d end-of-list words", scenario, cycle - started_at,
                 total_ends);
        reset_left = 2;
        interrupt_after = 0;
      end
      interrupt_wait++;
    end

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      clear_models();
      first_open_due = 1'b1;
    end else begin
      rst_n = 1'b1;
      frame_start = start_pending;
      start_pending = 1'b0;
      if (running) begin
        drive();
      end
    end
  end

  // SCENARIOS
  task automatic run(string name, mode_t how, int row_count, int size, int crossing_size[$] = {},
                     int crossing_split[$] = {}, int interrupt = 0);
    bit    done;
    string closings;
    scenario = name;
    mode = how;
    rows = row_count;
    tiles = rows * ROW_TILES;
    errors = 0;
    background = 24'($urandom);
    make_tiles();
    plan_groups(size, crossing_size, crossing_split);
    interrupt_after = interrupt;
    interrupt_wait = 0;
    reset_left = 4;
    start_pending = 1'b1;
    started_at = cycle;
    running = 1'b1;

    done = 1'b0;
    while (!done && cycle - started_at < SCENARIO_CYCLES) begin
      @(posedge clk);
      done = phase == FINISHED && reset_left == 0;
      for (int r = 0; r < rows; r++) begin
        done &= row_released[r];
      end
      for (int e = 0; e < 4; e++) begin
        done &= done_count[e] == 0;
      end
    end
    if (!done) begin
      fail($sformatf("stopped after %0d cycles at group %0d of %0d", SCENARIO_CYCLES, group, groups));
    end
    repeat (20) @(posedge clk);
    running = 1'b0;
    @(posedge clk);

    closings = $sformatf("1:%0d 2:%0d 3:%0d 4:%0d", together[1], together[2], together[3], together[4]);
    if (together != planned_together || both_halves != planned_both) begin
      fail($sformatf("closings per cycle %s with %0d cycles of both halves, planned %0d %0d %0d %0d with %0d",
                     closings, both_halves, planned_together[1], planned_together[2], planned_together[3],
                     planned_together[4], planned_both));
    end
    if (releases != rows) begin
      fail($sformatf("%0d releases for %0d rows", releases, rows));
    end
    $display("%s  %s: %0d rows, %0d releases, closings of one half per cycle %s, both halves %0d, %0d cycles%s",
             errors == 0 ? "PASS" : "FAIL", name, rows, releases, closings, both_halves, cycle - started_at,
             errors == 0 ? "" : $sformatf(", %0d errors", errors));
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fill_descriptors();

    run("staggered", STAGGERED, 3, 1);
    run("pairs", ASKED, 2, 2);
    run("triples", ASKED, 2, 3);
    run("quads", ASKED, 2, 4);
    run("both_halves", ASKED, 5, 3, '{4, 4, 4, 3}, '{2, 1, 3, 1});
    run("held_back", HELD, 2, 4, '{3}, '{1});
    run("mid_row_reset", STAGGERED, 2, 1, '{}, '{}, 50);

    $display("binner_release_tb: %0d of %0d scenarios passed, seed %0d", passed, passed + failed, seed);
    $finish;
  end

endmodule
