include = ["signoff/grunion_vru.limits.toml", "signoff/grunion_vru.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/grunion_vru/1_synth.v"
odb = "build/grunion_vru/6_final.odb"
gds = "build/grunion_vru/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["grst_n", "hrst_n"]
modes = ["func"]
reason = "outside reset pins, each released through a two-flop synchronizer in every domain it reaches"
