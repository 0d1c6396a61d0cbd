// Overlay drawing: descriptor intake, row coverage of text, meters and borders, glyph reads.
module eng_overlay (
  input  logic        clk_core,
  input  logic        rst_n,

  // DESCRIPTORS
  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic [31:0] job_data,
  output logic        descriptor_ready,

  // TILE
  input  logic        draw_half,
  input  logic [6:0]  draw_column,
  input  logic [6:0]  draw_row,
  output logic        overlay_done,

  // GLYPH READS
  output logic        gs_valid,
  input  logic        gs_ready,
  output logic [9:0]  gs_addr,
  input  logic        gs_rvalid,
  input  logic [7:0]  gs_rdata,

  // CANDIDATE
  output logic        candidate_valid,
  output logic [8:0]  candidate_address,
  output logic [23:0] candidate_colour,
  output logic [7:0]  candidate_alpha,
  input  logic        candidate_grant
);

  localparam int ROW_SLOTS = 4;

  localparam logic [1:0] TEXT   = 2'd1;
  localparam logic [1:0] METER  = 2'd2;
  localparam logic [1:0] BORDER = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    INNER,
    MASKS,
    ROWS
  } setup_state_t;

  // DESCRIPTOR INTAKE
  logic        staged;
  logic        staged_end;
  logic [1:0]  staged_type;
  logic [3:1][31:0] staged_word;
  logic [1:0]  word_count;
  logic        take;
  logic        release_staged;
  logic        staged_next;

  assign take        = job_valid && descriptor_ready && job_kind[1];
  assign staged_next = (staged && !release_staged) || (take && (job_kind[0] || word_count == 2'd3));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      staged           <= 1'b0;
      staged_end       <= 1'b0;
      word_count       <= 2'd0;
      descriptor_ready <= 1'b0;
    end else begin
      staged           <= staged_next;
      descriptor_ready <= !staged_next;
      if (take) begin
        staged_end <= job_kind[0];
        word_count <= job_kind[0] ? 2'd0 : word_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take && !job_kind[0]) begin
      if (word_count == 2'd0) begin
        staged_type <= job_data[29:28];
      end else begin
        staged_word[word_count] <= job_data;
      end
    end
  end

  // DESCRIPTOR FIELDS
  logic        is_text;
  logic        is_meter;
  logic        is_border;
  logic [10:0] x_first;
  logic [10:0] x_last;
  logic [10:0] y_first;
  logic [10:0] y_last;
  logic [2:0]  text_length;
  logic [4:0]  border_width;
  logic [9:0]  meter_level;
  logic [12:0] tile_x;
  logic [12:0] tile_y;

  assign is_text      = staged_type == TEXT;
  assign is_meter     = staged_type == METER;
  assign is_border    = staged_type == BORDER;
  assign x_first      = staged_word[1][10:0];
  assign x_last       = staged_word[1][21:11];
  assign y_first      = is_text ? staged_word[1][21:11] : staged_word[2][10:0];
  assign y_last       = staged_word[2][21:11];
  assign text_length  = staged_word[2][30:28] > 3'd5 ? 3'd5 : staged_word[2][30:28];
  assign border_width = {1'b0, staged_word[2][25:22]} + 5'd1;
  assign meter_level  = staged_word[2][31:22];
  assign tile_x       = {2'd0, draw_column, 4'd0};
  assign tile_y       = {2'd0, draw_row, 4'd0};

  // SETUP
  // Bounds are kept relative to the tile origin, with exclusive upper ends.
  // A border leaves out the rectangle inset by its width, and a meter leaves
  // out all lines above its level, so both are an outer minus an inner box.
  setup_state_t state;
  logic signed [12:0] left;
  logic signed [12:0] right;
  logic signed [12:0] top;
  logic signed [12:0] bottom;
  logic signed [12:0] inner_left;
  logic signed [12:0] inner_right;
  logic signed [12:0] inner_top;
  logic signed [12:0] inner_bottom;
  logic signed [5:0]  glyph_offset;   // column of the first fetched glyph, -7 to 15
  logic [2:0]         glyph_first;
  logic [1:0]         glyph_count;
  logic               drained;
  logic               rows_done;
  logic               row_advance;

  logic [12:0] inset;
  logic [12:0] bottom_inset;
  logic [12:0] left_magnitude;
  logic [9:0]  skipped_glyphs;
  logic [2:0]  glyphs_left;
  logic [1:0]  glyphs_fit;
  logic signed [5:0] offset;

  assign inset          = is_border ? {8'd0, border_width} : 13'd0;
  assign bottom_inset   = is_border ? {8'd0, border_width} : (is_meter ? {3'd0, meter_level} : 13'd0);
  assign left_magnitude = -left;
  assign skipped_glyphs = left < 0 ? left_magnitude[12:3] : 10'd0;
  assign glyphs_left    = skipped_glyphs >= {7'd0, text_length} ? 3'd0 : text_length - skipped_glyphs[2:0];
  assign offset         = left < 0 ? -$signed({3'd0, left_magnitude[2:0]}) : left[5:0];
  assign glyphs_fit     = offset < 0 ? 2'd3 : (offset < 8 ? 2'd2 : 2'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (staged && !staged_end) begin
            state <= INNER;
          end
        end
        INNER: begin
          state <= MASKS;
        end
        MASKS: begin
          if (drained) begin
            state <= ROWS;
          end
        end
        ROWS: begin
          if (rows_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      left   <= $signed({2'd0, x_first}) - $signed(tile_x);
      right  <= $signed(is_text ? {2'd0, x_first} + {7'd0, text_length, 3'd0} : {2'd0, x_last} + 13'd1) - $signed(tile_x);
      top    <= $signed({2'd0, y_first}) - $signed(tile_y);
      bottom <= $signed(is_text ? {2'd0, y_first} + 13'd8 : {2'd0, y_last} + 13'd1) - $signed(tile_y);
    end
    if (state == INNER) begin
      inner_left   <= left + $signed(inset);
      inner_right  <= right - $signed(inset);
      inner_top    <= top + $signed(inset);
      inner_bottom <= bottom - $signed(bottom_inset);
      glyph_offset <= offset;
      glyph_first  <= skipped_glyphs[2:0];
      glyph_count  <= glyphs_left < {1'b0, glyphs_fit} ? glyphs_left[1:0] : glyphs_fit;
    end
  end

  assign release_staged = (state == MASKS && drained) || (state == IDLE && staged && staged_end && drained);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      overlay_done <= 1'b0;
    end else begin
      overlay_done <= state == IDLE && staged && staged_end && drained;
    end
  end

  // MASKS
  function automatic logic [15:0] from_column(input logic signed [12:0] bound);
    if (bound <= 0) begin
      return 16'hffff;
    end else if (bound >= 16) begin
      return 16'h0000;
    end else begin
      return 16'hffff << bound[3:0];
    end
  endfunction

  function automatic logic [4:0] clamp_row(input logic signed [12:0] bound, input logic [4:0] limit);
    if (bound <= 0) begin
      return 5'd0;
    end else if (bound >= $signed({8'd0, limit})) begin
      return limit;
    end else begin
      return bound[4:0];
    end
  endfunction

  logic [15:0] outer_columns;
  logic [15:0] inner_columns;
  logic [4:0]  row;
  logic [4:0]  row_end;
  logic [4:0]  inner_row_first;
  logic [4:0]  inner_row_end;
  logic        text_rows;
  logic [4:0]  glyph_shift;
  logic [2:0]  glyph_row_base;
  logic [1:0]  glyph_slots;
  logic [2:0]  glyph_base;
  logic [34:0] glyph_codes;
  logic [23:0] colour;
  logic [7:0]  alpha;

  logic [15:0] outer_next;
  logic [4:0]  row_limit;
  logic [4:0]  row_first_next;
  logic [4:0]  row_end_next;
  logic        nothing_covered;

  assign outer_next      = from_column(left) & ~from_column(right);
  assign row_limit       = draw_row == 7'd67 ? 5'd8 : 5'd16;
  assign row_first_next  = clamp_row(top, 5'd16);
  assign row_end_next    = clamp_row(bottom, row_limit);
  assign nothing_covered = row_first_next >= row_end_next || outer_next == 16'd0 || staged_type == 2'd0
                           || (is_text && glyph_count == 2'd0);

  always_ff @(posedge clk_core) begin
    if (state == MASKS && drained) begin
      outer_columns   <= outer_next;
      inner_columns   <= from_column(inner_left) & ~from_column(inner_right);
      row_end         <= row_end_next;
      inner_row_first <= is_text ? 5'd16 : clamp_row(inner_top, 5'd16);
      inner_row_end   <= clamp_row(inner_bottom, 5'd16);
      text_rows       <= is_text;
      glyph_shift     <= 5'(6'sd15 - glyph_offset);
      glyph_row_base  <= top[2:0];
      glyph_slots     <= glyph_count;
      glyph_base      <= glyph_first;
      glyph_codes     <= {staged_word[3][30:24], staged_word[2][27:0]};
      colour          <= staged_word[3][23:0];
      alpha           <= staged_word[1][29:22];
    end
  end

  // ROW QUEUE
  logic [3:0]  queue_row  [ROW_SLOTS-1:0];
  logic [15:0] queue_mask [ROW_SLOTS-1:0];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  claims;            // queue entries plus text rows in flight
  logic        queue_push;
  logic [3:0]  push_row;
  logic [15:0] push_mask;
  logic        queue_pop;
  logic        claim;
  logic        unclaim;
  logic        claim_free;

  assign claim_free = claims < 3'(ROW_SLOTS);

  // SHAPE ROWS
  logic [4:0]  row_start;
  logic        shape_row;
  logic        inner_row;
  logic [15:0] shape_mask;

  assign row_start   = nothing_covered ? row_end_next : row_first_next;
  assign inner_row   = row >= inner_row_first && row < inner_row_end;
  assign shape_mask  = inner_row ? outer_columns & ~inner_columns : outer_columns;
  assign shape_row   = state == ROWS && !text_rows && row < row_end && (claim_free || shape_mask == 16'd0);

  // GLYPH REQUESTS
  // Every text row reads glyph_slots bytes, and the data comes back in request
  // order, so a slot count on each side pairs requests with data.
  logic [1:0] request_slot;
  logic       request_next;
  logic       request_load;
  logic [2:0] request_glyph;
  logic [6:0] request_code;

  assign request_next  = state == ROWS && text_rows && row < row_end && (request_slot != 2'd0 || claim_free);
  assign request_load  = !gs_valid || gs_ready;
  assign request_glyph = glyph_base + {1'b0, request_slot};

  always_comb begin
    case (request_glyph)
      3'd0:    request_code = glyph_codes[6:0];
      3'd1:    request_code = glyph_codes[13:7];
      3'd2:    request_code = glyph_codes[20:14];
      3'd3:    request_code = glyph_codes[27:21];
      default: request_code = glyph_codes[34:28];
    endcase
  end

  assign row_advance   = shape_row || (request_next && request_load && request_slot == glyph_slots - 2'd1);

  always_ff @(posedge clk_core) begin
    if (state == MASKS && drained) begin
      row <= row_start;
    end else if (state == ROWS && row_advance) begin
      row <= row + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      gs_valid     <= 1'b0;
      request_slot <= 2'd0;
    end else if (request_load) begin
      gs_valid <= request_next;
      if (request_next) begin
        request_slot <= request_slot == glyph_slots - 2'd1 ? 2'd0 : request_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_load && request_next) begin
      gs_addr <= {request_code, row[2:0] - glyph_row_base};
    end
  end

  // GLYPH DATA
  logic [1:0]  response_slot;
  logic [7:0]  line [2:0];
  logic        line_full;
  logic [3:0]  line_row;
  logic [23:0] line_bits;
  logic [38:0] line_spread;
  logic [15:0] text_mask;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_slot <= 2'd0;
      line_full     <= 1'b0;
    end else begin
      line_full <= gs_rvalid && response_slot == glyph_slots - 2'd1;
      if (gs_rvalid) begin
        response_slot <= response_slot == glyph_slots - 2'd1 ? 2'd0 : response_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == MASKS && drained) begin
      line[0]  <= 8'd0;
      line[1]  <= 8'd0;
      line[2]  <= 8'd0;
      line_row <= row_start[3:0];
    end else begin
      if (gs_rvalid) begin
        line[response_slot] <= gs_rdata;
      end
      if (line_full) begin
        line_row <= line_row + 4'd1;
      end
    end
  end

  // Glyph bit 7 is the leftmost pixel, so the line is reversed before it is
  // moved to the column of the first fetched glyph.
  always_comb begin
    line_bits = {line[0], line[1], line[2]};
    for (int i = 0; i < 24; i++) begin
      line_spread[15 + i] = line_bits[23 - i];
    end
    line_spread[14:0] = 15'd0;
  end

  assign text_mask = 16'(line_spread >> glyph_shift) & outer_columns;

  assign rows_done = row >= row_end && (!text_rows || (!gs_valid && !line_full && line_row == row[3:0] && response_slot == 2'd0));

  // QUEUE CONTROL
  assign queue_push = (shape_row && shape_mask != 16'd0) || (line_full && text_mask != 16'd0);
  assign push_row   = line_full ? line_row : row[3:0];
  assign push_mask  = line_full ? text_mask : shape_mask;
  assign claim      = (shape_row && shape_mask != 16'd0) || (request_next && request_load && request_slot == 2'd0);
  assign unclaim    = queue_pop || (line_full && text_mask == 16'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      claims      <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      claims      <= claims + 3'(claim) - 3'(unclaim);
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_row[queue_tail]  <= push_row;
      queue_mask[queue_tail] <= push_mask;
    end
  end

  // EMITTER
  // Pixels wait in a two-entry buffer, so a grant only moves its head and
  // never reaches the row logic.
  logic        current_valid;
  logic [3:0]  current_row;
  logic [15:0] current_mask;
  logic [7:0]  emit_buffer [1:0];
  logic        emit_head;
  logic [1:0]  emit_count;
  logic        emit;
  logic [3:0]  emit_column;
  logic [15:0] remaining;
  logic        current_next;

  always_comb begin
    emit_column = 4'd0;
    for (int c = 15; c >= 0; c--) begin
      if (current_mask[c]) begin
        emit_column = 4'(c);
      end
    end
  end

  assign emit         = current_valid && emit_count != 2'd2;
  assign remaining    = current_mask & (current_mask - 16'd1);
  assign current_next = !current_valid || (emit && remaining == 16'd0);
  assign queue_pop    = current_next && queue_count != 3'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      emit_count    <= 2'd0;
      emit_head     <= 1'b0;
    end else begin
      if (current_next) begin
        current_valid <= queue_count != 3'd0;
      end
      emit_count <= emit_count + 2'(emit) - 2'(candidate_grant);
      if (candidate_grant) begin
        emit_head <= !emit_head;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      current_row  <= queue_row[queue_head];
      current_mask <= queue_mask[queue_head];
    end else if (emit) begin
      current_mask <= remaining;
    end
    if (emit) begin
      emit_buffer[emit_head ^ emit_count[0]] <= {current_row, emit_column};
    end
  end

  assign drained           = !current_valid && queue_count == 3'd0 && emit_count == 2'd0;
  assign candidate_valid   = emit_count != 2'd0;
  assign candidate_address = {draw_half, emit_buffer[emit_head]};
  assign candidate_colour  = colour;
  assign candidate_alpha   = alpha;

endmodule
