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

  // LIST BUILDER
  logic [1:0][3:0]   groups_built;
  logic [1:0][119:0] tile_empty;
  logic              release_valid;
  logic              release_half;

  mvc_binner_build u_build (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .prim_count         (prim_count),
    .release_valid      (release_valid),
    .release_half       (release_half),
    .groups_built       (groups_built),
    .tile_empty         (tile_empty),
    .cfg_prim_we        (cfg_prim_we),
    .cfg_prim_addr      (cfg_prim_addr),
    .prim_p1_en         (prim_p1_en),
    .prim_p1_addr       (prim_p1_addr),
    .prim_p1_rdata      (prim_p1_rdata),
    .bin_p0_en          (bin_p0_en),
    .bin_p0_we          (bin_p0_we),
    .bin_p0_addr        (bin_p0_addr),
    .bin_p0_wdata       (bin_p0_wdata),
    .flag_tile_overflow (flag_tile_overflow),
    .flag_row_overflow  (flag_row_overflow)
  );

  // TILE WALK
  logic            walk_bin_request;
  logic [9:0]      walk_bin_address;
  logic            walk_bin_grant;
  logic            walk_prim_request;
  logic [8:0]      walk_prim_address;
  logic            walk_prim_grant;
  logic            open_valid;
  logic [1:0]      open_engine;
  logic            open_half;
  logic [6:0]      open_column;
  logic [6:0]      open_row;
  logic [7:0]      open_responses;
  logic [9:0]      open_list;
  logic            open_list_empty;
  logic [4:0]      open_sequence;
  logic [4:0]      open_overlays;
  logic            push_valid;
  logic [1:0]      push_engine;
  logic [22:0]     push_entry;
  logic [3:0][1:0] half_busy;
  logic [3:0]      header_free;
  logic [3:0]      queue_room;
  logic [3:0]      header_taken;
  logic [3:0]      header_taken_half;

  // READ RETURNS
  logic            bin_back_walk;
  logic [3:0]      bin_back_list;
  logic [7:0]      bin_entry;
  logic            prim_back_walk;
  logic [3:0]      prim_back_list;
  logic [8:0]      prim_back_address;
  logic [31:0]     prim_word;

  mvc_binner_walk u_walk (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_start         (frame_start),
    .groups_built        (groups_built),
    .tile_empty          (tile_empty),
    .half_busy           (half_busy),
    .header_free         (header_free),
    .queue_room          (queue_room),
    .bin_request         (walk_bin_request),
    .bin_address         (walk_bin_address),
    .bin_grant           (walk_bin_grant),
    .bin_return          (bin_back_walk),
    .bin_data            (bin_entry),
    .prim_request        (walk_prim_request),
    .prim_address        (walk_prim_address),
    .prim_grant          (walk_prim_grant),
    .prim_return         (prim_back_walk),
    .prim_return_address (prim_back_address),
    .prim_data           (prim_word),
    .open_valid          (open_valid),
    .open_engine         (open_engine),
    .open_half           (open_half),
    .open_column         (open_column),
    .open_row            (open_row),
    .open_responses      (open_responses),
    .open_list           (open_list),
    .open_list_empty     (open_list_empty),
    .open_sequence       (open_sequence),
    .open_overlays       (open_overlays),
    .push_valid          (push_valid),
    .push_engine         (push_engine),
    .push_entry          (push_entry),
    .flag_layer_conflict (flag_layer_conflict)
  );

  // FETCH SCHEDULE
  // An engine draws from its overlay request until it takes the end-of-list word, and the scheduler
  // sends it no new band meanwhile, so that its window pixels do not hold the overlays back.
  logic [3:0] drawing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drawing <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (job_ask[e]) begin
          drawing[e] <= 1'b1;
        end else if (job_valid[e] && job_ready[e] && job_kind[e] == 2'd3) begin
          drawing[e] <= 1'b0;
        end
      end
    end
  end

  mvc_binner_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_start       (frame_start),
    .open_valid        (open_valid),
    .open_engine       (open_engine),
    .open_half         (open_half),
    .open_column       (open_column),
    .open_row          (open_row),
    .open_sequence     (open_sequence),
    .open_overlays     (open_overlays),
    .open_responses    (open_responses),
    .header_taken      (header_taken),
    .header_taken_half (header_taken_half),
    .push_valid        (push_valid),
    .push_engine       (push_engine),
    .push_entry        (push_entry),
    .queue_room        (queue_room),
    .fifo_level        (fifo_level),
    .out_engine        (out_engine),
    .out_streaming     (out_streaming),
    .drawing           (drawing),
    .fetch_data        (fetch_data),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready)
  );

  // ENGINE JOBS
  logic [3:0]      list_bin_request;
  logic [3:0][9:0] list_bin_address;
  logic [3:0]      list_bin_grant;
  logic [3:0]      list_prim_request;
  logic [3:0][8:0] list_prim_address;
  logic [3:0]      list_prim_grant;

  mvc_binner_jobs u_jobs (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_start       (frame_start),
    .background        (background),
    .open_valid        (open_valid),
    .open_engine       (open_engine),
    .open_half         (open_half),
    .open_column       (open_column),
    .open_row          (open_row),
    .open_responses    (open_responses),
    .open_list         (open_list),
    .open_list_empty   (open_list_empty),
    .half_busy         (half_busy),
    .header_free       (header_free),
    .header_taken      (header_taken),
    .header_taken_half (header_taken_half),
    .bin_request       (list_bin_request),
    .bin_address       (list_bin_address),
    .bin_grant         (list_bin_grant),
    .bin_return        (bin_back_list),
    .bin_data          (bin_entry),
    .prim_request      (list_prim_request),
    .prim_address      (list_prim_address),
    .prim_grant        (list_prim_grant),
    .prim_return       (prim_back_list),
    .prim_word         (prim_back_address[1:0]),
    .prim_data         (prim_word),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_data          (job_data),
    .job_kind          (job_kind),
    .job_ask           (job_ask),
    .stat_done         (stat_done),
    .stat_done_half    (stat_done_half),
    .release_valid     (release_valid),
    .release_half      (release_half)
  );

  // PRIMITIVE STORE PORT 0 ARBITER
  // A configuration write takes the port in its own cycle. Reads alternate between the tile walk and
  // the engines' lists, and the engines take turns among themselves.
  logic       prim_walk_turn;
  logic [1:0] prim_next_list;
  logic [3:0] prim_list_pick;
  logic       prim_read;
  logic [8:0] prim_read_address;

  always_comb begin
    prim_list_pick = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] e;
      e = prim_next_list + 2'(k);
      if (list_prim_request[e]) begin
        prim_list_pick = 4'd1 << e;
      end
    end
    walk_prim_grant = !cfg_prim_we && walk_prim_request && (prim_walk_turn || list_prim_request == 4'd0);
    list_prim_grant = !cfg_prim_we && !walk_prim_grant ? prim_list_pick : 4'd0;
    prim_read = walk_prim_grant || list_prim_grant != 4'd0;
    prim_read_address = walk_prim_address;
    for (int e = 0; e < 4; e++) begin
      if (list_prim_grant[e]) begin
        prim_read_address = list_prim_address[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_p0_en <= 1'b0;
      prim_p0_we <= 1'b0;
      prim_walk_turn <= 1'b0;
      prim_next_list <= 2'd0;
    end else begin
      prim_p0_en <= cfg_prim_we || prim_read;
      prim_p0_we <= cfg_prim_we;
      if (walk_prim_grant) begin
        prim_walk_turn <= 1'b0;
      end else if (list_prim_grant != 4'd0) begin
        prim_walk_turn <= 1'b1;
      end
      for (int e = 0; e < 4; e++) begin
        if (list_prim_grant[e]) begin
          prim_next_list <= 2'(e) + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    prim_p0_addr <= cfg_prim_we ? cfg_prim_addr : prim_read_address;
    prim_p0_wdata <= cfg_prim_data;
  end

  // PRIMITIVE STORE PORT 0 RETURN
  // The read data ports come from the registers beside the macros in the top, so they carry the word in
  // cycle 2 of a read and the return register here is cycle 3.
  logic       prim_walk_issued;
  logic       prim_walk_latched;
  logic       prim_walk_beside;
  logic [3:0] prim_list_issued;
  logic [3:0] prim_list_latched;
  logic [3:0] prim_list_beside;
  logic [8:0] prim_address_latched;
  logic [8:0] prim_address_beside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_walk_issued <= 1'b0;
      prim_walk_latched <= 1'b0;
      prim_walk_beside <= 1'b0;
      prim_back_walk <= 1'b0;
      prim_list_issued <= 4'd0;
      prim_list_latched <= 4'd0;
      prim_list_beside <= 4'd0;
      prim_back_list <= 4'd0;
    end else begin
      prim_walk_issued <= walk_prim_grant;
      prim_walk_latched <= prim_walk_issued;
      prim_walk_beside <= prim_walk_latched;
      prim_back_walk <= prim_walk_beside;
      prim_list_issued <= list_prim_grant;
      prim_list_latched <= prim_list_issued;
      prim_list_beside <= prim_list_latched;
      prim_back_list <= prim_list_beside;
    end
  end

  always_ff @(posedge clk) begin
    prim_address_latched <= prim_p0_addr;
    prim_address_beside <= prim_address_latched;
    prim_back_address <= prim_address_beside;
    prim_word <= prim_p0_rdata;
  end

  // BIN LISTS PORT 1 ARBITER
  logic       bin_walk_turn;
  logic [1:0] bin_next_list;
  logic [3:0] bin_list_pick;

  always_comb begin
    bin_list_pick = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] e;
      e = bin_next_list + 2'(k);
      if (list_bin_request[e]) begin
        bin_list_pick = 4'd1 << e;
      end
    end
    walk_bin_grant = walk_bin_request && (bin_walk_turn || list_bin_request == 4'd0);
    list_bin_grant = !walk_bin_grant ? bin_list_pick : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_p1_en <= 1'b0;
      bin_walk_turn <= 1'b0;
      bin_next_list <= 2'd0;
    end else begin
      bin_p1_en <= walk_bin_grant || list_bin_grant != 4'd0;
      if (walk_bin_grant) begin
        bin_walk_turn <= 1'b0;
      end else if (list_bin_grant != 4'd0) begin
        bin_walk_turn <= 1'b1;
      end
      for (int e = 0; e < 4; e++) begin
        if (list_bin_grant[e]) begin
          bin_next_list <= 2'(e) + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_p1_addr <= walk_bin_address;
    for (int e = 0; e < 4; e++) begin
      if (list_bin_grant[e]) begin
        bin_p1_addr <= list_bin_address[e];
      end
    end
  end

  // BIN LISTS PORT 1 RETURN
  logic       bin_walk_issued;
  logic       bin_walk_latched;
  logic       bin_walk_beside;
  logic [3:0] bin_list_issued;
  logic [3:0] bin_list_latched;
  logic [3:0] bin_list_beside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_walk_issued <= 1'b0;
      bin_walk_latched <= 1'b0;
      bin_walk_beside <= 1'b0;
      bin_back_walk <= 1'b0;
      bin_list_issued <= 4'd0;
      bin_list_latched <= 4'd0;
      bin_list_beside <= 4'd0;
      bin_back_list <= 4'd0;
    end else begin
      bin_walk_issued <= walk_bin_grant;
      bin_walk_latched <= bin_walk_issued;
      bin_walk_beside <= bin_walk_latched;
      bin_back_walk <= bin_walk_beside;
      bin_list_issued <= list_bin_grant;
      bin_list_latched <= bin_list_issued;
      bin_list_beside <= bin_list_latched;
      bin_back_list <= bin_list_beside;
    end
  end

  always_ff @(posedge clk) begin
    bin_entry <= bin_p1_rdata;
  end

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // PORT RULES
  // Neither memory may see a write and a read of one address in the same cycle.
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(bin_p0_en && bin_p0_we && bin_p1_en && bin_p0_addr == bin_p1_addr));
      assert (!(prim_p0_en && prim_p0_we && prim_p1_en && prim_p0_addr == prim_p1_addr));
    end
  end

endmodule
