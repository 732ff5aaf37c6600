include = "signoff/grenadier.limits.toml"
design = "design.json"

# The control clock is the core clock divided by two at its source, with rising edges aligned at the pins.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/grenadier/synth/1_2_yosys.v"
odb = "build/grenadier/final/final.odb"
gds = "build/grenadier/final/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/grenadier.sdc"]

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
lef = "build/grenadier_stage/views/grenadier_stage.lef"
gds = "build/grenadier_stage/final/final.gds"
lib = { slow = "build/grenadier_stage/views/grenadier_stage_ss.lib", typical = "build/grenadier_stage/views/grenadier_stage_tt.lib", fast = "build/grenadier_stage/views/grenadier_stage_ff.lib" }

# Scan

# The stage's scan_in pins reach only SI inputs of its scan flops, which its scan_en pin (the top's scan_en) selects
# in shift alone, so in func they are held at 0 in both netlists. The stage's own sign-off proves its netlist.
[[inserted]]
hold = { scan_en = 0, "u_stage1/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops, stitches the top's 16 segments and joins them through lockup latches to the stage chains, whose scan inputs the stage reads only while scan_en is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the launching branch's clock is low, hold each shifted bit past the capturing edge where a chain passes from one clock tree to another"

[power]
# The steady window of the workload, blocks every 256 cycles, without the fill and the drain
workload = "test=workload"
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
# With STAGES = 1 the stage 2 start is tied to 0, and a 12-bit link sample keeps the stage's 14-bit datapath
# inside its range. Output saturation is reachable and is not excluded.

[[coverage.exclude]]
module = "chain_control"
text = ["stage2_tail != TAIL_CYCLES"]
reason = "stage2_in_start is tied to 0 with STAGES = 1, so the stage 2 tail counter stays at TAIL_CYCLES"

[[coverage.exclude]]
module = "stage_window"
text = ["out_data <= in_range ? rounded[13:0] : limit"]
reason = "a 12-bit sample times a coefficient of at most 64, shifted right by 6, stays within -2048..2047"

[[coverage.exclude]]
module = "sdf_butterfly"
text = ["assign loop_re = (difference_re[14] != difference_re[13])", "assign loop_im = (difference_im[14] != difference_im[13])", "assign sum_re = (total_re[14] != total_re[13])", "assign sum_im = (total_im[14] != total_im[13])"]
reason = "FFT values stay within the 2048 magnitude of the windowed input, and every IFFT partial sum is an average of masked-signal samples, below 2048 times the band kernel's L1 norm (about 3.5) plus the rounding error, so no butterfly reaches 8192"

[[coverage.exclude]]
module = "product_sum"
text = ["result <= overflow ?"]
reason = "a rotation keeps the magnitude of its input (C^2 + S^2 <= 4096^2 + 1), and FFT and IFFT values stay below 8192 in magnitude for 12-bit link samples, so the rounded sum never leaves 14 bits"

# Planted faults of the project's own checks

[[fault]]
patch = "tests/faults/axil_flags_unreset.patch"
command = "tests/xcheck/run.sh"
says = "control outputs unknown after reset"

# make -o takes the pins database as it stands, so the target does not rebuild the flow up to it
[[fault]]
name = "stage_block_shifted"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/stage_block_shifted.tcl"
command = "make NUM_CORES=4 -o \"$PWD/build/grenadier/pins/pins.odb\" check-top-settings"
says = "FAIL u_stage1 channels"
needs = ["build/grenadier/pins/pins.odb"]

[[fault]]
name = "strobe_buffer_moved"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/strobe_buffer_moved.tcl"
command = "scripts/strobe_spread --top build/grenadier/final/final.odb"
says = "lane 1 spread"
release = true
needs = ["build/grenadier/final/final.odb"]

[[fault]]
name = "strobe_register_late"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/strobe_register_late.tcl"
command = "scripts/strobe_spread --top build/grenadier/final/final.odb"
says = "lane 1 insertion"
release = true
needs = ["build/grenadier/final/final.odb"]

[[fault]]
name = "clock_buffer_moved"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/clock_buffer_moved.tcl"
command = "scripts/clock_skew --top build/grenadier/final/final.odb --stage build/grenadier_stage/final/final.odb"
says = "CLOCK SKEW MISSED"
release = true
needs = ["build/grenadier/final/final.odb", "build/grenadier_stage/final/final.odb"]

# Flat timing on the hand-off netlist and SPEF of the top and the stage block's routed netlist and view SPEF, the
# inputs of scripts/liberty_check. Placement estimates of the routed databases read some paths up to 93 ps short,
# so the clean copy would fail too, and sign-off's own parasitics are not in the copies that faults get. The kit
# has one set of extraction rules, so the SS file serves both corners.
[[fault]]
patch = "tests/faults/core_period_cut.patch"
command = "scripts/flat_timing --top build/handoff/grenadier/grenadier.v --top-spef build/handoff/grenadier/grenadier_ss.spef --stage build/grenadier_stage/final/final.v --stage-spef build/grenadier_stage/views/grenadier_stage_ss.spef"
says = "FLAT TIMING MISSED"
release = true
needs = ["build/handoff/grenadier/grenadier.v", "build/handoff/grenadier/grenadier_ss.spef",
         "build/grenadier_stage/final/final.v", "build/grenadier_stage/views/grenadier_stage_ss.spef"]

[[fault]]
name = "stage_slvt"
build = "tests/faults/stage_slvt.sh"
command = "scripts/slvt_share build/grenadier/final/final.v build/grenadier_stage/final/final.v"
says = "SLVT SHARE MISSED"
release = true
needs = ["build/grenadier/final/final.v", "build/grenadier_stage/final/final.v"]

[[fault]]
name = "hold_buffers_added"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/hold_buffers_added.tcl"
command = "scripts/utilization build/grenadier/final/final.odb build/grenadier_stage/final/final.odb"
says = "UTILIZATION MISSED"
release = true
needs = ["build/grenadier/final/final.odb", "build/grenadier_stage/final/final.odb"]

[[fault]]
name = "stage_gate_open"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/stage_gate_open.tcl"
command = "scripts/idle_ratio --top build/grenadier/final/final.odb --stage build/grenadier_stage/final/final.odb"
says = "IDLE RATIO MISSED"
release = true
needs = ["build/grenadier/final/final.odb", "build/grenadier_stage/final/final.odb"]
