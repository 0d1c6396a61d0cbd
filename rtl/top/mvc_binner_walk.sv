// Tile walk: reads each tile's list, clips its windows, finds hidden windows and layer conflicts, opens the tile.
module mvc_binner_walk (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,

  // LISTS
  input  logic [1:0][3:0]   groups_built,
  input  logic [1:0][119:0] tile_empty,

  // ENGINE STATE
  input  logic [3:0][1:0]   half_busy,
  input  logic [3:0]        header_free,
  input  logic [3:0]        queue_room,

  // BIN-LIST READS
  output logic              bin_request,
  output logic [9:0]        bin_address,
  input  logic              bin_grant,
  input  logic              bin_return,
  input  logic [7:0]        bin_data,

  // DESCRIPTOR READS
  output logic              prim_request,
  output logic [8:0]        prim_address,
  input  logic              prim_grant,
  input  logic              prim_return,
  input  logic [8:0]        prim_return_address,
  // The walk reads type, rectangle and layer only.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       prim_data,
  // verilator lint_on UNUSEDSIGNAL

  // TILE OPEN
  output logic              open_valid,
  output logic [1:0]        open_engine,
  output logic              open_half,
  output logic [6:0]        open_column,
  output logic [6:0]        open_row,
  output logic [7:0]        open_responses,
  output logic [9:0]        open_list,
  output logic              open_list_empty,
  output logic [4:0]        open_sequence,
  output logic [4:0]        open_overlays,

  // WINDOWS TO FETCH
  output logic              push_valid,
  output logic [1:0]        push_engine,
  output logic [22:0]       push_entry,

  // STATUS
  output logic              flag_layer_conflict
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LIST,
    SUM,
    OPEN,
    TRANSFER,
    NEXT
  } state_t;

  localparam logic [6:0] LAST_COLUMN = 7'd119;
  localparam logic [6:0] LAST_ROW = 7'd67;

  state_t     state;
  logic [6:0] column;
  logic [6:0] row;
  logic [8:0] list_pointer;
  logic       settled;            // tile_empty sample matches the current column
  logic       empty_sample;
  logic [1:0] engine;

  assign engine = column[1:0];

  always_ff @(posedge clk) begin
    empty_sample <= tile_empty[row[0]][column];
  end

  // ENTRY FETCH
  logic       entry_wait;
  logic       entry_full;
  logic [6:0] entry_index;
  logic       list_done;

  assign bin_request = state == LIST && !list_done && !entry_wait && !entry_full;
  assign bin_address = {row[0], list_pointer};

  // WORD ISSUE
  logic       word_busy;
  logic [1:0] word_number;
  logic [6:0] word_index;
  logic [2:0] reads_out;

  logic       word_start;
  logic       clip_valid;         // a clipped window waits for the compare step
  logic       window_take;

  // An entry's reads start once the previous entry's words are back and its window has left the
  // clip register, so that the return registers are never overwritten.
  assign word_start = !word_busy && entry_full && reads_out == 3'd0 && !clip_valid;
  assign prim_request = word_busy;
  assign prim_address = {word_index, word_number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_wait <= 1'b0;
      entry_full <= 1'b0;
      list_done <= 1'b0;
      word_busy <= 1'b0;
      word_number <= 2'd0;
      reads_out <= 3'd0;
    end else begin
      if (state == CHECK) begin
        list_done <= empty_sample;
      end
      if (bin_request && bin_grant) begin
        entry_wait <= 1'b1;
      end
      if (bin_return) begin
        entry_wait <= 1'b0;
        entry_full <= 1'b1;
        if (bin_data[7]) begin
          list_done <= 1'b1;
        end
      end

      if (word_start) begin
        word_busy <= 1'b1;
        word_number <= 2'd0;
        entry_full <= 1'b0;
      end else if (prim_grant) begin
        word_number <= word_number + 2'd1;
        if (word_number == 2'd2) begin
          word_busy <= 1'b0;
        end
      end

      reads_out <= reads_out + {2'd0, prim_grant} - {2'd0, prim_return};
    end
  end

  always_ff @(posedge clk) begin
    if (bin_return) begin
      entry_index <= bin_data[6:0];
    end
    if (word_start) begin
      word_index <= entry_index;
    end
  end

  // DESCRIPTOR WORDS
  logic        word0_window;
  logic [21:0] word1;

  always_ff @(posedge clk) begin
    if (prim_return && prim_return_address[1:0] == 2'd0) begin
      word0_window <= prim_data[29:28] == 2'd0;
    end
    if (prim_return && prim_return_address[1:0] == 2'd1) begin
      word1 <= prim_data[21:0];
    end
  end

  // OVERLAY COUNT
  // The fetch scheduler reserves time for each listed overlay, whether or not it covers pixels.
  logic [4:0] overlay_count;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      overlay_count <= 5'd0;
    end else if (prim_return && prim_return_address[1:0] == 2'd0 && prim_data[29:28] != 2'd0) begin
      overlay_count <= overlay_count + 5'd1;
    end
  end

  // CLIP TO TILE AND RASTER
  logic [10:0] x0;
  logic [10:0] x1;
  logic [10:0] y0;
  logic [10:0] y1;
  logic        last_row;
  logic        seen_x;
  logic        seen_y;
  logic [3:0]  tile_x0;
  logic [3:0]  tile_x1;
  logic [3:0]  tile_y0;
  logic [3:0]  tile_y1_full;
  logic [3:0]  tile_y1;

  assign x0 = word1[10:0];
  assign x1 = word1[21:11];
  assign y0 = prim_data[10:0];
  assign y1 = prim_data[21:11];
  assign last_row = row == LAST_ROW;
  assign seen_x = x0[10:4] <= column && x1[10:4] >= column;
  assign seen_y = y0[10:4] <= row && y1[10:4] >= row;
  assign tile_x0 = x0[10:4] < column ? 4'd0 : x0[3:0];
  assign tile_x1 = x1[10:4] > column ? 4'd15 : x1[3:0];
  assign tile_y0 = y0[10:4] < row ? 4'd0 : y0[3:0];
  assign tile_y1_full = y1[10:4] > row ? 4'd15 : y1[3:0];
  // Line 1079 is the last raster line and sits at row 7 of tile row 67.
  assign tile_y1 = last_row && tile_y1_full[3] ? 4'd7 : tile_y1_full;

  logic [3:0] clip_x0;
  logic [3:0] clip_x1;
  logic [3:0] clip_y0;
  logic [3:0] clip_y1;
  logic [3:0] clip_layer;
  logic [6:0] clip_index;

  logic clip_load;

  assign clip_load = prim_return && prim_return_address[1:0] == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
    end else if (clip_load) begin
      clip_valid <= word0_window && seen_x && seen_y && !(last_row && tile_y0[3]);
    end else if (window_take) begin
      clip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clip_load) begin
      clip_x0 <= tile_x0;
      clip_x1 <= tile_x1;
      clip_y0 <= tile_y0;
      clip_y1 <= tile_y1;
      clip_layer <= prim_data[25:22];
      clip_index <= prim_return_address[8:2];
    end
  end

  // WINDOW TABLE
  logic [15:0]      table_valid;
  logic [15:0]      table_hidden;
  logic [15:0][3:0] table_x0;
  logic [15:0][3:0] table_x1;
  logic [15:0][3:0] table_y0;
  logic [15:0][3:0] table_y1;
  logic [15:0][3:0] table_layer;
  logic [15:0][6:0] table_index;
  logic [4:0]       table_count;

  // COMPARE WITH EACH STORED WINDOW
  // A clipped window is compared with the stored windows one per cycle and then stored. Tiles hold a
  // few windows, so this costs a few cycles per window against sixteen comparators.
  logic       window_valid;
  logic       window_hidden;
  logic       window_conflict;
  logic [3:0] window_x0;
  logic [3:0] window_x1;
  logic [3:0] window_y0;
  logic [3:0] window_y1;
  logic [3:0] window_layer;
  logic [6:0] window_index;
  logic [4:0] compare_slot;
  logic       compare_done;
  logic [3:0] stored_x0;
  logic [3:0] stored_x1;
  logic [3:0] stored_y0;
  logic [3:0] stored_y1;
  logic [3:0] stored_layer;
  logic       covered_by_stored;
  logic       covers_stored;
  logic       shares_pixel;

  assign compare_done = compare_slot == table_count;
  assign window_take = clip_valid && !window_valid;
  assign stored_x0 = table_x0[compare_slot[3:0]];
  assign stored_x1 = table_x1[compare_slot[3:0]];
  assign stored_y0 = table_y0[compare_slot[3:0]];
  assign stored_y1 = table_y1[compare_slot[3:0]];
  assign stored_layer = table_layer[compare_slot[3:0]];
  assign covered_by_stored = stored_layer > window_layer
                             && stored_x0 <= window_x0 && window_x1 <= stored_x1
                             && stored_y0 <= window_y0 && window_y1 <= stored_y1;
  assign covers_stored = window_layer > stored_layer
                         && window_x0 <= stored_x0 && stored_x1 <= window_x1
                         && window_y0 <= stored_y0 && stored_y1 <= window_y1;
  assign shares_pixel = window_layer == stored_layer
                        && window_x0 <= stored_x1 && stored_x0 <= window_x1
                        && window_y0 <= stored_y1 && stored_y0 <= window_y1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (window_take) begin
      window_valid <= clip_x0 <= clip_x1 && clip_y0 <= clip_y1;
    end else if (window_valid && compare_done) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_take) begin
      window_hidden <= 1'b0;
      window_conflict <= 1'b0;
      window_x0 <= clip_x0;
      window_x1 <= clip_x1;
      window_y0 <= clip_y0;
      window_y1 <= clip_y1;
      window_layer <= clip_layer;
      window_index <= clip_index;
      compare_slot <= 5'd0;
    end else if (window_valid && !compare_done) begin
      window_hidden <= window_hidden || covered_by_stored;
      window_conflict <= window_conflict || shares_pixel;
      compare_slot <= compare_slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 16'd0;
      table_count <= 5'd0;
    end else if (state == CHECK) begin
      table_valid <= 16'd0;
      table_count <= 5'd0;
    end else if (window_valid && compare_done && !table_count[4]) begin
      table_valid[table_count[3:0]] <= 1'b1;
      table_count <= table_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && !compare_done && covers_stored) begin
      table_hidden[compare_slot[3:0]] <= 1'b1;
    end
    if (window_valid && compare_done && !table_count[4]) begin
      table_hidden[table_count[3:0]] <= window_hidden;
      table_x0[table_count[3:0]] <= window_x0;
      table_x1[table_count[3:0]] <= window_x1;
      table_y0[table_count[3:0]] <= window_y0;
      table_y1[table_count[3:0]] <= window_y1;
      table_layer[table_count[3:0]] <= window_layer;
      table_index[table_count[3:0]] <= window_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_layer_conflict <= 1'b0;
    end else begin
      flag_layer_conflict <= window_valid && compare_done && window_conflict;
    end
  end

  // RESPONSE COUNT
  logic [15:0]      fetched;
  logic [15:0][3:0] bands;
  logic [3:0][5:0]  band_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fetched[i] = table_valid[i] && !table_hidden[i];
      bands[i] = fetched[i] ? {1'b0, table_y1[i][3:1]} - {1'b0, table_y0[i][3:1]} + 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      band_sum[k] <= {2'd0, bands[4 * k]} + {2'd0, bands[4 * k + 1]}
                     + {2'd0, bands[4 * k + 2]} + {2'd0, bands[4 * k + 3]};
    end
  end

  // TRANSFER TO THE FETCH QUEUE
  logic [15:0] pending;
  logic [15:0] pending_lowest;
  logic [3:0]  pending_slot;
  logic        push_wait;           // the queue's room flag lags a push by one cycle
  logic        push_go;

  always_comb begin
    pending_lowest = 16'd0;
    pending_slot = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (pending[i]) begin
        pending_lowest = 16'd1 << i;
        pending_slot = 4'(i);
      end
    end
  end

  assign push_go = state == TRANSFER && pending != 16'd0 && !push_wait && queue_room[engine];

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      pending <= fetched;
    end else if (push_go) begin
      pending <= pending & ~pending_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_wait <= 1'b0;
    end else begin
      push_valid <= push_go;
      push_wait <= push_go;
    end
  end

  always_ff @(posedge clk) begin
    push_engine <= engine;
    push_entry <= {table_x1[pending_slot][3:1] - table_x0[pending_slot][3:1],
                   table_y1[pending_slot], table_y0[pending_slot], open_half,
                   table_layer[pending_slot], table_index[pending_slot]};
  end

  // TILE SEQUENCE
  // A tile's list is read and clipped before its engine has a free half, and the tile opens in the
  // cycle after a half is freed, so the source gets the new tile's bands without waiting for the walk.
  logic walk_end;

  assign walk_end = list_done && !entry_wait && !entry_full && !word_busy && reads_out == 3'd0
                    && !clip_valid && !window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= 7'd0;
      row <= 7'd0;
      list_pointer <= 9'd0;
      settled <= 1'b0;
      open_valid <= 1'b0;
      open_sequence <= 5'd0;
    end else if (frame_start) begin
      state <= CHECK;
      column <= 7'd0;
      row <= 7'd0;
      list_pointer <= 9'd0;
      settled <= 1'b0;
      open_valid <= 1'b0;
      open_sequence <= 5'd0;
    end else begin
      open_valid <= 1'b0;
      if (bin_request && bin_grant) begin
        list_pointer <= list_pointer + 9'd1;
      end

      case (state)
        CHECK: begin
          settled <= 1'b1;
          if (settled && {1'b0, column[6:3]} < {1'b0, groups_built[row[0]]}) begin
            open_list <= {row[0], list_pointer};
            open_list_empty <= empty_sample;
            state <= LIST;
          end
        end

        LIST: begin
          if (walk_end) begin
            state <= SUM;
          end
        end

        SUM: begin
          state <= OPEN;
        end

        OPEN: begin
          if (half_busy[engine] != 2'b11 && header_free[engine]) begin
            open_valid <= 1'b1;
            open_half <= half_busy[engine][0];
            state <= TRANSFER;
          end
          open_engine <= engine;
          open_column <= column;
          open_row <= row;
          open_overlays <= overlay_count;
          open_responses <= {2'd0, band_sum[0]} + {2'd0, band_sum[1]} + {2'd0, band_sum[2]} + {2'd0, band_sum[3]};
        end

        TRANSFER: begin
          if (pending == 16'd0 && !push_wait) begin
            state <= NEXT;
          end
        end

        NEXT: begin
          open_sequence <= open_sequence + 5'd1;
          settled <= 1'b0;
          if (column != LAST_COLUMN) begin
            column <= column + 7'd1;
            state <= CHECK;
          end else begin
            column <= 7'd0;
            list_pointer <= 9'd0;
            row <= row + 7'd1;
            if (row == LAST_ROW) begin
              state <= IDLE;
            end else begin
              state <= CHECK;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
