// Second adder level: the four-lane sum of every cell in a beat
module cte_top_adder_final (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [87:0] sum_a,
  input  logic [87:0] sum_b,

  output logic        out_valid,
  output logic [91:0] sum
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
      sum[23*j +: 23] <= {1'b0, sum_a[22*j +: 22]} + {1'b0, sum_b[22*j +: 22]};
    end
  end

endmodule
