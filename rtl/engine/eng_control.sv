// Tile state of both tile-buffer halves, header intake and the overlay request.
module eng_control (
  input  logic        clk_core,
  input  logic        rst_n,

  // JOBS
  input  logic        job_valid,
  input  logic        job_ready,
  input  logic [23:0] job_data,
  input  logic [1:0]  job_kind,
  output logic        job_ask,

  // TILE OPEN
  output logic        open_valid,
  output logic        open_half,
  output logic [7:0]  open_expected,
  output logic [23:0] background0,
  output logic [23:0] background1,

  // COMPOSITION
  input  logic [1:0]  filled,
  output logic        draw_half,
  output logic [6:0]  draw_column,
  output logic [6:0]  draw_row,
  input  logic        overlay_done,
  input  logic [1:0]  half_busy,

  // OUTPUT
  output logic        tile_finished,
  output logic        oldest_half,
  input  logic        output_begin,
  input  logic        stat_done,
  input  logic        stat_done_half
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    READY,
    DRAW,
    DRAIN,
    DONE,
    STREAM
  } tile_state_t;

  tile_state_t state      [1:0];
  tile_state_t state_next [1:0];
  logic [6:0]  column     [1:0];
  logic [6:0]  row        [1:0];
  logic        header_half;
  logic        ask;

  // HEADER INTAKE
  logic job_take;

  assign job_take      = job_valid && job_ready;
  assign open_valid    = job_take && job_kind == 2'd0;
  assign open_half     = job_data[14];
  assign open_expected = job_data[22:15];

  always_ff @(posedge clk_core) begin
    if (open_valid) begin
      column[open_half] <= job_data[6:0];
      row[open_half]    <= job_data[13:7];
      header_half       <= open_half;
    end
    if (job_take && job_kind == 2'd1) begin
      if (header_half) begin
        background1 <= job_data[23:0];
      end else begin
        background0 <= job_data[23:0];
      end
    end
  end

  // OVERLAY REQUEST
  // Overlays are drawn in tile order, so only the oldest tile that still waits
  // for pixels or overlays may ask, and only while no tile is drawing.
  logic drawing;
  logic open_older;
  logic ask_candidate;

  assign drawing       = state[0] == DRAW || state[0] == DRAIN || state[1] == DRAW || state[1] == DRAIN;
  assign open_older    = state[oldest_half] == FILL || state[oldest_half] == READY;
  assign ask_candidate = open_older ? oldest_half : !oldest_half;
  assign ask           = !drawing && state[ask_candidate] == READY;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      job_ask <= 1'b0;
    end else begin
      job_ask <= ask;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ask) begin
      draw_half <= ask_candidate;
    end
  end

  assign draw_column = column[draw_half];
  assign draw_row    = row[draw_half];

  // TILE STATES
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h] = state[h];
      case (state[h])
        FILL: begin
          if (filled[h]) begin
            state_next[h] = READY;
          end
        end
        READY: begin
          if (ask && ask_candidate == h[0]) begin
            state_next[h] = DRAW;
          end
        end
        DRAW: begin
          if (overlay_done) begin
            state_next[h] = DRAIN;
          end
        end
        DRAIN: begin
          if (!half_busy[h]) begin
            state_next[h] = DONE;
          end
        end
        DONE: begin
          if (output_begin && oldest_half == h[0]) begin
            state_next[h] = STREAM;
          end
        end
        STREAM: begin
          if (stat_done && stat_done_half == h[0]) begin
            state_next[h] = FREE;
          end
        end
        default: begin
          state_next[h] = state[h];
        end
      endcase
      if (open_valid && open_half == h[0]) begin
        state_next[h] = FILL;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state[0]    <= FREE;
      state[1]    <= FREE;
      oldest_half <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (open_valid) begin
        oldest_half <= state_next[!open_half] == FREE ? open_half : !open_half;
      end else if (stat_done) begin
        oldest_half <= !stat_done_half;
      end
    end
  end

  assign tile_finished = state[oldest_half] == DONE;

endmodule
