# Release 3.1 revision B, power over the full-rate window of the workload run
include = "signoff/rxdm_2lane_fast.limits.toml"
design = "build/2lane_fast/design.json"
patience = 3

[files]
synth = "build/2lane_fast/synth/rxdm_2lane.v"
def = "build/rxdm_2lane_revb_fast/final.def"
gds = "build/rxdm_2lane_revb_fast/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxdm_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdm_fast_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload,period_ns=7.5"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

