port,direction,bits,budget_ns,setup_u_lane0_ns,setup_u_lane1_ns,setup_u_lane2_ns,setup_u_lane3_ns,hold_u_lane0_ns,hold_u_lane1_ns,hold_u_lane2_ns,hold_u_lane3_ns
in_valid,input,1,6.5,1.456407,0.278103,0.738029,0.034531,0.576693,0.97973,0.933089,1.226694
in_data,input,128,6.5,2.731128,1.966304,2.577489,1.856546,0.443798,0.685739,0.479476,0.705188
in_ready,output,1,6.5,2.818441,1.041584,0.6779,0.943265,0.571263,1.124009,1.298789,1.46263
out_valid,output,1,4.0,1.956827,3.448349,0.139218,1.166155,1.10298,0.495991,1.859077,1.489215
out_data,output,128,4.0,6.056947,6.774263,5.540252,6.450273,0.055092,0.15851,0.162463,0.228569
out_ready,input,1,4.0,2.869928,4.178682,0.408151,1.955729,0.979429,0.55534,1.838912,1.348168
bin_valid,input,1,4.0,2.757713,4.217505,0.776184,2.098195,1.018605,0.504682,1.743355,1.278525
bin_data,input,160,4.0,4.238962,5.37011,5.866991,6.06153,0.434075,0.582999,0.373538,0.48782
mag_valid,output,1,4.0,5.281215,,6.475987,,0.489301,,0.538249,
mag_data,output,84,4.0,6.721257,7.382716,6.616936,6.634117,0.098391,0.060708,0.35684,0.209624
ctl_start,input,1,5.0,4.467465,5.186458,2.704295,1.291174,1.026174,0.843064,1.653151,2.092518
ctl_stop,input,1,5.0,5.076716,5.920042,1.488624,2.21545,0.995268,0.676771,2.321788,2.075948
ctl_frames,input,16,5.0,3.944695,5.276875,0.689585,1.404299,0.754065,0.313668,1.662347,1.197622
ctl_busy,output,1,5.0,5.49288,6.774302,3.851084,4.485306,0.894924,0.387153,1.685559,1.288896
ctl_done,output,1,5.0,4.751807,6.408975,3.346583,3.915674,1.006503,0.540663,1.657304,1.397913
rst_n,input,1,5.0,2.281465,3.05876,5.228151,5.790817,1.987026,1.639876,0.784578,0.641354
