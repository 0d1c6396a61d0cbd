// Two-stage synchroniser that turns rst_n into the internal synchronous reset.
module mvc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_n;

  // Both edges of the internal reset fall on clock edges, so assertion also
  // waits two edges. The bench and the interface rely on exactly two.
  always_ff @(posedge clk) begin
    stage1_n   <= rst_n;
    rst_sync_n <= stage1_n;
  end

endmodule
