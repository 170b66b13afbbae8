include = "signoff/chest_1ch.limits.toml"
design = "build/chest_1ch/src/design.json"
patience = 3

# The one-chain derivative, release 1.4 in progress: release 1.1's function with CHAINS = 1, laid out in an outline,
# pins and pin order of its own at the specification's period and release 1.0's constraints. The design description
# is the derivative's patched copy, which make 1ch-src writes (scripts/onechain_design.py). Its flow ends with the
# leakage recovery, as release 1.3's does.
# An experiment's layout is judged with -D build=build/NAME.
[vars]
build = "build/chest_1ch"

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
# The derivative's abstract, timing models, constraints by mode and corner and chain report are its own, committed
# in the release's folder by make 1ch-views-commit, and built again by make 1ch-views before this run.
[[rebuilt]]
committed = "views/release_1_5/one_chain/chest.lef"
built = "$build/handoff/chest.lef"

[[rebuilt]]
committed = "views/release_1_5/one_chain/chest_*.lib"
built = "$build/handoff/chest_*.lib"

[[rebuilt]]
committed = "views/release_1_5/one_chain/chest_*.sdc"
built = "$build/handoff/chest_*.sdc"

[[rebuilt]]
committed = "views/release_1_5/one_chain/chest_scan_chains.txt"
built = "$build/handoff/chest_scan_chains.txt"
