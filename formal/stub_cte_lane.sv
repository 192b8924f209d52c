// Stand-in for a lane in the mutant proofs: free outputs, packed inputs
module cte_lane (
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

  logic [220:0] free_outputs;
  logic [314:0] seen_inputs;

  assign {in_ready, out_valid, out_data, mag_valid, mag_data, ctl_busy, ctl_done, scan_out} = free_outputs;
  assign seen_inputs = {rst_n, in_valid, in_data, out_ready, bin_valid, bin_data, ctl_start, ctl_stop, ctl_frames,
                        scan_en, scan_in};

endmodule
