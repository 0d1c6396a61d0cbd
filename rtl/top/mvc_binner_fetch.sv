// Fetch scheduler: cuts queued windows into bands and orders them by the output schedule.
module mvc_binner_fetch #(
  parameter int ISSUE_AHEAD = 96,     // beats still to come from the DMA when another request goes out
  parameter int DMA_LATENCY = 64,
  parameter int SLOT_MARGIN = 4,      // cycles of landing error allowed before an output slot
  parameter int ROOM_LEVEL = 13,      // the router's src_room rule
  parameter int FIRST_SLOT = 1792     // the write-out arbiter's hold of a frame's first announce
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,

  // TILE OPEN
  input  logic            open_valid,
  input  logic [1:0]      open_engine,
  input  logic            open_half,
  input  logic [6:0]      open_column,
  input  logic [6:0]      open_row,
  input  logic [4:0]      open_sequence,
  input  logic [4:0]      open_overlays,
  input  logic [7:0]      open_responses,
  input  logic [3:0]      header_taken,
  input  logic [3:0]      header_taken_half,

  // WINDOWS
  input  logic            push_valid,
  input  logic [1:0]      push_engine,
  input  logic [22:0]     push_entry,
  output logic [3:0]      queue_room,

  // SCHEDULE HINTS
  input  logic [3:0][4:0] fifo_level,
  input  logic [1:0]      out_engine,
  input  logic            out_streaming,
  input  logic [3:0]      drawing,

  // FETCH REQUESTS
  output logic [31:0]     fetch_data,
  output logic            fetch_valid,
  input  logic            fetch_ready
);

  // Queue entry: pairs-1 [22:20], last row [19:16], first row still to fetch [15:12], half [11],
  // layer [10:7], descriptor index [6:0]. Rows are relative to the tile.

  localparam int SLOT_CYCLES = 128;
  localparam int MODEL_LAG = 4;
  // An engine stops composing when it is announced and starts again 10 cycles after the next
  // announce, once its 128 reads are out. Two more cycles cover the model's lag behind the DMA.
  localparam int SLOT_TAIL = 12;

  // WINDOW QUEUES
  logic [3:0][3:0][22:0] queue;
  logic [3:0][1:0]       queue_read;
  logic [3:0][1:0]       queue_write;
  logic [3:0][2:0]       queue_count;

  // OPEN TILES
  logic [3:0][1:0][6:0]  tile_column;
  logic [3:0][1:0][6:0]  tile_row;
  logic [3:0][1:0][4:0]  tile_sequence;
  logic [3:0][1:0]       header_sent;
  logic [3:0][1:0][12:0] tile_work;     // engine cycles still to come: its bands and its overlays

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      queue_room[e] = queue_count[e] != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      tile_column[open_engine][open_half] <= open_column;
      tile_row[open_engine][open_half] <= open_row;
      tile_sequence[open_engine][open_half] <= open_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (open_valid && open_engine == 2'(e)) begin
          header_sent[e][open_half] <= 1'b0;
        end
        if (header_taken[e]) begin
          header_sent[e][header_taken_half[e]] <= 1'b1;
        end
      end
    end
  end

  // HEAD OF EACH QUEUE
  logic [3:0]       head_valid;
  logic [3:0][22:0] head;
  logic [3:0][1:0]  head_rows;
  logic [3:0]       head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        head_valid[e] <= queue_count[e] != 3'd0 && header_sent[e][queue[e][queue_read[e]][11]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [22:0] entry;
      entry = queue[e][queue_read[e]];
      head[e] <= entry;
      head_last[e] <= entry[19:17] == entry[15:13];
      if (entry[19:17] == entry[15:13]) begin
        head_rows[e] <= {1'b0, entry[16]} - {1'b0, entry[12]} + 2'd1;
      end else begin
        head_rows[e] <= 2'd2 - {1'b0, entry[12]};
      end
    end
  end

  // BAND OF EACH HEAD
  logic [3:0]       band_valid;
  logic [3:0][5:0]  band_beats;
  logic [3:0][5:0]  band_room;        // half beats that the FIFO can hold before the band lands
  logic [3:0]       band_last;
  logic [3:0]       band_due;         // the band's tile is the next to be announced
  logic [3:0][2:0]  band_distance;    // announces before that of the band's tile
  logic [4:0]       next_out;         // sequence number of that tile

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 4'd0;
    end else begin
      band_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [5:0] pairs;
      logic       half;
      pairs = {2'd0, head[e][22:20]} + 6'd1;
      half = head[e][11];
      band_beats[e] <= (head_rows[e][0] ? pairs : 6'd0) + (head_rows[e][1] ? pairs << 1 : 6'd0);
      band_last[e] <= head_last[e];
      band_due[e] <= tile_sequence[e][half] == next_out;
      band_distance[e] <= 3'(tile_sequence[e][half] - next_out);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      band_room[e] <= 6'(2 * ROOM_LEVEL) - band_beats[e];
    end
  end

  // OUTPUT SLOTS
  // out_engine changes when the write-out arbiter announces a tile, which is also when that engine
  // stops taking pixels. Announces come every 128 cycles while tiles are ready, and an engine takes
  // pixels again when its tile has left, about 144 cycles after its announce.
  logic       streaming;
  logic [1:0] slot_engine;
  logic [6:0] slot_left;              // cycles to the next announce
  logic       announced;

  // The slot engine, the count and the sequence number change on the same edge, so that no cycle
  // pairs a new slot engine with the old count.
  assign announced = out_streaming && (!streaming || out_engine != slot_engine);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      slot_engine <= 2'd0;
      slot_left <= 7'd0;
    end else begin
      streaming <= out_streaming;
      slot_engine <= out_engine;
      if (announced) begin
        slot_left <= 7'(SLOT_CYCLES - 1);
      end else if (slot_left != 7'd0) begin
        slot_left <= slot_left - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      next_out <= 5'd0;
    end else if (announced) begin
      next_out <= next_out + 5'd1;
    end
  end

  // FRAME START
  // No tile is announced in the first FIRST_SLOT cycles of a frame, so every engine fills both its
  // halves then. From SETTLE cycles before the first announce the next engine again takes only the
  // bands of its oldest tile, because a band issued then lands within the DMA latency and the
  // backlog, 64 + 112 cycles, and none may land in its output slot.
  localparam int SETTLE = 192;
  localparam int START_BITS = $clog2(FIRST_SLOT - SETTLE + 1);

  logic [START_BITS-1:0] start_count;
  logic                  start_fill;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      start_count <= '0;
    end else if (start_fill) begin
      start_count <= start_count + 1'b1;
    end
  end

  assign start_fill = start_count != START_BITS'(FIRST_SLOT - SETTLE);

  // SLACK OF EACH BAND
  // A tile announced d places after the next one is announced in slot_left + 128 d cycles. From
  // d = 4 on, its engine streams its other half first, which takes 144 of those cycles. The
  // scheduler serves the band with the least slack first.
  logic signed [13:0] band_slack [3:0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      band_slack[e] <= $signed({4'd0, band_distance[e], slot_left}) - $signed({1'b0, tile_work[e][head[e][11]]})
                       - (band_distance[e][2] ? 14'sd144 : 14'sd0);
    end
  end

  // SOURCE MODEL
  // The router lowers src_tready for the next cycle when any FIFO holds more than ROOM_LEVEL beats.
  // The same rule applied to fifo_level tells exactly which cycles move a beat, so the model of the
  // DMA's queue does not drift when the source stalls. The model waits out the latency bound before
  // a request starts, and a level that rises meanwhile shows that the DMA answered sooner, so the
  // model starts then. After that it trails the DMA by a few beats.
  logic            room;
  logic [9:0]      now;
  logic [7:0][5:0] ring_beats;
  logic [7:0][9:0] ring_stamp;   // wider than any wait, so that an age never wraps below the latency
  logic [2:0]      ring_head;
  logic [2:0]      ring_tail;
  logic [3:0]      ring_count;
  logic            head_ready;            // the head request has waited out the DMA latency
  logic [9:0]      queue_end;             // cycles until a DMA at the latency bound has sent every beat
  logic            deliver;
  logic [8:0]      backlog;               // beats requested and not yet delivered
  logic [3:0][8:0] engine_end;            // beats to deliver up to the end of each engine's last band
  logic [3:0][5:0] end_level;             // each engine's FIFO level, in half beats, when its last band is in
  logic            issued;                // an issue, entered in the model a cycle later
  logic [1:0]      issued_engine;
  logic [5:0]      issued_beats;
  logic [5:0]      issued_level;

  logic [3:0][4:0] level_before;
  logic            arrived;

  assign deliver = ring_count != 4'd0 && head_ready && room;

  always_ff @(posedge clk) begin
    level_before <= fifo_level;
  end

  always_comb begin
    arrived = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (fifo_level[e] > level_before[e]) begin
        arrived = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic all_room;
    all_room = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (fifo_level[e] > 5'(ROOM_LEVEL)) begin
        all_room = 1'b0;
      end
    end
    if (!rst_n) begin
      room <= 1'b0;
      now <= 10'd0;
    end else begin
      room <= all_room;
      now <= now + 10'd1;
    end
  end

  // SCHEDULER
  typedef enum logic [2:0] {
    SCAN,
    RATE,
    PICK,
    SETTLE_1,
    SETTLE_2
  } step_t;

  step_t           step;
  logic [9:0]      landing_start;
  logic [3:0][9:0] landing_end;
  logic [9:0]      slot_end;
  logic [1:0]      rated_engine;
  logic            slot_known;
  logic [3:0]      eligible;
  logic [3:0][3:0] older;           // older[e][f]: e's band goes before f's
  logic [3:0]      winner;
  logic [1:0]      winner_engine;
  logic            issue;

  // FIFO LEVEL AT LANDING
  // Levels are counted in half beats. An engine drains one pixel per cycle, so a band of n beats
  // raises its level by n half beats while it lands, and it must not pass the room rule. The least
  // drain before a band lands is the beats between it and the engine's last band, or, with that one
  // delivered, the backlog less the model's lag.
  logic [3:0][5:0] met_level;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic              behind;
      logic signed [10:0] left;
      behind = engine_end[e] != 9'd0;
      left = $signed({5'd0, behind ? end_level[e] : {fifo_level[e], 1'b0}})
             + $signed({2'd0, behind ? engine_end[e] : 9'(MODEL_LAG)}) - $signed({2'd0, backlog});
      met_level[e] <= left > 11'sd0 ? 6'(left) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] start;
    start = queue_end < 10'(DMA_LATENCY) ? 10'(DMA_LATENCY) : queue_end;
    landing_start <= {1'b0, backlog};
    for (int e = 0; e < 4; e++) begin
      landing_end[e] <= start + {4'd0, band_beats[e]} + 10'(SLOT_MARGIN);
    end
    slot_end <= {3'd0, slot_left};
    rated_engine <= slot_engine;
    slot_known <= streaming;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [1:0] distance;
      logic       slot_clear;
      distance = 2'(e) - rated_engine;
      case (distance)
        2'd0: slot_clear = landing_start > slot_end + 10'(SLOT_TAIL);
        2'd1: slot_clear = landing_end[e] <= slot_end || landing_start > slot_end + 10'(SLOT_CYCLES + SLOT_TAIL);
        2'd2: slot_clear = landing_end[e] <= slot_end + 10'(SLOT_CYCLES);
        default: slot_clear = landing_start + 10'(SLOT_CYCLES) > slot_end + 10'(SLOT_TAIL)
                              && landing_end[e] <= slot_end + 10'(2 * SLOT_CYCLES);
      endcase
      // While no tile streams, the next one may be announced at any time, so its engine takes only
      // the bands it still waits for. A band of that tile is never held back.
      if (band_due[e]) begin
        slot_clear = 1'b1;
      end else if (!slot_known) begin
        slot_clear = 2'(e) != next_out[1:0] || start_fill;
      end
      eligible[e] <= band_valid[e] && met_level[e] <= band_room[e] && slot_clear && (!drawing[e] || band_due[e]);
      for (int f = 0; f < 4; f++) begin
        older[e][f] <= band_slack[e] < band_slack[f] || (band_slack[e] == band_slack[f] && e < f);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      winner[e] = eligible[e];
      for (int f = 0; f < 4; f++) begin
        if (f != e && eligible[f] && !older[e][f]) begin
          winner[e] = 1'b0;
        end
      end
    end
    winner_engine = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (winner[e]) begin
        winner_engine = 2'(e);
      end
    end
  end

  assign issue = step == PICK && !fetch_valid && backlog <= 9'(ISSUE_AHEAD) && ring_count < 4'd7
                 && eligible != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= SCAN;
    end else begin
      case (step)
        SCAN: step <= RATE;
        RATE: step <= PICK;
        PICK: step <= issue ? SETTLE_1 : SCAN;
        SETTLE_1: step <= SETTLE_2;
        default: step <= SCAN;
      endcase
    end
  end

  // FETCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (issue) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  logic [11:0] winner_request;       // layer, half and index of the winner's window
  logic [2:0]  winner_band;
  logic        winner_half;

  assign winner_request = head[winner_engine][11:0];
  assign winner_band = head[winner_engine][15:13];
  assign winner_half = winner_request[11];

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_data <= {3'd0, winner_request[10:7], winner_half, winner_band, tile_row[winner_engine][winner_half],
                     tile_column[winner_engine][winner_half], winner_request[6:0]};
    end
  end

  // TILE WORK
  // A band of two full rows costs the engine 32 cycles, and each listed overlay is counted at 64.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (open_valid && open_engine == 2'(e) && open_half == 1'(h)) begin
          tile_work[e][h] <= {open_responses, 5'd0} + {2'd0, open_overlays, 6'd0};
        end else if (issue && winner_engine == 2'(e) && winner_half == 1'(h)) begin
          tile_work[e][h] <= tile_work[e][h] - 13'd32;
        end
      end
    end
  end

  // REQUESTS IN FLIGHT
  // An issue enters the model a cycle after the fetch register loads, and the head's latency check is
  // made a cycle ahead, to keep the ring multiplexers off the backlog adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_engine <= winner_engine;
    issued_beats <= band_beats[winner_engine];
    issued_level <= met_level[winner_engine] + band_beats[winner_engine];
  end

  logic       popped;
  logic [9:0] head_age;
  logic [9:0] next_age;

  assign popped = deliver && ring_beats[ring_head] == 6'd1;
  assign head_age = now - ring_stamp[ring_head];
  assign next_age = now - ring_stamp[ring_head + 3'd1];

  // POPPED TAIL
  // The popped request's own last beats reach fifo_level up to three cycles after the pop, so a
  // level that rises then is not taken as the start of the next one. A model that starts early
  // delivers beats that the DMA has not sent, and it stays ahead while beats keep arriving.
  localparam int TAIL_CYCLES = 4;

  logic [2:0] tail_left;
  logic       started;

  assign started = arrived && tail_left == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_left <= 3'd0;
    end else if (popped) begin
      tail_left <= 3'(TAIL_CYCLES);
    end else if (tail_left != 3'd0) begin
      tail_left <= tail_left - 3'd1;
    end
  end

  // LATEST END OF THE QUEUE
  // The backlog alone misses the cycles in which the DMA waits out the latency of a request sent
  // after its queue ran dry, and a band behind such a request lands that much later. This count
  // runs on in those cycles and stops only while the model is held by the room rule.
  always_ff @(posedge clk) begin
    logic [9:0] left;
    left = queue_end;
    if (left != 10'd0 && !(head_ready && !room)) begin
      left = left - 10'd1;
    end
    if (issued) begin
      left = (left < 10'(DMA_LATENCY) ? 10'(DMA_LATENCY) : left) + {4'd0, issued_beats};
    end
    if (!rst_n) begin
      queue_end <= 10'd0;
    end else begin
      queue_end <= left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= 3'd0;
      ring_tail <= 3'd0;
      ring_count <= 4'd0;
      head_ready <= 1'b0;
      backlog <= 9'd0;
      engine_end <= '0;
    end else begin
      if (issued) begin
        ring_tail <= ring_tail + 3'd1;
      end
      if (popped) begin
        ring_head <= ring_head + 3'd1;
      end
      ring_count <= ring_count + {3'd0, issued} - {3'd0, popped};
      if (popped) begin
        head_ready <= ring_count > 4'd1 && next_age >= 10'(DMA_LATENCY - 1);
      end else if (ring_count == 4'd0) begin
        head_ready <= 1'b0;
      end else begin
        head_ready <= head_ready || head_age >= 10'(DMA_LATENCY - 1) || started;
      end
      backlog <= backlog + (issued ? {3'd0, issued_beats} : 9'd0) - {8'd0, deliver};
      for (int e = 0; e < 4; e++) begin
        if (issued && issued_engine == 2'(e)) begin
          engine_end[e] <= backlog + {3'd0, issued_beats} - {8'd0, deliver};
        end else if (deliver && engine_end[e] != 9'd0) begin
          engine_end[e] <= engine_end[e] - 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      ring_beats[ring_tail] <= issued_beats;
      ring_stamp[ring_tail] <= now;
    end
    if (deliver) begin
      ring_beats[ring_head] <= ring_beats[ring_head] - 6'd1;
    end
    if (issued) begin
      end_level[issued_engine] <= issued_level;
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic pushed;
        logic finished;
        pushed = push_valid && push_engine == 2'(e);
        finished = issue && winner_engine == 2'(e) && band_last[e];
        if (pushed) begin
          queue_write[e] <= queue_write[e] + 2'd1;
        end
        if (finished) begin
          queue_read[e] <= queue_read[e] + 2'd1;
        end
        queue_count[e] <= queue_count[e] + {2'd0, pushed} - {2'd0, finished};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push_valid && push_engine == 2'(e)) begin
        queue[e][queue_write[e]] <= push_entry;
      end
      if (issue && winner_engine == 2'(e) && !band_last[e]) begin
        queue[e][queue_read[e]][15:12] <= {queue[e][queue_read[e]][15:13] + 3'd1, 1'b0};
      end
    end
  end

endmodule
