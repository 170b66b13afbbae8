include = "signoff/chest_1600.limits.toml"
design = "build/chest_1600/design.json"
patience = 3

# The 1.6 GHz grade, release 1.3: release 1.1's function implemented again at a 0.625 ns core clock in release 1.0's
# outline and pins, its flow ending with the leakage recovery. Release 1.2 is built from its own commit. The design
# description is release 1.1's patched copy with core_clk at the grade's period, which make grade-src writes
# (scripts/grade_design.py); the grade's own constraints are chosen here and by the build.
# An experiment's layout is judged with -D build=build/NAME.
[vars]
build = "build/chest_1600"

[files]
synth = "$build/synth/chest.v"
def = "$build/8_recover.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chest_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_1600_shift.sdc"]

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
# The grade is a drop-in: its abstract must equal release 1.0's. Its timing models are its own, committed in a folder
# of their own by make grade-views-commit.
[[rebuilt]]
committed = "views/chest.lef"
built = "$build/handoff/chest.lef"

[[rebuilt]]
committed = "views/release_1_5/grade/chest_*.lib"
built = "$build/handoff/chest_*.lib"
