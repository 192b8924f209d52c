group,direction,check,budget_before_ns,budget_after_ns,move_ns,outside_ns,inside_ns,between_ns,outside_after_ns,inside_after_ns,between_after_ns,outside_where,inside_where,between_where,outside_after_where,inside_after_where,between_after_where,reason
in_valid in_data,input,setup,6.5,6.7,0.200,-0.1993,0.2338,-1.7065,0.0007,0.0338,0.0435,u_lane3 func-slow,u_lane3 func-slow,u_lane2 in_ready to u_lane3 in_valid func-slow,u_lane3 func-slow,u_lane3 func-slow,u_lane2 in_ready to u_lane3 in_valid func-slow,0.20 ns from the lane's side to the top's
in_valid in_data,input,hold,0.0,0.0,0.000,0.1312,0.1702,0.7957,0.1312,0.1702,0.7957,u_lane0 func-fast,u_lane2 func-fast,u_lane0 in_ready to u_lane2 in_valid func-fast,u_lane0 func-fast,u_lane2 func-fast,u_lane0 in_ready to u_lane2 in_valid func-fast,"no move, the slack is already shared"
in_ready,output,setup,6.5,8.05,1.550,-0.0572,1.9789,-1.7065,1.4928,0.4289,0.0435,u_lane2 func-slow,u_lane1 func-slow,u_lane2 in_ready to u_lane3 in_valid func-slow,u_lane2 func-slow,u_lane1 func-slow,u_lane2 in_ready to u_lane3 in_valid func-slow,1.55 ns from the lane's side to the top's
in_ready,output,hold,0.0,0.0,0.000,0.3291,0.2422,0.7957,0.3291,0.2422,0.7957,u_lane0 func-fast,u_lane0 func-fast,u_lane0 in_ready to u_lane2 in_valid func-fast,u_lane0 func-fast,u_lane0 func-fast,u_lane0 in_ready to u_lane2 in_valid func-fast,"no move, the slack is already shared"
out_valid,output,setup,4.0,8.85,4.850,-4.7930,4.8919,,0.0570,0.0419,,u_lane2 func-slow,u_lane0 func-slow,,u_lane2 func-slow,u_lane0 func-slow,,4.85 ns from the lane's side to the top's
out_valid,output,hold,0.0,0.0,0.000,0.2957,0.2003,,0.2957,0.2003,,u_lane1 func-fast,u_lane1 func-fast,,u_lane1 func-fast,u_lane1 func-fast,,"no move, the slack is already shared"
out_data,output,setup,4.0,5.9,1.900,0.5734,4.3563,,2.4734,2.4563,,u_lane2 func-slow,u_lane0 func-slow,,u_lane2 func-slow,u_lane0 func-slow,,1.90 ns from the lane's side to the top's
out_data,output,hold,0.0,-0.25,-0.250,-0.3103,0.1408,,-0.0603,-0.1092,,u_lane0 func-slow,u_lane3 func-fast,,u_lane0 func-slow,u_lane3 func-fast,,"0.25 ns from the lane's side to the top's; no one budget keeps every side non-negative, the worst is 0.109 ns short after the move and needs repair"
out_ready,input,setup,4.0,4.8,0.800,-0.5934,1.0016,,0.2066,0.2016,,u_lane2 func-slow,u_lane2 func-slow,,u_lane2 func-slow,u_lane2 func-slow,,0.80 ns from the lane's side to the top's
out_ready,input,hold,0.0,-0.15,-0.150,0.1370,0.4034,,0.2870,0.2534,,u_lane1 func-fast,u_lane3 func-fast,,u_lane1 func-fast,u_lane3 func-fast,,0.15 ns from the lane's side to the top's
bin_valid bin_data,input,setup,4.0,4.85,0.850,-0.6432,1.0762,,0.2068,0.2262,,u_lane2 func-slow,u_lane2 func-slow,,u_lane2 func-slow,u_lane2 func-slow,,0.85 ns from the lane's side to the top's
bin_valid bin_data,input,hold,0.0,0.0,0.000,0.1137,0.1343,,0.1137,0.1343,,u_lane2 func-fast,u_lane0 func-fast,,u_lane2 func-fast,u_lane0 func-fast,,"no move, the slack is already shared"
mag_valid,output,setup,4.0,6.35,2.350,0.2851,4.9961,,2.6351,2.6461,,u_lane0 func-slow,u_lane0 func-slow,,u_lane0 func-slow,u_lane0 func-slow,,2.35 ns from the lane's side to the top's
mag_valid,output,hold,0.0,0.0,0.000,0.3029,0.1535,,0.3029,0.1535,,u_lane0 func-fast,u_lane2 func-fast,,u_lane0 func-fast,u_lane2 func-fast,,"no move, the slack is already shared"
mag_data,output,setup,4.0,5.15,1.150,1.8896,4.1547,,3.0396,3.0047,,u_lane2 func-slow,u_lane3 func-slow,,u_lane2 func-slow,u_lane3 func-slow,,1.15 ns from the lane's side to the top's
mag_data,output,hold,0.0,-0.15,-0.150,-0.1996,0.1124,,-0.0496,-0.0376,,u_lane1 func-slow,u_lane0 func-fast,,u_lane1 func-slow,u_lane0 func-fast,,"0.15 ns from the lane's side to the top's; no one budget keeps every side non-negative, the worst is 0.050 ns short after the move and needs repair"
ctl_start ctl_stop ctl_frames rst_n,input,setup,5.0,6.65,1.650,-1.6306,1.7012,,0.0194,0.0512,,u_lane2 func-slow,u_lane0 func-slow,,u_lane2 func-slow,u_lane0 func-slow,,1.65 ns from the lane's side to the top's
ctl_start ctl_stop ctl_frames rst_n,input,hold,0.0,0.0,0.000,0.1645,0.1055,,0.1645,0.1055,,u_lane1 func-fast,u_lane3 func-fast,,u_lane1 func-fast,u_lane3 func-fast,,"no move, the slack is already shared"
ctl_busy ctl_done,output,setup,5.0,7.1,2.100,-0.4916,3.6978,,1.6084,1.5978,,u_lane2 func-slow,u_lane0 func-slow,,u_lane2 func-slow,u_lane0 func-slow,,2.10 ns from the lane's side to the top's
ctl_busy ctl_done,output,hold,0.0,0.0,0.000,0.2261,0.1506,,0.2261,0.1506,,u_lane1 func-fast,u_lane1 shift-fast,,u_lane1 func-fast,u_lane1 shift-fast,,"no move, the slack is already shared"
