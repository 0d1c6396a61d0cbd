// Fetch scheduler: cuts queued windows into bands and orders them by the output schedule.
module mvc_binner_fetch #(
  parameter int ISSUE_AHEAD = 96,     // beats predicted in the DMA before another request goes out
  parameter int DMA_LATENCY = 64,
  parameter int SLOT_MARGIN = 16      // cycles of landing error allowed around an output slot
) (
  input  logic            clk,
  input  logic            rst_n,

  // TILE OPEN
  input  logic            open_valid,
  input  logic [1:0]      open_engine,
  input  logic            open_half,
  input  logic [6:0]      open_column,
  input  logic [6:0]      open_row,
  input  logic [4:0]      open_sequence,
  input  logic [3:0]      header_taken,
  input  logic [3:0]      header_taken_half,

  // WINDOWS
  input  logic            push_valid,
  input  logic [1:0]      push_engine,
  input  logic [22:0]     push_entry,
  output logic [3:0]      queue_room,
  input  logic [4:0]      walk_sequence,

  // SCHEDULE HINTS
  input  logic [3:0][4:0] fifo_level,
  input  logic [1:0]      out_engine,
  input  logic            out_streaming,

  // FETCH REQUESTS
  output logic [31:0]     fetch_data,
  output logic            fetch_valid,
  input  logic            fetch_ready
);

  // Queue entry: pairs-1 [22:20], last row [19:16], first row still to fetch [15:12], half [11],
  // layer [10:7], descriptor index [6:0]. Rows are relative to the tile.

  localparam int SLOT_CYCLES = 128;
  localparam int SLOT_LEAD = 8;       // an engine stops taking pixels this long before its slot
  localparam int FIFO_SPAN = 32;      // cycles for an engine to drain a full router FIFO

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
  logic [3:0][2:0]  head_rows;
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
      head_last[e] <= entry[19:18] == entry[15:14];
      if (entry[19:18] == entry[15:14]) begin
        head_rows[e] <= {1'b0, entry[17:16]} - {1'b0, entry[13:12]} + 3'd1;
      end else begin
        head_rows[e] <= 3'd4 - {1'b0, entry[13:12]};
      end
    end
  end

  // BAND OF EACH HEAD
  logic [3:0]       band_valid;
  logic [3:0][31:0] band_word;
  logic [3:0][5:0]  band_beats;
  logic [3:0]       band_last;
  logic [3:0][4:0]  band_age;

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
      band_beats[e] <= (head_rows[e][0] ? pairs : 6'd0) + (head_rows[e][1] ? pairs << 1 : 6'd0)
                       + (head_rows[e][2] ? pairs << 2 : 6'd0);
      band_word[e] <= {4'd0, head[e][10:7], half, head[e][15:14], tile_row[e][half], tile_column[e][half],
                       head[e][6:0]};
      band_last[e] <= head_last[e];
      band_age[e] <= walk_sequence - tile_sequence[e][half];
    end
  end

  // OUTPUT SLOTS
  logic       streaming;
  logic       streaming_before;
  logic [1:0] slot_engine;
  logic [1:0] slot_engine_before;
  logic [7:0] slot_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      streaming_before <= 1'b0;
      slot_left <= 8'd0;
    end else begin
      streaming <= out_streaming;
      streaming_before <= streaming;
      if (streaming && (!streaming_before || slot_engine != slot_engine_before)) begin
        slot_left <= 8'(SLOT_CYCLES - 1);
      end else if (slot_left != 8'd0) begin
        slot_left <= slot_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_engine <= out_engine;
    slot_engine_before <= slot_engine;
  end

  // DMA BACKLOG AND ROUTER FIFOS
  // backlog counts the cycles until the DMA has delivered every request sent, and drain[e] the cycles
  // until engine e's router FIFO is empty, both as predicted from the beats requested.
  logic [8:0]      backlog;
  logic [3:0][8:0] drain;

  // SCHEDULER
  typedef enum logic [2:0] {
    SCAN,
    RATE,
    PICK,
    SETTLE_1,
    SETTLE_2
  } step_t;

  step_t           step;
  logic [3:0][9:0] landing_end;
  logic [3:0][9:0] drain_end;
  logic [9:0]      drain_limit;
  logic [9:0]      landing_start;
  logic [9:0]      slot_end;
  logic            slot_known;
  logic [3:0]      eligible;
  logic [3:0][3:0] older;           // older[e][f]: e's tile is due before f's
  logic [3:0]      winner;
  logic [1:0]      winner_engine;
  logic            issue;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [9:0] start;
      start = backlog < 9'(DMA_LATENCY) ? 10'(DMA_LATENCY) : {1'b0, backlog};
      landing_end[e] <= start + {4'd0, band_beats[e]} + 10'(SLOT_MARGIN);
      drain_end[e] <= {1'b0, drain[e]} + {4'd0, band_beats[e]};
    end
    drain_limit <= {1'b0, backlog} + 10'(FIFO_SPAN);
    landing_start <= {1'b0, backlog};
    slot_end <= {2'd0, slot_left};
    slot_known <= streaming;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [1:0] distance;
      logic       slot_clear;
      distance = 2'(e) - slot_engine;
      case (distance)
        2'd0: slot_clear = landing_start > slot_end;
        2'd1: slot_clear = landing_end[e] + 10'(SLOT_LEAD) <= slot_end
                           || landing_start >= slot_end + 10'(SLOT_CYCLES);
        2'd2: slot_clear = landing_end[e] + 10'(SLOT_LEAD) <= slot_end + 10'(SLOT_CYCLES);
        default: slot_clear = landing_end[e] + 10'(SLOT_LEAD) <= slot_end + 10'(2 * SLOT_CYCLES);
      endcase
      eligible[e] <= band_valid[e] && drain_end[e] <= drain_limit && (slot_clear || !slot_known);
      for (int f = 0; f < 4; f++) begin
        older[e][f] <= band_age[e] > band_age[f] || (band_age[e] == band_age[f] && e < f);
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

  assign issue = step == PICK && !fetch_valid && backlog <= 9'(ISSUE_AHEAD) && eligible != 4'd0;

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

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_data <= band_word[winner_engine];
    end
  end

  // PREDICTIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 9'd0;
      drain <= '0;
    end else begin
      logic [8:0] next_backlog;
      next_backlog = backlog == 9'd0 ? 9'd0 : backlog - 9'd1;
      backlog <= issue ? next_backlog + {3'd0, band_beats[winner_engine]} : next_backlog;
      for (int e = 0; e < 4; e++) begin
        logic [8:0] left;
        logic [8:0] measured;
        left = drain[e];
        if (left != 9'd0 && !(streaming && slot_engine == 2'(e))) begin
          left = left - 9'd1;
        end
        measured = {3'd0, fifo_level[e], 1'b0};
        if (left < measured) begin
          left = measured;
        end
        if (issue && winner_engine == 2'(e)) begin
          if (left < backlog) begin
            left = backlog;
          end
          left = left + {2'd0, band_beats[e], 1'b0};
        end
        drain[e] <= left;
      end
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
        logic popped;
        pushed = push_valid && push_engine == 2'(e);
        popped = issue && winner_engine == 2'(e) && band_last[e];
        if (pushed) begin
          queue_write[e] <= queue_write[e] + 2'd1;
        end
        if (popped) begin
          queue_read[e] <= queue_read[e] + 2'd1;
        end
        queue_count[e] <= queue_count[e] + {2'd0, pushed} - {2'd0, popped};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push_valid && push_engine == 2'(e)) begin
        queue[e][queue_write[e]] <= push_entry;
      end
      if (issue && winner_engine == 2'(e) && !band_last[e]) begin
        queue[e][queue_read[e]][15:12] <= {queue[e][queue_read[e]][15:14] + 2'd1, 2'b00};
      end
    end
  end

endmodule
