include = "signoff/chest.limits.toml"
design = "build/eco/src/design.json"
patience = 3

# The two-chain block at 1.41 GHz, release 1.5: release 1.1's function with the mend of the register bridge and
# the settings copy, laid out again in release 1.0's outline, pins and constraints, its flow ending with the leakage
# recovery. The design description, RTL and bench are the patched copy that make eco-src writes.
# An experiment's layout is judged with -D build=build/NAME.
[vars]
build = "build/chest_1410"

[files]
synth = "$build/synth/chest.v"
def = "$build/8_recover.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

# The scan ports keep their shift budget in the functional mode too, where the flow still times them.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from cfg_clk to core_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level", "u_cfg_bridge.done_level"]
reason = "four-phase handshake levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write", "u_cfg_bridge.held_addr", "u_cfg_bridge.held_wdata", "u_cfg_bridge.held_rdata"]
reason = "held data, read only while the synchronized request or done level is seen"

# The patched copy's runs carry its case folder, which names each run too.
[power]
workload = "test=workload,cases=cases"

# HAND-OFF VIEWS
# The block keeps release 1.0's abstract, so its LEF must equal the committed one. Its timing models are its own,
# committed in the release's folder by make 1410-views-commit.
[[rebuilt]]
committed = "views/chest.lef"
built = "$build/handoff/chest.lef"

[[rebuilt]]
committed = "views/release_1_5/block/chest_*.lib"
built = "$build/handoff/chest_*.lib"
