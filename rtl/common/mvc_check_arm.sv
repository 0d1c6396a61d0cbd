// Arms a unit's assertions once a reset has loaded a code.
module mvc_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Before the synchroniser has reset the block, registers hold power-up
  // values that are no design state, and a single armed bit could power up
  // set. An eight-bit code makes a false start unlikely from any power-up
  // state.
  logic [7:0] code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 8'hA5;
    end
  end

  assign armed = rst_n & (code == 8'hA5);

endmodule
