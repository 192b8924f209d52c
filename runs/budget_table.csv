port,direction,bits,budget_ns,setup_u_lane0_ns,setup_u_lane1_ns,setup_u_lane2_ns,setup_u_lane3_ns,hold_u_lane0_ns,hold_u_lane1_ns,hold_u_lane2_ns,hold_u_lane3_ns
in_valid,input,1,6.5,2.010249,0.672792,0.339195,-0.172858,0.44616,0.913582,1.256918,1.535613
in_data,input,128,6.5,2.991674,2.046741,2.876365,2.311218,0.365818,0.652958,0.417104,0.638654
in_ready,output,1,6.5,2.145375,0.188324,0.183978,0.326212,0.614307,1.244833,1.308375,1.526134
out_valid,output,1,4.0,1.451232,3.285951,-0.475694,1.287459,1.127534,0.469252,1.86296,1.345875
out_data,output,128,4.0,5.872774,6.808378,5.866413,6.393027,0.083414,0.160456,0.076043,0.148457
out_ready,input,1,4.0,2.74546,4.107811,0.461525,1.983811,1.002127,0.581352,1.825561,1.341444
bin_valid,input,1,4.0,2.805837,4.169709,0.946334,2.324361,0.971957,0.522063,1.702817,1.215581
bin_data,input,160,4.0,4.665946,5.45289,5.328793,5.438978,0.431347,0.613982,0.44297,0.56009
mag_valid,output,1,4.0,5.294896,,6.70147,,0.487922,,0.469888,
mag_data,output,84,4.0,6.514622,7.444664,6.726284,6.819571,0.137072,0.073816,0.268476,0.123463
ctl_start,input,1,5.0,4.28475,4.880824,2.685504,0.781452,1.075066,0.943615,1.681795,2.227648
ctl_stop,input,1,5.0,4.912352,5.824924,1.113407,1.742571,1.081428,0.720396,2.579089,2.365917
ctl_frames,input,16,5.0,4.007157,5.170996,0.824815,1.366907,0.734808,0.321477,1.480806,1.081138
ctl_busy,output,1,5.0,5.103011,6.748096,4.154677,4.620533,0.972987,0.359888,1.601484,1.235348
ctl_done,output,1,5.0,4.540096,6.334854,3.670635,4.064081,1.049387,0.525154,1.578287,1.316841
rst_n,input,1,5.0,2.21748,2.968081,5.121754,5.676014,2.010192,1.678984,0.834047,0.68481
