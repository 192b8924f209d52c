port,direction,bits,budget_max_before_ns,budget_min_before_ns,budget_max_after_ns,budget_min_after_ns,setup_u_lane0_before_ns,setup_u_lane1_before_ns,setup_u_lane2_before_ns,setup_u_lane3_before_ns,setup_u_lane0_after_ns,setup_u_lane1_after_ns,setup_u_lane2_after_ns,setup_u_lane3_after_ns,hold_u_lane0_before_ns,hold_u_lane1_before_ns,hold_u_lane2_before_ns,hold_u_lane3_before_ns,hold_u_lane0_after_ns,hold_u_lane1_after_ns,hold_u_lane2_after_ns,hold_u_lane3_after_ns
in_valid,input,1,6.5,0.0,6.7,0.0,1.456407,0.278103,0.738029,0.034531,1.475247,0.353198,0.971192,0.589121,0.576693,0.97973,0.933089,1.226694,0.521705,0.866223,0.904327,1.1173
in_data,input,128,6.5,0.0,6.7,0.0,2.731128,1.966304,2.577489,1.856546,3.399795,2.491058,2.909334,2.374057,0.443798,0.685739,0.479476,0.705188,0.2479,0.534883,0.39968,0.646308
in_ready,output,1,6.5,0.0,8.05,0.0,2.818441,1.041584,0.6779,0.943265,2.741148,0.634224,0.536248,0.506917,0.571263,1.124009,1.298789,1.46263,0.703164,1.316581,1.360626,1.554425
out_valid,output,1,4.0,0.0,8.85,0.0,1.956827,3.448349,0.139218,1.166155,2.863221,3.698898,0.795058,1.583264,1.10298,0.495991,1.859077,1.489215,0.970015,0.512969,1.706681,1.420839
out_data,output,128,4.0,0.0,5.9,-0.25,6.056947,6.774263,5.540252,6.450273,4.766552,5.6203,4.814488,5.763142,0.055092,0.15851,0.162463,0.228569,0.511114,0.525965,0.347652,0.406832
out_ready,input,1,4.0,0.0,4.8,-0.15,2.869928,4.178682,0.408151,1.955729,3.638316,4.654973,0.625304,2.109338,0.979429,0.55534,1.838912,1.348168,0.934314,0.588654,1.949976,1.510648
bin_valid,input,1,4.0,0.0,4.85,0.0,2.757713,4.217505,0.776184,2.098195,3.428053,5.007756,1.222882,2.586228,1.018605,0.504682,1.743355,1.278525,0.897438,0.351042,1.772373,1.277385
bin_data,input,160,4.0,0.0,4.85,0.0,4.238962,5.37011,5.866991,6.06153,5.93626,6.476217,6.383621,6.221283,0.434075,0.582999,0.373538,0.48782,0.282656,0.284003,0.396123,0.47642
mag_valid,output,1,4.0,0.0,6.35,0.0,5.281215,,6.475987,,4.484087,,6.240045,,0.489301,,0.538249,,0.89987,,0.61394,
mag_data,output,84,4.0,0.0,5.15,-0.15,6.721257,7.382716,6.616936,6.634117,6.587856,6.710707,6.319417,6.727738,0.098391,0.060708,0.35684,0.209624,0.365472,0.440176,0.300143,0.164052
ctl_start,input,1,5.0,0.0,6.65,0.0,4.467465,5.186458,2.704295,1.291174,6.188023,5.113643,3.992208,2.586901,1.026174,0.843064,1.653151,2.092518,0.491651,0.745983,1.32047,1.720805
ctl_stop,input,1,5.0,0.0,6.65,0.0,5.076716,5.920042,1.488624,2.21545,5.377465,6.539381,2.460428,3.31109,0.995268,0.676771,2.321788,2.075948,0.928875,0.453199,1.995507,1.705042
ctl_frames,input,16,5.0,0.0,6.65,0.0,3.944695,5.276875,0.689585,1.404299,4.460177,5.512787,1.785297,2.691479,0.754065,0.313668,1.662347,1.197622,0.700099,0.25828,1.580743,1.157
ctl_busy,output,1,5.0,0.0,7.1,0.0,5.49288,6.774302,3.851084,4.485306,4.714333,6.248165,3.757983,4.237135,0.894924,0.387153,1.685559,1.288896,1.223811,0.647845,1.738815,1.408992
ctl_done,output,1,5.0,0.0,7.1,0.0,4.751807,6.408975,3.346583,3.915674,3.799936,5.949481,2.85308,3.837034,1.006503,0.540663,1.657304,1.397913,1.336279,0.745103,1.807589,1.442394
rst_n,input,1,5.0,0.0,6.65,0.0,2.281465,3.05876,5.228151,5.790817,1.311121,2.559892,5.747625,6.090652,1.987026,1.639876,0.784578,0.641354,2.545445,2.007482,0.846229,0.767463
