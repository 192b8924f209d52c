// Bin stage at the east port, with the counters that decide which bins belong to a run.
// A bin beat is taken only while some column beat sent east has not yet come back (one sent
// in the same cycle counts), so bins left in the Doppler FFT by a core reset, or sent while
// idle, are dropped. A second counter follows the taken beats through the lanes' CORDIC
// until u_lane0 returns their magnitudes.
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

  logic [9:0]  outstanding;
  logic [6:0]  in_flight;
  logic        accept;
  logic        bin_clk;

  assign accept = bin_valid & ((outstanding != 10'd0) | column_sent);

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding    <= 10'd0;
      in_flight      <= 7'd0;
      lane_bin_valid <= 1'b0;
    end else begin
      outstanding    <= outstanding + {9'd0, column_sent} - {9'd0, accept};
      in_flight      <= in_flight + {6'd0, accept} - {6'd0, magnitude_valid};
      lane_bin_valid <= accept;
    end
  end

  // Bin data
  cte_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    lane_bin_data <= bin_data;
  end

  assign idle = (outstanding == 10'd0) & (in_flight == 7'd0);

endmodule
