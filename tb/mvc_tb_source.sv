// Source stream driver: host configuration writes and the scaled-source DMA model.
module mvc_tb_source (
  input  logic        clk_core,
  input  logic        flush,
  input  longint      cycle,

  // SOURCE STREAM
  output logic [63:0] src_tdata = '0,
  output logic [2:0]  src_tuser = '0,
  output logic        src_tlast = 1'b0,
  output logic        src_tvalid = 1'b0,
  input  logic        src_tready,

  // FETCH REQUESTS
  input  logic [31:0] fetch_data,
  input  logic        fetch_valid,
  output logic        fetch_ready = 1'b0
);

  localparam int HOST_DEPTH = 8192;
  localparam int QUEUE_DEPTH = 1024;
  localparam int SLOTS = 8;

  // SETTINGS
  bit          shuffle = 0;          // out of order: interleave, shuffle and hold back responses
  bit          latency_random = 0;
  int          latency = 32;
  bit          fetch_stalls = 0;
  bit          fetch_hold = 0;       // keeps fetch_ready low

  // HOST WRITES
  logic [63:0] host_beat [0:HOST_DEPTH-1];
  int          host_written = 0;
  int          host_sent = 0;

  // REQUEST QUEUE
  logic [31:0] queue_request [0:QUEUE_DEPTH-1];
  longint      queue_ready [0:QUEUE_DEPTH-1];
  int          queue_head = 0;
  int          queue_count = 0;
  longint      request_number = 0;

  // RESPONSE SLOTS
  bit          slot_busy [0:SLOTS-1];
  longint      slot_ready [0:SLOTS-1];
  longint      slot_sequence [0:SLOTS-1];
  logic [2:0]  slot_owner [0:SLOTS-1];     // engine and half
  logic [63:0] slot_data [0:SLOTS-1][0:31];
  logic [1:0]  slot_mask [0:SLOTS-1][0:31];
  int          slot_beats [0:SLOTS-1];
  int          slot_next [0:SLOTS-1];
  int          slot_last = 0;

  // DESCRIPTOR COPY
  logic [31:0] descriptor [0:511];
  int          prim_count = 0;

  // OFFERED BEAT
  bit          offering = 0;
  bit          offering_host = 0;

  // COUNTS
  int          fetches = 0;
  int          beats = 0;
  int          pixels = 0;
  longint      stall_cycles = 0;
  longint      idle_cycles = 0;      // no beat offered while requests are open
  int          overtakes = 0;
  int          held_back = 0;
  int          errors = 0;

  initial begin
    for (int s = 0; s < SLOTS; s++)
      slot_busy[s] = 0;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s at cycle %0d", message, cycle);
  endfunction

  // HOST SIDE
  task automatic write(input logic [63:0] beat);
    host_beat[host_written % HOST_DEPTH] = beat;
    host_written = host_written + 1;
  endtask

  task automatic clear_counts();
    fetches = 0;
    beats = 0;
    pixels = 0;
    stall_cycles = 0;
    idle_cycles = 0;
    overtakes = 0;
    held_back = 0;
  endtask

  function automatic int in_flight();
    int total;
    total = queue_count;
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s])
        total = total + 1;
    return total;
  endfunction

  // WINDOW PIXELS
  function automatic logic [23:0] pixel(input int x, input int y, input int window);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red = 8'(3 * x + 17 * window);
    green = 8'(5 * y + 29 * window);
    blue = 8'((x ^ y) + 71 * window);
    return {red, green, blue};
  endfunction

  // RESPONSE BUILD
  task automatic build(input int s, input logic [31:0] request);
    int window;
    int column;
    int row;
    int band;
    int x0;
    int x1;
    int y0;
    int y1;
    int count;
    window = int'(request[6:0]);
    column = int'(request[13:7]);
    row = int'(request[20:14]);
    band = int'(request[23:21]);
    x0 = int'(descriptor[4 * window + 1][10:0]);
    x1 = int'(descriptor[4 * window + 1][21:11]);
    y0 = int'(descriptor[4 * window + 2][10:0]);
    y1 = int'(descriptor[4 * window + 2][21:11]);
    if (y1 > 1079)
      y1 = 1079;
    if (x1 > 1919)
      x1 = 1919;
    count = 0;

    for (int r = 0; r < 2; r++) begin
      int line;
      int y;
      line = 2 * band + r;
      y = 16 * row + line;
      for (int k = 0; k < 8; k++) begin
        int x;
        bit even;
        bit odd;
        x = 16 * column + 2 * k;
        even = x >= x0 && x <= x1 && y >= y0 && y <= y1;
        odd = x + 1 >= x0 && x + 1 <= x1 && y >= y0 && y <= y1;
        if (even || odd) begin
          slot_data[s][count] = {2'b00, request[28:25], 2'(column), request[24], 7'(line * 8 + k),
                                 pixel(x + 1, y, window), pixel(x, y, window)};
          slot_mask[s][count] = {odd, even};
          count = count + 1;
        end
      end
    end

    // A response holds at least one beat, so a band with no pixel gets an empty one.
    if (count == 0) begin
      fail($sformatf("fetch request %h names a band with no pixel of window %0d", request, window));
      slot_data[s][0] = {2'b00, request[28:25], 2'(column), request[24], 7'(8 * 2 * band), 48'd0};
      slot_mask[s][0] = 2'b00;
      count = 1;
    end

    if (shuffle) begin
      for (int i = count - 1; i > 0; i--) begin
        int j;
        logic [63:0] data;
        logic [1:0] mask;
        j = $urandom_range(i);
        data = slot_data[s][i];
        mask = slot_mask[s][i];
        slot_data[s][i] = slot_data[s][j];
        slot_mask[s][i] = slot_mask[s][j];
        slot_data[s][j] = data;
        slot_mask[s][j] = mask;
      end
    end

    slot_beats[s] = count;
    slot_next[s] = 0;
    slot_owner[s] = {2'(column), request[24]};
  endtask

  // REQUEST CHECK
  function automatic void check_request(input logic [31:0] request);
    int window;
    window = int'(request[6:0]);
    if (request[31:29] != 3'd0)
      fail($sformatf("fetch request %h: bits 31:29 not zero", request));
    if (request[13:7] >= 7'd120 || request[20:14] >= 7'd68)
      fail($sformatf("fetch request %h: tile column %0d row %0d outside the raster", request, request[13:7], request[20:14]));
    if (window >= prim_count)
      fail($sformatf("fetch request %h: descriptor %0d not in use (%0d in use)", request, window, prim_count));
    if (descriptor[4 * window][29:28] != 2'd0)
      fail($sformatf("fetch request %h: descriptor %0d is not a window", request, window));
    if (request[28:25] != descriptor[4 * window + 2][25:22])
      fail($sformatf("fetch request %h: layer %0d, window %0d has layer %0d", request, request[28:25], window,
                     descriptor[4 * window + 2][25:22]));
  endfunction

  // SLOT CHOICE
  function automatic int choose();
    int chosen;
    longint oldest;
    chosen = -1;
    if (!shuffle) begin
      oldest = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s] && (chosen < 0 || slot_sequence[s] < oldest)) begin
          chosen = s;
          oldest = slot_sequence[s];
        end
      if (chosen >= 0 && slot_ready[chosen] > cycle)
        chosen = -1;
      return chosen;
    end

    // Out of order: often stay on the same response, otherwise pick any ready one.
    if (slot_busy[slot_last] && slot_ready[slot_last] <= cycle && $urandom_range(1) == 0)
      return slot_last;
    begin
      int start;
      start = $urandom_range(SLOTS - 1);
      for (int i = 0; i < SLOTS; i++) begin
        int s;
        s = (start + i) % SLOTS;
        if (slot_busy[s] && slot_ready[s] <= cycle)
          return s;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (flush) begin
      // The DMA is reset with the block, so nothing in flight resumes.
      queue_count = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_busy[s] = 0;
      offering = 0;
      prim_count = 0;
      host_sent = host_written;
      src_tvalid <= 1'b0;
      src_tlast <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      // ACCEPTED BEAT
      if (src_tvalid && src_tready) begin
        if (offering_host) begin
          if (src_tdata[63:62] == 2'd1)
            descriptor[src_tdata[56:48]] = src_tdata[31:0];
          if (src_tdata[63:62] == 2'd0 && src_tdata[57:48] == 10'd2)
            prim_count = src_tdata[7:0] > 8'd128 ? 128 : int'(src_tdata[7:0]);
        end else begin
          beats = beats + 1;
          pixels = pixels + int'(src_tuser[0]) + int'(src_tuser[1]);
        end
        offering = 0;
      end
      if (src_tvalid && !src_tready)
        stall_cycles = stall_cycles + 1;

      // FETCH REQUESTS
      if (fetch_valid && fetch_ready) begin
        int wait_cycles;
        int tail;
        check_request(fetch_data);
        wait_cycles = latency_random ? int'($urandom_range(64)) : latency;
        if (shuffle && $urandom_range(15) == 0) begin
          wait_cycles = wait_cycles + int'($urandom_range(300, 64));
          held_back = held_back + 1;
        end
        tail = (queue_head + queue_count) % QUEUE_DEPTH;
        queue_request[tail] = fetch_data;
        queue_ready[tail] = cycle + longint'(wait_cycles);
        queue_count = queue_count + 1;
        fetches = fetches + 1;
      end
      fetch_ready <= queue_count < QUEUE_DEPTH - 2 && !fetch_hold && (!fetch_stalls || $urandom_range(3) != 0);

      // ADMISSION
      for (int s = 0; s < (shuffle ? SLOTS : 1); s++)
        if (!slot_busy[s] && queue_count > 0) begin
          build(s, queue_request[queue_head]);
          slot_busy[s] = 1;
          slot_ready[s] = queue_ready[queue_head];
          slot_sequence[s] = request_number;
          request_number = request_number + 1;
          queue_head = (queue_head + 1) % QUEUE_DEPTH;
          queue_count = queue_count - 1;
        end

      // NEXT BEAT
      if (!offering) begin
        if (host_sent != host_written) begin
          src_tdata <= host_beat[host_sent % HOST_DEPTH];
          src_tuser <= 3'b100;
          src_tlast <= 1'b0;
          host_sent = host_sent + 1;
          offering = 1;
          offering_host = 1;
        end else begin
          int s;
          s = choose();
          if (s >= 0) begin
            int n;
            n = slot_next[s];
            src_tdata <= slot_data[s][n];
            src_tuser <= {1'b0, slot_mask[s][n]};
            src_tlast <= n == slot_beats[s] - 1;
            slot_next[s] = n + 1;
            slot_last = s;
            offering = 1;
            offering_host = 0;
            if (n == slot_beats[s] - 1) begin
              slot_busy[s] = 0;
              for (int other = 0; other < SLOTS; other++)
                if (slot_busy[other] && slot_owner[other] == (slot_owner[s] ^ 3'b001)
                    && slot_sequence[other] < slot_sequence[s])
                  overtakes = overtakes + 1;
            end
          end
        end
      end
      if (!offering && in_flight() > 0)
        idle_cycles = idle_cycles + 1;
      src_tvalid <= offering;
    end
  end

endmodule
