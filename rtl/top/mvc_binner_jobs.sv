// Job channels of the four engines: tile headers, background and overlay lists on request.
module mvc_binner_jobs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [23:0]      background,

  // TILE OPEN
  input  logic             open_valid,
  input  logic [1:0]       open_engine,
  input  logic             open_half,
  input  logic [6:0]       open_column,
  input  logic [6:0]       open_row,
  input  logic [7:0]       open_responses,
  input  logic [9:0]       open_list,
  input  logic             open_list_empty,
  output logic [3:0][1:0]  half_busy,
  output logic [3:0]       header_free,
  output logic [3:0]       header_taken,
  output logic [3:0]       header_taken_half,

  // BIN-LIST READS
  output logic [3:0]       bin_request,
  output logic [3:0][9:0]  bin_address,
  input  logic [3:0]       bin_grant,
  input  logic [3:0]       bin_return,
  input  logic [7:0]       bin_data,

  // DESCRIPTOR READS
  output logic [3:0]       prim_request,
  output logic [3:0][8:0]  prim_address,
  input  logic [3:0]       prim_grant,
  input  logic [3:0]       prim_return,
  input  logic [1:0]       prim_word,
  input  logic [31:0]      prim_data,

  // ENGINES
  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][31:0] job_data,
  output logic [3:0][1:0]  job_kind,
  input  logic [3:0]       job_ask,
  input  logic [3:0]       stat_done,
  input  logic [3:0]       stat_done_half,

  // BIN-LIST RELEASE
  output logic             release_valid,
  output logic             release_half
);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    ENTRY_WAIT,
    WORD0,
    WORD0_WAIT,
    WORDS,
    CLOSE,
    PARKED
  } list_t;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_BACKGROUND = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;
  localparam logic [6:0] ROW_TILES = 7'd120;

  // HEADERS WAITING
  logic [3:0]        header_pending;
  logic [3:0]        header_second;    // the background word is next
  logic [3:0][22:0]  header_word;

  // OPEN TILES, OLDEST FIRST
  logic [3:0][1:0][9:0] open_start;
  logic [3:0][1:0]      open_empty;
  logic [3:0]           open_read;
  logic [3:0]           open_write;
  logic [3:0][1:0]      open_count;

  // LIST STREAMING
  logic [3:0]       ask_pending;
  list_t [3:0]      list_state;
  logic [3:0][9:0]  list_pointer;
  logic [3:0][6:0]  list_index;
  logic [3:0]       list_last;
  logic [3:0][1:0]  list_word;
  logic [3:0][1:0]  in_flight;

  // SKID REGISTER BEHIND EACH JOB OUTPUT
  logic [3:0]       skid_valid;
  logic [3:0][31:0] skid_data;
  logic [3:0][1:0]  skid_kind;

  // PER-ENGINE DECISIONS
  logic [3:0]       taken;
  logic [3:0][1:0]  held;
  logic [3:0]       credit;
  logic [3:0]       word_back;
  logic [3:0]       word_is_window;
  logic [3:0]       push_return;
  logic [3:0]       push_header;
  logic [3:0]       push_end;
  logic [3:0]       push;
  logic [3:0][31:0] push_data;
  logic [3:0][1:0]  push_kind;
  logic [3:0]       list_start;
  logic [3:0]       push_parked;
  logic [3:0][31:0] parked_word;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      taken[e] = job_valid[e] && job_ready[e];
      held[e] = {1'b0, job_valid[e]} + {1'b0, skid_valid[e]};
      credit[e] = {1'b0, held[e]} + {1'b0, in_flight[e]} < 3'd2;
      word_back[e] = prim_return[e];
      word_is_window[e] = prim_data[29:28] == 2'd0;
      push_return[e] = word_back[e] && !(prim_word == 2'd0 && (word_is_window[e] || !ask_pending[e]));
      push_header[e] = !push_return[e] && header_pending[e] && in_flight[e] == 2'd0 && list_state[e] != WORDS
                       && held[e] != 2'd2;
      push_end[e] = !push_return[e] && !header_pending[e] && list_state[e] == CLOSE && in_flight[e] == 2'd0
                    && held[e] != 2'd2 && ask_pending[e];
      push_parked[e] = !push_return[e] && !push_header[e] && list_state[e] == PARKED && ask_pending[e]
                       && held[e] != 2'd2;
      push[e] = push_return[e] || push_header[e] || push_end[e] || push_parked[e];
      if (push_return[e]) begin
        push_data[e] = prim_data;
        push_kind[e] = KIND_DESCRIPTOR;
      end else if (push_parked[e]) begin
        push_data[e] = parked_word[e];
        push_kind[e] = KIND_DESCRIPTOR;
      end else if (push_header[e] && !header_second[e]) begin
        push_data[e] = {9'd0, header_word[e]};
        push_kind[e] = KIND_HEADER;
      end else if (push_header[e]) begin
        push_data[e] = {8'd0, background};
        push_kind[e] = KIND_BACKGROUND;
      end else begin
        push_data[e] = 32'd0;
        push_kind[e] = KIND_END;
      end
      list_start[e] = list_state[e] == IDLE && open_count[e] != 2'd0 && !header_pending[e];
      bin_request[e] = list_state[e] == ENTRY;
      bin_address[e] = list_pointer[e];
      prim_request[e] = (list_state[e] == WORD0 && credit[e] && !header_pending[e])
                        || (list_state[e] == WORDS && credit[e]);
      prim_address[e] = {list_index[e], list_word[e]};
      header_free[e] = !header_pending[e];
    end
  end

  // JOB OUTPUT AND SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 4'd0;
      skid_valid <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (skid_valid[e]) begin
          if (taken[e]) begin
            skid_valid[e] <= push[e];
          end
        end else if (job_valid[e] && !taken[e]) begin
          skid_valid[e] <= push[e];
        end else begin
          job_valid[e] <= push[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (skid_valid[e]) begin
        if (taken[e]) begin
          job_data[e] <= skid_data[e];
          job_kind[e] <= skid_kind[e];
          skid_data[e] <= push_data[e];
          skid_kind[e] <= push_kind[e];
        end
      end else if (job_valid[e] && !taken[e]) begin
        skid_data[e] <= push_data[e];
        skid_kind[e] <= push_kind[e];
      end else begin
        job_data[e] <= push_data[e];
        job_kind[e] <= push_kind[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_taken <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        header_taken[e] <= taken[e] && job_kind[e] == KIND_HEADER;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      header_taken_half[e] <= job_data[e][14];
    end
  end

  // HALVES AND HEADERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= '0;
      header_pending <= 4'd0;
      header_second <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (stat_done[e]) begin
          half_busy[e][stat_done_half[e]] <= 1'b0;
        end
        if (push_header[e]) begin
          header_second[e] <= !header_second[e];
          if (header_second[e]) begin
            header_pending[e] <= 1'b0;
          end
        end
        if (open_valid && open_engine == 2'(e)) begin
          half_busy[e][open_half] <= 1'b1;
          header_pending[e] <= 1'b1;
          header_second[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (open_valid && open_engine == 2'(e)) begin
        header_word[e] <= {open_responses, open_half, open_row, open_column};
      end
    end
  end

  // OPEN TILE RINGS
  logic [3:0] list_closed;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      list_closed[e] = push_end[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_read <= 4'd0;
      open_write <= 4'd0;
      open_count <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic opened;
        opened = open_valid && open_engine == 2'(e);
        if (opened) begin
          open_write[e] <= !open_write[e];
        end
        if (list_closed[e]) begin
          open_read[e] <= !open_read[e];
        end
        open_count[e] <= open_count[e] + {1'b0, opened} - {1'b0, list_closed[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (open_valid && open_engine == 2'(e)) begin
        open_start[e][open_write[e]] <= open_list;
        open_empty[e][open_write[e]] <= open_list_empty;
      end
    end
  end

  // LIST STREAMING
  // An open tile's list is read as soon as the tile is the oldest open one, up to word 0 of its
  // first overlay. That word is parked until the engine asks, so drawing starts a few cycles after
  // the ask instead of after a bin-list read and a descriptor read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_pending <= 4'd0;
      list_state <= {4{IDLE}};
      list_word <= '0;
      in_flight <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic granted;
        granted = prim_request[e] && prim_grant[e];
        if (job_ask[e]) begin
          ask_pending[e] <= 1'b1;
        end
        if (push_end[e]) begin
          ask_pending[e] <= 1'b0;
        end
        in_flight[e] <= in_flight[e] + {1'b0, granted} - {1'b0, word_back[e]};

        case (list_state[e])
          IDLE: begin
            if (list_start[e]) begin
              list_state[e] <= open_empty[e][open_read[e]] ? CLOSE : ENTRY;
            end
          end

          ENTRY: begin
            if (bin_grant[e]) begin
              list_state[e] <= ENTRY_WAIT;
            end
          end

          ENTRY_WAIT: begin
            if (bin_return[e]) begin
              list_word[e] <= 2'd0;
              list_state[e] <= WORD0;
            end
          end

          WORD0: begin
            if (granted) begin
              list_word[e] <= 2'd1;
              list_state[e] <= WORD0_WAIT;
            end
          end

          WORD0_WAIT: begin
            if (word_back[e]) begin
              if (!word_is_window[e] && !ask_pending[e]) begin
                list_state[e] <= PARKED;
              end else if (!word_is_window[e]) begin
                list_state[e] <= WORDS;
              end else if (list_last[e]) begin
                list_state[e] <= CLOSE;
              end else begin
                list_state[e] <= ENTRY;
              end
            end
          end

          WORDS: begin
            if (granted) begin
              list_word[e] <= list_word[e] + 2'd1;
              if (list_word[e] == 2'd3) begin
                list_state[e] <= list_last[e] ? CLOSE : ENTRY;
              end
            end
          end

          CLOSE: begin
            if (push_end[e]) begin
              list_state[e] <= IDLE;
            end
          end

          PARKED: begin
            if (push_parked[e]) begin
              list_state[e] <= WORDS;
            end
          end

          default: begin
            list_state[e] <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (list_start[e]) begin
        list_pointer[e] <= open_start[e][open_read[e]];
      end else if (bin_request[e] && bin_grant[e]) begin
        list_pointer[e] <= list_pointer[e] + 10'd1;
      end
      if (word_back[e] && prim_word == 2'd0) begin
        parked_word[e] <= prim_data;
      end
      if (bin_return[e]) begin
        list_index[e] <= bin_data[6:0];
        list_last[e] <= bin_data[7];
      end
    end
  end

  // ROW RELEASE
  // Closed lists are counted a cycle after their end-of-list words.
  logic [1:0][6:0] closed_tiles;
  logic [1:0][2:0] closing;
  logic [3:0]      closed;
  logic [3:0]      closed_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 4'd0;
    end else begin
      closed <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      closed_half[e] <= open_start[e][open_read[e]][9];
    end
  end

  always_comb begin
    closing = '0;
    for (int e = 0; e < 4; e++) begin
      if (closed[e]) begin
        closing[closed_half[e]] = closing[closed_half[e]] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_tiles <= '0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
    end else if (frame_start) begin
      closed_tiles <= '0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        logic [6:0] total;
        total = closed_tiles[h] + {4'd0, closing[h]};
        if (total == ROW_TILES) begin
          closed_tiles[h] <= 7'd0;
          release_valid <= 1'b1;
          release_half <= 1'(h);
        end else begin
          closed_tiles[h] <= total;
        end
      end
    end
  end

endmodule
