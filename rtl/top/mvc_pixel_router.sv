// Per-engine FIFOs of window pixel beats between the source parser and the engines.
module mvc_pixel_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PIXEL BEATS FROM THE PARSER
  input  logic            push,
  input  logic [1:0]      push_engine,
  input  logic [47:0]     push_data,
  input  logic [1:0]      push_mask,
  input  logic [6:0]      push_pos,
  input  logic            push_half,
  input  logic [3:0]      push_layer,
  input  logic            push_last,

  // FLOW CONTROL
  output logic            src_room,
  output logic [3:0][4:0] fifo_level,

  // ENGINE PIXEL PORTS
  output logic [3:0]       pix_valid,
  input  logic [3:0]       pix_ready,
  output logic [3:0][47:0] pix_data,
  output logic [3:0][1:0]  pix_mask,
  output logic [3:0][6:0]  pix_pos,
  output logic [3:0]       pix_half,
  output logic [3:0][3:0]  pix_layer,
  output logic [3:0]       pix_last
);

  // One FIFO holds 16 beats, 15 in the store and one in the head register
  // that drives the engine pins.
  localparam int STORE_DEPTH = 15;
  localparam int WIDTH       = 63;

  // The level registers miss the two beats that can still be on their way
  // through the parser when src_room is registered, and the beat it then
  // admits lands after them, so three places must be free.
  localparam logic [4:0] ROOM_LEVEL = 5'd13;

  logic [WIDTH-1:0] push_word;
  logic [3:0]       room_each;

  assign push_word = {push_last, push_layer, push_half, push_pos, push_mask, push_data};

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar e = 0; e < 4; e++) begin : g_fifo
    logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] store_word;
    logic             head_valid;
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [3:0]       store_count;
    logic [4:0]       level;
    logic             push_here;
    logic             pop;
    logic             head_free;
    logic             store_empty;
    logic             store_full;
    logic             entry_open;
    logic             store_read;
    logic             store_write;
    logic             head_clk;

    // CONTROL
    assign push_here   = push & (push_engine == 2'(e));
    assign pop         = head_valid & pix_ready[e];
    assign head_free   = ~head_valid | pop;
    assign store_empty = (store_count == 4'd0);
    assign store_full  = (store_count == 4'(STORE_DEPTH));
    assign store_read  = head_free & ~store_empty;
    assign store_write = push_here & ~(head_free & store_empty);

    // The parser's beat registers stand at the north pins, up to 3 mm away,
    // and a clock gate is clocked well before the registers behind it, so no
    // clock-gate enable waits for the push decode. The entry at the write
    // pointer holds no beat unless the store is full, so it may load the
    // push word in every cycle, and so may a free head register, whose valid
    // flag decides whether the word counts. A full store's entry at the write
    // pointer is its oldest beat, which is written only while it moves to
    // the head.
    assign entry_open  = ~store_full | head_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid    <= 1'b0;
        write_pointer <= 4'd0;
        read_pointer  <= 4'd0;
        store_count   <= 4'd0;
        level         <= 5'd0;
      end else begin
        if (head_free) begin
          head_valid <= push_here | ~store_empty;
        end

        if (store_write) begin
          write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
        end

        if (store_read) begin
          read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
        end

        store_count <= store_count + 4'(store_write) - 4'(store_read);
        level       <= level + 5'(push_here) - 5'(pop);
      end
    end

    // STORE
    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      mvc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_open & (write_pointer == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_word;
      end

      assign store[i] = word;
    end

    assign store_word = store[read_pointer];

    // HEAD
    mvc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_free),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= store_empty ? push_word : store_word;
    end

    // ENGINE PINS
    assign pix_valid[e] = head_valid;
    assign {pix_last[e], pix_layer[e], pix_half[e], pix_pos[e], pix_mask[e], pix_data[e]} = head;

    assign fifo_level[e] = level;
    assign room_each[e]  = (level <= ROOM_LEVEL);

    // A push into a full FIFO means the room margin is wrong.
    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (!(push_here && !pop && level == 5'd16));
      end
    end
  end

  // ROOM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_room <= 1'b0;
    end else begin
      src_room <= &room_each;
    end
  end

endmodule
