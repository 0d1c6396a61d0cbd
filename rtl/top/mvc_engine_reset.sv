// Reset register placed beside one engine's rst_n pin.
module mvc_engine_reset (
  input  logic clk,
  input  logic rst_n,
  output logic engine_rst_n
);

  // A module of its own, because synthesis merges registers that share one
  // input and would leave a single register to drive all four engines.
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

endmodule
