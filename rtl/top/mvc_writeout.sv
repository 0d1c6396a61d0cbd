// Write-out arbiter: takes finished tiles from the engines in raster order onto the tile stream.
module mvc_writeout #(
  parameter int FIRST_SLOT = 1792       // earliest first announce of a frame, in cycles after its start
) (
  input  logic             clk,
  input  logic             rst_n,

  // FRAME
  input  logic             frame_start,
  input  logic [7:0]       status,
  input  logic [7:0]       frame_count,
  output logic             frame_done,

  // ENGINE OUTPUT PORTS
  input  logic [3:0]       out_avail,
  output logic [3:0]       out_start,
  input  logic [3:0]       out_valid,
  output logic [3:0]       out_ready,
  input  logic [3:0][47:0] out_data,
  input  logic [3:0]       out_last,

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

  // The next engine is announced this many beats before the current tile
  // ends. It covers the engine's 8-cycle drain, its tile-buffer read and its
  // output register, so that the next tile's first beat is waiting when the
  // current tile's last beat has been taken.
  localparam logic [6:0] START_BEAT = 7'd112;

  logic        frame_active;
  logic        frame_first;
  logic [START_BITS-1:0] start_count;
  logic        start_hold;
  logic [12:0] announce_index;
  logic [1:0]  announce_engine;
  logic        announce;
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

  logic        main_valid;
  logic        main_frame_end;
  logic        main_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [47:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        skid_frame_end;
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

  // ANNOUNCE
  assign announce_engine = announce_index[1:0];
  assign stream_engine   = stream_tile[1:0];

  assign announce = frame_active
                  & !start_hold
                  & (announce_index != TILES)
                  & out_avail[announce_engine]
                  & ((ahead == 2'd0) | ((ahead == 2'd1) & (beat_count >= START_BEAT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        out_start[e] <= announce & (announce_engine == 2'(e));
      end
    end
  end

  // ENGINE BEATS
  assign in_take      = |(out_valid & out_ready);
  assign in_data      = out_data[stream_engine];
  assign in_last      = out_last[stream_engine];
  assign tile_end     = in_take & in_last;
  assign in_frame_end = tile_end & (stream_tile == TILES - 13'd1);

  assign ahead_next = ahead + 2'(announce) - 2'(tile_end);

  // FRAME AND TILE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      frame_first    <= 1'b0;
      announce_index <= 13'd0;
      stream_tile    <= 13'd0;
      ahead          <= 2'd0;
      beat_count     <= 7'd0;
    end else if (frame_start) begin
      frame_active   <= 1'b1;
      frame_first    <= 1'b1;
      announce_index <= 13'd0;
      stream_tile    <= 13'd0;
      ahead          <= 2'd0;
      beat_count     <= 7'd0;
    end else begin
      if (tile_take & main_frame_end) begin
        frame_active <= 1'b0;
      end

      if (in_take) begin
        frame_first <= 1'b0;
      end

      if (announce) begin
        announce_index <= announce_index + 13'd1;
      end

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
    end
  end

  // SCHEDULE HINTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_engine    <= 2'd0;
      out_streaming <= 1'b0;
    end else begin
      if (announce) begin
        out_engine <= announce_engine;
      end

      out_streaming <= (ahead_next != 2'd0);
    end
  end

  // SKID BUFFER
  // out_ready is a register per engine, so a beat can arrive while the tile
  // stream stalls, and the skid register holds it.
  assign tile_take       = main_valid & tile_tready;
  assign main_free       = ~main_valid | tile_tready;
  assign skid_valid_next = ~main_free & (skid_valid | in_take);

  assign load_user      = skid_valid ? skid_user : (in_take & frame_first);
  assign load_frame_end = skid_valid ? skid_frame_end : in_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_ready  <= 4'd0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_take;
      end

      skid_valid <= skid_valid_next;

      for (int e = 0; e < 4; e++) begin
        out_ready[e] <= ~skid_valid_next & (ahead_next != 2'd0) & (stream_engine + 2'(tile_end) == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~main_free & ~skid_valid) begin
      skid_data      <= in_data;
      skid_user      <= frame_first;
      skid_last      <= in_last;
      skid_frame_end <= in_frame_end;
    end
  end

  // The status byte is taken when the frame's last beat enters the output
  // register, with FRAME_DONE already set.
  always_ff @(posedge clk) begin
    if (main_free) begin
      tile_tdata[47:0]  <= skid_valid ? skid_data : in_data;
      tile_tdata[63:48] <= load_frame_end ? {frame_count, status | 8'h01} : 16'd0;
      tile_tuser        <= load_user;
      tile_tlast        <= skid_valid ? skid_last : tile_end;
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
