// Window pixel intake: beat buffer, drop check and response count per half.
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
  input  logic [6:0]  open_expected,
  output logic [1:0]  awaiting,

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
  logic [6:0] expected [1:0];
  logic [6:0] received [1:0];

  assign incoming = '{data: pix_data, mask: pix_mask, pos: pix_pos, half: pix_half, layer: pix_layer, last: pix_last};

  // HEAD BEAT
  // The even pixel of a beat goes first. The beat leaves when its last valid
  // pixel is granted, at once when it has none, or as a drop.
  logic head_drop;
  logic head_empty;
  logic pop;
  logic accept;

  assign head_drop         = head_valid && !awaiting[head.half];
  assign head_empty        = head_valid && awaiting[head.half] && head.mask == 2'b00;
  assign candidate_valid   = head_valid && awaiting[head.half] && head.mask != 2'b00;
  assign candidate_address = {head.half, head.pos, !head.mask[0]};
  assign candidate_colour  = head.mask[0] ? head.data[23:0] : head.data[47:24];
  assign candidate_layer   = head.layer;
  assign pop               = head_drop || head_empty || (candidate_grant && head.mask != 2'b11);
  assign accept            = pix_valid && pix_ready;

  // BUFFER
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

  always_ff @(posedge clk_core) begin
    if (pop) begin
      head <= spare_valid ? spare : incoming;
    end else if (!head_valid) begin
      head <= incoming;
    end else if (candidate_grant) begin
      head.mask[0] <= 1'b0;
    end
    if (accept && (pop ? spare_valid : head_valid)) begin
      spare <= incoming;
    end
  end

  // RESPONSE COUNT
  logic counted;

  assign counted = pop && !head_drop && head.last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      awaiting <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (open_valid && open_half == h[0]) begin
          awaiting[h] <= open_expected != 7'd0;
        end else if (counted && head.half == h[0] && received[h] + 7'd1 == expected[h]) begin
          awaiting[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      if (open_valid && open_half == h[0]) begin
        expected[h] <= open_expected;
        received[h] <= 7'd0;
      end else if (counted && head.half == h[0]) begin
        received[h] <= received[h] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_drop <= 1'b0;
    end else begin
      stat_drop <= head_drop;
    end
  end

endmodule
