// CORDIC vectoring pipeline for one complex bin, one iteration a stage.
// The first stage folds the bin into the right half plane (x = |I|, y = Q), and each
// iteration then turns the vector toward the x axis by the sign of y. The gain of about
// 1.647 is left in, so the magnitude is x after the last iteration.
module cte_cordic #(
  parameter int ITERATIONS = 12
) (
  input  logic        clk,
  input  logic [19:0] bin_i,
  input  logic [19:0] bin_q,
  output logic [22:0] magnitude
);

  logic signed [19:0] sample_i;
  logic signed [19:0] sample_q;
  logic signed [22:0] x [ITERATIONS + 1];
  logic signed [22:0] y [ITERATIONS];

  // bin registers
  always_ff @(posedge clk) begin
    sample_i <= bin_i;
    sample_q <= bin_q;
  end

  // fold into the right half plane
  always_ff @(posedge clk) begin
    x[0] <= sample_i[19] ? -23'(sample_i) : 23'(sample_i);
    y[0] <= 23'(sample_q);
  end

  // iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (y[i] >= 0) begin
        x[i + 1] <= x[i] + (y[i] >>> i);
      end else begin
        x[i + 1] <= x[i] - (y[i] >>> i);
      end
    end

    if (i < ITERATIONS - 1) begin : g_rotate_y
      always_ff @(posedge clk) begin
        if (y[i] >= 0) begin
          y[i + 1] <= y[i] - (x[i] >>> i);
        end else begin
          y[i + 1] <= y[i] + (x[i] >>> i);
        end
      end
    end
  end

  assign magnitude = x[ITERATIONS];

endmodule
