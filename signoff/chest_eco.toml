include = ["signoff/chest.limits.toml", "signoff/chest_eco.frozen.toml"]
design = "build/eco/src/design.json"
patience = 3

# Release 1.1: the functional ECO on release 1.0's routed layout. The design description, RTL and bench are the
# patched copy that make eco-src writes; the netlist that the layout must equal is the patched RTL's synthesis.
[vars]
build = "build/eco"
start = "build/chest"

[files]
synth = "$build/synth/chest.v"
def = "$build/8_function_eco.def"
gds = "$build/8_function_eco.gds"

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


# FROZEN LAYOUT
# The ECO starts from release 1.0's final layout. Outline, ports, pins and their order, and the place of every
# start cell stay; the exceptions, written by scripts/eco_frozen.py from the ECO stage's reports, are listed in
# their own file.
[frozen]
start = "$start/7_eco.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]

# ECO GOALS
# Derived in the run record of the ECO: the changed cones hold 364 synthesized cells (321 logic, 43 registers), and
# the trial ECO rerouted 819 nets.
[[goal]]
figure = "cells_added"
max = 728

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# HAND-OFF VIEWS
# The ECO keeps the abstract and pin order of release 1.0, so its LEF must equal the committed one. Its timing
# models differ from release 1.0's by more than the rebuilt bars and are committed in a folder of their own.
[[rebuilt]]
committed = "views/chest.lef"
built = "$build/handoff/chest.lef"

[[rebuilt]]
committed = "views/release_1_1/chest_*.lib"
built = "$build/handoff/chest_*.lib"

[[rebuilt]]
committed = "signoff/chest_eco.frozen.toml"
built = "$build/frozen.toml"
