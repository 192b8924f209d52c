// Magnitude unit: four CORDIC pipelines behind one valid chain.
// The pipelines hold no valid bits of their own and run on the gated clock, which is
// open while a bin arrives or any stage holds a valid bin. Latency from bin_valid to
// mag_valid is CORDIC_ITERATIONS + 2 cycles.
module cte_lane_magnitude #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,

  input  logic         bin_valid,
  input  logic [159:0] bin_data,
  output logic         clock_enable,

  output logic         mag_valid,
  output logic [83:0]  mag_data
);

  localparam int Stages = CORDIC_ITERATIONS + 2;

  logic [Stages-1:0] stage_valid;
  logic [22:0]       magnitude [4];

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], bin_valid};
    end
  end

  assign mag_valid = stage_valid[Stages-1];

  // magnitude clock enable
  assign clock_enable = bin_valid | (|stage_valid[Stages-2:0]);

  // pipelines
  for (genvar word = 0; word < 4; word++) begin : g_word
    cte_cordic #(
      .ITERATIONS (CORDIC_ITERATIONS)
    ) u_cordic (
      .clk       (gated_clk),
      .bin_i     (bin_data[40*word +: 20]),
      .bin_q     (bin_data[40*word + 20 +: 20]),
      .magnitude (magnitude[word])
    );

    assign mag_data[21*word +: 21] = magnitude[word][20:0];

    // The gain bounds x below 2^21 for any 20-bit I and Q.
    assert property (@(posedge clk) !(rst_n && mag_valid && (magnitude[word][22:21] != 2'b00)));
  end

endmodule
