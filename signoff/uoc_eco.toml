include = ["signoff/uoc_eco.limits.toml", "signoff/uoc_power.toml"]
design = "design.json"

# about 55,000 cells and nine SRAMs, so every tool gets three times its usual time
patience = 3

[vars]
base = "build/flow/results/asap7/uoc/base"
results = "build/eco/results/asap7/uoc/eco"

# The ECO changes no RTL, so the final netlist is compared with the base's synthesis.
[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
except = ["uq_*"]
reason = "the core's top level takes the micro-op bus on the east half of the south edge, so every uq_ pin moves there in the same order and on the same layer"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "eco/uoc_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the clock gates' test pins follow scan_en, which is low in functional mode"

[[allow]]
what = "unread_input"
names = ["pw_addr[0]", "pw_addr[1]", "pw_addr[2]", "pw_addr[3]", "pw_addr[4]"]
reason = "the interface makes pw_addr[4:0] equal to pw_start, so the unit reads pw_start alone"

# ring to core

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring*update_toggle*"]
reason = "the ring toggles this bit each time it sends a configuration, and the core synchronizes it in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring*shadow*"]
reason = "the shadow is held from the toggle onwards, and the core loads it only on a change of the synchronized toggle"

# core to ring

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring*config_request*", "u_config_ring*parity_seen*", "u_config_ring*dropped_seen*"]
reason = "the configuration request and the sticky flags are levels that stay for many ring cycles, synchronized in two stages"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted at its pin and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the resets reach the registers directly; they are held inactive while scan runs"
