port,direction,bits,budget_ns,setup_u_lane0_ns,setup_u_lane1_ns,setup_u_lane2_ns,setup_u_lane3_ns,hold_u_lane0_ns,hold_u_lane1_ns,hold_u_lane2_ns,hold_u_lane3_ns
in_valid,input,1,6.5,1.822424,-0.036267,0.862865,0.593195,0.387142,0.880819,0.911964,1.168265
in_data,input,128,6.5,2.49483,0.246398,2.469396,-0.106237,0.310292,0.665713,0.361894,0.773863
in_ready,output,1,6.5,2.414776,0.320318,0.58368,-0.036267,0.712977,1.405324,1.33438,1.801561
out_valid,output,1,4.0,0.927423,3.108429,0.024461,1.268963,1.257738,0.688504,1.729645,1.342536
out_data,output,128,4.0,4.981993,6.099852,5.683433,6.164022,0.354421,0.378716,0.345674,0.350957
out_ready,input,1,4.0,2.014281,3.940205,-0.550566,1.852421,1.088984,0.491909,1.911687,1.253824
bin_valid,input,1,4.0,1.917087,4.321791,0.280102,2.347556,1.137666,0.392319,1.809644,1.147395
bin_data,input,160,4.0,5.468207,6.374434,4.550039,5.867537,0.221973,0.086525,0.220716,0.335931
mag_valid,output,1,4.0,4.663412,,6.735673,,0.778343,,0.657333,
mag_data,output,84,4.0,6.27283,6.732675,6.106003,6.177992,0.370343,0.367627,0.456459,0.363404
ctl_start,input,1,5.0,5.885197,5.50992,4.244651,0.824871,0.588175,0.650348,1.199065,2.079965
ctl_stop,input,1,5.0,3.515653,6.516047,0.845154,3.171828,1.264996,0.294207,2.443258,1.826848
ctl_frames,input,16,5.0,3.386106,5.719308,0.681294,3.411388,0.823309,0.24012,1.699568,0.950443
ctl_busy,output,1,5.0,5.017766,6.491903,3.176111,4.428394,1.200733,0.665239,1.839852,1.495876
ctl_done,output,1,5.0,4.006848,5.959733,3.5334,3.891532,1.276736,0.772627,1.64813,1.455457
rst_n,input,1,5.0,0.603096,2.741714,4.647237,6.090772,2.486936,1.678257,0.89583,0.500567
