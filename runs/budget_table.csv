port,direction,bits,budget_max_before_ns,budget_min_before_ns,budget_max_after_ns,budget_min_after_ns,setup_u_lane0_before_ns,setup_u_lane1_before_ns,setup_u_lane2_before_ns,setup_u_lane3_before_ns,setup_u_lane0_after_ns,setup_u_lane1_after_ns,setup_u_lane2_after_ns,setup_u_lane3_after_ns,hold_u_lane0_before_ns,hold_u_lane1_before_ns,hold_u_lane2_before_ns,hold_u_lane3_before_ns,hold_u_lane0_after_ns,hold_u_lane1_after_ns,hold_u_lane2_after_ns,hold_u_lane3_after_ns
in_valid,input,1,6.5,0.0,6.7,0.0,1.456407,0.278103,0.738029,0.034531,1.634665,0.420882,1.167613,0.571339,0.576693,0.97973,0.933089,1.226694,0.501511,0.849195,0.838592,1.10519
in_data,input,128,6.5,0.0,6.7,0.0,2.731128,1.966304,2.577489,1.856546,3.473926,2.677573,3.18882,2.489244,0.443798,0.685739,0.479476,0.705188,0.257173,0.439684,0.392663,0.62591
in_ready,output,1,6.5,0.0,8.05,0.0,2.818441,1.041584,0.6779,0.943265,2.709567,0.809772,0.504002,0.420883,0.571263,1.124009,1.298789,1.46263,0.676771,1.255384,1.365729,1.605115
out_valid,output,1,4.0,0.0,8.85,0.0,1.956827,3.448349,0.139218,1.166155,2.818073,3.708543,0.662121,1.621369,1.10298,0.495991,1.859077,1.489215,0.977674,0.497187,1.733675,1.372294
out_data,output,128,4.0,0.0,5.9,-0.25,6.056947,6.774263,5.540252,6.450273,3.962714,4.807167,4.961679,5.643178,0.055092,0.15851,0.162463,0.228569,0.527183,0.568544,0.341299,0.43978
out_ready,input,1,4.0,0.0,4.8,-0.15,2.869928,4.178682,0.408151,1.955729,3.637142,4.632479,0.640032,2.184067,0.979429,0.55534,1.838912,1.348168,0.954551,0.594963,1.942052,1.475215
bin_valid,input,1,4.0,0.0,4.85,0.0,2.757713,4.217505,0.776184,2.098195,3.311497,4.999259,1.205869,2.557349,1.018605,0.504682,1.743355,1.278525,0.957217,0.354519,1.814195,1.297149
bin_data,input,160,4.0,0.0,4.85,0.0,4.238962,5.37011,5.866991,6.06153,5.513117,6.447733,5.561848,5.401383,0.434075,0.582999,0.373538,0.48782,0.378906,0.207058,0.39862,0.516788
mag_valid,output,1,4.0,0.0,6.35,0.0,5.281215,,6.475987,,4.896637,,6.08483,,0.489301,,0.538249,,0.823646,,0.686407,
mag_data,output,84,4.0,0.0,5.15,-0.15,6.721257,7.382716,6.616936,6.634117,6.690035,6.709873,6.239653,6.850203,0.098391,0.060708,0.35684,0.209624,0.342533,0.447674,0.311932,0.17736
ctl_start,input,1,5.0,0.0,6.65,0.0,4.467465,5.186458,2.704295,1.291174,6.307917,5.289617,4.264977,2.778635,1.026174,0.843064,1.653151,2.092518,0.455913,0.690746,1.221561,1.656611
ctl_stop,input,1,5.0,0.0,6.65,0.0,5.076716,5.920042,1.488624,2.21545,5.393406,6.549569,2.193244,3.122605,0.995268,0.676771,2.321788,2.075948,0.911435,0.448118,2.119528,1.792985
ctl_frames,input,16,5.0,0.0,6.65,0.0,3.944695,5.276875,0.689585,1.404299,4.485408,5.571895,1.810672,2.633784,0.754065,0.313668,1.662347,1.197622,0.739159,0.249858,1.574035,1.169068
ctl_busy,output,1,5.0,0.0,7.1,0.0,5.49288,6.774302,3.851084,4.485306,4.880371,6.384204,3.766459,4.329914,0.894924,0.387153,1.685559,1.288896,1.187358,0.638869,1.736731,1.416306
ctl_done,output,1,5.0,0.0,7.1,0.0,4.751807,6.408975,3.346583,3.915674,4.258739,6.071016,3.038613,3.900638,1.006503,0.540663,1.657304,1.397913,1.22966,0.736626,1.758331,1.449189
rst_n,input,1,5.0,0.0,6.65,0.0,2.281465,3.05876,5.228151,5.790817,1.53021,3.18386,6.020951,6.336384,1.987026,1.639876,0.784578,0.641354,2.369009,1.718185,0.762226,0.687328
