// Original and mutated CORDIC side by side, from the same power-up state
`ifndef CTE_CORDIC_ITERATIONS
`define CTE_CORDIC_ITERATIONS 8
`endif

module mutant_top24 (
  input logic        clk,
  input logic [19:0] bin_i,
  input logic [19:0] bin_q
);

  localparam int Iterations = `CTE_CORDIC_ITERATIONS;

  logic [22:0] gold_magnitude;
  logic [22:0] gate_magnitude;
  logic        first = 1'b1;

  cte_cordic #(
    .ITERATIONS (Iterations)
  ) gold (
    .clk       (clk),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .magnitude (gold_magnitude)
  );

  gate_cte_cordic #(
    .ITERATIONS (Iterations)
  ) gate (
    .clk       (clk),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .magnitude (gate_magnitude)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Same power-up state
  always_comb begin
    if (first) begin
      assume (gold.sample_i == gate.sample_i);
      assume (gold.sample_q == gate.sample_q);
      for (int k = 0; k <= Iterations; k++) begin
        assume (gold.x[k] == gate.x[k]);
      end
      for (int k = 0; k < Iterations; k++) begin
        assume (gold.y[k] == gate.y[k]);
      end
    end
  end

  // Output, and every register as the induction invariant
  always_comb begin
    assert (gold_magnitude == gate_magnitude);
    assert (gold.sample_i == gate.sample_i);
    assert (gold.sample_q == gate.sample_q);
    for (int k = 0; k <= Iterations; k++) begin
      assert (gold.x[k] == gate.x[k]);
    end
    for (int k = 0; k < Iterations; k++) begin
      assert (gold.y[k] == gate.y[k]);
    end
  end

endmodule
