port,direction,bits,budget_max_before_ns,budget_min_before_ns,budget_max_after_ns,budget_min_after_ns,setup_u_lane0_before_ns,setup_u_lane1_before_ns,setup_u_lane2_before_ns,setup_u_lane3_before_ns,setup_u_lane0_after_ns,setup_u_lane1_after_ns,setup_u_lane2_after_ns,setup_u_lane3_after_ns,hold_u_lane0_before_ns,hold_u_lane1_before_ns,hold_u_lane2_before_ns,hold_u_lane3_before_ns,hold_u_lane0_after_ns,hold_u_lane1_after_ns,hold_u_lane2_after_ns,hold_u_lane3_after_ns
in_valid,input,1,6.5,0.0,6.7,0.0,1.456407,0.278103,0.738029,0.034531,2.296652,1.078905,0.991521,0.452915,0.576693,0.97973,0.933089,1.226694,0.334521,0.681752,0.940287,1.174881
in_data,input,128,6.5,0.0,6.7,0.0,2.731128,1.966304,2.577489,1.856546,3.246179,2.630925,3.005557,2.322435,0.443798,0.685739,0.479476,0.705188,0.238856,0.454409,0.320607,0.533046
in_ready,output,1,6.5,0.0,8.05,0.0,2.818441,1.041584,0.6779,0.943265,2.888387,1.150389,1.143148,1.348424,0.571263,1.124009,1.298789,1.46263,0.691703,1.214554,1.309108,1.436674
out_valid,output,1,4.0,0.0,8.85,0.0,1.956827,3.448349,0.139218,1.166155,3.235702,4.056193,1.172368,2.043326,1.10298,0.495991,1.859077,1.489215,0.954906,0.65188,1.633151,1.327263
out_data,output,128,4.0,0.0,5.9,-0.25,6.056947,6.774263,5.540252,6.450273,4.273117,5.12398,5.044729,5.67676,0.055092,0.15851,0.162463,0.228569,0.569182,0.550518,0.400228,0.47395
out_ready,input,1,4.0,0.0,4.8,-0.15,2.869928,4.178682,0.408151,1.955729,2.741318,4.399219,0.854864,1.920574,0.979429,0.55534,1.838912,1.348168,1.173058,0.634846,1.920881,1.560186
bin_valid,input,1,4.0,0.0,4.85,0.0,2.757713,4.217505,0.776184,2.098195,3.787515,5.188635,1.312098,2.570745,1.018605,0.504682,1.743355,1.278525,0.691244,0.1687,1.57783,1.146786
bin_data,input,160,4.0,0.0,4.85,0.0,4.238962,5.37011,5.866991,6.06153,5.069311,5.742229,6.388022,6.457261,0.434075,0.582999,0.373538,0.48782,0.288101,0.180714,0.373262,0.349778
mag_valid,output,1,4.0,0.0,6.35,0.0,5.281215,,6.475987,,4.825003,,6.621968,,0.489301,,0.538249,,0.398169,,0.506355,
mag_data,output,84,4.0,0.0,5.15,-0.15,6.721257,7.382716,6.616936,6.634117,6.194892,6.80711,6.35308,6.77589,0.098391,0.060708,0.35684,0.209624,0.257143,0.391998,0.286836,0.185725
ctl_start,input,1,5.0,0.0,6.65,0.0,4.467465,5.186458,2.704295,1.291174,5.413273,5.136224,3.255985,2.653793,1.026174,0.843064,1.653151,2.092518,0.690202,0.724484,1.459395,1.66764
ctl_stop,input,1,5.0,0.0,6.65,0.0,5.076716,5.920042,1.488624,2.21545,4.488856,6.162642,1.251204,2.235891,0.995268,0.676771,2.321788,2.075948,1.126697,0.505747,2.268542,1.980889
ctl_frames,input,16,5.0,0.0,6.65,0.0,3.944695,5.276875,0.689585,1.404299,4.695047,5.867129,1.42566,2.276954,0.754065,0.313668,1.662347,1.197622,0.639594,0.223124,1.582813,1.108881
ctl_busy,output,1,5.0,0.0,7.1,0.0,5.49288,6.774302,3.851084,4.485306,5.358724,6.770795,3.752158,4.699848,0.894924,0.387153,1.685559,1.288896,1.070889,0.569771,1.661321,1.367342
ctl_done,output,1,5.0,0.0,7.1,0.0,4.751807,6.408975,3.346583,3.915674,4.625334,6.282317,2.903391,4.115268,1.006503,0.540663,1.657304,1.397913,1.108753,0.674637,1.772671,1.385132
rst_n,input,1,5.0,0.0,6.65,0.0,2.281465,3.05876,5.228151,5.790817,1.782231,3.39957,5.546399,6.063745,1.987026,1.639876,0.784578,0.641354,2.302045,1.673271,0.832086,0.697786
