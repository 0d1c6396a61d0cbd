// Sweeps the blend lane over every alpha, source and destination.
module eng_blend_tb;

  logic          clk_core = 1'b0;
  logic [7:0]    alpha;
  logic [7:0]    source;
  logic [7:0]    result [256];
  logic [2047:0] row;
  string         path;
  int            handle;

  // LANES
  // One lane per destination value, so each cycle covers a whole row.
  for (genvar value = 0; value < 256; value++) begin : g_lane
    eng_blend u_blend (
      .clk_core    (clk_core),
      .alpha       (alpha),
      .source      (source),
      .destination (8'(value)),
      .result      (result[value])
    );

    assign row[2047 - 8 * value -: 8] = result[value];
  end

  // SWEEP
  // A row leaves the sum register two edges after its inputs, which is one
  // edge after the next row's inputs are applied.
  initial begin
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "no +out=FILE");
    end
    handle = $fopen(path, "w");
    for (int index = 0; index <= 65536; index++) begin
      {alpha, source} = 16'(index);
      #1 clk_core = 1'b1;
      #1 clk_core = 1'b0;
      if (index > 0) begin
        $fwrite(handle, "%0512h\n", row);
      end
    end
    $fclose(handle);
    $finish;
  end

endmodule
