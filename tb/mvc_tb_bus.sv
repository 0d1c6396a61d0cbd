// Random traffic on the pass-through bus, checked four edges later.
module mvc_tb_bus (
  input  logic         clk_core,
  input  longint       cycle,
  output logic [127:0] bus_in_data,
  output logic [15:0]  bus_in_side,
  input  logic [127:0] bus_out_data,
  input  logic [15:0]  bus_out_side
);

  logic [143:0] sent [0:3];    // newest first
  int           edges = 0;
  longint       compared = 0;
  int           errors = 0;

  function automatic logic [143:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  initial begin
    {bus_in_data, bus_in_side} = random_word();
  end

  always @(posedge clk_core) begin
    // CHECK
    if (edges >= 4) begin
      compared = compared + 1;
      if ({bus_out_data, bus_out_side} !== sent[3]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("BENCH FAIL bus at cycle %0d: expected %h seen %h", cycle, sent[3], {bus_out_data, bus_out_side});
      end
    end

    // HISTORY
    sent[3] = sent[2];
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = {bus_in_data, bus_in_side};
    if (edges < 4)
      edges = edges + 1;

    // NEXT WORD
    {bus_in_data, bus_in_side} <= random_word();
  end

endmodule
