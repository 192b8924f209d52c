// Stand-in for the column stage in the mutant proofs: free outputs, packed inputs
module cte_top_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_valid,
  input  logic [511:0] lane_data,
  output logic         lane_ready,
  output logic         col_valid,
  output logic [511:0] col_data,
  input  logic         col_ready,
  output logic         empty
);

  logic [514:0] free_outputs;
  logic [515:0] seen_inputs;

  assign {lane_ready, col_valid, col_data, empty} = free_outputs;
  assign seen_inputs = {rst_n, scan_en, lane_valid, lane_data, col_ready};

endmodule
