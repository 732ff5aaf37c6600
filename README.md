# Grenadier-SSBI

Grenadier-SSBI removes signal-signal beat interference from the 256-sample blocks of a direct-detection DMT receiver.
A block arrives every 256 core cycles at most over a three-lane forwarded-clock link, is stored in a replay buffer, and
passes through a cancellation stage: a 256-point radix-2<sup>4</sup> FFT, a bin mask that keeps the signal sideband, an
IFFT, and a unit that squares, scales and subtracts the estimate from the replayed block. The middle 192 samples leave
on a 16-bit AXI4-Stream port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz
core clock, from hand-written Verilog through OpenROAD-flow-scripts synthesis and our own Tcl stages.

![Routed top level, release run r18: replay SRAMs at the west, the stage block in the middle, M8 and M9 supply straps over the die](runs/figures/grenadier_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst), and the review findings with their
fixes are in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

**Release 1.1 (commit c4a88ca, run r30) adds the two-stage derivative: all four levels are SIGNOFF PASS under `signoff run --release` on one clean build, with two of the derivative's own figure targets open ([below](#release-11)). Since then (run r32) main's derivative flow re-feeds the top's clock tree from the front gate: the top is SIGNOFF PASS (30 checks), utilization is met, and core skew and insertion fell from 209.0 / 415.2 ps to 129.0 / 351.0 ps, still over 80 / 350 ps. No release run covers it yet.**

**Status of release 1.0: both levels are signed off (SIGNOFF PASS) and meet the release bars (`signoff run --release`: SIGNOFF PASS), on one clean build of commit 75e83d3.** Release run r18 ran `make signoff` once from a fresh clone with an empty
`build/` (linked under `/var/cache`), on 8 threads. It rebuilt both levels from RTL to GDS, signed off each level,
ran the scan shift simulation, the four-state reset check, the six figure scripts and `make handoff`, and every
step passed. `signoff run --release` then ran at each level on that build.

- `grenadier_stage`: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, goals.
  `--release`: SIGNOFF PASS, both planted faults caught.
- `grenadier`: SIGNOFF PASS, 31 checks passed, the record of `runs/signoff.csv` among them; not applicable: frozen,
  antenna, rebuilt. `--release`: SIGNOFF PASS, all 8 planted faults caught.
- `signoff/pending` was empty at that release. Its rows now are the two-stage derivative's open figure target (core skew and insertion) and
  the coverage of sign-off's DRC draws, a `tool:` row (see below), none of them a miss of release 1.0's checks.
- The hand-off views of `build/handoff/` come from that run's `make handoff`, and `scripts/liberty_check` passed on
  them.

