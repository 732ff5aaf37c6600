include = "signoff/grenadier_stage.limits.toml"
name = "grenadier_stage_square"
design = "designs/grenadier_stage_square.json"

[files]
synth = "build/grenadier_stage/synth/1_2_yosys.v"
odb = "build/grenadier_stage_square/final/final.odb"
gds = "build/grenadier_stage_square/final/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/grenadier_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grenadier_stage.sdc"]

# Port budgets of the boundary with the top

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register files

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The top's replay SRAMs, for the bench that tests the stage where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the 16 chains after synthesis"

[power]
# The steady window of the workload, blocks every 256 cycles, without the fill and the drain
workload = "test=workload,cases=two_stage"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
