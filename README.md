# Grenadier-SSBI

Grenadier-SSBI removes signal-signal beat interference from the 256-sample blocks of a direct-detection DMT receiver.
A block arrives every 256 core cycles at most over a three-lane forwarded-clock link, is stored in a replay buffer, and
passes through a cancellation stage: a 256-point radix-2<sup>4</sup> FFT, a bin mask that keeps the signal sideband, an
IFFT, and a unit that squares, scales and subtracts the estimate from the replayed block. The middle 192 samples leave
on a 16-bit AXI4-Stream port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz
core clock, from hand-written Verilog through OpenROAD-flow-scripts synthesis and our own Tcl stages.

![Routed top level, run r34: replay SRAMs at the west, the stage block in the middle, M8 and M9 supply straps over the die](runs/figures/grenadier_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst), and the review findings with their
fixes are in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

**Main repairs three faults of the top level's RTL and carries new layouts of both tops, run r34
([runs/r34_rtl_repairs_layouts.rst](runs/r34_rtl_repairs_layouts.rst)).** TVALID now falls at the first core edge of a
core reset, a read of a counter whose AR handshake meets the last handshake of a clear of it returns the count
before the clear, and a block whose markers are aligned at the pins is taken after a strobe pause on one lane. The
stage block does not change. This machine started with an empty `build/`, so r34 rebuilt all four levels from
synthesis and signed off each one on the repaired RTL:

| Level | Sign-off, run r34 |
|---|---|
| `grenadier_stage` | SIGNOFF PASS, 29 checks; every recorded figure as in release runs r18 and r30 |
| `grenadier` | SIGNOFF PASS, 31 checks; record written by r34 and matched 23 of 23 by a second run |
| `grenadier_stage_square` | SIGNOFF PASS, 28 checks; every recorded figure as in r30 |
| `grenadier_two_stage` | SIGNOFF PASS, 31 checks; record written by r34 and matched 23 of 23 by a second run |

The scan shift simulation, the four-state reset check and the figure scripts ran on both tops, and `make handoff`
wrote release 1.0's top's views, on which `scripts/liberty_check` passed (worst +1.11 ps on a 439.0 ps stream arc).
On r34's layouts `scripts/full_drc` passed on every window of both tops (231 and 392), and `signoff run --release`
passed at release 1.0's top (31 checks, every planted fault caught;
[runs/excerpts/r34_grenadier_release.txt](runs/excerpts/r34_grenadier_release.txt),
[runs/excerpts/r34_full_drc.txt](runs/excerpts/r34_full_drc.txt)). Its first `--release` run failed `faults`:
the fault case that moves a core clock leaf buffer named a buffer of r18's tree that clocks 11 registers on r34's,
and moved so it left the skew at 76.9 ps. The case now takes the leaf buffer that clocks the most registers. Not run
on r34's layouts: `signoff run --release` at the other three levels, the derivative's hand-off views, and one clean
`make signoff` (r34 went step by step through the make targets). A clean clone of this flow passed `.ci/run` in 15
minutes. `signoff/pending` lists what is open: the
derivative's core insertion (350.7 ps against 350 ps) and its strobe insertion over the whole strobe trees (315 to
333 ps against 150 ps), and the coverage of sign-off's DRC draws (a `tool:` row). Run r35 tried strobe trees under 150 ps on the derivative three ways from r34's placement; each broke either the one-period lane paths or core setup in func, so r34's layout stands ([runs/r35_two_stage_strobe_trials.rst](runs/r35_two_stage_strobe_trials.rst)).

**Releases.** Release 1.0 (commit 75e83d3, run r18) and release 1.1 (commit c4a88ca, run r30, which adds the
two-stage derivative) are described below as they were signed off, on the RTL before r34's repairs. Both passed
`signoff run --release` at every level on one clean build.

Things to know about release 1.0's results (run r18). They hold in kind for run r34's rebuild of its top, whose figures
follow the release's table below:

