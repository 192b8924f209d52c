port,direction,bits,budget_ns,setup_u_lane0_ns,setup_u_lane1_ns,setup_u_lane2_ns,setup_u_lane3_ns,hold_u_lane0_ns,hold_u_lane1_ns,hold_u_lane2_ns,hold_u_lane3_ns
in_valid,input,1,6.5,-1.161688,-1.838586,-1.532493,-2.234587,1.14423,1.647652,1.668007,2.10043
in_data,input,128,6.5,3.837633,0.865094,4.041232,-0.787319,0.355293,0.890835,0.322047,0.833756
in_ready,output,1,6.5,0.643558,-1.066258,-1.142809,-2.234587,0.713586,1.376171,1.485348,2.21864
out_valid,output,1,4.0,3.392458,4.968335,5.498711,7.20585,2.141502,1.534853,1.181021,0.503995
out_data,output,128,4.0,5.257661,5.560758,5.513209,6.711363,0.313173,0.374699,0.325763,0.324337
out_ready,input,1,4.0,-0.396175,0.179247,1.656479,3.014817,2.497099,2.029775,1.491387,0.941457
bin_valid,input,1,4.0,3.591577,4.131582,6.786263,8.06868,3.14918,2.740415,1.003454,0.452851
bin_data,input,160,4.0,4.568685,5.004441,5.505119,6.048481,0.300899,0.364239,0.310012,0.297426
mag_valid,output,1,4.0,2.591294,,8.390429,,1.253543,,0.318425,
mag_data,output,84,4.0,-3.821597,-4.362206,-0.389629,-1.091445,0.645844,1.2509,0.531887,1.096745
ctl_start,input,1,5.0,3.352925,3.965842,5.51292,6.232877,2.158561,1.685669,1.147522,0.78949
ctl_stop,input,1,5.0,3.020369,3.567034,5.078462,6.13288,2.552013,2.13962,1.155558,0.784955
ctl_frames,input,16,5.0,2.412668,2.945848,4.497381,5.388435,2.351844,1.937148,0.952864,0.555553
ctl_busy,output,1,5.0,2.691624,3.68905,4.256109,5.546525,2.281316,1.882804,1.330692,0.773735
ctl_done,output,1,5.0,2.862545,4.109183,4.483827,4.163534,2.326495,1.759293,1.160135,1.289503
rst_n,input,1,5.0,2.392635,2.836254,4.245124,4.183847,2.664843,2.6066,1.412329,1.437538
