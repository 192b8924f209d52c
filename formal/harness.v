// Clock and reset for the mutant proofs: one step is half a clk cycle
`ifndef RESET_EDGES
`define RESET_EDGES 20
`endif

module formal_harness;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // rst_n starts low, stays low for at least RESET_EDGES rising clk edges each time it
  // falls, and rises only in the low phase of clk, as behind the reset synchronizer
  (* anyseq *) wire rst_n;
  reg [4:0] low_edges = 5'd0;

  always @(posedge clk)
    low_edges <= rst_n ? 5'd0 : (low_edges == 5'd31 ? 5'd31 : low_edges + 5'd1);

  initial assume (!rst_n);

  always @($global_clock) begin
    if (!$past(rst_n) && (low_edges < `RESET_EDGES || clk))
      assume (!rst_n);
  end

  `MITER miter (
    .clk   (clk),
    .rst_n (rst_n)
  );

endmodule
