// Output slot of a finished tile: paced reads of both ports and 128 beats on out_.
module eng_tile_out #(
  parameter int READ_DELAY = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,

  // FINISHED TILE
  input  logic        tile_finished,
  input  logic        tile_half,
  input  logic [23:0] background0,
  input  logic [23:0] background1,
  output logic        output_begin,
  output logic        compose_stop,

  // TILE-BUFFER READS
  output logic        read_valid,
  output logic        read_half,
  output logic [6:0]  read_pair,
  input  logic        data_valid,
  input  logic [23:0] data_even,
  input  logic [23:0] data_odd,
  input  logic        data_even_written,
  input  logic        data_odd_written,

  // FINISHED TILES
  output logic        out_avail,
  input  logic        out_start,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_last,

  output logic        stat_done,
  output logic        stat_done_half
);

  // The skid store holds the output register and SKID_DEPTH entries. A read
  // comes back four cycles after it is issued, and its credit returns one
  // cycle after the beat leaves, so six credits keep one beat per cycle.
  localparam int SKID_DEPTH = 5;
  localparam int CREDITS    = SKID_DEPTH + 1;

  logic       busy;
  logic       reading;
  logic [3:0] delay;
  logic [2:0] credit;
  logic [6:0] loaded;
  logic       start;
  logic       leave;

  assign start        = out_start && out_avail;
  assign leave        = out_valid && out_ready;
  assign compose_stop = out_start || reading;
  assign output_begin = start;

  // SLOT CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      out_avail <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (leave && out_last) begin
        busy <= 1'b0;
      end
      out_avail <= tile_finished && !busy && !start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (start) begin
      read_half <= tile_half;
    end
  end

  // READ PACING
  // Compose writes already in flight reach port 0 up to READ_DELAY - 1 cycles
  // after the slot announcement, so the first read waits for READ_DELAY.
  assign read_valid = reading && delay == 4'd0 && credit != 3'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      delay     <= 4'd0;
      read_pair <= 7'd0;
      credit    <= 3'd0;
    end else begin
      if (start) begin
        reading   <= 1'b1;
        delay     <= 4'(READ_DELAY - 2);
        read_pair <= 7'd0;
        credit    <= 3'(CREDITS);
      end else begin
        if (delay != 4'd0) begin
          delay <= delay - 4'd1;
        end
        if (read_valid) begin
          read_pair <= read_pair + 7'd1;
          if (read_pair == 7'd127) begin
            reading <= 1'b0;
          end
        end
        credit <= credit - 3'(read_valid) + 3'(leave);
      end
    end
  end

  // BACKGROUND SUBSTITUTION
  logic [23:0] background;
  logic [47:0] beat;

  assign background = read_half ? background1 : background0;
  assign beat       = {data_odd_written ? data_odd : background, data_even_written ? data_even : background};

  // SKID STORE
  logic [47:0] skid [SKID_DEPTH-1:0];
  logic [2:0]  skid_head;
  logic [2:0]  skid_tail;
  logic [2:0]  skid_count;
  logic        load;
  logic        from_skid;
  logic        skid_push;

  assign load      = !out_valid || out_ready;
  assign from_skid = load && skid_count != 3'd0;
  assign skid_push = data_valid && !(load && skid_count == 3'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_head  <= 3'd0;
      skid_tail  <= 3'd0;
      skid_count <= 3'd0;
      out_valid  <= 1'b0;
      loaded     <= 7'd0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_tail + 3'd1;
      end
      if (from_skid) begin
        skid_head <= skid_head == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_head + 3'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(from_skid);
      if (load) begin
        out_valid <= from_skid || data_valid;
      end
      if (start) begin
        loaded <= 7'd0;
      end else if (load && (from_skid || data_valid)) begin
        loaded <= loaded + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_push) begin
      skid[skid_tail] <= beat;
    end
    if (load) begin
      out_data <= from_skid ? skid[skid_head] : beat;
      out_last <= loaded == 7'd127;
    end
  end

  // DONE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_done <= 1'b0;
    end else begin
      stat_done <= leave && out_last;
    end
  end

  assign stat_done_half = read_half;

endmodule
