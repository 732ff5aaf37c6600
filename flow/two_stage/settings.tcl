# Floorplan and flow settings of the two-stage derivative's top level

source [file join [file dirname [info script]] .. top settings.tcl]

# floorplan
# The top holds about 1,860 um2 of its own cells and 1,404 um2 of replay
# SRAMs, and each square stage block 7,120 um2 of cells and 1,030 um2 of
# register files. At 54% the 19,570 um2 ask for a 2:1 core near 269 x 135 um.
# West to east the core must hold the lane receivers (6 um), the SRAM stack
# with its keep-outs (20.7 um), the readers and block records (7 um or more),
# both blocks of 108.8 um with their keep-outs and the 8 um channel between
# them (229.6 um), and the output unit (4 um), 267.3 um in all. The blocks'
# 118 um with channels of 8 um and a row of slack take 134.3 um. Both fit
# inside the 2:1 core that the utilization gives.
set stage_gap 8.0

# clock root
# Each stage's gate stands over its block's clock pin, and the core clock
# enters midway between the two pins, over the front and back gates and
# the chain_run flop.
set clock_pin_between_stages 1
set stage_gates_at_pins 1

# Regional clock taps (flow/top/clock_taps.tcl) were tried in run r22 and
# are left off: the builder's trees below the taps came out deeper than the
# single tree, and the top's registers arrived later.
set clock_taps 0

# Leaves of the core trees that arrive more than a pad ahead of the target
# get pads of their own (flow/top/cts.tcl).
set pad_early_leaves 1

# The builder's clock wire repeaters come out once the leaves have moved to
# their registers (top settings). On the placement of run r34 one of them
# had stayed at the south edge feeding always-on leaves on the north edge.
# Run r34 built the derivative's tree without moving the builder's inner
# buffers. With the write sides padded the lane hold deficits are small, and
# every delay cell goes on the lane side as before.
set clock_inner_buffers_follow 0
set lane_hold_at_d {}

# Region trunks (flow/top/west_trunk.tcl, run r32): the front leaves west,
# north and south of the first block hang on trees of their own, fed from
# the front gate by repeater chains, instead of the builder's tree rooted in
# the channel between the blocks. Before the padding target is read, the
# always-on loads of the trunk go behind one buffer, so that the target
# counts from the unloaded trunk (isolate_trunk_loads), and the top's own
# registers below the stage gates are padded like the other early leaves
# (pad_stage_gate_leaves).
set west_trunk 1
set west_regions {west north south}
set isolate_trunk_loads 1
set pad_stage_gate_leaves 1

# Last hold round (flow/top/eco.tcl): with eco_clock_floor_ps 290.0,
# eco_clock_ceiling_ps 344.0 and eco_hold_clock_slew_ps 60.0, the top's
# core registers are brought inside that window of arrival at SS before the
# hold repair (the blocks' own registers arrive at about 297 to 345 ps).
# Run r33 met the skew and insertion targets this way, but sign-off then
# failed the clock slew on three pins of a west-strip leaf (60.5 ps at TT,
# limit 60), so the round is left off until that leaf is mended.

# The lane write sides are padded to the core target less this lag (ps), so
# that in shift the lane registers do not launch far ahead of the core
# registers (flow/top/cts.tcl).
set strobe_lag 30.0

# Routed ECO (flow/top/eco.tcl): clock drivers resized above 66 ps of slew
# at SS, port registers within 20 ps of the mean core arrival at SS and FF
# (midway between early and late arrival, as sign-off measures), up to 8
# delay cells on each top chain's first scan input in shift, 40 ps of extra
# setup margin into the stage blocks for one round of repair, and in the
# last hold round (eco_hold) delay cells on every scan link under 12 ps of
# hold and every chain head under 24 ps from its scan input. Sign-off holds
# the scan inputs in func (SCAN_IN_IDLE in its configuration), so the port
# balance leaves the chain heads out.
set scan_in_idle_at_signoff 1
set eco_port_balance 1
set eco_clock_slew_ps 66.0
set scan_hold_cells 8
set eco_block_setup_margin_ps 40.0
set eco_scan_link_margin_ps 12.0

# The last hold round also gives every register D input that a data input
# port reaches 50 ps of hold at the top (flow/top/eco.tcl), where setup at
# the pin keeps 150 ps: flat, over both levels, the ports' budgets count from
# a mean arrival about 39 ps earlier at FF (run r26).
set eco_input_hold_margin_ps 50.0
set eco_input_setup_floor_ps 150.0
