// Write path: row registers at the pins, write rotate and SRAM port A registers.
// Every row beat writes one address in all four banks, and word j goes to bank (j + c) % 4.
// The data and address registers run on the gated write clock and load in every cycle
// that clock runs, so only the two valid bits need the free clock and a reset.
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

  logic [127:0] row_data;
  logic [9:0]   row_address;
  logic [1:0]   chirp_rotate;
  logic [127:0] rotated;
  logic [1:0]   word_source [4];

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      row_valid <= write_take;
      bank_write <= row_valid;
    end
  end

  // row registers
  always_ff @(posedge gated_clk) begin
    row_data <= in_data;
    row_address <= write_address;
  end

  // write rotate by chirp
  assign chirp_rotate = row_address[5:4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_rotate
    localparam logic [1:0] Bank = bank;
    assign word_source[bank] = Bank - chirp_rotate;
    assign rotated[32*bank +: 32] = row_data[32*word_source[bank] +: 32];
  end

  // port A registers
  always_ff @(posedge gated_clk) begin
    bank_address <= row_address;
    bank_data <= rotated;
  end

endmodule
