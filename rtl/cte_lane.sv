// Corner-turn lane: rows in, columns out, magnitudes of returned bins out.
// Rows are written into four skewed SRAM banks and read back as chirp columns, one cube
// in each half of the banks, while the magnitude unit works on the returned bins on its own.
// The write path, the read path and the magnitude unit each run on a gated clock one level
// below the lane root, and their sequencers and valid bits stay on the free clock.
`ifndef CTE_CORDIC_ITERATIONS
`define CTE_CORDIC_ITERATIONS 8
`endif

module cte_lane #(
  parameter int CORDIC_ITERATIONS = `CTE_CORDIC_ITERATIONS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  input  logic         bin_valid,
  input  logic [159:0] bin_data,

  output logic         mag_valid,
  output logic [83:0]  mag_data,

  input  logic         ctl_start,
  input  logic         ctl_stop,
  input  logic [15:0]  ctl_frames,
  output logic         ctl_busy,
  output logic         ctl_done,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic          write_clock;
  logic          read_clock;
  logic          magnitude_clock;
  logic          write_enable;
  logic          read_enable;
  logic          magnitude_enable;

  logic          write_take;
  logic [9:0]    write_address;
  logic          write_last;
  logic [1:0]    readable;
  logic [1:0]    read_release;
  logic          read_idle;

  logic          row_valid;
  logic          bank_write;
  logic [9:0]    write_bank_address;
  logic [127:0]  write_bank_data;
  logic          bank_read;
  logic [39:0]   read_bank_address;
  logic [127:0]  read_bank_data;

  // run control and write sequencer
  cte_lane_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .ctl_start     (ctl_start),
    .ctl_stop      (ctl_stop),
    .ctl_frames    (ctl_frames),
    .ctl_busy      (ctl_busy),
    .ctl_done      (ctl_done),
    .write_take    (write_take),
    .write_address (write_address),
    .write_last    (write_last),
    .readable      (readable),
    .read_release  (read_release),
    .read_idle     (read_idle)
  );

  // write clock: the row registers load whenever in_ready is up, and the
  // port A registers in the cycle after a row was taken
  assign write_enable = in_ready | row_valid;

  cte_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  cte_lane_write u_write (
    .clk           (clk),
    .gated_clk     (write_clock),
    .rst_n         (rst_n),
    .write_take    (write_take),
    .write_address (write_address),
    .in_data       (in_data),
    .row_valid     (row_valid),
    .bank_write    (bank_write),
    .bank_address  (write_bank_address),
    .bank_data     (write_bank_data)
  );

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cte_sram_bank u_bank (
      .clk     (clk),
      .wr_en   (bank_write),
      .wr_addr (write_bank_address),
      .wr_data (write_bank_data[32*bank +: 32]),
      .rd_en   (bank_read),
      .rd_addr (read_bank_address[10*bank +: 10]),
      .rd_data (read_bank_data[32*bank +: 32])
    );
  end

  // read clock: open while a launch is possible or a beat is on its way out
  cte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  cte_lane_read u_read (
    .clk           (clk),
    .gated_clk     (read_clock),
    .rst_n         (rst_n),
    .readable      (readable),
    .write_last    (write_last),
    .write_take    (write_take),
    .read_release  (read_release),
    .read_idle     (read_idle),
    .clock_enable  (read_enable),
    .bank_read     (bank_read),
    .bank_address  (read_bank_address),
    .bank_data     (read_bank_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // magnitude clock: open while a bin arrives or is inside the pipelines
  cte_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clock)
  );

  cte_lane_magnitude #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_magnitude (
    .clk          (clk),
    .gated_clk    (magnitude_clock),
    .rst_n        (rst_n),
    .bin_valid    (bin_valid),
    .bin_data     (bin_data),
    .clock_enable (magnitude_enable),
    .mag_valid    (mag_valid),
    .mag_data     (mag_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
