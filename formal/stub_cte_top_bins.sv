// Stand-in for the bin stage in the mutant proofs: free outputs, packed inputs
module cte_top_bins (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  input  logic [639:0] bin_data,
  input  logic         column_sent,
  input  logic         magnitude_valid,
  output logic         lane_bin_valid,
  output logic [639:0] lane_bin_data,
  output logic         idle
);

  logic [641:0] free_outputs;
  logic [644:0] seen_inputs;

  assign {lane_bin_valid, lane_bin_data, idle} = free_outputs;
  assign seen_inputs = {rst_n, scan_en, bin_valid, bin_data, column_sent, magnitude_valid};

endmodule
