// Column stage: a two-entry skid buffer between the lanes and the east port.
// The head entry drives col_valid and col_data. A beat that arrives while the head cannot move
// goes to the spare entry, and lane_ready falls for as long as the spare is full, so the
// ready that fans out to the lanes is a register and the stage still passes a beat every cycle.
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

  logic         spare_valid;
  logic [511:0] spare_data;
  logic         take;
  logic         head_free;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         head_clk;
  logic         spare_clk;

  assign take             = lane_valid & lane_ready;
  assign head_free        = ~col_valid | col_ready;
  assign head_load        = head_free & (spare_valid | take);
  assign spare_load       = ~head_free & take;
  assign spare_valid_next = ~head_free & (spare_valid | take);

  // Valid bits and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid   <= 1'b0;
      spare_valid <= 1'b0;
      lane_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        col_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      lane_ready  <= ~spare_valid_next;
    end
  end

  // Head entry
  cte_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    col_data <= spare_valid ? spare_data : lane_data;
  end

  // Spare entry
  cte_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= lane_data;
  end

  assign empty = ~col_valid & ~spare_valid;

endmodule
