// Detector stream: cell indices, the noise floor of each beat, and the output registers.
// We count u_lane0's magnitude beats at the adder input, so the indices follow whatever
// latency the lanes have. The floor entry of the beat's range bin is read in the same cycle
// and travels beside the two adder levels, which keeps the 64-way read in a cycle of its own.
module cte_top_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_start,
  input  logic        magnitude_valid,
  input  logic        pair_valid,
  input  logic        sum_valid,
  input  logic [91:0] sum,

  output logic [5:0]  floor_range,
  input  logic [27:0] floor_read,

  output logic [5:0]  beat_range,
  output logic [2:0]  beat_column,
  output logic [27:0] beat_floor,

  output logic        det_valid,
  output logic [91:0] det_mag,
  output logic [5:0]  det_range,
  output logic [4:0]  det_doppler,
  output logic [22:0] det_floor
);

  logic [8:0]  beat;
  logic [5:0]  pair_range;
  logic [2:0]  pair_column;
  logic [27:0] pair_floor;
  logic        pair_clk;
  logic        sum_clk;
  logic        output_clk;

  // Beat counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 9'd0;
    end else if (run_start) begin
      beat <= 9'd0;
    end else if (magnitude_valid) begin
      beat <= beat + 9'd1;
    end
  end

  assign floor_range = beat[8:3];

  // Beside the first adder level
  cte_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_range  <= beat[8:3];
    pair_column <= beat[2:0];
    pair_floor  <= floor_read;
  end

  // Beside the second adder level
  cte_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    beat_range  <= pair_range;
    beat_column <= pair_column;
    beat_floor  <= pair_floor;
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= sum_valid;
    end
  end

  cte_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_range   <= 6'd0;
      det_doppler <= 5'd0;
    end else begin
      det_range   <= beat_range;
      det_doppler <= {beat_column, 2'b00};
    end
  end

  always_ff @(posedge output_clk) begin
    det_mag   <= sum;
    det_floor <= beat_floor[27:5];
  end

endmodule
