// Control and status registers, frame state and the interrupt.
module mvc_regs (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER WRITES
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [23:0] reg_data,

  // EVENTS
  input  logic        flag_tile_overflow,
  input  logic        flag_row_overflow,
  input  logic        flag_layer_conflict,
  input  logic [3:0]  stat_drop,
  input  logic        frame_done,        // last beat of the frame transferred

  // FRAME
  output logic        frame_start,
  output logic [23:0] background,        // sampled at frame start
  output logic [7:0]  prim_count,        // sampled at frame start, at most 128
  output logic [7:0]  frame_count,
  output logic [7:0]  status,

  // INTERRUPT
  output logic        irq
);

  localparam logic [9:0] ADDR_CONTROL      = 10'd0;
  localparam logic [9:0] ADDR_BACKGROUND   = 10'd1;
  localparam logic [9:0] ADDR_PRIM_COUNT   = 10'd2;
  localparam logic [9:0] ADDR_STATUS_CLEAR = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'd4;

  localparam int FRAME_DONE     = 0;
  localparam int TILE_OVERFLOW  = 1;
  localparam int ROW_OVERFLOW   = 2;
  localparam int LAYER_CONFLICT = 3;
  localparam int PIXEL_DROP     = 4;
  localparam int START_IGNORED  = 5;

  logic        start_write;
  logic        running;
  logic [23:0] background_reg;
  logic [7:0]  prim_count_reg;
  logic        irq_enable;
  logic        irq_enable_next;
  logic [5:0]  flags;
  logic [5:0]  flags_set;
  logic [5:0]  flags_clear;
  logic [5:0]  flags_next;
  logic        irq_reg;

  // START
  assign start_write = reg_we & (reg_addr == ADDR_CONTROL) & reg_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      running     <= 1'b0;
      frame_count <= 8'd0;
    end else begin
      frame_start <= start_write & ~running;

      if (start_write & ~running) begin
        running     <= 1'b1;
        frame_count <= frame_count + 8'd1;
      end else if (frame_done) begin
        running <= 1'b0;
      end
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_reg <= 24'd0;
      prim_count_reg <= 8'd0;
      irq_enable     <= 1'b1;
    end else begin
      if (reg_we & (reg_addr == ADDR_BACKGROUND)) begin
        background_reg <= reg_data[23:0];
      end

      // Values above 128 are stored as 128, so the sampled count needs no
      // further limit.
      if (reg_we & (reg_addr == ADDR_PRIM_COUNT)) begin
        prim_count_reg <= reg_data[7] ? 8'd128 : reg_data[7:0];
      end

      irq_enable <= irq_enable_next;
    end
  end

  assign irq_enable_next = (reg_we & (reg_addr == ADDR_IRQ_ENABLE)) ? reg_data[0] : irq_enable;

  // FRAME COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_count <= 8'd0;
    end else if (start_write & ~running) begin
      prim_count <= prim_count_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write & ~running) begin
      background <= background_reg;
    end
  end

  // STATUS FLAGS
  // A flag that is set and cleared in one cycle stays set, so that no event
  // is lost to a clear that was written before the host could see it.
  assign flags_set[FRAME_DONE]     = frame_done;
  assign flags_set[TILE_OVERFLOW]  = flag_tile_overflow;
  assign flags_set[ROW_OVERFLOW]   = flag_row_overflow;
  assign flags_set[LAYER_CONFLICT] = flag_layer_conflict;
  assign flags_set[PIXEL_DROP]     = |stat_drop;
  assign flags_set[START_IGNORED]  = start_write & running;

  assign flags_clear = (reg_we & (reg_addr == ADDR_STATUS_CLEAR)) ? reg_data[5:0] : 6'd0;
  assign flags_next  = flags_set | (flags & ~flags_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags   <= 6'd0;
      irq_reg <= 1'b0;
    end else begin
      flags   <= flags_next;
      irq_reg <= flags_next[FRAME_DONE] & irq_enable_next;
    end
  end

  assign status = {2'b00, flags};

  // INTERRUPT
  // Gated like src_tready, so that irq is low from the first edge of reset.
  assign irq = irq_reg & rst_n;

endmodule
