// Core side of the APB crossings: start, stop, done and noise-floor reads.
// Each request from pclk is a level that we synchronize, acknowledge by following it, and act
// on at its rising edge. A start copies FRAMES and ALPHA from the transfer registers and pulses
// ctl_start. The run ends when every lane is done and nothing of the run is left in the top,
// and done_req then stays up until pclk acknowledges it.
module cte_top_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_req,
  input  logic        stop_req,
  input  logic        nf_req,
  input  logic [5:0]  nf_index,
  input  logic [15:0] frames_transfer,
  input  logic [3:0]  alpha_transfer,
  input  logic        done_ack,

  output logic        start_ack,
  output logic        stop_ack,
  output logic        nf_ack,
  output logic        run_busy,
  output logic        core_in_reset,
  output logic        done_req,
  output logic [27:0] nf_hold,

  output logic [5:0]  nf_read_index,
  input  logic [27:0] nf_read_data,

  input  logic [3:0]  lane_busy,
  input  logic [3:0]  lane_done,
  input  logic        top_idle,

  output logic        ctl_start,
  output logic        ctl_stop,
  output logic [15:0] ctl_frames,
  output logic [3:0]  alpha
);

  logic       start_sync;
  logic       stop_sync;
  logic       nf_sync;
  logic       done_ack_sync;
  logic       nf_seen;
  logic       nf_copy;
  logic [1:0] settle;

  logic       start_event;
  logic       start_go;
  logic       stop_event;
  logic       nf_event;
  logic       run_active;
  logic       run_finish;
  logic       run_active_next;
  logic       done_req_next;
  logic       hold_clk;

  // APB to core synchronizers
  cte_sync u_sync_start_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_sync)
  );

  cte_sync u_sync_stop_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_sync)
  );

  cte_sync u_sync_nf_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (nf_req),
    .q     (nf_sync)
  );

  cte_sync u_sync_done_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_ack),
    .q     (done_ack_sync)
  );

  // Settling window
  // The synchronizers restart from 0 after rst_n, so the edge detectors only load for three
  // cycles. core_in_reset covers that window too, so pclk sends no request into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle        <= 2'b00;
      core_in_reset <= 1'b1;
    end else begin
      settle        <= {settle[0], 1'b1};
      core_in_reset <= ~settle[1];
    end
  end

  // Acknowledges and edge detectors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      stop_ack  <= 1'b0;
      nf_seen   <= 1'b0;
      nf_ack    <= 1'b0;
    end else begin
      start_ack <= start_sync;
      stop_ack  <= stop_sync;
      nf_seen   <= nf_sync;
      nf_ack    <= nf_seen;
    end
  end

  assign start_event = start_sync & ~start_ack & ~core_in_reset;
  assign stop_event  = stop_sync & ~stop_ack & ~core_in_reset;
  assign nf_event    = nf_sync & ~nf_seen & ~core_in_reset;

  // A start that finds a run still active is acknowledged but not passed on, so that
  // ctl_start never reaches a busy lane.
  assign start_go = start_event & ~run_active;

  // Run state
  assign run_finish = run_active & ~ctl_start & ~start_ack & ~done_req & ~done_ack_sync
                    & (&lane_done) & ~(|lane_busy) & top_idle;

  assign run_active_next = start_go | (run_active & ~run_finish);
  assign done_req_next   = run_finish | (done_req & ~done_ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      done_req   <= 1'b0;
      run_busy   <= 1'b0;
      ctl_start  <= 1'b0;
      ctl_stop   <= 1'b0;
      ctl_frames <= 16'd0;
      alpha      <= 4'd3;
    end else begin
      run_active <= run_active_next;
      done_req   <= done_req_next;
      run_busy   <= start_sync | run_active_next | done_req_next;
      ctl_start  <= start_go;
      ctl_stop   <= stop_event & run_active;
      if (start_go) begin
        ctl_frames <= frames_transfer;
        alpha      <= alpha_transfer;
      end
    end
  end

  // Noise-floor read
  // The index is stable while nf_req is up, so it is captured on the request edge. The
  // entry is copied one cycle later, in the same edge that raises nf_ack. The hold register
  // has no reset, so a core reset never changes a value that pclk may be taking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nf_copy <= 1'b0;
    end else begin
      nf_copy <= nf_event;
    end
  end

  always_ff @(posedge clk) begin
    if (nf_event) begin
      nf_read_index <= nf_index;
    end
  end

  cte_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (nf_copy),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    nf_hold <= nf_read_data;
  end

endmodule
