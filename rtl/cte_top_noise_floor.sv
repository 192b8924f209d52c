// Noise floor: one 28-bit entry per range bin (23 integer and 5 fraction bits) in flops.
// Each beat's four sums are added in two stages and accumulated over the eight beats of a
// range bin, giving S, whose value read as 23.5 fixed point is the mean. After the eighth beat
// the entry moves towards it, nf <= nf + ((S - nf) >>> alpha), over three more stages. The
// entry value used is the one read for the detector, so it is always the value before this
// cube's update. Two read ports serve the detector and the APB hold register.
module cte_top_noise_floor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  alpha,

  input  logic        beat_valid,
  input  logic [91:0] beat_sum,
  input  logic [5:0]  beat_range,
  input  logic [2:0]  beat_column,
  input  logic [27:0] beat_floor,

  input  logic [5:0]  detector_range,
  output logic [27:0] detector_floor,
  input  logic [5:0]  apb_range,
  output logic [27:0] apb_floor,

  output logic        idle
);

  logic        pair_valid;
  logic [23:0] pair_low;
  logic [23:0] pair_high;
  logic        pair_first;
  logic        pair_last;
  logic [5:0]  pair_range;
  logic [27:0] pair_floor;

  logic        total_valid;
  logic [24:0] total;
  logic        total_first;
  logic        total_last;
  logic [5:0]  total_range;
  logic [27:0] total_floor;

  logic        mean_valid;
  logic [27:0] mean;
  logic [5:0]  mean_range;
  logic [27:0] mean_floor;

  logic        difference_valid;
  logic signed [28:0] difference;
  logic [5:0]  difference_range;
  logic [27:0] difference_floor;

  logic        step_valid;
  logic signed [28:0] step;
  logic [5:0]  step_range;
  logic [27:0] step_floor;
  logic [27:0] updated;

  logic        pair_clk;
  logic        total_clk;
  logic        mean_clk;
  logic        difference_clk;
  logic        step_clk;

  logic [27:0] entry [64];

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid       <= 1'b0;
      total_valid      <= 1'b0;
      mean_valid       <= 1'b0;
      difference_valid <= 1'b0;
      step_valid       <= 1'b0;
    end else begin
      pair_valid       <= beat_valid;
      total_valid      <= pair_valid;
      mean_valid       <= total_valid & total_last;
      difference_valid <= mean_valid;
      step_valid       <= difference_valid;
    end
  end

  // Beat sum, first half
  cte_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low   <= {1'b0, beat_sum[22:0]} + {1'b0, beat_sum[45:23]};
    pair_high  <= {1'b0, beat_sum[68:46]} + {1'b0, beat_sum[91:69]};
    pair_first <= (beat_column == 3'd0);
    pair_last  <= (beat_column == 3'd7);
    pair_range <= beat_range;
    pair_floor <= beat_floor;
  end

  // Beat sum, second half
  cte_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total       <= {1'b0, pair_low} + {1'b0, pair_high};
    total_first <= pair_first;
    total_last  <= pair_last;
    total_range <= pair_range;
    total_floor <= pair_floor;
  end

  // Range bin sum
  cte_clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean       <= (total_first ? 28'd0 : mean) + {3'd0, total};
    mean_range <= total_range;
    mean_floor <= total_floor;
  end

  // Difference to the entry
  cte_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (mean_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference       <= {1'b0, mean} - {1'b0, mean_floor};
    difference_range <= mean_range;
    difference_floor <= mean_floor;
  end

  // Scaled step
  cte_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step       <= difference >>> alpha;
    step_range <= difference_range;
    step_floor <= difference_floor;
  end

  // The new value lies between the old entry and S, so 28 bits hold it.
  assign updated = step_floor + step[27:0];

  // Entries
  for (genvar r = 0; r < 64; r++) begin : g_entry
    logic [27:0] value;
    logic        value_clk;

    cte_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (step_valid & (step_range == 6'(r))),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 28'd0;
      end else begin
        value <= updated;
      end
    end

    assign entry[r] = value;
  end

  // Read ports
  assign detector_floor = entry[detector_range];
  assign apb_floor      = entry[apb_range];

  assign idle = ~(pair_valid | total_valid | mean_valid | difference_valid | step_valid);

endmodule
