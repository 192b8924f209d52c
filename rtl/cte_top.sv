// Fennimore-CTE top: four lanes, shared column, bin, detector and APB logic.
// Port list is fixed; the body is filled in by the top's own units.
module cte_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rfft_valid,
  input  logic [511:0] rfft_data,
  output logic         rfft_ready,

  output logic         col_valid,
  output logic [511:0] col_data,
  input  logic         col_ready,

  input  logic         bin_valid,
  input  logic [639:0] bin_data,

  output logic         det_valid,
  output logic [91:0]  det_mag,
  output logic [5:0]   det_range,
  output logic [4:0]   det_doppler,
  output logic [22:0]  det_floor,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

endmodule
