include = "signoff/cte_top.limits.toml"
design = "design.json"

[files]
synth = "build/cte_top/results/1_synth.v"
odb = "build/cte_top/results/6_final.odb"
gds = "build/cte_top/results/6_final.gds"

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
