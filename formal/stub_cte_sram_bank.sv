// Stand-in for one bank in the mutant proofs: free read data, and the operations that the
// macro acts on (a disabled port carries no address or data)
module cte_sram_bank (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] free_outputs;
  logic [53:0] seen_inputs;

  assign rd_data = free_outputs;
  assign seen_inputs = {wr_en, wr_en ? wr_addr : 10'd0, wr_en ? wr_data : 32'd0, rd_en, rd_en ? rd_addr : 10'd0};

endmodule
