// Write-out arbiter: takes finished tiles from the engines in raster order onto the tile stream.
module mvc_writeout #(
  parameter int FIRST_SLOT = 1792       // earliest first turn of a frame, in cycles after its start
) (
  input  logic             clk,
  input  logic             rst_n,

  // FRAME
  input  logic             frame_start,
  input  logic [7:0]       status,
  input  logic [7:0]       frame_count,
  output logic             frame_done,

  // ENGINE OUTPUT SLICES
  output logic [3:0]       out_turn,
  input  logic [3:0]       out_start,
  output logic [3:0]       out_ready,
  input  logic [3:0]       beat_valid,
  input  logic [3:0][47:0] beat_data,
  input  logic [3:0]       beat_last,

  // SCHEDULE HINTS
  output logic [1:0]       out_engine,
  output logic             out_streaming,

  // TILE STREAM
  output logic [63:0]      tile_tdata,
  output logic             tile_tuser,
  output logic             tile_tlast,
  output logic             tile_tvalid,
  input  logic             tile_tready
);

  localparam logic [12:0] TILES = 13'd8160;
  localparam int START_BITS = $clog2(FIRST_SLOT + 1);

  // The next engine's turn is given this many beats before the current tile
  // ends. It covers the engine's 8-cycle drain, its tile-buffer read and its
  // output register, so that the next tile's first beat is waiting when the
  // current tile's last beat has been taken. Beats are counted a cycle after
  // they leave the engine, and the turn takes one more register to reach it,
  // so the engine is announced 16 beats ahead.
  localparam logic [6:0] START_BEAT = 7'd110;

  logic        frame_active;
  logic        frame_first;
  logic [START_BITS-1:0] start_count;
  logic        start_hold;
  logic [12:0] turn_index;
  logic [1:0]  turn_engine;
  logic        give_turn;
  logic        waiting;             // a turn is out and its engine has not started
  logic        started;
  logic [12:0] stream_tile;
  logic [1:0]  stream_engine;
  logic [1:0]  ahead;
  logic [1:0]  ahead_next;
  logic [6:0]  beat_count;

  logic        in_take;
  logic [47:0] in_data;
  logic        in_last;
  logic        in_frame_end;
  logic        tile_end;
  logic        last_grant;
  logic [1:0]  ready_engine;

  logic        main_valid;
  logic        main_frame_end;
  logic        main_free;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_slot;           // entry written by a push
  logic        skid_room;
  logic [1:0][47:0] skid_data;
  logic [1:0]  skid_user;
  logic [1:0]  skid_last;
  logic [1:0]  skid_frame_end;
  logic        load_user;
  logic        load_frame_end;
  logic        tile_take;

  // START HOLD
  // A frame's first tile is announced no earlier than FIRST_SLOT cycles after the start, so that
  // both halves of every engine hold a tile with its window pixels in when the tile stream starts,
  // and the label tiles of the first tile row have their pixels early. The hold adds about 1,000
  // cycles of start latency, which the frame period allows.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      start_count <= '0;
    end else if (start_hold) begin
      start_count <= start_count + 1'b1;
    end
  end

  assign start_hold = start_count != START_BITS'(FIRST_SLOT);

  // TURNS
  // The slice beside the engine announces the tile once it is finished, and
  // its out_start comes back here as the tile's start. No other turn is given
  // until then.
  assign turn_engine   = turn_index[1:0];
  assign stream_engine = stream_tile[1:0];

  assign give_turn = frame_active
                   & !start_hold
                   & !waiting
                   & (turn_index != TILES)
                   & ((ahead == 2'd0) | ((ahead == 2'd1) & (beat_count >= START_BEAT)));

  assign started = |out_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_turn <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        out_turn[e] <= give_turn & (turn_engine == 2'(e));
      end
    end
  end

  // ENGINE BEATS
  assign in_take      = |beat_valid;
  assign in_data      = beat_data[stream_engine];
  assign in_last      = beat_last[stream_engine];
  assign tile_end     = in_take & in_last;
  assign in_frame_end = tile_end & (stream_tile == TILES - 13'd1);

  assign ahead_next = ahead + 2'(started) - 2'(tile_end);

  // FRAME AND TILE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      frame_first    <= 1'b0;
      turn_index     <= 13'd0;
      stream_tile    <= 13'd0;
      ahead          <= 2'd0;
      beat_count     <= 7'd0;
      waiting        <= 1'b0;
    end else if (frame_start) begin
      frame_active   <= 1'b1;
      frame_first    <= 1'b1;
      turn_index     <= 13'd0;
      stream_tile    <= 13'd0;
      ahead          <= 2'd0;
      beat_count     <= 7'd0;
      waiting        <= 1'b0;
    end else begin
      if (tile_take & main_frame_end) begin
        frame_active <= 1'b0;
      end

      if (in_take) begin
        frame_first <= 1'b0;
      end

      if (give_turn) begin
        turn_index <= turn_index + 13'd1;
      end

      waiting <= (waiting | give_turn) & ~started;

      if (tile_end) begin
        stream_tile <= stream_tile + 13'd1;
        beat_count  <= 7'd0;
      end else if (in_take) begin
        beat_count <= beat_count + 7'd1;
      end

      ahead <= ahead_next;
    end
  end

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(in_take && (in_last != (beat_count == 7'd127))));
      assert ((beat_valid & (beat_valid - 4'd1)) == 4'd0);
      assert ((out_start & (out_start - 4'd1)) == 4'd0);
      assert (!(skid_push && (skid_count == 2'd2)));
    end
  end

  // SCHEDULE HINTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_engine    <= 2'd0;
      out_streaming <= 1'b0;
    end else begin
      if (started) begin
        out_engine <= {out_start[3] | out_start[2], out_start[3] | out_start[1]};
      end

      out_streaming <= (ahead_next != 2'd0);
    end
  end

  // OUT_READY HAND-OVER
  // A beat reaches this unit a cycle after it leaves its engine, so out_ready
  // moves to the next engine in the cycle in which the current tile's last
  // beat is granted, not when it arrives. An engine that has offered its
  // first beat keeps out_valid high until the last one has left, so 127
  // arrivals and a granted cycle mean that the last beat leaves in it.
  assign last_grant   = out_ready[stream_engine] & ((beat_count + 7'(in_take)) == 7'd127);
  assign ready_engine = stream_engine + 2'(tile_end) + 2'(last_grant);

  // SKID BUFFER
  // out_ready is a register per engine and the slice adds a cycle, so up to
  // two beats arrive after out_ready falls, and the skid holds both. A beat
  // granted in this cycle still counts against the room for the next one.
  assign tile_take       = main_valid & tile_tready;
  assign main_free       = ~main_valid | tile_tready;
  assign skid_pop        = main_free & (skid_count != 2'd0);
  assign skid_push       = in_take & ~(main_free & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign skid_slot       = (skid_count - 2'(skid_pop)) != 2'd0;
  assign skid_room       = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~(|out_ready));

  assign load_user      = (skid_count != 2'd0) ? skid_user[0] : (in_take & frame_first);
  assign load_frame_end = (skid_count != 2'd0) ? skid_frame_end[0] : in_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_count <= 2'd0;
      out_ready  <= 4'd0;
    end else begin
      if (main_free) begin
        main_valid <= (skid_count != 2'd0) | in_take;
      end

      skid_count <= skid_count_next;

      for (int e = 0; e < 4; e++) begin
        out_ready[e] <= skid_room & (ahead_next != 2'd0) & (ready_engine == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push & ~skid_slot) begin
      skid_data[0]      <= in_data;
      skid_user[0]      <= frame_first;
      skid_last[0]      <= in_last;
      skid_frame_end[0] <= in_frame_end;
    end else if (skid_pop) begin
      skid_data[0]      <= skid_data[1];
      skid_user[0]      <= skid_user[1];
      skid_last[0]      <= skid_last[1];
      skid_frame_end[0] <= skid_frame_end[1];
    end

    if (skid_push & skid_slot) begin
      skid_data[1]      <= in_data;
      skid_user[1]      <= frame_first;
      skid_last[1]      <= in_last;
      skid_frame_end[1] <= in_frame_end;
    end
  end

  // The status byte is taken when the frame's last beat enters the output
  // register, with FRAME_DONE already set.
  always_ff @(posedge clk) begin
    if (main_free) begin
      tile_tdata[47:0]  <= (skid_count != 2'd0) ? skid_data[0] : in_data;
      tile_tdata[63:48] <= load_frame_end ? {frame_count, status | 8'h01} : 16'd0;
      tile_tuser        <= load_user;
      tile_tlast        <= (skid_count != 2'd0) ? skid_last[0] : tile_end;
      main_frame_end    <= load_frame_end;
    end
  end

  assign tile_tvalid = main_valid & rst_n;

  // FRAME DONE
  // Registered, because tile_tready arrives late and the flags sit at the
  // far end of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= tile_take & main_frame_end;
    end
  end

endmodule
