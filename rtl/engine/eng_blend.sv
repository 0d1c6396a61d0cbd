// One colour channel of the overlay blend, three register stages deep.
module eng_blend (
  input  logic       clk_core,
  input  logic [7:0] alpha,
  input  logic [7:0] source,
  input  logic [7:0] destination,
  output logic [7:0] result
);

  logic [7:0]  weight;
  logic [15:0] source_product;
  logic [15:0] destination_product;
  logic [7:0]  destination_delayed;
  logic [15:0] sum;

  // PRODUCTS
  assign weight = 8'd255 - alpha;

  always_ff @(posedge clk_core) begin
    source_product      <= alpha * source;
    destination_product <= weight * destination;
    destination_delayed <= destination;
  end

  // SUM
  // The extra destination term makes the weight of the destination 256 - alpha,
  // and the sum never exceeds 255 * 256, so 16 bits hold it.
  always_ff @(posedge clk_core) begin
    sum <= source_product + destination_product + {8'd0, destination_delayed};
  end

  // NORMALIZE
  assign result = sum[15:8];

endmodule
