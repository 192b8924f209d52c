// Fennimore-CTE top level: four corner-turn lanes and the logic they share.
// Rows fan out to the lanes, and columns leave through a single skid stage. Bins return
// through one register stage, and the lanes' magnitudes are summed per cell, streamed to the
// detector and averaged into the noise floor. Runs are started and collected over APB.
module cte_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rfft_valid,
  input  logic [511:0] rfft_data,
  output logic         rfft_ready,

  output logic         col_valid,
  output logic [511:0] col_data,
  input  logic         col_ready,

  input  logic         bin_valid,
  input  logic [639:0] bin_data,

  output logic         det_valid,
  output logic [91:0]  det_mag,
  output logic [5:0]   det_range,
  output logic [4:0]   det_doppler,
  output logic [22:0]  det_floor,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         rst_core_n;
  logic         rst_apb_n;

  logic         lane_in_valid;
  logic [3:0]   lane_in_ready;
  logic [3:0]   lane_out_valid;
  logic [511:0] lane_out_data;
  logic         lane_out_ready;
  logic         lane_bin_valid;
  logic [639:0] lane_bin_data;
  logic [3:0]   lane_mag_valid;
  logic [335:0] lane_mag_data;
  logic [3:0]   lane_busy;
  logic [3:0]   lane_done;

  logic         ctl_start;
  logic         ctl_stop;
  logic [15:0]  ctl_frames;
  logic [3:0]   alpha;

  logic         start_req;
  logic         stop_req;
  logic         nf_req;
  logic [5:0]   nf_index;
  logic [15:0]  frames_transfer;
  logic [3:0]   alpha_transfer;
  logic         done_ack;
  logic         start_ack;
  logic         stop_ack;
  logic         nf_ack;
  logic         run_busy;
  logic         core_in_reset;
  logic         done_req;
  logic [27:0]  nf_hold;
  logic [5:0]   nf_read_index;
  logic [27:0]  nf_read_data;

  logic         column_empty;
  logic         bins_idle;
  logic         north_captured;
  logic         north_valid;
  logic [87:0]  north_sum;
  logic         south_captured;
  logic         south_valid;
  logic [87:0]  south_sum;
  logic         pair_valid;
  logic         sum_valid;
  logic [91:0]  sum;
  logic [5:0]   floor_range;
  logic [27:0]  floor_read;
  logic [5:0]   beat_range;
  logic [2:0]   beat_column;
  logic [27:0]  beat_floor;
  logic         floor_idle;
  logic         top_idle;

  // Reset synchronizers
  cte_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  cte_reset_sync u_reset_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_n)
  );

  // Row fan-out
  assign rfft_ready    = &lane_in_ready;
  assign lane_in_valid = rfft_valid & rfft_ready;

  // Lanes

  cte_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   (lane_in_valid),
    .in_data    (rfft_data[128*0 +: 128]),
    .in_ready   (lane_in_ready[0]),
    .out_valid  (lane_out_valid[0]),
    .out_data   (lane_out_data[128*0 +: 128]),
    .out_ready  (lane_out_ready),
    .bin_valid  (lane_bin_valid),
    .bin_data   (lane_bin_data[160*0 +: 160]),
    .mag_valid  (lane_mag_valid[0]),
    .mag_data   (lane_mag_data[84*0 +: 84]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (lane_busy[0]),
    .ctl_done   (lane_done[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*0 +: 4]),
    .scan_out   (scan_out[4*0 +: 4])
  );

  cte_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   (lane_in_valid),
    .in_data    (rfft_data[128*1 +: 128]),
    .in_ready   (lane_in_ready[1]),
    .out_valid  (lane_out_valid[1]),
    .out_data   (lane_out_data[128*1 +: 128]),
    .out_ready  (lane_out_ready),
    .bin_valid  (lane_bin_valid),
    .bin_data   (lane_bin_data[160*1 +: 160]),
    .mag_valid  (lane_mag_valid[1]),
    .mag_data   (lane_mag_data[84*1 +: 84]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (lane_busy[1]),
    .ctl_done   (lane_done[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*1 +: 4]),
    .scan_out   (scan_out[4*1 +: 4])
  );

  cte_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   (lane_in_valid),
    .in_data    (rfft_data[128*2 +: 128]),
    .in_ready   (lane_in_ready[2]),
    .out_valid  (lane_out_valid[2]),
    .out_data   (lane_out_data[128*2 +: 128]),
    .out_ready  (lane_out_ready),
    .bin_valid  (lane_bin_valid),
    .bin_data   (lane_bin_data[160*2 +: 160]),
    .mag_valid  (lane_mag_valid[2]),
    .mag_data   (lane_mag_data[84*2 +: 84]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (lane_busy[2]),
    .ctl_done   (lane_done[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*2 +: 4]),
    .scan_out   (scan_out[4*2 +: 4])
  );

  cte_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .in_valid   (lane_in_valid),
    .in_data    (rfft_data[128*3 +: 128]),
    .in_ready   (lane_in_ready[3]),
    .out_valid  (lane_out_valid[3]),
    .out_data   (lane_out_data[128*3 +: 128]),
    .out_ready  (lane_out_ready),
    .bin_valid  (lane_bin_valid),
    .bin_data   (lane_bin_data[160*3 +: 160]),
    .mag_valid  (lane_mag_valid[3]),
    .mag_data   (lane_mag_data[84*3 +: 84]),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_frames (ctl_frames),
    .ctl_busy   (lane_busy[3]),
    .ctl_done   (lane_done[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*3 +: 4]),
    .scan_out   (scan_out[4*3 +: 4])
  );

  assign scan_out[20:16] = 5'd0;

  // Column stage
  cte_top_column u_column (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .lane_valid (&lane_out_valid),
    .lane_data  (lane_out_data),
    .lane_ready (lane_out_ready),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_ready  (col_ready),
    .empty      (column_empty)
  );

  // Bin stage
  cte_top_bins u_bins (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .bin_valid       (bin_valid),
    .bin_data        (bin_data),
    .column_sent     (col_valid & col_ready),
    .magnitude_valid (lane_mag_valid[0]),
    .lane_bin_valid  (lane_bin_valid),
    .lane_bin_data   (lane_bin_data),
    .idle            (bins_idle)
  );

  // Magnitude adder
  cte_top_adder_pair u_adder_north (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .in_valid       (lane_mag_valid[0]),
    .magnitude_a    (lane_mag_data[0 +: 84]),
    .magnitude_b    (lane_mag_data[84 +: 84]),
    .captured_valid (north_captured),
    .out_valid      (north_valid),
    .sum         (north_sum)
  );

  cte_top_adder_pair u_adder_south (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .in_valid       (lane_mag_valid[2]),
    .magnitude_a    (lane_mag_data[168 +: 84]),
    .magnitude_b    (lane_mag_data[252 +: 84]),
    .captured_valid (south_captured),
    .out_valid      (south_valid),
    .sum         (south_sum)
  );

  assign pair_valid = north_valid & south_valid;

  cte_top_adder_final u_adder_final (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .sum_a     (north_sum),
    .sum_b     (south_sum),
    .out_valid (sum_valid),
    .sum       (sum)
  );

  // Detector stream
  cte_top_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .run_start       (ctl_start),
    .magnitude_valid (north_captured),
    .pair_valid      (pair_valid),
    .sum_valid       (sum_valid),
    .sum             (sum),
    .floor_range     (floor_range),
    .floor_read      (floor_read),
    .beat_range      (beat_range),
    .beat_column     (beat_column),
    .beat_floor      (beat_floor),
    .det_valid       (det_valid),
    .det_mag         (det_mag),
    .det_range       (det_range),
    .det_doppler     (det_doppler),
    .det_floor       (det_floor)
  );

  // Noise floor
  cte_top_noise_floor u_noise_floor (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .alpha          (alpha),
    .beat_valid     (sum_valid),
    .beat_sum       (sum),
    .beat_range     (beat_range),
    .beat_column    (beat_column),
    .beat_floor     (beat_floor),
    .detector_range (floor_range),
    .detector_floor (floor_read),
    .apb_range      (nf_read_index),
    .apb_floor      (nf_read_data),
    .idle           (floor_idle)
  );

  // Run control
  assign top_idle = column_empty & bins_idle & ~north_captured & ~south_captured
                  & ~north_valid & ~south_valid & ~sum_valid
                  & ~det_valid & floor_idle;

  cte_top_control u_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .start_req       (start_req),
    .stop_req        (stop_req),
    .nf_req          (nf_req),
    .nf_index        (nf_index),
    .frames_transfer (frames_transfer),
    .alpha_transfer  (alpha_transfer),
    .done_ack        (done_ack),
    .start_ack       (start_ack),
    .stop_ack        (stop_ack),
    .nf_ack          (nf_ack),
    .run_busy        (run_busy),
    .core_in_reset   (core_in_reset),
    .done_req        (done_req),
    .nf_hold         (nf_hold),
    .nf_read_index   (nf_read_index),
    .nf_read_data    (nf_read_data),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .top_idle        (top_idle),
    .ctl_start       (ctl_start),
    .ctl_stop        (ctl_stop),
    .ctl_frames      (ctl_frames),
    .alpha           (alpha)
  );

  // APB registers
  cte_top_apb u_apb (
    .pclk            (pclk),
    .rst_n           (rst_apb_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (apb_irq),
    .start_req       (start_req),
    .stop_req        (stop_req),
    .nf_req          (nf_req),
    .nf_index        (nf_index),
    .frames_transfer (frames_transfer),
    .alpha_transfer  (alpha_transfer),
    .done_ack        (done_ack),
    .start_ack       (start_ack),
    .stop_ack        (stop_ack),
    .nf_ack          (nf_ack),
    .run_busy        (run_busy),
    .core_in_reset   (core_in_reset),
    .done_req        (done_req),
    .nf_hold         (nf_hold)
  );

  // Lane agreement
  // Every lane has the same latency and sees the same handshakes, so their valids must match.
  assert property (@(posedge clk) disable iff (!rst_core_n) lane_mag_valid == {4{lane_mag_valid[0]}});

  assert property (@(posedge clk) disable iff (!rst_core_n) lane_out_valid == {4{lane_out_valid[0]}});

  assert property (@(posedge clk) disable iff (!rst_core_n) !ctl_start || (lane_busy == 4'd0));

endmodule