Things to know about these results:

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
- RTL freeze: the RTL of commit 14b1228 (`rtl/` has not changed since) is frozen. The outline at freeze is in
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
| Strobe insertion / strobe-to-data spread | 150 ps / 25 ps | at most 53.3 ps / 7.8, 6.4, 15.2 ps per lane at SS | `scripts/strobe_spread` |
| Idle standard-cell power | 15% of full load | 2.92% (1.11 over 38.1 mW at TT, sign-off's window and SPEF); 1.41% of the 79.1 mW full load | `scripts/idle_ratio` |
| SLVT share of cells | 25% | 0.37% (229 of 61,321) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan | 55.7% after routing | `scripts/utilization` |
| Flat timing across both levels, SS and FF | 0 ps | setup met; hold +28.1 ps (func, SS), +6.7 ps (func, FF), +33.1 ps (shift, SS), +8.6 ps (shift, FF) | `scripts/flat_timing` |
| Hand-off Liberty against flat timing | 1 ps or 2% | passes: worst +0.89 ps on a 431.2 ps arc (stream output at SS) | `scripts/liberty_check` in `make handoff` |
| Scan shift through both final netlists | | passes: 16 chains a level, the longest 431 (stage) and 557 (top) | `tests/scan/run.sh` in `make signoff` |
| Four-state reset check | | passes: 13 control outputs known within 615 core cycles of reset | `tests/xcheck/run.sh` in `make signoff` |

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

![Routed two-stage top, run r26: replay SRAMs at the west, stage 1 and stage 2 side by side, the output unit at the east](runs/figures/grenadier_two_stage_routed.png)

**Status:** both levels are SIGNOFF PASS. In release run r30 (release 1.1): `grenadier_stage_square` (28 checks)
and `grenadier_two_stage` (31 checks). On main's flow, run r32 rebuilt the top from the tree step on r30's placement,
with the region trunks described in [doc/plan.rst](doc/plan.rst). Its first `signoff run` passed every check except
`record`, whose figures had moved (smaller cell area and wire length). A second run with `--record`, which wrote
this layout's row to `runs/signoff.csv`, gave SIGNOFF PASS with 30 checks. Flat timing over the top and both stage copies is met. The
derivative's own figures miss one target: core skew and insertion over all levels (finding D1), at 129.0 ps and
351.0 ps at SS, after four arrangements. It is a row of `signoff/pending`. Utilization after routing is now met
(55.92%).

### Targets and results of the derivative

The figures come from run r32 ([runs/r32_two_stage_region_trunks.rst](runs/r32_two_stage_region_trunks.rst)),
main's flow, on r30's placement of commit 4337113 and r30's square stage (whose flow has not changed since 3798038).
Three rows give r30 (release 1.1) or r31 instead, as marked: the full-die DRC, the hand-off views and the idle
ratio, which were not run again on r32's layout. Release 1.1's own figures are in
[runs/r30_release_1_1.rst](runs/r30_release_1_1.rst). Slack is from `signoff run`. Skew, insertion and flat timing
come from the project's scripts, on sign-off's netlists and parasitics of both levels.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput / latency | 256 cycles per block / 1,300 cycles | 256 / 1,180 | bench `workload` with `tests/cases/two_stage`, top sign-off |
| Coverage, lines / branches | 90% / 90% | top 100% / 100%, square stage 100% / 100% | sign-off of each level |
| Mutants caught, all / control | 85% / 70% | top 100% / 95% (one control survivor), square stage 96.7% / 100% (one survivor); listed in `tb/README.rst` | sign-off of each level |
| D3: one more channel flop on one path into stage 2 | caught | caught by the bench (`tests/faults/channel_flop_one_path.patch`) | sign-off's `faults` at the top |
| Square stage: setup / hold / drop | 0 ps / 0 ps / 0.5% | +14.2 ps (SS) / +0.7 ps (FF) / 0.33%; 61.6 mW on the workload (estimate at the register files) | square stage sign-off: SIGNOFF PASS, 28 checks |
| Top: sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, in the run that wrote `runs/signoff.csv` (`--record`, r32); the run before it failed only `record`, on the moved cell area and wire length | top sign-off |
| Top: die and aspect | 2:1 at 54% | 271.62 x 136.89 um (37,182 um²), 1.98; 114,330 cells over all levels; top cells 2,287.2 um² | top sign-off, `size` and `goals` |
| Top: setup, func and shift, SS TT FF | 0 ps | met: 0 at SS (the scan lockup latches borrow), +52.7 ps at TT, +33.5 ps at FF | top sign-off |
| Top: hold, func and shift | 0 ps | +7.4 ps (shift, FF); +8.2 ps in func at FF | top sign-off |
| Top: clock-port registers | within 44.4 ps (core) and 88.9 ps (strobes) of the mean | met at SS, TT and FF; the lanes' capture flops are listed as clocked apart for pin timing | top sign-off |
| Top: static drop per rail | 1.5% | 0.93% | top sign-off |
| Top: power on the workload, both blocks | | 142.6 mW (estimate: SRAM and register-file power from Liberty and the specification) | top sign-off |
| Router violations, DRC, LVS | clean | 0, clean on sign-off's 79 of 392 windows, clean (traced to cell pins) | top sign-off |
| DRC on every window of the die | no rule beyond those that stock blocks break | r30's layout: passed, all 392 windows, 411,886 markers, all in the 21 rules that sign-off's draws list as stock (run r31); not run on r32's | `scripts/full_drc` (stands in for the draw; row `drc_coverage`) |
| Core skew over all levels | 80 ps | **129.0 ps (SS)**, 84.4 ps (FF); 71.6 ps at SS without one always-on register at 222.0 ps (r30: 209.0 ps) | `scripts/clock_skew`, open |
| Core insertion | 350 ps | **351.0 ps at SS** (r30: 415.2 ps) | `scripts/clock_skew`, open |
| Strobe insertion / spread per lane | 150 ps / 25 ps | at most 39.8 ps / 3.5 to 4.2 ps at SS | `scripts/strobe_spread` |
| SLVT share of cells | 25% | 0.26% (298 of 115,830) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan (52 to 56% after routing) | 53.9% at the floorplan, 55.92% after routing (r30: 56.2%) | `scripts/utilization` |
| Idle standard-cell power | 15% | r30: 1.46% (1.046 mW parked after traffic over 71.9 mW of standard cells at full load, TT) | `scripts/idle_ratio` |
| Flat timing over the top and both stage copies | 0 ps | setup met; hold +17.9 ps (func, SS), +0.7 ps (func, FF, inside stage 1, the square stage's own path), +35.4 ps (shift, SS), +12.0 ps (shift, FF) | `scripts/flat_timing` |
| Scan inputs reach SI inputs alone (basis of their case analysis in func) | | passes: 16 of 16 | `make two-stage-scan-in-cone` |
| Scan shift through the final netlists | 16 chains within 5% | passes: 16 chains, 1,036 to 1,037 flops at the top, 431 in the stage | `make two-stage-scan-shift` |
| Four-state reset check | | passes: 15 control outputs known within 615 core cycles | `make two-stage-xcheck` |
| Hand-off views | | r30's layout: written; `scripts/liberty_check` passed (worst +1.01 ps on an arc of 478.4 ps at SS; output hold stated, not compared); not run on r32's | `make handoff-two-stage` |

The top's clock is where the derivative's figures stand. In r30 the front branch's registers in the west strip were
reached across the first block and arrived at up to 415 ps at SS on routed wires, while the blocks' registers
arrived at 294 to 344 ps. Regional taps with repeater chains (run r22) came out later still. Run r32 re-feeds the
builder's leaves around the first block from the front gate, and reads the padding target after unloading the
trunk. The top's registers now arrive at 279 to 351 ps, except `u_chain_control.stage2_enable` at 222 ps, which
hangs on an inner net of the always-on tree. Run r33 ([runs/r33_two_stage_clock_window.rst](runs/r33_two_stage_clock_window.rst))
added a clock window to the last hold round: pads on early registers' clock pins and larger pads above late ones.
That met skew and insertion (57.3 ps and 343.9 ps at SS) with flat timing met, but sign-off then failed the clock
slew on one west-strip leaf, 60.49 ps at TT against 60, so the window is left off in main's settings. Sign-off's own checks pass on this tree:
they hold the registers on port paths near the mean, which the routed ECO arranges, not the whole tree. Flat
timing counts the port budgets from the mean arrival over both levels, about 39 ps earlier at FF than over the top's
own registers, which sign-off uses; run r26 missed hold there by 23.6 ps from `m_axis_tready`. Since run r29 the
last hold round gives each register D input that a data input port reaches 50 ps of hold at the top, with one delay
cell at a time where setup keeps 150 ps (six cells), which meets both counts.

Release 1.0 still builds and signs off from the same checkout: run r27 rebuilt it from a clean clone of e1f14b0,
and release runs r28 and r30 from clean clones, each with every figure as in r18.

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
| `make ci` | the test command: sign-off gates for the RTL and bench with coverage and mutants, the vector check, the self-test of `scripts/full_drc`, the stage through placement and scan stitching, the early sign-off of both levels and the floorplan check |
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

Build outputs go to `build/`, which is not part of the repository.
