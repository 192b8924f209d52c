// Stand-in for the lane magnitude unit in the mutant proofs: free outputs, packed inputs
module cte_lane_magnitude #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         bin_valid,
  input  logic [159:0] bin_data,
  output logic         clock_enable,
  output logic         mag_valid,
  output logic [83:0]  mag_data
);

  logic [85:0]  free_outputs;
  logic [162:0] seen_inputs;

  assign {clock_enable, mag_valid, mag_data} = free_outputs;
  assign seen_inputs = {gated_clk, rst_n, bin_valid, bin_data};

endmodule
