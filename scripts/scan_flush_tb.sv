// Scan flush of a cte_lane or cte_top netlist (SCAN_FLUSH_TOP) in shift mode
`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 96;
  localparam int MARKER_AT = 40;
  localparam int MARKER = 16;
  localparam int MOST_CYCLES = 16384;
  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: both clocks at 40 ns and in phase, resets inactive, every other input low
`ifdef SCAN_FLUSH_TOP
  cte_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .rfft_valid  (1'b0),
    .rfft_data   (512'd0),
    .rfft_ready  (),
    .col_valid   (),
    .col_data    (),
    .col_ready   (1'b0),
    .bin_valid   (1'b0),
    .bin_data    (640'd0),
    .det_valid   (),
    .det_mag     (),
    .det_range   (),
    .det_doppler (),
    .det_floor   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  cte_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_data    (128'd0),
    .in_ready   (),
    .out_valid  (),
    .out_data   (),
    .out_ready  (1'b0),
    .bin_valid  (1'b0),
    .bin_data   (160'd0),
    .mag_valid  (),
    .mag_data   (),
    .ctl_start  (1'b0),
    .ctl_stop   (1'b0),
    .ctl_frames (16'd0),
    .ctl_busy   (),
    .ctl_done   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Bit t of the stream into a chain: 0011 repeated, and at MARKER_AT a marker of
  // 1111, the chain number in eight bits and 1111, so that no other latency fits.
  function automatic bit stream(int chain, int t);
    int i;
    if (t >= MARKER_AT && t < MARKER_AT + MARKER) begin
      i = t - MARKER_AT;
      if (i < 4 || i >= 12)
        return 1'b1;
      return chain[11 - i];
    end
    return t % 4 >= 2;
  endfunction

  int length [CHAINS];
  bit invert [CHAINS];
  // A fixed array, since a large array of queues misbehaved in Verilator
  bit observed [CHAINS][MOST_CYCLES];
  int cycles;

  // Shift cycles after which the whole pattern, marker included, leaves the chain, or -1
  function automatic int latency_of(int chain);
    bit found;
    for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
      found = 1'b1;
      for (int i = 0; i < PATTERN && found; i++)
        if ((observed[chain][delay + i] ^ invert[chain]) != stream(chain, i))
          found = 1'b0;
      if (found)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int chains;
    int longest;
    int failures;
    int mismatches;
    int first_mismatch;
    int latency;
    bit expected;
    bit value;

    failures = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN-FLUSH FAIL: the harness has %0d chains, the netlist trace gave %0d", CHAINS, chains);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("invert%0d=%%d", k), flag)) begin
        $display("SCAN-FLUSH FAIL: no length or inversion given for chain %0d", k);
        $finish;
      end
      invert[k] = flag != 0;
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + PATTERN;
    if (cycles > MOST_CYCLES) begin
      $display("SCAN-FLUSH FAIL: a chain of %0d flops is longer than the harness holds", longest);
      $finish;
    end

    // Scan_in changes at the falling edge, and scan_out is read just before it.
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        scan_in[k] = stream(k, t);
      end
      @(negedge clk);
    end

    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int t = length[k]; t < length[k] + PATTERN; t++) begin
        value = observed[k][t] ^ invert[k];
        expected = stream(k, t - length[k]);
        if (value != expected) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = t;
        end
      end
      latency = latency_of(k);
      if (length[k] == 0 || mismatches > 0 || latency != length[k]) begin
        string seen;
        string wanted;
        failures++;
        $display("chain %0d: FAIL, %0d flops traced, pattern out after %0d cycles, %0d of %0d bits wrong (first in cycle %0d)",
                 k, length[k], latency, mismatches, PATTERN, first_mismatch);
        seen = "";
        wanted = "";
        for (int t = length[k]; t < length[k] + PATTERN; t++) begin
          seen = {seen, (observed[k][t] ^ invert[k]) ? "1" : "0"};
          wanted = {wanted, stream(k, t - length[k]) ? "1" : "0"};
        end
        $display("chain %0d: out  %s", k, seen);
        $display("chain %0d: want %s", k, wanted);
      end else
        $display("chain %0d: %0d flops, pattern out after %0d cycles, %0d bits right", k, length[k], latency, PATTERN);
    end
    if (failures > 0)
      $display("SCAN-FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN-FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
