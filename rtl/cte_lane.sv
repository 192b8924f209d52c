// Corner-turn lane: rows in, columns out, magnitudes of returned bins out.
// Port list is fixed; the body is filled in by the lane's own units.
`ifndef CTE_CORDIC_ITERATIONS
`define CTE_CORDIC_ITERATIONS 12
`endif

module cte_lane #(
  parameter int CORDIC_ITERATIONS = `CTE_CORDIC_ITERATIONS
) (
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

endmodule
