// Tile-buffer port schedule and the read-modify-write pipeline of window and overlay pixels.
module eng_rmw #(
  parameter int BLEND_LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,

  // WINDOW PIXELS
  input  logic        pixel_valid,
  input  logic [8:0]  pixel_address,
  input  logic [23:0] pixel_colour,
  input  logic [3:0]  pixel_layer,
  output logic        pixel_grant,

  // OVERLAY PIXELS
  input  logic        overlay_valid,
  input  logic [8:0]  overlay_address,
  input  logic [23:0] overlay_colour,
  input  logic [7:0]  overlay_alpha,
  output logic        overlay_grant,

  // TILE CONTROL
  input  logic        compose_stop,
  input  logic        clear_valid,
  input  logic        clear_half,
  input  logic [23:0] background0,
  input  logic [23:0] background1,
  output logic [1:0]  half_busy,

  // OUTPUT READS
  input  logic        output_read,
  input  logic        output_half,
  input  logic [6:0]  output_pair,
  output logic        output_data_valid,
  output logic [23:0] output_even,
  output logic [23:0] output_odd,
  output logic        output_even_written,
  output logic        output_odd_written,

  // TILE BUFFER
  output logic        tb_p0_en,
  output logic        tb_p0_we,
  output logic [8:0]  tb_p0_addr,
  output logic [27:0] tb_p0_wdata,
  input  logic [23:0] tb_p0_rdata,
  output logic        tb_p1_en,
  output logic [8:0]  tb_p1_addr,
  input  logic [27:0] tb_p1_rdata
);

  // A lane serves the three channels of a pixel in TURNS consecutive cycles,
  // and each extra turn moves the write one stage later.
  localparam int TURNS       = (3 + BLEND_LANES - 1) / BLEND_LANES;
  localparam int WRITE_STAGE = 6 + TURNS;
  localparam int LAST_TURN   = 3 + TURNS;
  localparam int LAST_HOLD   = WRITE_STAGE - 5;

  // STAGE REGISTERS
  logic                    stage_valid       [WRITE_STAGE-1:0];
  logic                    stage_blend       [WRITE_STAGE-1:0];
  logic [8:0]              stage_address     [WRITE_STAGE-1:0];
  logic [23:0]             stage_source      [LAST_TURN:0];    // window pixel or overlay colour
  logic [7:0]              stage_tag         [LAST_TURN:0];    // window layer or overlay alpha
  logic [WRITE_STAGE:2]    stage_forward     [3:0];            // spacing of the newest older op on this pixel
  logic                    stage_written     [3:1];
  logic [27:0]             stage_destination [LAST_TURN:4];
  logic                    stage_write       [WRITE_STAGE-1:5];
  logic [27:0]             stage_result      [WRITE_STAGE-1:5];
  logic [27:0]             history           [3:1];            // results that left the write stage
  logic [23:0]             read_even;
  logic [27:0]             read_odd;
  logic [3:1]              output_stage;
  logic [1:0]              output_written    [3:1];
  logic [511:0]            written_map;

  // OFFER
  // The offered op is chosen from registered state alone, so the stage 0 data
  // does not wait for the hazard check. When the offered op is held, nothing
  // issues in that cycle. Window pixels go ahead of overlay pixels, because the
  // fetch scheduler plans on every engine draining its router FIFO at one pixel
  // per cycle outside its output slot. Overlays take the cycles that no pixel
  // wants, and the scheduler keeps new bands away while an engine draws.
  logic        lane_free;
  logic        overlay_offer;
  logic        choose_overlay;
  logic        offer_valid;
  logic [8:0]  offer_address;
  logic [23:0] offer_source;
  logic [7:0]  offer_tag;

  always_comb begin
    lane_free = 1'b1;
    for (int s = 0; s < TURNS - 1; s++) begin
      if (stage_valid[s] && stage_blend[s]) begin
        lane_free = 1'b0;
      end
    end
  end

  assign overlay_offer  = overlay_valid && lane_free;
  assign choose_overlay = overlay_offer && !pixel_valid;
  assign offer_valid    = choose_overlay || pixel_valid;
  assign offer_address  = choose_overlay ? overlay_address : pixel_address;
  assign offer_source   = choose_overlay ? overlay_colour : pixel_colour;
  assign offer_tag      = choose_overlay ? overlay_alpha : {4'd0, pixel_layer};

  // ISSUE HAZARDS
  // Only the newest older op on the same pixel matters, because its result
  // already contains every op before it. The offer is held while that result
  // would not yet exist at the merge in stage 3: a layer test issued one cycle
  // earlier, or a blend issued up to WRITE_STAGE - 4 cycles earlier.
  logic                 offer_match;
  logic                 offer_hold;
  logic [WRITE_STAGE:2] offer_forward;
  logic                 issue;

  always_comb begin
    offer_match   = 1'b0;
    offer_hold    = 1'b0;
    offer_forward = '0;
    for (int s = WRITE_STAGE - 1; s >= 0; s--) begin
      if (stage_valid[s] && stage_address[s] == offer_address) begin
        offer_match   = 1'b1;
        offer_hold    = (s == 0) || (stage_blend[s] && s <= LAST_HOLD);
        offer_forward = '0;
        if (s > 0) begin
          offer_forward[s + 1] = 1'b1;
        end
      end
    end
  end

  assign issue         = offer_valid && !offer_hold && !compose_stop;
  assign overlay_grant = issue && choose_overlay;
  assign pixel_grant   = issue && !choose_overlay;

  // REQUEST, STAGE 0
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_blend[0]   <= choose_overlay;
    stage_address[0] <= offer_address;
    stage_source[0]  <= offer_source;
    stage_tag[0]     <= offer_tag;
    stage_forward[0] <= offer_forward;
  end

  // A read that matches an op in flight takes forwarded data, so it is not
  // sent to the macro. This also keeps a read off the address that port 0
  // writes in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tb_p1_en <= 1'b0;
    end else begin
      tb_p1_en <= output_read || (issue && !offer_match);
    end
  end

  always_ff @(posedge clk_core) begin
    tb_p1_addr <= output_read ? {output_half, output_pair, 1'b1} : offer_address;
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int s = 1; s < WRITE_STAGE; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < WRITE_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 1; s < WRITE_STAGE; s++) begin
      stage_blend[s]   <= stage_blend[s - 1];
      stage_address[s] <= stage_address[s - 1];
    end
    for (int s = 1; s <= LAST_TURN; s++) begin
      stage_source[s] <= stage_source[s - 1];
      stage_tag[s]    <= stage_tag[s - 1];
    end
    for (int s = 1; s <= 3; s++) begin
      stage_forward[s] <= stage_forward[s - 1];
    end
  end

  // WRITTEN MAP
  logic [1:0] map_pair;
  logic [7:0] map_pair_index;

  assign map_pair_index = stage_valid[0] ? stage_address[0][8:1] : tb_p0_addr[8:1];
  assign map_pair       = written_map[{map_pair_index, 1'b0} +: 2];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      written_map <= '0;
    end else begin
      if (clear_valid) begin
        written_map[{clear_half, 8'd0} +: 256] <= '0;
      end
      if (tb_p0_en && tb_p0_we) begin
        written_map[tb_p0_addr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    stage_written[1] <= map_pair[stage_address[0][0]];
    stage_written[2] <= stage_written[1];
    stage_written[3] <= stage_written[2];
  end

  // READ DATA
  always_ff @(posedge clk_core) begin
    read_even <= tb_p0_rdata;
    read_odd  <= tb_p1_rdata;
  end

  // MERGE, STAGE 3
  // A forwarded op with spacing d sits in stage d + 3 now, or has left the
  // write stage d + 3 - WRITE_STAGE cycles ago and is kept in the history.
  logic [27:0] forward_source [WRITE_STAGE:2];
  logic [27:0] forward_data;
  logic [27:0] merged;
  logic        merged_written;

  always_comb begin
    for (int d = 2; d <= WRITE_STAGE; d++) begin
      if (d + 3 < WRITE_STAGE) begin
        forward_source[d] = stage_result[d + 3];
      end else if (d + 3 == WRITE_STAGE) begin
        forward_source[d] = tb_p0_wdata;
      end else begin
        forward_source[d] = history[d + 3 - WRITE_STAGE];
      end
    end
    forward_data = '0;
    for (int d = 2; d <= WRITE_STAGE; d++) begin
      if (stage_forward[3][d]) begin
        forward_data = forward_data | forward_source[d];
      end
    end
  end

  always_comb begin
    merged_written = 1'b1;
    if (|stage_forward[3]) begin
      merged = forward_data;
    end else if (stage_written[3]) begin
      merged = read_odd;
    end else begin
      merged_written = 1'b0;
      merged         = {4'd0, stage_address[3][8] ? background1 : background0};
    end
  end

  logic destination_written;

  always_ff @(posedge clk_core) begin
    stage_destination[4] <= merged;
    destination_written  <= merged_written;
    for (int s = 5; s <= LAST_TURN; s++) begin
      stage_destination[s] <= stage_destination[s - 1];
    end
  end

  // LAYER TEST, STAGE 4
  // A window pixel that loses the test is not written again, but its result
  // still carries the stored pixel for forwarding.
  logic        layer_pass;
  logic [27:0] first_result;

  assign layer_pass = !destination_written || (stage_tag[4][3:0] > stage_destination[4][27:24]);

  assign first_result = (stage_blend[4] || !layer_pass) ? stage_destination[4] : {stage_tag[4][3:0], stage_source[4]};

  // BLEND LANES
  logic [7:0] lane_alpha       [BLEND_LANES-1:0];
  logic [7:0] lane_source      [BLEND_LANES-1:0];
  logic [7:0] lane_destination [BLEND_LANES-1:0];
  logic [7:0] lane_result      [BLEND_LANES-1:0];

  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_lane
    always_comb begin
      lane_alpha[lane]       = stage_tag[4];
      lane_source[lane]      = stage_source[4][23 - 8 * lane -: 8];
      lane_destination[lane] = stage_destination[4][23 - 8 * lane -: 8];
      for (int turn = 1; turn < TURNS; turn++) begin
        if (lane + BLEND_LANES * turn < 3 && stage_valid[4 + turn] && stage_blend[4 + turn]) begin
          lane_alpha[lane]       = stage_tag[4 + turn];
          lane_source[lane]      = stage_source[4 + turn][23 - 8 * (lane + BLEND_LANES * turn) -: 8];
          lane_destination[lane] = stage_destination[4 + turn][23 - 8 * (lane + BLEND_LANES * turn) -: 8];
        end
      end
    end

    eng_blend u_blend (
      .clk_core    (clk_core),
      .alpha       (lane_alpha[lane]),
      .source      (lane_source[lane]),
      .destination (lane_destination[lane]),
      .result      (lane_result[lane])
    );
  end

  // RESULT STAGES
  // The lanes deliver turn t of the op in stage 6 + t, so its channels enter
  // the result on the way into stage 7 + t.
  logic [27:0] next_result [WRITE_STAGE:5];
  logic        next_write  [WRITE_STAGE:5];

  always_comb begin
    next_result[5] = first_result;
    next_write[5]  = stage_blend[4] || layer_pass;
    for (int s = 6; s <= WRITE_STAGE; s++) begin
      next_result[s] = stage_result[s - 1];
      next_write[s]  = stage_write[s - 1];
      if (s - 7 >= 0 && s - 7 < TURNS && stage_blend[s - 1]) begin
        for (int lane = 0; lane < BLEND_LANES; lane++) begin
          if (lane + BLEND_LANES * (s - 7) < 3) begin
            next_result[s][23 - 8 * (lane + BLEND_LANES * (s - 7)) -: 8] = lane_result[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 5; s < WRITE_STAGE; s++) begin
      stage_result[s] <= next_result[s];
      stage_write[s]  <= next_write[s];
    end
  end

  // WRITE, STAGE WRITE_STAGE
  // Port 0 carries the compose write, or an output read of an even pixel. The
  // output slot starts WRITE_STAGE + 1 cycles after compose issue stops, so
  // the two never meet.
  logic compose_write;

  assign compose_write = stage_valid[WRITE_STAGE - 1] && next_write[WRITE_STAGE];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tb_p0_en <= 1'b0;
      tb_p0_we <= 1'b0;
    end else begin
      tb_p0_en <= output_read || compose_write;
      tb_p0_we <= !output_read && compose_write;
    end
  end

  always_ff @(posedge clk_core) begin
    tb_p0_addr           <= output_read ? {output_half, output_pair, 1'b0} : stage_address[WRITE_STAGE - 1];
    tb_p0_wdata          <= next_result[WRITE_STAGE];
    history[1]           <= tb_p0_wdata;
    history[2]           <= history[1];
    history[3]           <= history[2];
  end

  // OUTPUT READ RETURN
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      output_stage <= '0;
    end else begin
      output_stage <= {output_stage[2:1], tb_p0_en && !tb_p0_we};
    end
  end

  always_ff @(posedge clk_core) begin
    output_written[1] <= map_pair;
    output_written[2] <= output_written[1];
    output_written[3] <= output_written[2];
  end

  assign output_data_valid   = output_stage[3];
  assign output_even         = read_even;
  assign output_odd          = read_odd[23:0];
  assign output_even_written = output_written[3][0];
  assign output_odd_written  = output_written[3][1];

  // BUSY HALVES
  always_comb begin
    half_busy = '0;
    for (int s = 0; s < WRITE_STAGE; s++) begin
      if (stage_valid[s]) begin
        half_busy[stage_address[s][8]] = 1'b1;
      end
    end
    if (tb_p0_en && tb_p0_we) begin
      half_busy[tb_p0_addr[8]] = 1'b1;
    end
  end

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk_core),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // PORT RULES
  always_ff @(posedge clk_core) begin
    if (checks_armed) begin
      assert (!(tb_p0_en && tb_p0_we && tb_p1_en && tb_p0_addr == tb_p1_addr));
      assert (!(output_read && compose_write));
      assert (!(output_read && issue));
    end
  end

endmodule
