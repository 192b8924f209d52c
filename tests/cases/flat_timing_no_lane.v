// A lane netlist that defines no cte_lane, so the top's four lane instances stay unlinked
module cte_lane_spare (a, y);
 input a;
 output y;
 sg13g2_buf_1 u_buffer (.A(a), .X(y));
endmodule
