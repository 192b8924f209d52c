// First adder level: the magnitudes of two lanes, word by word.
// The lanes' magnitudes are registered at the strip before the add, because the
// two lanes' pins lie some 1.7 mm apart and the wire leaves no time for a carry
// chain in the same cycle.
module cte_top_adder_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [83:0] magnitude_a,
  input  logic [83:0] magnitude_b,

  output logic        captured_valid,
  output logic        out_valid,
  output logic [87:0] sum
);

  logic [83:0] captured_a;
  logic [83:0] captured_b;
  logic        capture_clk;
  logic        sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      captured_valid <= in_valid;
      out_valid      <= captured_valid;
    end
  end

  // Input registers
  cte_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_a <= magnitude_a;
    captured_b <= magnitude_b;
  end

  // Sum registers
  cte_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 4; j++) begin
      sum[22*j +: 22] <= {1'b0, captured_a[21*j +: 21]} + {1'b0, captured_b[21*j +: 21]};
    end
  end

endmodule
