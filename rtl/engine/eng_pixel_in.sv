// Window pixel intake: beat buffer, drop check, response count and a queue of single pixels.
module eng_pixel_in (
  input  logic        clk_core,
  input  logic        rst_n,

  // WINDOW PIXELS
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [47:0] pix_data,
  input  logic [1:0]  pix_mask,
  input  logic [6:0]  pix_pos,
  input  logic        pix_half,
  input  logic [3:0]  pix_layer,
  input  logic        pix_last,

  // TILE OPEN
  input  logic        open_valid,
  input  logic        open_half,
  input  logic [7:0]  open_expected,
  output logic [1:0]  filled,

  // CANDIDATE
  output logic        candidate_valid,
  output logic [8:0]  candidate_address,
  output logic [23:0] candidate_colour,
  output logic [3:0]  candidate_layer,
  input  logic        candidate_grant,

  output logic        stat_drop
);

  typedef struct packed {
    logic [47:0] data;
    logic [1:0]  mask;
    logic [6:0]  pos;
    logic        half;
    logic [3:0]  layer;
    logic        last;
  } beat_t;

  beat_t      head;
  beat_t      spare;
  beat_t      incoming;
  logic       head_valid;
  logic       spare_valid;
  logic       head_stale;                // arrived before the header that opened its half
  logic       spare_stale;
  logic [1:0] awaiting;
  logic [7:0] expected [1:0];
  logic [7:0] received [1:0];
  logic [8:0]  queue_address [1:0];
  logic [23:0] queue_colour  [1:0];
  logic [3:0]  queue_layer   [1:0];
  logic       queue_head;
  logic [1:0] queue_count;

  assign incoming = {pix_data, pix_mask, pix_pos, pix_half, pix_layer, pix_last};

  // SPLIT
  // Beats move into the pixel queue whenever it has room, whatever the grant,
  // so a grant only moves the queue head.
  logic        head_live;
  logic        head_drop;
  logic        head_empty;
  logic        split;
  logic        pop;
  logic        accept;
  logic [8:0]  split_address;
  logic [23:0] split_colour;

  assign head_live   = head_valid && awaiting[head.half] && !head_stale;
  assign head_drop   = head_valid && !head_live;
  assign head_empty  = head_live && head.mask == 2'b00;
  assign split       = head_live && head.mask != 2'b00 && queue_count != 2'd2;
  assign pop         = head_drop || head_empty || (split && head.mask != 2'b11);
  assign accept      = pix_valid && pix_ready;
  assign split_address = {head.half, head.pos, !head.mask[0]};
  assign split_colour  = head.mask[0] ? head.data[23:0] : head.data[47:24];

  // BEAT BUFFER
  logic head_valid_next;
  logic spare_valid_next;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next  = spare_valid || accept;
      spare_valid_next = spare_valid && accept;
    end else if (accept) begin
      head_valid_next  = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      pix_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      pix_ready   <= !spare_valid_next;
    end
  end

  // STALE BEATS
  // A header that opens a half while one of that half's beats waits here
  // marks the beat, which is then dropped at the head, so that the new tile
  // neither takes its pixels nor counts its pix_last. A beat that transfers
  // on the header's own edge belongs to the new tile.
  logic head_reopened;
  logic spare_reopened;
  logic head_stale_next;
  logic spare_stale_next;

  assign head_reopened  = open_valid && open_half == head.half;
  assign spare_reopened = open_valid && open_half == spare.half;

  always_comb begin
    head_stale_next  = head_stale || head_reopened;
    spare_stale_next = spare_stale || spare_reopened;
    if (pop || !head_valid) begin
      head_stale_next = spare_valid && (spare_stale || spare_reopened);
    end
    if (accept && (pop ? spare_valid : head_valid)) begin
      spare_stale_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_stale  <= 1'b0;
      spare_stale <= 1'b0;
    end else begin
      head_stale  <= head_stale_next;
      spare_stale <= spare_stale_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      head <= spare_valid ? spare : incoming;
    end else if (!head_valid) begin
      head <= incoming;
    end else if (split) begin
      head.mask[0] <= 1'b0;
    end
    if (accept && (pop ? spare_valid : head_valid)) begin
      spare <= incoming;
    end
  end

  // PIXEL QUEUE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(split) - 2'(candidate_grant);
      if (candidate_grant) begin
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (split) begin
      queue_address[queue_head ^ queue_count[0]] <= split_address;
      queue_colour[queue_head ^ queue_count[0]]  <= split_colour;
      queue_layer[queue_head ^ queue_count[0]]   <= head.layer;
    end
  end

  assign candidate_valid   = queue_count != 2'd0;
  assign candidate_address = queue_address[queue_head];
  assign candidate_colour  = queue_colour[queue_head];
  assign candidate_layer   = queue_layer[queue_head];

  // RESPONSE COUNT
  logic counted;

  assign counted = pop && !head_drop && head.last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      awaiting <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (open_valid && open_half == h[0]) begin
          awaiting[h] <= open_expected != 8'd0;
        end else if (counted && head.half == h[0] && received[h] + 8'd1 == expected[h]) begin
          awaiting[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      if (open_valid && open_half == h[0]) begin
        expected[h] <= open_expected;
        received[h] <= 8'd0;
      end else if (counted && head.half == h[0]) begin
        received[h] <= received[h] + 8'd1;
      end
    end
  end

  // A tile is filled once its last response is counted and none of its
  // pixels waits in the queue, so its overlays cannot overtake them.
  logic [1:0] queued;

  always_comb begin
    queued = 2'b00;
    if (queue_count != 2'd0) begin
      queued[queue_address[queue_head][8]] = 1'b1;
    end
    if (queue_count == 2'd2) begin
      queued[queue_address[!queue_head][8]] = 1'b1;
    end
  end

  assign filled = ~awaiting & ~queued;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_drop <= 1'b0;
    end else begin
      stat_drop <= head_drop;
    end
  end

endmodule
