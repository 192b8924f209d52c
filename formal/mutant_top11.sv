// Original and mutated top side by side: u_adder_final.out_valid without its reset
module mutant_top11 (
  input logic clk,
  input logic rst_n
);

  // Top inputs, left free
  logic         pclk;
  logic         presetn;
  logic         rfft_valid;
  logic [511:0] rfft_data;
  logic         col_ready;
  logic         bin_valid;
  logic [639:0] bin_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  // Top outputs of each design
  logic         rfft_ready [2];
  logic         col_valid [2];
  logic [511:0] col_data [2];
  logic         det_valid [2];
  logic [91:0]  det_mag [2];
  logic [5:0]   det_range [2];
  logic [4:0]   det_doppler [2];
  logic [22:0]  det_floor [2];
  logic [31:0]  apb_prdata [2];
  logic         apb_pready [2];
  logic         apb_pslverr [2];
  logic         apb_irq [2];
  logic [20:0]  scan_out [2];

  cte_top gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rfft_valid  (rfft_valid),
    .rfft_data   (rfft_data),
    .rfft_ready  (rfft_ready[0]),
    .col_valid   (col_valid[0]),
    .col_data    (col_data[0]),
    .col_ready   (col_ready),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .det_valid   (det_valid[0]),
    .det_mag     (det_mag[0]),
    .det_range   (det_range[0]),
    .det_doppler (det_doppler[0]),
    .det_floor   (det_floor[0]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0]),
    .apb_irq     (apb_irq[0]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out[0])
  );

  gate_cte_top gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rfft_valid  (rfft_valid),
    .rfft_data   (rfft_data),
    .rfft_ready  (rfft_ready[1]),
    .col_valid   (col_valid[1]),
    .col_data    (col_data[1]),
    .col_ready   (col_ready),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .det_valid   (det_valid[1]),
    .det_mag     (det_mag[1]),
    .det_range   (det_range[1]),
    .det_doppler (det_doppler[1]),
    .det_floor   (det_floor[1]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1]),
    .apb_irq     (apb_irq[1]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out[1])
  );

  // First steps, before any clk edge, and the window from the assertion of the core reset
  // to its first clk edge, where only the mutated flop may differ
  logic first = 1'b1;
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_edge <= !gold.rst_core_n;
  end

  // Registers that must always match, and the noise-floor input registers, which must
  // match while they hold a beat
  logic [3000:0] gold_state;
  logic [3000:0] gate_state;
  logic [99:0]   gold_pair;
  logic [99:0]   gate_pair;

  assign gold_state = 3001'({gold.u_reset_core.meta, gold.u_reset_core.held, gold.u_reset_apb.meta, gold.u_reset_apb.held,
     gold.u_adder_north.captured_valid, gold.u_adder_north.out_valid, gold.u_adder_north.captured_a,
     gold.u_adder_north.captured_b, gold.u_adder_north.sum,
     gold.u_adder_south.captured_valid, gold.u_adder_south.out_valid, gold.u_adder_south.captured_a,
     gold.u_adder_south.captured_b, gold.u_adder_south.sum,
     gold.u_adder_final.sum,
     gold.u_detector.beat, gold.u_detector.pair_range, gold.u_detector.pair_column, gold.u_detector.pair_floor,
     gold.u_detector.beat_range, gold.u_detector.beat_column, gold.u_detector.beat_floor,
     gold.u_detector.det_valid, gold.u_detector.det_range, gold.u_detector.det_doppler,
     gold.u_noise_floor.pair_valid, gold.u_noise_floor.total_valid, gold.u_noise_floor.mean_valid,
     gold.u_noise_floor.difference_valid, gold.u_noise_floor.step_valid,
     gold.u_noise_floor.total, gold.u_noise_floor.total_first, gold.u_noise_floor.total_last,
     gold.u_noise_floor.total_range, gold.u_noise_floor.total_floor,
     gold.u_noise_floor.mean, gold.u_noise_floor.mean_range, gold.u_noise_floor.mean_floor,
     gold.u_noise_floor.difference, gold.u_noise_floor.difference_range, gold.u_noise_floor.difference_floor,
     gold.u_noise_floor.step, gold.u_noise_floor.step_range, gold.u_noise_floor.step_floor,
     gold.u_control.u_sync_start_req.meta, gold.u_control.u_sync_start_req.q,
     gold.u_control.u_sync_stop_req.meta, gold.u_control.u_sync_stop_req.q,
     gold.u_control.u_sync_nf_req.meta, gold.u_control.u_sync_nf_req.q,
     gold.u_control.u_sync_done_ack.meta, gold.u_control.u_sync_done_ack.q,
     gold.u_control.settle, gold.u_control.core_in_reset, gold.u_control.start_ack, gold.u_control.stop_ack,
     gold.u_control.nf_seen, gold.u_control.nf_ack, gold.u_control.run_active, gold.u_control.done_req,
     gold.u_control.run_busy, gold.u_control.ctl_start, gold.u_control.ctl_stop, gold.u_control.ctl_frames,
     gold.u_control.alpha, gold.u_control.nf_copy, gold.u_control.nf_read_index, gold.u_control.nf_hold});
  assign gate_state = 3001'({gate.u_reset_core.meta, gate.u_reset_core.held, gate.u_reset_apb.meta, gate.u_reset_apb.held,
     gate.u_adder_north.captured_valid, gate.u_adder_north.out_valid, gate.u_adder_north.captured_a,
     gate.u_adder_north.captured_b, gate.u_adder_north.sum,
     gate.u_adder_south.captured_valid, gate.u_adder_south.out_valid, gate.u_adder_south.captured_a,
     gate.u_adder_south.captured_b, gate.u_adder_south.sum,
     gate.u_adder_final.sum,
     gate.u_detector.beat, gate.u_detector.pair_range, gate.u_detector.pair_column, gate.u_detector.pair_floor,
     gate.u_detector.beat_range, gate.u_detector.beat_column, gate.u_detector.beat_floor,
     gate.u_detector.det_valid, gate.u_detector.det_range, gate.u_detector.det_doppler,
     gate.u_noise_floor.pair_valid, gate.u_noise_floor.total_valid, gate.u_noise_floor.mean_valid,
     gate.u_noise_floor.difference_valid, gate.u_noise_floor.step_valid,
     gate.u_noise_floor.total, gate.u_noise_floor.total_first, gate.u_noise_floor.total_last,
     gate.u_noise_floor.total_range, gate.u_noise_floor.total_floor,
     gate.u_noise_floor.mean, gate.u_noise_floor.mean_range, gate.u_noise_floor.mean_floor,
     gate.u_noise_floor.difference, gate.u_noise_floor.difference_range, gate.u_noise_floor.difference_floor,
     gate.u_noise_floor.step, gate.u_noise_floor.step_range, gate.u_noise_floor.step_floor,
     gate.u_control.u_sync_start_req.meta, gate.u_control.u_sync_start_req.q,
     gate.u_control.u_sync_stop_req.meta, gate.u_control.u_sync_stop_req.q,
     gate.u_control.u_sync_nf_req.meta, gate.u_control.u_sync_nf_req.q,
     gate.u_control.u_sync_done_ack.meta, gate.u_control.u_sync_done_ack.q,
     gate.u_control.settle, gate.u_control.core_in_reset, gate.u_control.start_ack, gate.u_control.stop_ack,
     gate.u_control.nf_seen, gate.u_control.nf_ack, gate.u_control.run_active, gate.u_control.done_req,
     gate.u_control.run_busy, gate.u_control.ctl_start, gate.u_control.ctl_stop, gate.u_control.ctl_frames,
     gate.u_control.alpha, gate.u_control.nf_copy, gate.u_control.nf_read_index, gate.u_control.nf_hold});
  assign gold_pair = 100'({gold.u_noise_floor.pair_low, gold.u_noise_floor.pair_high, gold.u_noise_floor.pair_first,
     gold.u_noise_floor.pair_last, gold.u_noise_floor.pair_range, gold.u_noise_floor.pair_floor});
  assign gate_pair = 100'({gate.u_noise_floor.pair_low, gate.u_noise_floor.pair_high, gate.u_noise_floor.pair_first,
     gate.u_noise_floor.pair_last, gate.u_noise_floor.pair_range, gate.u_noise_floor.pair_floor});

  // Same power-up state, except the mutated flop
  always_comb begin
    if (first) begin
      assume (gold_state == gate_state);
      assume (gold_pair == gate_pair);
      assume (gold.u_detector.det_mag == gate.u_detector.det_mag);
      assume (gold.u_detector.det_floor == gate.u_detector.det_floor);
    end
  end

  for (genvar range = 0; range < 64; range++) begin : g_entry
    always_comb begin
      if (first) begin
        assume (gold.u_noise_floor.g_entry[range].value == gate.u_noise_floor.g_entry[range].value);
      end
      assert (gold.u_noise_floor.g_entry[range].value == gate.u_noise_floor.g_entry[range].value);
    end
  end

  // Cut-out modules: equal inputs in, equal outputs back
  always_comb begin
    assume (gold.u_lane0.free_outputs == gate.u_lane0.free_outputs);
    assume (gold.u_lane1.free_outputs == gate.u_lane1.free_outputs);
    assume (gold.u_lane2.free_outputs == gate.u_lane2.free_outputs);
    assume (gold.u_lane3.free_outputs == gate.u_lane3.free_outputs);
    assume (gold.u_column.free_outputs == gate.u_column.free_outputs);
    assume (gold.u_bins.free_outputs == gate.u_bins.free_outputs);
    assume (gold.u_apb.free_outputs == gate.u_apb.free_outputs);
    assert (gold.u_lane0.seen_inputs == gate.u_lane0.seen_inputs);
    assert (gold.u_lane1.seen_inputs == gate.u_lane1.seen_inputs);
    assert (gold.u_lane2.seen_inputs == gate.u_lane2.seen_inputs);
    assert (gold.u_lane3.seen_inputs == gate.u_lane3.seen_inputs);
    assert (gold.u_column.seen_inputs == gate.u_column.seen_inputs);
    assert (gold.u_bins.seen_inputs == gate.u_bins.seen_inputs);
    assert (gold.u_apb.seen_inputs == gate.u_apb.seen_inputs);
  end

  // Top ports, and the registers as the induction invariant
  always_comb begin
    assert (rfft_ready[0] == rfft_ready[1]);
    assert (col_valid[0] == col_valid[1]);
    assert (!col_valid[0] || col_data[0] == col_data[1]);
    assert (det_valid[0] == det_valid[1]);
    assert (!det_valid[0] || det_mag[0] == det_mag[1]);
    assert (det_range[0] == det_range[1]);
    assert (det_doppler[0] == det_doppler[1]);
    assert (!det_valid[0] || det_floor[0] == det_floor[1]);
    assert (apb_prdata[0] == apb_prdata[1]);
    assert (apb_pready[0] == apb_pready[1]);
    assert (apb_pslverr[0] == apb_pslverr[1]);
    assert (apb_irq[0] == apb_irq[1]);
    assert (scan_out[0] == scan_out[1]);

    assert (gold_state == gate_state);
    assert (!(gold.rst_core_n || reset_edge) || gold.u_adder_final.out_valid == gate.u_adder_final.out_valid);
    assert (!gold.u_noise_floor.pair_valid || gold_pair == gate_pair);
    assert (!gold.u_detector.det_valid || gold.u_detector.det_mag == gate.u_detector.det_mag);
    assert (!gold.u_detector.det_valid || gold.u_detector.det_floor == gate.u_detector.det_floor);
  end

endmodule
