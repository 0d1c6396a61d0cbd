// Port rules of the design under test: handshakes, reset gating and the interrupt.
module mvc_tb_monitor (
  input  logic        clk_core,
  input  logic        rst_n,
  input  longint      cycle,

  // SOURCE STREAM
  input  logic [63:0] src_tdata,
  input  logic [2:0]  src_tuser,
  input  logic        src_tvalid,
  input  logic        src_tready,

  // FETCH REQUESTS
  input  logic [31:0] fetch_data,
  input  logic        fetch_valid,
  input  logic        fetch_ready,

  // TILE STREAM
  input  logic [63:0] tile_tdata,
  input  logic        tile_tuser,
  input  logic        tile_tlast,
  input  logic        tile_tvalid,
  input  logic        tile_tready,

  // INTERRUPT
  input  logic        irq,
  input  logic        frame_end
);

  // Model of the two-stage synchroniser. Port outputs must be low from the edge
  // after the internal reset asserts through the first edge after it releases.
  logic        sync_first = 1'b1;
  logic        sync_second = 1'b1;
  logic        sync_third = 1'b1;
  bit          armed = 0;

  bit          fetch_waiting = 0;
  logic [31:0] fetch_held;
  bit          tile_waiting = 0;
  logic [65:0] tile_held;
  logic        irq_before = 1'b0;
  bit          irq_allowed = 0;

  int          errors = 0;
  int          reset_edges = 0;
  int          resets_seen = 0;
  longint      release_cycle = -1;
  longint      first_access_cycle = -1;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s at cycle %0d", message, cycle);
  endfunction

  function automatic bit is_register_write(input logic [63:0] beat, input int address);
    return beat[63:62] == 2'd0 && beat[57:48] == 10'(address);
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    in_reset = !sync_second || !sync_third;

    // RESET WINDOW
    if (in_reset) begin
      reset_edges = reset_edges + 1;
      if (src_tready !== 1'b0)
        fail("src_tready not low in reset");
      if (fetch_valid !== 1'b0)
        fail("fetch_valid not low in reset");
      if (tile_tvalid !== 1'b0)
        fail("tile_tvalid not low in reset");
      if (irq !== 1'b0)
        fail("irq not low in reset");
      if (src_tvalid && src_tready)
        fail("source beat accepted in reset");
      if (fetch_valid && fetch_ready)
        fail("fetch request sent in reset");
      if (tile_tvalid && tile_tready)
        fail("tile beat sent in reset");
    end

    // FIRST ACCESS AFTER RELEASE
    if (!in_reset && release_cycle >= 0 && first_access_cycle < 0 && src_tvalid && src_tready)
      first_access_cycle = cycle;
    if (!sync_second && sync_first) begin
      resets_seen = resets_seen + 1;
      release_cycle = cycle;
      first_access_cycle = -1;
    end

    // HELD REQUESTS
    if (armed && !in_reset) begin
      if (fetch_waiting && !(fetch_valid === 1'b1 && fetch_data === fetch_held))
        fail($sformatf("fetch request %h withdrawn or changed to valid %b data %h", fetch_held, fetch_valid, fetch_data));
      if (tile_waiting && !(tile_tvalid === 1'b1 && {tile_tuser, tile_tlast, tile_tdata} === tile_held))
        fail($sformatf("tile beat %h withdrawn or changed to valid %b beat %h", tile_held, tile_tvalid, {tile_tuser, tile_tlast, tile_tdata}));
    end
    fetch_waiting = armed && !in_reset && fetch_valid === 1'b1 && !fetch_ready;
    fetch_held = fetch_data;
    tile_waiting = armed && !in_reset && tile_tvalid === 1'b1 && !tile_tready;
    tile_held = {tile_tuser, tile_tlast, tile_tdata};

    // INTERRUPT
    if (frame_end)
      irq_allowed = 1;
    if (src_tvalid && src_tready && src_tuser[2]) begin
      if (is_register_write(src_tdata, 0) && src_tdata[0])
        irq_allowed = 0;
      if (is_register_write(src_tdata, 3) && src_tdata[0])
        irq_allowed = 0;
    end
    if (in_reset)
      irq_allowed = 0;
    if (armed && !in_reset && irq === 1'b1 && irq_before !== 1'b1 && !irq_allowed)
      fail("irq rose before the last beat of a frame");
    irq_before = irq;

    // SYNCHRONISER MODEL
    if (in_reset)
      armed = 1;
    sync_third <= sync_second;
    sync_second <= sync_first;
    sync_first <= rst_n;
  end

endmodule
