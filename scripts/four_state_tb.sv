// Four-state reset check of cte_top: no control output unknown once the resets are released
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 400;
  localparam int CONTROLS = 26;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         rfft_valid = 1'b0;
  logic [511:0] rfft_data = '0;
  logic         rfft_ready;
  logic         col_valid;
  logic [511:0] col_data;
  logic         col_ready = 1'b1;
  logic         bin_valid = 1'b0;
  logic [639:0] bin_data = '0;
  logic         det_valid;
  logic [91:0]  det_mag;
  logic [5:0]   det_range;
  logic [4:0]   det_doppler;
  logic [22:0]  det_floor;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  cte_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rfft_valid  (rfft_valid),
    .rfft_data   (rfft_data),
    .rfft_ready  (rfft_ready),
    .col_valid   (col_valid),
    .col_data    (col_data),
    .col_ready   (col_ready),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .det_valid   (det_valid),
    .det_mag     (det_mag),
    .det_range   (det_range),
    .det_doppler (det_doppler),
    .det_floor   (det_floor),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Control outputs, top pins first, then each lane's
  wire [CONTROLS-1:0] control = {
    rfft_ready, col_valid, det_valid, apb_pready, apb_pslverr, apb_irq,
    dut.u_lane0.in_ready, dut.u_lane0.out_valid, dut.u_lane0.mag_valid, dut.u_lane0.ctl_busy, dut.u_lane0.ctl_done,
    dut.u_lane1.in_ready, dut.u_lane1.out_valid, dut.u_lane1.mag_valid, dut.u_lane1.ctl_busy, dut.u_lane1.ctl_done,
    dut.u_lane2.in_ready, dut.u_lane2.out_valid, dut.u_lane2.mag_valid, dut.u_lane2.ctl_busy, dut.u_lane2.ctl_done,
    dut.u_lane3.in_ready, dut.u_lane3.out_valid, dut.u_lane3.mag_valid, dut.u_lane3.ctl_busy, dut.u_lane3.ctl_done
  };

  string control_name [CONTROLS] = '{
    "rfft_ready", "col_valid", "det_valid", "apb_pready", "apb_pslverr", "apb_irq",
    "u_lane0.in_ready", "u_lane0.out_valid", "u_lane0.mag_valid", "u_lane0.ctl_busy", "u_lane0.ctl_done",
    "u_lane1.in_ready", "u_lane1.out_valid", "u_lane1.mag_valid", "u_lane1.ctl_busy", "u_lane1.ctl_done",
    "u_lane2.in_ready", "u_lane2.out_valid", "u_lane2.mag_valid", "u_lane2.ctl_busy", "u_lane2.ctl_done",
    "u_lane3.in_ready", "u_lane3.out_valid", "u_lane3.mag_valid", "u_lane3.ctl_busy", "u_lane3.ctl_done"
  };

  // Sampling starts once both resets are released
  logic        released = 1'b0;
  int          samples = 0;
  logic [CONTROLS-1:0] seen_unknown = '0;

  task automatic sample(string edge_name);
    logic value;
    for (int i = 0; i < CONTROLS; i++) begin
      value = control[CONTROLS-1-i];
      if (value !== 1'b0 && value !== 1'b1 && !seen_unknown[i]) begin
        seen_unknown[i] = 1'b1;
        $display("unknown %s = %b at %0.1f ns (%s)", control_name[i], value, $realtime, edge_name);
      end
    end
    samples++;
  endtask

  always @(negedge clk)
    if (released)
      sample("clk");

  always @(negedge pclk)
    if (released)
      sample("pclk");

  // Data outputs may stay unknown until their first valid beat
  task automatic report_data(string name, logic [1023:0] value, int width);
    int unknown;
    unknown = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        unknown++;
    $display("data %s: %0d of %0d bits unknown", name, unknown, width);
  endtask

  // One APB read, two cycles or more, given up after 64 pclk cycles
  task automatic apb_read(logic [11:0] address);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    $display("apb read 0x%03h: pready %b pslverr %b prdata %h after %0d cycles", address, apb_pready, apb_pslverr,
             apb_prdata, waited);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    int unknown_count;

    // Both resets asserted together for exactly their minimum lengths
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(APB_RESET_CYCLES * PCLK_PERIOD) presetn = 1'b1;
    join
    released = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    repeat (RUN_CYCLES / 2) @(posedge clk);
    apb_read(12'h004);
    apb_read(12'h008);
    repeat (RUN_CYCLES / 2) @(posedge clk);

    report_data("col_data", 1024'(col_data), 512);
    report_data("det_mag", 1024'(det_mag), 92);
    report_data("det_range", 1024'(det_range), 6);
    report_data("det_doppler", 1024'(det_doppler), 5);
    report_data("det_floor", 1024'(det_floor), 23);
    report_data("apb_prdata", 1024'(apb_prdata), 32);
    report_data("scan_out", 1024'(scan_out), 21);
    report_data("u_lane0.out_data", 1024'(dut.u_lane0.out_data), 128);
    report_data("u_lane0.mag_data", 1024'(dut.u_lane0.mag_data), 84);

    unknown_count = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (seen_unknown[i])
        unknown_count++;
    $display("%0d samples of %0d control outputs after reset", samples, CONTROLS);
    if (samples == 0)
      $display("FOUR-STATE FAIL: nothing sampled");
    else if (unknown_count > 0)
      $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown after reset", unknown_count, CONTROLS);
    else
      $display("FOUR-STATE PASS: %0d control outputs known after reset", CONTROLS);
    $finish;
  end

endmodule
