// Register slice on one engine's out_ port, placed beside the engine.
module mvc_out_slice (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE-OUT ARBITER
  input  logic        turn,             // one-cycle pulse, the engine's tile is next to announce
  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic        beat_last,

  // ENGINE OUTPUT PORT
  input  logic        out_avail,
  output logic        out_start,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic [47:0] out_data,
  input  logic        out_last
);

  logic armed;
  logic pending;
  logic fire;

  // ANNOUNCE
  // A turn that comes before the tile is finished waits here for out_avail,
  // so that a late tile is announced on the edge after it is ready.
  assign pending = armed | turn;
  assign fire    = pending & out_avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      out_start <= 1'b0;
    end else begin
      armed     <= pending & ~fire;
      out_start <= fire;
    end
  end

  // BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= out_valid & out_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= out_data;
    beat_last <= out_last;
  end

  // ASSERTION ARMING
  logic checks_armed;

  mvc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // The arbiter hands out_ready to the next engine in the cycle in which it
  // expects the last beat to leave, so the engine must offer its next beat
  // in the cycle after every beat but the last.
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(beat_valid && !beat_last && !out_valid));
    end
  end

endmodule
