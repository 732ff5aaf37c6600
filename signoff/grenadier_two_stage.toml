include = "signoff/grenadier_two_stage.limits.toml"
design = "designs/grenadier_two_stage.json"

# The control clock is the core clock divided by two at its source, with rising edges aligned at the pins.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/grenadier_two_stage/synth/1_2_yosys.v"
odb = "build/grenadier_two_stage/final/final.odb"
gds = "build/grenadier_two_stage/final/final.gds"

# Modes

# The derivative holds its scan inputs at 0 in func (constraints/grenadier.sdc, SCAN_IN_IDLE).
[[mode]]
name = "func"
sdc = ["constraints/grenadier.sdc"]
vars = { SCAN_IN_IDLE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/grenadier.sdc"]

# Macros

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "grenadier_stage"
lef = "build/grenadier_stage_square/views/grenadier_stage.lef"
gds = "build/grenadier_stage_square/final/final.gds"
lib = { slow = "build/grenadier_stage_square/views/grenadier_stage_ss.lib", typical = "build/grenadier_stage_square/views/grenadier_stage_tt.lib", fast = "build/grenadier_stage_square/views/grenadier_stage_ff.lib" }

# Lane capture flops
# Each lane's ten capture flops take the strobe from its pin through one buffer, and their data inputs are timed
# against the pin (the lane ports' entry); the strobe insertion and spread figures measure them. The lane write
# sides behind them are padded towards the core tree for shift-mode hold, so the capture flops stand about 230 ps
# ahead of their strobe's mean arrival by design.
[[timing.offset]]
name = ["u_front_end.u_lane*.rise_sample*", "u_front_end.u_lane*.fall_sample*"]
reason = "source-synchronous capture flops clocked at the strobe pin, ahead of the padded lane write sides, for pin timing of the lane inputs"

# Scan

# The stages' scan_in pins reach only SI inputs of its scan flops, which its scan_en pin (the top's scan_en) selects
# in shift alone, so in func they are held at 0 in both netlists. The stage's own sign-off proves its netlist.
[[inserted]]
hold = { scan_en = 0, "u_stage1/scan_in" = 0, "g_stage2.u_stage2/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops, stitches the top's 16 segments and joins them through lockup latches to the stage chains, whose scan inputs the stage reads only while scan_en is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the launching branch's clock is low, hold each shifted bit past the capturing edge where a chain passes from one clock tree to another"

[power]
# The steady window of the workload, blocks every 256 cycles, without the fill and the drain
workload = "test=workload,cases=two_stage"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Crossings
# The reset synchronizers stay out of the scan chains and keep their asynchronous reset in shift, so the reset
# entries hold in both modes.

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, released by the core and per-lane reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
reason = "asynchronous AXI4-Lite reset, released by the control reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.u_lane*.u_fifo.write_gray"]
reason = "Gray-coded lane write pointer, synchronized in the always-on core group"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.u_lane*.u_reset_sync.second"]
reason = "lane reset status, synchronized back into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_front_end.u_lane*.u_fifo.entry"]
reason = "lane FIFO words, read only behind the synchronized write pointer"

# Register map leftovers

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "only the ID register reaches read data bits 31 to 16, and these bits of its constant 0x4753_0001 are 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register has bits above 15, so the upper half-word and its byte strobes are never stored"

# Coverage
# Release 1.0's exclusions do not hold with two stages: stage 2 starts blocks, so its tail counter runs, and the
# window, the inverse butterflies and the twiddle multipliers of stage 2 saturate on its 16-bit input. Nothing is
# excluded.

# Planted faults

# A third channel flop on the path from stage 1 to stage 2 alone slips each estimate against its replayed sample,
# and the bench compares every kept sample of stage 2's output with the model.
[[fault]]
patch = "tests/faults/channel_flop_one_path.patch"
fails = "bench"
says = "BENCH FAIL block"

# The case analysis on the scan inputs in func rests on scripts/scan_in_cone (make two-stage-scan-in-cone): a flop's
# D input moved onto a scan input fails it.
[[fault]]
name = "scan_in_to_data"
build = "tests/faults/scan_in_to_data.sh"
command = "scripts/scan_in_cone build/grenadier_two_stage/final/final.v"
says = "SCAN IN CONE FAILED"
needs = ["build/grenadier_two_stage/final/final.v"]
