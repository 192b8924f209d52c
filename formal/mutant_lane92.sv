// Original and mutated lane side by side: u_write.row_valid without its reset
module mutant_lane92 (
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

  // First steps, before any clk edge, and the window from a reset's assertion to its
  // first clk edge, where only the mutated flop may differ
  logic first = 1'b1;
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_edge <= !rst_n;
  end

  // Registers that must always match
  logic [33:0] gold_state;
  logic [33:0] gate_state;

  assign gold_state = {gold.u_control.write_open, gold.u_control.readable, gold.u_control.in_ready,
                       gold.u_control.stop_pending, gold.u_control.cubes_left, gold.u_control.write_beat,
                       gold.u_control.write_half, gold.u_control.ctl_busy, gold.u_control.ctl_done,
                       gold.u_write.bank_write};
  assign gate_state = {gate.u_control.write_open, gate.u_control.readable, gate.u_control.in_ready,
                       gate.u_control.stop_pending, gate.u_control.cubes_left, gate.u_control.write_beat,
                       gate.u_control.write_half, gate.u_control.ctl_busy, gate.u_control.ctl_done,
                       gate.u_write.bank_write};

  // Same power-up state, except the mutated flop
  always_comb begin
    if (first) begin
      assume (gold_state == gate_state);
      assume (gold.u_write.row_data == gate.u_write.row_data);
      assume (gold.u_write.row_address == gate.u_write.row_address);
      assume (gold.u_write.bank_address == gate.u_write.bank_address);
      assume (gold.u_write.bank_data == gate.u_write.bank_data);
    end
  end

  // Cut-out modules: equal inputs in, equal outputs back
  always_comb begin
    assume (gold.u_read.free_outputs == gate.u_read.free_outputs);
    assume (gold.u_magnitude.free_outputs == gate.u_magnitude.free_outputs);
    assert (gold.u_read.seen_inputs == gate.u_read.seen_inputs);
    assert (gold.u_magnitude.seen_inputs == gate.u_magnitude.seen_inputs);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      assume (gold.g_bank[bank].u_bank.free_outputs == gate.g_bank[bank].u_bank.free_outputs);
      assert (gold.g_bank[bank].u_bank.seen_inputs == gate.g_bank[bank].u_bank.seen_inputs);
    end
  end

  // Lane ports, and the registers as the induction invariant
  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (!out_valid[0] || out_data[0] == out_data[1]);
    assert (mag_valid[0] == mag_valid[1]);
    assert (!mag_valid[0] || mag_data[0] == mag_data[1]);
    assert (ctl_busy[0] == ctl_busy[1]);
    assert (ctl_done[0] == ctl_done[1]);
    assert (scan_out[0] == scan_out[1]);

    assert (gold_state == gate_state);
    assert (!(rst_n || reset_edge) || gold.u_write.row_valid == gate.u_write.row_valid);
    assert (!gold.u_write.row_valid || gold.u_write.row_data == gate.u_write.row_data);
    assert (!gold.u_write.row_valid || gold.u_write.row_address == gate.u_write.row_address);
    assert (!gold.u_write.bank_write || gold.u_write.bank_address == gate.u_write.bank_address);
    assert (!gold.u_write.bank_write || gold.u_write.bank_data == gate.u_write.bank_data);
  end

endmodule
