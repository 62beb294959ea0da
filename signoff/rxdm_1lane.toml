# rxdm revision A, release 1.4: a new layout with spares in release 1.0's outline and pins
include = "signoff/rxdm.limits.toml"
design = "build/1lane/design.json"
patience = 3

[files]
synth = "build/1lane/synth/rxdm.v"
def = "build/rxdm_1lane/final.def"
gds = "build/rxdm_1lane/final.gds"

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
workload = "test=workload"

# The extra rules run on one core for over half an hour on this die, and a release of over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Release 1.4 is a new layout in release 1.0's outline, and its hand-off views replace 1.0's pins
# and abstract unchanged.
[frozen]
start = "build/rxdm/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
