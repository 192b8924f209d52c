// Stand-in for the APB register file in the mutant proofs: free outputs, packed inputs
module cte_top_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        start_req,
  output logic        stop_req,
  output logic        nf_req,
  output logic [5:0]  nf_index,
  output logic [15:0] frames_transfer,
  output logic [3:0]  alpha_transfer,
  output logic        done_ack,
  input  logic        start_ack,
  input  logic        stop_ack,
  input  logic        nf_ack,
  input  logic        run_busy,
  input  logic        core_in_reset,
  input  logic        done_req,
  input  logic [27:0] nf_hold
);

  logic [64:0] free_outputs;
  logic [82:0] seen_inputs;

  assign {prdata, pready, pslverr, irq, start_req, stop_req, nf_req, nf_index, frames_transfer, alpha_transfer,
          done_ack} = free_outputs;
  assign seen_inputs = {pclk, rst_n, psel, penable, pwrite, paddr, pwdata, start_ack, stop_ack, nf_ack, run_busy,
                        core_in_reset, done_req, nf_hold};

endmodule
