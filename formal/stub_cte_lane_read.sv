// Stand-in for the lane read path in the mutant proofs: free outputs, packed inputs
module cte_lane_read (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic [1:0]   readable,
  input  logic         write_last,
  input  logic         write_take,
  output logic [1:0]   read_release,
  output logic         read_idle,
  output logic         clock_enable,
  output logic         bank_read,
  output logic [39:0]  bank_address,
  input  logic [127:0] bank_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic [173:0] free_outputs;
  logic [134:0] seen_inputs;

  assign {read_release, read_idle, clock_enable, bank_read, bank_address, out_valid, out_data} = free_outputs;
  assign seen_inputs = {gated_clk, rst_n, readable, write_last, write_take, bank_data, out_ready};

endmodule
