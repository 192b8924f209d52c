// Lane run control, write sequencer and half-buffer flags.
// A run starts with ctl_start, which loads the cube count, and the write side then takes
// rows into the writable half until the count runs out or a STOP closes it at a cube
// boundary. A half turns readable on the handshake of its cube's last row and writable
// again once the read side has launched that cube's last address. The run ends when the
// write side is closed, no half holds a cube and the read side has handed over every beat.
module cte_lane_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,

  input  logic        ctl_start,
  input  logic        ctl_stop,
  input  logic [15:0] ctl_frames,
  output logic        ctl_busy,
  output logic        ctl_done,

  output logic        write_take,
  output logic [9:0]  write_address,
  output logic        write_last,

  output logic [1:0]  readable,
  input  logic [1:0]  read_release,
  input  logic        read_idle
);

  logic        write_open;
  logic        stop_pending;
  logic [15:0] cubes_left;
  logic [8:0]  write_beat;
  logic        write_half;

  logic        stop_now;
  logic        open_idle;
  logic        open_take;
  logic [1:0]  readable_idle;
  logic [1:0]  readable_take;
  logic        half_take;
  logic        ready_idle;
  logic        ready_take;
  logic        drained;

  // row handshake
  assign write_take = in_valid & in_ready;
  assign write_last = &write_beat;
  assign write_address = {write_half, write_beat};

  // next state with and without a row taken
  // Both outcomes are formed from registers and the early pins, and in_valid only
  // picks one of them, because it arrives late in the cycle.
  // A STOP in the cycle that takes the first row of a cube counts as mid-cube,
  // because that row is already accepted and the cube must then be finished.
  assign stop_now = ctl_stop & write_open;

  always_comb begin
    open_idle = write_open;
    open_take = write_open;
    if (ctl_start) begin
      open_idle = (ctl_frames != 16'd0);
      open_take = (ctl_frames != 16'd0);
    end else begin
      if (stop_now & (write_beat == 9'd0)) begin
        open_idle = 1'b0;
      end
      if (write_last & ((cubes_left == 16'd1) | stop_pending | stop_now)) begin
        open_take = 1'b0;
      end
    end
  end

  always_comb begin
    readable_idle = readable & ~read_release;
    readable_take = readable_idle;
    if (write_last) begin
      readable_take[write_half] = 1'b1;
    end
  end

  assign half_take = write_half ^ write_last;
  assign ready_idle = open_idle & ~readable_idle[write_half];
  assign ready_take = open_take & ~readable_take[half_take];

  // run state and half-buffer flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      readable <= 2'b00;
      in_ready <= 1'b0;
    end else if (write_take) begin
      write_open <= open_take;
      readable <= readable_take;
      in_ready <= ready_take;
    end else begin
      write_open <= open_idle;
      readable <= readable_idle;
      in_ready <= ready_idle;
    end
  end

  // stop and cube count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
      cubes_left <= 16'd0;
    end else begin
      if (ctl_start) begin
        stop_pending <= 1'b0;
      end else if (stop_now) begin
        stop_pending <= 1'b1;
      end

      if (ctl_start) begin
        cubes_left <= ctl_frames;
      end else if (write_take & write_last) begin
        cubes_left <= cubes_left - 16'd1;
      end
    end
  end

  // write sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= 9'd0;
      write_half <= 1'b0;
    end else if (write_take) begin
      write_beat <= write_beat + 9'd1;
      write_half <= half_take;
    end
  end

  // busy and done
  assign drained = ~write_open & (readable == 2'b00) & read_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
    end else if (ctl_start) begin
      ctl_busy <= 1'b1;
      ctl_done <= 1'b0;
    end else if (ctl_busy & drained) begin
      ctl_busy <= 1'b0;
      ctl_done <= 1'b1;
    end
  end

  // The top never starts a busy lane, and a half is never written while it is readable.
  assert property (@(posedge clk) !(rst_n && ctl_start && ctl_busy));
  assert property (@(posedge clk) !(rst_n && write_take && readable[write_half]));

endmodule
