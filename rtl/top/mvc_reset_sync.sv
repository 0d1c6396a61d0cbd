// Two-stage synchroniser that turns rst_n into the internal synchronous reset.
module mvc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic rst_top_n
);

  logic stage1_n;

  // The second stage asserts two edges after rst_n falls, and the port
  // handshakes close on it. The first stage feeds nothing but the second.
  always_ff @(posedge clk) begin
    stage1_n   <= rst_n;
    rst_sync_n <= stage1_n;
  end

  // The top's logic is reset one edge after the second stage, at the same
  // edges as the engines' reset registers, so that neither level leaves reset
  // while the other still holds state from before it.
  always_ff @(posedge clk) begin
    rst_top_n <= rst_sync_n;
  end

endmodule
