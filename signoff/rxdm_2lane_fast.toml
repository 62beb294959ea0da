# rxdm_2lane revision A, release 3.1: release 3.0 (the 133.3 MHz grade, clk_core at 7.5 ns) with the packer in STATUS busy, in 2.1's outline and pins
include = "signoff/rxdm_2lane_fast.limits.toml"
design = "build/2lane_fast/design.json"
patience = 3

[files]
synth = "build/2lane_fast/synth/rxdm_2lane.v"
def = "build/rxdm_2lane_fast/final.def"
gds = "build/rxdm_2lane_fast/final.gds"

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

# clk_host and clk_core crossings of the register port

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.request", "u_host_bridge.acknowledge", "u_host_bridge.engaged"]
reason = "request, acknowledge and busy levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.held_write", "u_host_bridge.held_address", "u_host_bridge.held_wdata"]
reason = "direction, address and write data are held while the request is high and captured in clk_core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.read_data"]
reason = "read data is loaded before the acknowledge rises and captured in clk_host after the synchronized acknowledge"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers, and the host side samples the core reset through one"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester changes the resets only while the clocks are stopped"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload,period_ns=7.5"

# The extra rules run on one core for over half an hour on this die, and a release of over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# The grade keeps release 2.1's outline and pins, so that a chip takes either grade unchanged.
[frozen]
start = "build/rxdm_2lane_power/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

