// Glyph store arbiter: four engines' reads and configuration writes onto the two ports.
module mvc_glyph_arb (
  input  logic            clk,
  input  logic            rst_n,

  // CONFIGURATION WRITES
  input  logic            cfg_we,
  input  logic [9:0]      cfg_addr,
  input  logic [7:0]      cfg_data,

  // ENGINE READS
  input  logic [3:0]       gs_valid,
  output logic [3:0]       gs_ready,
  input  logic [3:0][9:0]  gs_addr,
  output logic [3:0]       gs_rvalid,
  output logic [3:0][7:0]  gs_rdata,

  // GLYPH STORE
  output logic            store_p0_en,
  output logic            store_p0_we,
  output logic [9:0]      store_p0_addr,
  output logic [7:0]      store_p0_wdata,
  input  logic [7:0]      store_p0_rdata,
  output logic            store_p1_en,
  output logic [9:0]      store_p1_addr,
  input  logic [7:0]      store_p1_rdata
);

  logic [3:0]       request;
  logic [3:0]       grant;
  logic [3:0][9:0]  queue_head;
  logic [1:0]       priority_engine;
  logic             first_found;
  logic [1:0]       first_engine;
  logic             second_found;
  logic [1:0]       second_engine;
  logic             second_granted;

  // PORT PIPELINE TAGS
  logic             p0_tag_valid  [3];
  logic [1:0]       p0_tag_engine [3];
  logic             p1_tag_valid  [3];
  logic [1:0]       p1_tag_engine [3];

  // READ REGISTERS BESIDE THE MACRO
  logic [7:0]       p0_read_q;
  logic [7:0]       p1_read_q;

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // REQUEST QUEUES
  // Two entries per engine keep one read per cycle flowing behind a
  // registered gs_ready.
  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [1:0] count;
    logic [1:0] count_next;
    logic [9:0] second;
    logic       push;

    assign push       = gs_valid[e] & gs_ready[e];
    assign count_next = count + 2'(push) - 2'(grant[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count       <= 2'd0;
        gs_ready[e] <= 1'b0;
      end else begin
        count       <= count_next;
        gs_ready[e] <= (count_next != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (grant[e] | (count == 2'd0)) begin
        queue_head[e] <= (count == 2'd2) ? second : gs_addr[e];
      end

      if (push) begin
        second <= gs_addr[e];
      end
    end

    // A read of the byte that a configuration write changes in the same
    // cycle would return undefined data from the macro, so it waits a cycle
    // and then reads the new value.
    assign request[e] = (count != 2'd0) & ~(cfg_we & (queue_head[e] == cfg_addr));

    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (!(push && count == 2'd2 && !grant[e]));
      end
    end
  end

  // ROUND-ROBIN PICK
  // The first requester from the priority engine on takes port 1, which is
  // always free, and the second takes port 0 unless a configuration write
  // holds it this cycle.
  always_comb begin
    first_found   = 1'b0;
    first_engine  = 2'd0;
    second_found  = 1'b0;
    second_engine = 2'd0;

    for (int i = 0; i < 4; i++) begin
      if (request[priority_engine + 2'(i)]) begin
        if (!first_found) begin
          first_found  = 1'b1;
          first_engine = priority_engine + 2'(i);
        end else if (!second_found) begin
          second_found  = 1'b1;
          second_engine = priority_engine + 2'(i);
        end
      end
    end
  end

  assign second_granted = second_found & ~cfg_we;

  always_comb begin
    grant = 4'd0;

    if (first_found) begin
      grant[first_engine] = 1'b1;
    end

    if (second_granted) begin
      grant[second_engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_engine <= 2'd0;
    end else if (second_granted) begin
      priority_engine <= second_engine + 2'd1;
    end else if (first_found) begin
      priority_engine <= first_engine + 2'd1;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_p0_en <= 1'b0;
      store_p0_we <= 1'b0;
      store_p1_en <= 1'b0;
    end else begin
      store_p0_en <= cfg_we | second_found;
      store_p0_we <= cfg_we;
      store_p1_en <= first_found;
    end
  end

  always_ff @(posedge clk) begin
    store_p0_addr  <= cfg_we ? cfg_addr : queue_head[second_engine];
    store_p0_wdata <= cfg_data;
    store_p1_addr  <= queue_head[first_engine];
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(store_p0_en && store_p0_we && store_p1_en && store_p0_addr == store_p1_addr));
    end
  end

  // RETURN TAGS
  // Stage 0 goes with the request registers, stage 1 with the macro's own
  // latch, and stage 2 with the read registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        p0_tag_valid[s] <= 1'b0;
        p1_tag_valid[s] <= 1'b0;
      end
    end else begin
      p0_tag_valid[0] <= second_granted;
      p1_tag_valid[0] <= first_found;

      for (int s = 1; s < 3; s++) begin
        p0_tag_valid[s] <= p0_tag_valid[s-1];
        p1_tag_valid[s] <= p1_tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    p0_tag_engine[0] <= second_engine;
    p1_tag_engine[0] <= first_engine;

    for (int s = 1; s < 3; s++) begin
      p0_tag_engine[s] <= p0_tag_engine[s-1];
      p1_tag_engine[s] <= p1_tag_engine[s-1];
    end
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    p0_read_q <= store_p0_rdata;
    p1_read_q <= store_p1_rdata;
  end

  // RETURN REGISTERS
  // The glyph store sits in the middle of the north edge, so the return
  // takes the spare retiming stage before it crosses to the engines.
  for (genvar e = 0; e < 4; e++) begin : g_return
    logic from_p0;
    logic from_p1;

    assign from_p0 = p0_tag_valid[2] & (p0_tag_engine[2] == 2'(e));
    assign from_p1 = p1_tag_valid[2] & (p1_tag_engine[2] == 2'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gs_rvalid[e] <= 1'b0;
      end else begin
        gs_rvalid[e] <= from_p0 | from_p1;
      end
    end

    always_ff @(posedge clk) begin
      gs_rdata[e] <= from_p0 ? p0_read_q : p1_read_q;
    end

    // One engine is granted at most one port in a cycle.
    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (!(from_p0 && from_p1));
      end
    end
  end

endmodule
