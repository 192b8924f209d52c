// First adder level: the magnitudes of two lanes, word by word
module cte_top_adder_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [83:0] magnitude_a,
  input  logic [83:0] magnitude_b,

  output logic        out_valid,
  output logic [87:0] sum
);

  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  cte_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 4; j++) begin
      sum[22*j +: 22] <= {1'b0, magnitude_a[21*j +: 21]} + {1'b0, magnitude_b[21*j +: 21]};
    end
  end

endmodule
