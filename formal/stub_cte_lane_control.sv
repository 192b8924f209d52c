// Stand-in for the lane control in the mutant proofs: free outputs, packed inputs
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

  logic [16:0] free_outputs;
  logic [22:0] seen_inputs;

  assign {in_ready, ctl_busy, ctl_done, write_take, write_address, write_last, readable} = free_outputs;
  assign seen_inputs = {rst_n, in_valid, ctl_start, ctl_stop, ctl_frames, read_release, read_idle};

endmodule
