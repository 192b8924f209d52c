// Original and mutated lane side by side: data_valid in the read clock enable held at 1
module mutant_lane99 (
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

  // Cut-out modules: equal inputs in, equal outputs back
  always_comb begin
    assume (gold.u_control.free_outputs == gate.u_control.free_outputs);
    assume (gold.u_write.free_outputs == gate.u_write.free_outputs);
    assume (gold.u_magnitude.free_outputs == gate.u_magnitude.free_outputs);
    assert (gold.u_control.seen_inputs == gate.u_control.seen_inputs);
    assert (gold.u_write.seen_inputs == gate.u_write.seen_inputs);
    assert (gold.u_magnitude.seen_inputs == gate.u_magnitude.seen_inputs);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      assume (gold.g_bank[bank].u_bank.free_outputs == gate.g_bank[bank].u_bank.free_outputs);
      assert (gold.g_bank[bank].u_bank.seen_inputs == gate.g_bank[bank].u_bank.seen_inputs);
    end
  end

  // Read registers with a reset
  logic [22:0] gold_state;
  logic [22:0] gate_state;

  assign gold_state = {gold.u_read.read_half, gold.u_read.read_beat, gold.u_read.credit_count, gold.u_read.bank_read,
                       gold.u_read.data_valid, gold.u_read.capture_valid, gold.u_read.out_valid,
                       gold.u_read.store_count, gold.u_read.store_write, gold.u_read.store_read};
  assign gate_state = {gate.u_read.read_half, gate.u_read.read_beat, gate.u_read.credit_count, gate.u_read.bank_read,
                       gate.u_read.data_valid, gate.u_read.capture_valid, gate.u_read.out_valid,
                       gate.u_read.store_count, gate.u_read.store_write, gate.u_read.store_read};

  // FIFO entries between the read and the write pointer
  logic [2:0] occupied;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      occupied[entry] = ((entry + 3 - gold.u_read.store_read) % 3) < gold.u_read.store_count;
    end
  end

  // Lane ports, and the registers as the induction invariant. The read clock loads the
  // data registers in more cycles in the mutant, so each is compared only while the valid
  // bit that goes with it is set.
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
    assert (!gold.u_read.bank_read || gold.u_read.bank_address == gate.u_read.bank_address);
    assert (!gold.u_read.bank_read || gold.u_read.address_rotate == gate.u_read.address_rotate);
    assert (!gold.u_read.data_valid || gold.u_read.data_rotate == gate.u_read.data_rotate);
    assert (!gold.u_read.capture_valid || gold.u_read.capture_rotate == gate.u_read.capture_rotate);
    assert (!gold.u_read.capture_valid || gold.u_read.capture_data == gate.u_read.capture_data);
    assert (!gold.u_read.out_valid || gold.u_read.out_data == gate.u_read.out_data);
    for (int entry = 0; entry < 3; entry++) begin
      assert (!occupied[entry] || gold.u_read.store[entry] == gate.u_read.store[entry]);
    end
  end

  // Reachable states of the read path: the FIFO pointers stay in range and apart by the
  // count, and every credit in use is a beat in flight, in the store or at the output
  always_comb begin
    assert (gold.u_read.store_read != 2'd3);
    assert (gold.u_read.store_write != 2'd3);
    assert (int'(gold.u_read.store_write) == (int'(gold.u_read.store_read) + int'(gold.u_read.store_count)) % 3);
    assert (int'(gold.u_read.credit_count) == int'(gold.u_read.bank_read) + int'(gold.u_read.data_valid)
            + int'(gold.u_read.capture_valid) + int'(gold.u_read.store_count) + int'(gold.u_read.out_valid));
    assert (gold.u_read.credit_count <= 3'd4);
    assert (gold.u_read.store_count == 2'd0 || gold.u_read.out_valid);
  end

endmodule
