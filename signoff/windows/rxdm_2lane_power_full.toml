# Release 2.2 revision A, power over the full-rate window of the workload run
include = "signoff/rxdm_2lane.limits.toml"
design = "build/2lane_power/design.json"
patience = 3

[files]
synth = "build/2lane_power/synth/rxdm_2lane.v"
def = "build/rxdm_2lane_power/final.def"
gds = "build/rxdm_2lane_power/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Power over the full-rate window as release 2.1 reached it, sign-off's zero-delay figure at the
# typical corner. Sign-off takes each SRAM's enables as independent, so in this release it counts
# the macros low, and make macro-power gives their exact share (runs/15_release_2_1.rst).
[[goal]]
figure = "power_mw"
max = 34.06
