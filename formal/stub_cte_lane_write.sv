// Stand-in for the lane write path in the mutant proofs: free outputs, packed inputs
module cte_lane_write (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         write_take,
  input  logic [9:0]   write_address,
  input  logic [127:0] in_data,
  output logic         row_valid,
  output logic         bank_write,
  output logic [9:0]   bank_address,
  output logic [127:0] bank_data
);

  logic [139:0] free_outputs;
  logic [140:0] seen_inputs;

  assign {row_valid, bank_write, bank_address, bank_data} = free_outputs;
  assign seen_inputs = {gated_clk, rst_n, write_take, write_address, in_data};

endmodule
