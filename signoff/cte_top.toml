include = "signoff/cte_top.limits.toml"
design = "design.json"

# The top holds four lanes and sixteen SRAMs in its layout, so every tool gets four
# times its usual time.
patience = 4

[files]
synth = "build/cte_top/results/1_synth.v"
odb = "build/cte_top/eco/6_final.odb"
gds = "build/cte_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "cte_lane"
lef = "build/cte_lane/abstract/cte_lane.lef"
gds = "build/cte_lane/eco/6_final.gds"
lib = { slow = "build/cte_lane/abstract/cte_lane_slow.lib", typical = "build/cte_lane/abstract/cte_lane_typ.lib", fast = "build/cte_lane/abstract/cte_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cte_top_shift.sdc"]

# The floor that every other port's constraint must reach, in both modes: scan ports
# in func (a quarter of their chain's period), functional ports in shift, clock and
# reset drivers. The specification's budgets come first, from the included limits.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are inserted by the flow after synthesis; the RTL ties the top's scan_out bits low"


[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Outputs and inputs that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]", "det_doppler[0]", "det_doppler[1]"]
reason = "no register is wider than the 28-bit noise-floor entries, and a detector beat carries four Doppler bins, so its first bin index is a multiple of 4"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_penable"]
reason = "registers are word-aligned and at most 16 bits wide for writing; the slave decides an access in its setup cycle and ends it from its own state, so the access phase that PENABLE marks is not sampled"

# Clock crossings
# Every request and acknowledge is a level into a two-flop synchronizer; the data that a
# request carries is held still until the synchronized request arrives.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_req", "u_apb.stop_req", "u_apb.nf_req", "u_apb.done_ack", "u_control.start_ack", "u_control.stop_ack", "u_control.nf_ack", "u_control.run_busy", "u_control.done_req", "u_control.core_in_reset"]
reason = "four-phase request and acknowledge levels, and the run and reset status levels, each into a cte_sync of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.frames_transfer", "u_apb.alpha_transfer"]
to = ["u_control.ctl_frames", "u_control.alpha"]
reason = "held from the START write until start_ack returns; the core copies them on the rising edge of the synchronized start_req"

[[crossing]]
scheme = "qualified"
from = ["u_apb.nf_index"]
to = ["u_control.nf_read_index"]
reason = "held while nf_req is up; the core takes it on the rising edge of the synchronized nf_req"

[[crossing]]
scheme = "qualified"
from = ["u_control.nf_hold"]
to = ["u_apb.prdata"]
reason = "loaded one cycle before nf_ack rises and held until the next request; the APB side reads it on the synchronized nf_ack"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.meta", "u_reset_core.held"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.meta", "u_reset_apb.held"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB reset synchronizer"