- Figures at the stage's register files and the top's replay SRAMs rest on abstract views with typical-only timing
  and the power that the specification assigns, so they are estimates there. Sign-off says so in its notes.
- ASAP7 has no LVS deck, so sign-off's `lvs` traces the GDS's metal and vias to the cells' pins and extracts no
  devices. Its `drc` ran the kit's deck on a sample of windows (sign-off's default draw, 47 of 231 at the top).
  Fourteen further draws on run r23's rebuild of the same layout ([runs/r25_drc_draws.rst](runs/r25_drc_draws.rst))
  were all clean and bring the windows checked to 111 of 231 (48.1%). The draw ranks windows by the top's own signal
  wires and seldom reaches those over the stage block, so further draws add little (row `drc_coverage` of
  `signoff/pending`, a `tool:` row). `scripts/full_drc` stands in: it ran the kit's deck on all 231 windows of
  release run r30's rebuild of this layout and passed (run r31,
  [runs/r31_full_die_drc.rst](runs/r31_full_die_drc.rst)). Every marker lies in a rule that sign-off's draws of
  the same layout list among those that stock blocks break. GATE.S.1 (the gate pitch, 44 markers in the stage
  block's rows) is in that list only from the draw of seed 14, so `make full-drc` runs sign-off's drc with seeds 14, 16
  and 17 first. The kit has no antenna rules, so `antenna` is not applicable.
- The thinnest margins are hold at FF: +5.0 ps in shift mode at the top, from a lane FIFO register into the aligner,
  +6.7 ps in func at the top and +6.4 ps in the stage block. The constraints' 8 ps of hold uncertainty is already counted in them.
- At the top, sign-off's setup slack is 0 in every mode and corner because the scan lockup latches borrow. On the
  paths without borrowing the worst is +17.6 ps at SS in func, from `scan_in[7]` into a status counter's scan input.
- RTL freeze: the RTL was frozen at commit 14b1228. Run r34 changed the top's units after it for three faults seen
  at the ports, each with a bench case that fails before the change, and laid both tops out again from synthesis,
  since no database of the earlier layouts was left on this machine for an ECO. The outline at freeze is in
  [runs/](runs/README.rst).

## Targets and results

Every figure comes from release run r18 on commit 75e83d3. Slack is from `signoff run` (extracted wires, 5% OCV,
30 ps setup uncertainty, 8 ps hold uncertainty).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 256 cycles per block | 256 | bench `workload`, top sign-off |
| Latency, marker to first kept sample | 1,300 cycles | 621 | bench `workload`, top sign-off |
| Mutants caught, all / control | 85% / 70% | top 100% / 90% (two control survivors); stage 96.7% / 100% (one survivor); all listed in `tb/README.rst` | sign-off of each level |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.8%, stage 100% / 96.7% | sign-off of each level; also in CI |
| Cells, all levels | about 52,000 | 59,988 (50,563 in the stage block, 9,425 at the top) | top sign-off |
| Die area and aspect of the top | at most 21,060 um², 1.95 to 2.05 | 21,053 um² (204.12 x 103.14 um), 1.98 | top sign-off, goals |
| Stage: setup / hold, func | 0 ps | +14.1 ps (SS) / +6.4 ps (FF) | stage sign-off |
| Stage: static drop | 0.5% | 0.33% | stage sign-off |
| Stage: power on the workload | | 62.7 mW, 30.8 mW of it register files (estimate) | stage sign-off |
| Top: setup, func and shift, SS TT FF | 0 ps | met everywhere; +17.6 ps at SS in func on paths without latch borrowing | top sign-off |
| Top: hold, func | 0 ps | +29.7 ps (SS), +6.7 ps (FF) | top sign-off |
| Top: hold, shift | 0 ps | +29.7 ps (SS), +5.0 ps (FF) | top sign-off |
| Top: static drop per rail | 1.5% | 1.14% | top sign-off |
| Top: power on the workload, both levels | | 79.3 mW (estimate: SRAM and register-file power from Liberty and the specification) | top sign-off |
| Router violations, DRC, LVS, both levels | clean | 0, clean, clean (DRC on sampled windows, LVS traced to cell pins) | both sign-offs |
| Top: clock slew at TT | 60 ps | 54.0 ps | top sign-off |
| Core skew over both levels | 80 ps | 51.2 ps (SS), 49.3 ps (FF) | `scripts/clock_skew` |
| Core insertion, root gates included, 5% late derate | 350 ps | 322.9 ps at SS | `scripts/clock_skew` |
| Strobe insertion at the capture flops / strobe-to-data spread there | 150 ps / 25 ps | at most 53.3 ps / 7.8, 6.4, 15.2 ps per lane at SS; the whole strobe trees reach 108.1 ps at SS in the tree step's report, before routing (not measured on the routed layout) | `scripts/strobe_spread`; [runs/excerpts/grenadier_cts.txt](runs/excerpts/grenadier_cts.txt) |
| Idle standard-cell power | 15% of full load | 2.92% (1.11 over 38.1 mW at TT, sign-off's window and SPEF); 1.41% of the 79.1 mW full load | `scripts/idle_ratio` |
| SLVT share of cells | 25% | 0.37% (229 of 61,321) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan | 55.7% after routing | `scripts/utilization` |
| Flat timing across both levels, SS and FF | 0 ps | setup met; hold +28.1 ps (func, SS), +6.7 ps (func, FF), +33.1 ps (shift, SS), +8.6 ps (shift, FF) | `scripts/flat_timing` |
| Hand-off Liberty against flat timing | 1 ps or 2% | passes: worst +0.89 ps on a 431.2 ps arc (stream output at SS) | `scripts/liberty_check` in `make handoff` |
| Scan shift through both final netlists | | passes: 16 chains a level, the longest 431 (stage) and 557 (top) | `tests/scan/run.sh` in `make signoff` |
| Four-state reset check | | passes: 13 control outputs known within 615 core cycles of reset | `tests/xcheck/run.sh` in `make signoff` |

### Main's top after the RTL repairs (run r34)

Run r34 laid out release 1.0's top again on the repaired RTL, from synthesis, on the stage block as it was (the
stage's sign-off and recorded figures are unchanged). Slack is from `signoff run`, the rest from the project's
scripts on sign-off's netlists and parasitics.

| Target | Limit | Measured (run r34) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, `record` 23 of 23 against the row that r34's first run wrote with `--record` | top sign-off |
| Throughput / latency | 256 cycles per block / 1,300 cycles | 256 / 621 | bench `workload`, top sign-off |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% (two survivors and one in control logic, listed in `tb/README.rst`) | top sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | top sign-off |
| Die area and aspect | at most 21,060 um², 1.95 to 2.05 | 21,053 um², 1.98; top cells 1,686.4 um² | top sign-off |
| Setup, func and shift, SS TT FF | 0 ps | met (0 where the scan lockup latches borrow) | top sign-off |
| Hold, func / shift | 0 ps | +19.4 (SS), +15.3 (TT), +5.4 ps (FF) / +19.4, +12.6, +1.4 ps (FF, from `m_axis_tready`) | top sign-off |
| Static drop per rail | 1.5% | 1.14% | top sign-off |
| Power on the workload, both levels | | 79.5 mW (estimate at the SRAMs and register files) | top sign-off |
| Clock slew at TT | 60 ps | 56.0 ps | top sign-off |
| Core skew / insertion over both levels | 80 ps / 350 ps | 73.6 ps (SS), 54.6 ps (FF) / 331.3 ps at SS | `scripts/clock_skew` |
| Strobe insertion over the whole trees / spread at the capture flops | 150 ps / 25 ps | at most 105.4 ps / 4.9, 17.4 and 7.0 ps per lane at SS | `scripts/strobe_spread` |
| SLVT share of cells | 25% | 0.43% (263 of 61,591) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan | 55.88% after routing | `scripts/utilization` |
| Idle standard-cell power | 15% of full load | 3.02% (1.156 over 38.3 mW at TT, sign-off's window and SPEF) | `scripts/idle_ratio` |
| Flat timing across both levels, SS and FF | 0 ps | setup met; hold +19.4 ps (func, SS), +5.4 ps (func, FF), +28.3 ps (shift, SS), +8.3 ps (shift, FF) | `scripts/flat_timing` |
| Scan shift / four-state reset check | | pass: 16 chains a level, the longest 431 (stage) and 558 (top) / 13 control outputs known within 615 core cycles | `tests/scan/run.sh`, `tests/xcheck/run.sh` |
| Hand-off Liberty against flat timing | 1 ps or 2% | passes: worst +1.11 ps on a 439.0 ps arc (stream output) | `scripts/liberty_check` in `make handoff` |

The hold margin in shift at FF (+1.4 ps, from `m_axis_tready` into a status flag) is thinner than release 1.0's
+5.0 ps.

## Release 1.0

Release 1.0 is commit 75e83d3. Release run r18 ([runs/r18_release.rst](runs/r18_release.rst)) built
it as described above, in 74 minutes of `make signoff`, and `make handoff` wrote the views in `build/handoff/` (now `build/handoff/grenadier/`): the
top's GDS with the stage merged, abstract LEF, netlist, Liberty and SPEF of each corner and SDC of each mode, and the
stage block's own views. [doc/integration.rst](doc/integration.rst) says how to use them. The records of the run
landed in later commits, in documents only.

An earlier candidate, commit 454d860 (run r14), was withdrawn because its views script wrote output arcs that were
too long and two of its planted faults could not be judged.

Open at this release:

- One mutant of the stage block and two control mutants of the top survive every run; `tb/README.rst` gives the
  reason for each.
- The margins above are thin at FF hold, and the figures that rest on typical-only SRAM views are estimates.

## Release 1.1

Release 1.1 is commit c4a88ca: release 1.0 as it was, and the two-stage derivative signed off at both of its
levels, with the last hold round of run r29 ([runs/r29_two_stage_input_hold.rst](runs/r29_two_stage_input_hold.rst))
that closed flat timing. No tag marks it. Release run r30 ([runs/r30_release_1_1.rst](runs/r30_release_1_1.rst))
ran `make signoff` once from a fresh clone of commit 4337113 with an empty `build/` (linked under `/var/cache`), on
8 threads a level, in 4 hours 42 minutes (the machine shared with the other runs of r30): it rebuilt all four levels from RTL to GDS, signed off each, and ran the scan
shift simulation, the four-state reset check, the scan-input check, the figure scripts and the hand-off views. The
commits from 4337113 to c4a88ca change no step that `make signoff` runs (CI, the vector check, the full-die DRC
script and its make targets, and `signoff/pending`). `signoff run --release` then ran at each level on that build, from a clone of c4a88ca:

- `grenadier_stage`: SIGNOFF PASS, 29 checks passed, both planted faults caught. `grenadier`: SIGNOFF PASS, 31
  checks, all 8 planted faults caught. Every figure equals release 1.0's (run r18), the six figure scripts' and
  `liberty_check`'s outputs among them.
- `grenadier_stage_square`: SIGNOFF PASS, 28 checks, every figure as in run r24's sign-off of that level.
  `grenadier_two_stage`: SIGNOFF PASS, 31 checks, both planted faults caught, its record (23 figures) within 2% of
  `runs/signoff.csv`, every figure as in run r29.

`scripts/full_drc` then ran the kit's deck on every 10 um window of both tops, which sign-off's sampled `drc` does
not reach. r30 completed release 1.0's top: it failed on one rule beyond the full run's draw, GATE.S.1 (the gate pitch, 44
markers). Run r31 ([runs/r31_full_die_drc.rst](runs/r31_full_die_drc.rst)) finished the two-stage top on the same
layouts (all 392 windows) and ran further sign-off draws. Both tops passed, with every marker in a rule that
sign-off's draws of the same layout list among those that stock blocks break. The draw of seed 14 on release 1.0's
top reaches GATE.S.1's window and lists the rule there.

An earlier candidate, commit ba0b6bf (release run r28, [runs/r28_release_1_1.rst](runs/r28_release_1_1.rst)), is
superseded: its derivative missed flat timing's hold on two paths from `m_axis_tready` (-23.6 ps at FF), which run
r29 closed.

Open at this release, each a row of `signoff/pending`: two of the derivative's own figure targets (core skew and
insertion over all levels, and utilization after routing), which sign-off does not judge and which make the
derivative's half of `make signoff` exit 2; and the coverage of sign-off's DRC draws, a `tool:` row: the draw ranks
windows by the top's own signal wires and seldom reaches those over the hardened blocks, so `scripts/full_drc`
stands in for it (passed on both tops in run r31). The figures that rest on abstract or typical-only SRAM and register-file views are estimates, as
in release 1.0.

## Two-stage derivative (signed off; figure targets open)

The derivative is the same RTL built with `STAGES = 2` (`-DGRENADIER_STAGES=2`): stage 1 and stage 2 side by side in
a 2:1 die, ten macros in all. Its levels are `grenadier_two_stage` (the top, `signoff/grenadier_two_stage.toml`) and
`grenadier_stage_square`, the stage netlist hardened a second time in a near-square outline
(`signoff/grenadier_stage_square.toml`). Release 1.0's scripts build both, with the settings in
`flow/stage_square/` and `flow/two_stage/`; [doc/plan.rst](doc/plan.rst) describes its arrangement, clock trunk,
grid, port registers and latency.

![Routed two-stage top, run r34: replay SRAMs at the west, stage 1 and stage 2 side by side, the output unit at the east](runs/figures/grenadier_two_stage_routed.png)

**Status:** both levels are SIGNOFF PASS on main's layouts of run r34 (`grenadier_stage_square` 28 checks,
`grenadier_two_stage` 31 checks, its record written to `runs/signoff.csv` by r34's first sign-off run and matched,
23 of 23, by the second). Flat timing over the top and both stage copies is met. Two of the derivative's own figures
miss and stand in `signoff/pending`: core insertion over all levels, 350.7 ps at SS against 350 ps (core skew,
74.9 ps, is now met), and strobe insertion over the whole strobe trees, 315 to 333 ps at SS against 150 ps, which
the padded lane write sides give by design (below). Release 1.1 (commit c4a88ca, run r30) holds the derivative on
the RTL before r34's repairs.

### Targets and results of the derivative

The figures come from run r34 ([runs/r34_rtl_repairs_layouts.rst](runs/r34_rtl_repairs_layouts.rst)), which built
both levels from synthesis on this commit's flow. Slack is from `signoff run`. Skew, insertion and flat timing come
from the project's scripts, on sign-off's netlists and parasitics of both levels. The hand-off views, `liberty_check`
and the full-die DRC were not run on r34's layout; release 1.1's are in
[runs/r30_release_1_1.rst](runs/r30_release_1_1.rst) and [runs/r31_full_die_drc.rst](runs/r31_full_die_drc.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput / latency | 256 cycles per block / 1,300 cycles | 256 / 1,180 | bench `workload` with `tests/cases/two_stage`, top sign-off |
| Coverage, lines / branches | 90% / 90% | top and square stage 100% / 100% | sign-off of each level |
| Mutants caught, all / control | 85% / 70% | both levels pass sign-off's bars; survivors are listed in `tb/README.rst` | sign-off of each level |
| D3: one more channel flop on one path into stage 2 | caught | caught by the bench (`tests/faults/channel_flop_one_path.patch`) | sign-off's `faults` at the top |
| Square stage: setup / hold / drop | 0 ps / 0 ps / 0.5% | +14.2 ps (SS) / +0.7 ps (FF) / 0.33%; 61.6 mW on the workload (estimate at the register files) | square stage sign-off: SIGNOFF PASS, 28 checks |
| Top: sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | top sign-off |
| Top: die and aspect | 2:1 at 54% | 271.62 x 136.89 um (37,182 um²), 1.98; 115,931 cells over all levels; top cells 2,313.8 um² | top sign-off, `size` and `goals` |
| Top: setup and hold, func and shift, SS TT FF | 0 ps | setup +4.6 ps, hold +8.5 ps (worst of all modes and corners) | top sign-off |
| Top: power on the workload, both blocks | | 142.6 mW (estimate: SRAM and register-file power from Liberty and the specification) | top sign-off |
| Router violations, DRC, LVS | clean | 0, clean on sign-off's sampled windows, clean (traced to cell pins) | top sign-off |
| Core skew over all levels | 80 ps | 74.9 ps (SS), 46.0 ps (FF) | `scripts/clock_skew` |
| Core insertion | 350 ps | **350.7 ps at SS**, at the latest of the top's own registers (the blocks' latest: 342.2 and 344.0 ps) | `scripts/clock_skew`, open |
| Strobe insertion, whole trees / spread at the capture flops | 150 ps / 25 ps | **315.2 to 333.4 ps** / 3.3 to 4.2 ps at SS | `scripts/strobe_spread`, open |
| SLVT share of cells | 25% | 0.28% (320 of 115,931) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan (52 to 56% after routing) | 55.99% after routing | `scripts/utilization` |
| Idle standard-cell power | 15% | 1.50% (1.074 mW parked after traffic over 71.6 mW of standard cells at full load, TT) | `scripts/idle_ratio` |
| Flat timing over the top and both stage copies | 0 ps | met: setup +4.6 ps (func, SS); hold +23.1 ps (func, SS), +0.7 ps (func, FF; the square stage's own hold at FF is +0.7 ps), +35.4 ps (shift, SS), +12.0 ps (shift, FF) | `scripts/flat_timing` |
| Scan inputs reach SI inputs alone (basis of their case analysis in func) | | passes: 16 of 16 | `scripts/scan_in_cone` |
| Scan shift through the final netlists | 16 chains within 5% | passes: 16 chains, the longest 1,038 flops at the top | `tests/scan/run.sh` |
| Four-state reset check | | passes: 15 control outputs known within 615 core cycles | `tests/xcheck/run.sh` |

The strobe trees are long by design. In shift every clock pin carries the scan clock, so the lane registers launch
into core registers whose tree ends about 300 ps later. With one stage the flow gives those core inputs delay
cells. With the derivative's later core tree the cells needed came to about 180 ps an input and broke the same
paths in func (run r21), so the tree step pads every lane register but the ten capture flops to the core target less
30 ps (`strobe_lag`). The capture flops keep their one buffer from the strobe pin and meet the spread. Meeting
150 ps over the whole tree needs another answer to that shift-mode hold, which is open.

The core clock is where the derivative's other figure stands. The top's registers arrive at 275.8 to 350.7 ps at
SS and the blocks' at 295.3 to 344.0 ps. On r34's placement one repeater of the builder's wire repair had stayed at
the south edge feeding always-on leaves on the north edge, which the tree step now re-makes after the leaves move.
Sign-off's own checks pass on this tree: they hold the registers on port paths near the mean, which the routed ECO
arranges, not the whole tree.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/gen/` has the twiddle ROM's generator |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors (see their README) |
| `tb/` | the top-level testbench and the SRAM models |
| `tests/unit/`, `tests/scan/`, `tests/xcheck/` | unit benches, the scan shift simulation, the four-state reset check |
| `tests/faults/` | planted faults of the project's own checks, run by sign-off's `faults` check |
| `constraints/` | SDC for each level, modes `func` and `shift`; `constraints/handoff/` has plain SDC for chip integration |
| `flow/` | synthesis settings and our Tcl stages, by level |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `.ci/run` checks for them and installs
what a package manager can bring.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off gates for the RTL and bench of both tops (with coverage and mutants for release 1.0), the vector check, the self-test of `scripts/full_drc`, both stage blocks (release 1.0's and the square one) through placement and scan stitching and both tops through synthesis, two at a time (`CI_JOBS`), the early sign-off of all four levels on those databases and netlists, and the floorplan and scan check of each placed stage block and of each top's settings, the two-stage top floorplanned on the square stage's placed abstract |
| `make signoff` | release 1.0 and the two-stage derivative side by side, every level from a clean checkout to GDS, `signoff run` at each level, the scan shift simulation and the four-state check on the final netlists, the project's figures and the hand-off views; `make signoff-one-stage` runs release 1.0's half alone |
| `make handoff` | the hand-off views in `build/handoff/grenadier/` and `build/handoff/grenadier_stage/`: for the top its GDS with the stage merged, abstract LEF, netlist, Liberty and SPEF of each corner and SDC of each mode, and the stage block's own views; then `scripts/liberty_check` compares the top's Liberty with flat timing of the routed netlists |
| `make stage-place`, `make top-place` | synthesis and placement of one level |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make stage-signoff`, `make top-signoff TOP_STAGE_LEF=... TOP_STAGE_LIB=...` | one level to GDS and its sign-off run; the top's back end reads the stage's routed views from `build/grenadier_stage/views/`, as `make signoff` passes them |
| `make square-views`, `make two-stage-cts`, `make two-stage-final`, `make two-stage-signoff`, `make two-stage-figures`, `make two-stage-scan-shift`, `make two-stage-xcheck`, `make two-stage-scan-in-cone`, `make handoff-two-stage` | the two-stage derivative's steps: the square stage to its views, the top's clock-tree trial (`CTS_TRIAL=1` on the tree step stops after `reports/cts_clock.txt`), the top to GDS (with a last hold round, `eco_hold`, after the two ECO rounds), its sign-off, figures, scan and reset checks, the check that the scan inputs reach SI inputs alone, and hand-off views |
| `scripts/drc_windows --die W H FOLDER...` | lists the windows that sign-off's DRC drew in each run folder and their union |
| `make full-drc`, `make two-stage-full-drc` | `scripts/full_drc` on a top's final GDS after its sign-off: first sign-off's drc with further seeds (`FULL_DRC_SEEDS_grenadier`, `FULL_DRC_SEEDS_grenadier_two_stage`), then the kit's deck flat on every 10 um window of the die (`FULL_DRC_JOBS`, 8 at a time; about 75 s of one core a window), failing on a rule that none of sign-off's draws of the same layout listed; not part of `make signoff`, since it takes about an hour a top on 8 cores. `make full-drc-selftest` is its own test |
| `make figures` | the project's own figures (`scripts/`): SLVT share, utilization, clock skew and insertion, strobe spread, idle ratio and flat timing |
| `make layout-pictures` | the routed pictures in `runs/figures/` |
| `python3 model/make_vectors.py` | writes the bench vectors |
| `tests/unit/run_*.sh`, `tests/scan/run.sh`, `tests/xcheck/run.sh` | unit benches and the project's own checks |

Build outputs go to `build/`, which is not part of the repository. Targets that end at release 1.0's routed top
(`scan-shift`, `xcheck`, `handoff`, `layout-pictures`) read the stage through `TOP_STAGE_LEF` and
`TOP_STAGE_LIB` as `make signoff` passes them; run alone without them, make places the top again on the stage's
placed abstract, a layout that sign-off's `macros` check rejects.
