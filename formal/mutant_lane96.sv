// Original and mutated lane side by side: the magnitude clock enable held at 1
`ifndef CTE_CORDIC_ITERATIONS
`define CTE_CORDIC_ITERATIONS 8
`endif

module mutant_lane96 (
  input logic clk,
  input logic rst_n
);

  // Lane inputs, left free
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_ready;
  logic         bin_valid;
  logic [159:0] bin_data;
  logic         ctl_start;
  logic         ctl_stop;
  logic [15:0]  ctl_frames;

  // Lane outputs of each design
  logic         in_ready [2];
  logic         out_valid [2];
  logic [127:0] out_data [2];
  logic         mag_valid [2];
  logic [83:0]  mag_data [2];
  logic         ctl_busy [2];
  logic         ctl_done [2];
  logic [3:0]   scan_out [2];

  cte_lane gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_ready  (out_ready),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .mag_valid  (mag_valid[0]),
    .mag_data   (mag_data[0]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (ctl_busy[0]),
    .ctl_done   (ctl_done[0]),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out[0])
  );

  gate_cte_lane gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_ready  (out_ready),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .mag_valid  (mag_valid[1]),
    .mag_data   (mag_data[1]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (ctl_busy[1]),
    .ctl_done   (ctl_done[1]),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out[1])
  );

  localparam int Iterations = `CTE_CORDIC_ITERATIONS;
  localparam int Stages = Iterations + 2;

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Same power-up state
  always_comb begin
    if (first) begin
      assume (gold.u_magnitude.stage_valid == gate.u_magnitude.stage_valid);
    end
  end

  // Cut-out modules: equal inputs in, equal outputs back
  always_comb begin
    assume (gold.u_control.free_outputs == gate.u_control.free_outputs);
    assume (gold.u_write.free_outputs == gate.u_write.free_outputs);
    assume (gold.u_read.free_outputs == gate.u_read.free_outputs);
    assert (gold.u_control.seen_inputs == gate.u_control.seen_inputs);
    assert (gold.u_write.seen_inputs == gate.u_write.seen_inputs);
    assert (gold.u_read.seen_inputs == gate.u_read.seen_inputs);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      assume (gold.g_bank[bank].u_bank.free_outputs == gate.g_bank[bank].u_bank.free_outputs);
      assert (gold.g_bank[bank].u_bank.seen_inputs == gate.g_bank[bank].u_bank.seen_inputs);
    end
  end

  // Lane ports
  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (!out_valid[0] || out_data[0] == out_data[1]);
    assert (mag_valid[0] == mag_valid[1]);
    assert (!mag_valid[0] || mag_data[0] == mag_data[1]);
    assert (ctl_busy[0] == ctl_busy[1]);
    assert (ctl_done[0] == ctl_done[1]);
    assert (scan_out[0] == scan_out[1]);
    assert (gold.u_magnitude.stage_valid == gate.u_magnitude.stage_valid);
  end

  // Induction invariant: every pipeline stage that holds a valid bin holds the same bin.
  // stage_valid[0] marks the bin registers, [1] the fold, and [j] iteration j - 2.
  for (genvar word = 0; word < 4; word++) begin : g_word
    always_comb begin
      if (gold.u_magnitude.stage_valid[0]) begin
        assert (gold.u_magnitude.g_word[word].u_cordic.sample_i == gate.u_magnitude.g_word[word].u_cordic.sample_i);
        assert (gold.u_magnitude.g_word[word].u_cordic.sample_q == gate.u_magnitude.g_word[word].u_cordic.sample_q);
      end
      for (int stage = 1; stage < Stages; stage++) begin
        if (gold.u_magnitude.stage_valid[stage]) begin
          assert (gold.u_magnitude.g_word[word].u_cordic.x[stage - 1] == gate.u_magnitude.g_word[word].u_cordic.x[stage - 1]);
          if (stage - 1 < Iterations) begin
            assert (gold.u_magnitude.g_word[word].u_cordic.y[stage - 1] == gate.u_magnitude.g_word[word].u_cordic.y[stage - 1]);
          end
        end
      end
    end
  end

endmodule
