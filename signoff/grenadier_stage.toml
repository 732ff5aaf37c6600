include = "signoff/grenadier_stage.limits.toml"
design = "designs/grenadier_stage.json"

[files]
synth = "build/grenadier_stage/synth/1_2_yosys.v"
odb = "build/grenadier_stage/final/final.odb"
gds = "build/grenadier_stage/final/final.gds"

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
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Planted faults of the project's own checks

# make -o takes the placed database as it stands, so the target does not rebuild the flow up to it
[[fault]]
name = "fft_macro_unmirrored"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/fft_macro_unmirrored.tcl"
command = "make NUM_CORES=4 -o \"$PWD/build/grenadier_stage/scan_place/scan_place.odb\" check-stage-floorplan"
says = "FAIL u_fft.u_span128.g_memory.g_ram128.u_ram.u_macro pins face west"
needs = ["build/grenadier_stage/scan_place/scan_place.odb"]

[[fault]]
name = "scan_enable_tied_low"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/scan_enable_tied_low.tcl"
command = "tests/scan/run.sh grenadier_stage build/grenadier_stage/final/final.odb"
says = "shift pattern not intact"
release = true
needs = ["build/grenadier_stage/final/final.odb"]
