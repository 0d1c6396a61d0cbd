// One register stage of the pass-through packet bus.
module eng_bus_stage (
  input  logic         clk_core,
  input  logic [127:0] bus_in_data,
  input  logic [15:0]  bus_in_side,
  output logic [127:0] bus_out_data,
  output logic [15:0]  bus_out_side
);

  always_ff @(posedge clk_core) begin
    bus_out_data <= bus_in_data;
    bus_out_side <= bus_in_side;
  end

endmodule
