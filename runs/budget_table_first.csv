port,direction,bits,budget_ns,setup_u_lane0_ns,setup_u_lane1_ns,setup_u_lane2_ns,setup_u_lane3_ns,hold_u_lane0_ns,hold_u_lane1_ns,hold_u_lane2_ns,hold_u_lane3_ns
in_valid,input,1,6.5,1.336308,-1.115915,-0.512133,-0.815811,0.289361,0.917281,0.987889,1.228915
in_data,input,128,6.5,2.493752,0.276472,2.486384,0.058278,0.314136,0.681314,0.353112,0.763904
in_ready,output,1,6.5,2.15481,0.066092,0.240465,-1.115916,0.703217,1.394462,1.350498,1.892318
out_valid,output,1,4.0,0.807252,2.98478,-0.580982,1.233743,1.269998,0.692939,1.804029,1.31442
out_data,output,128,4.0,4.96226,6.132915,5.614204,6.15926,0.358816,0.37339,0.350345,0.355896
out_ready,input,1,4.0,2.045722,3.964162,-0.997128,1.78825,1.078452,0.489599,2.027838,1.282706
bin_valid,input,1,4.0,1.953505,4.324358,0.268849,2.333529,1.123673,0.391206,1.818315,1.155863
bin_data,input,160,4.0,5.493859,6.420535,3.967302,5.873707,0.218633,0.085304,0.22095,0.331863
mag_valid,output,1,4.0,4.639348,,6.643831,,0.785036,,0.679777,
mag_data,output,84,4.0,6.212776,6.772163,6.098045,6.177709,0.375928,0.366906,0.455478,0.362387
ctl_start,input,1,5.0,5.898568,5.35641,4.281463,0.837787,0.584688,0.691773,1.183239,2.062444
ctl_stop,input,1,5.0,3.52233,6.516517,0.900775,3.13966,1.261418,0.294975,2.426434,1.814204
ctl_frames,input,16,5.0,3.266297,5.727211,0.765045,3.545521,0.833188,0.240691,1.667658,0.930656
ctl_busy,output,1,5.0,4.986168,6.496013,3.124408,4.371215,1.214744,0.665279,1.874974,1.524902
ctl_done,output,1,5.0,4.004443,5.963849,3.50328,3.859475,1.282918,0.772678,1.667164,1.476948
rst_n,input,1,5.0,0.640484,2.756961,4.657384,6.08547,2.503588,1.704449,0.893545,0.50275
