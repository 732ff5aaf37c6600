# Grenadier-SSBI

Grenadier-SSBI removes signal-signal beat interference from the 256-sample blocks of a direct-detection DMT receiver.
A block arrives every 256 core cycles at most over a three-lane forwarded-clock link, is stored in a replay buffer, and
passes through a cancellation stage: a 256-point radix-2<sup>4</sup> FFT, a bin mask that keeps the signal sideband, an
IFFT, and a unit that squares, scales and subtracts the estimate from the replayed block. The middle 192 samples leave
on a 16-bit AXI4-Stream port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz
core clock, from hand-written Verilog through OpenROAD-flow-scripts synthesis and our own Tcl stages.

![Routed top level, release run r14: replay SRAMs at the west, the stage block in the middle, M8 and M9 supply straps over the die](runs/figures/grenadier_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the notes for chip integration are in [doc/integration.rst](doc/integration.rst), and the review findings with their
fixes are in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

**Status: both levels are signed off (SIGNOFF PASS). The top does not yet meet the release bars, because two of its planted faults could not be judged (see below).** Release run r14 rebuilt both levels to GDS from a fresh clone with an empty
`build/` and gave SIGNOFF PASS at each. `make signoff` built the stage block and signed it off on commit b6983b8,
then stopped at the top's floorplan, which needed the stage's placement report. Commit 454d860 adds that
prerequisite and changes nothing else. `make signoff` then went on in the same clone on 454d860 with the stage's
sign-off step left out, since it had just passed on the same build (about 80 minutes of `make signoff` in all, on 8 threads). The stage's
inputs are the same in both commits, and r14 reproduced runs r06 (stage) and r13 (top) figure for figure.

- `grenadier_stage`: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, goals.
- `grenadier`: SIGNOFF PASS, 31 checks passed, the record of `runs/signoff.csv` among them; not applicable: frozen,
  antenna, rebuilt.
- `signoff run --release` on the same build: SIGNOFF PASS for `grenadier_stage` (both of its planted faults
  caught). For `grenadier` it gave **SIGNOFF FAIL**: every check passed except `faults`, where 6 of the 8 planted
  faults were caught and two could not be judged. The clean command of `core_period_cut` times the routed
  databases with placement estimates and fails without the fault, a defect of that fault entry. The build of
  `stage_gate_open` found no final database, because the top's build folder was being rebuilt by hand at the time.
  Both stand in `signoff/pending`.
- The scan shift simulation, the four-state reset check and the six figure scripts below pass on that build.
- `make handoff` on 454d860 wrote the views, and `scripts/liberty_check` **failed** on them: every stream and
  AXI4-Lite output arc of the top's models was 14 to 34 ps longer than flat timing (282 arcs). The cause was a query
  of the registers' clock arrivals that `flow/views.tcl` ran ahead of `write_timing_model`. Commit 0ca0fab moves it
  after the model, and `make handoff` from 0ca0fab on the same build then passed. The stage block's views of 454d860,
  which the top was built and signed off against, carry the same fault at the block's outputs. Signed off again against the stage views of 0ca0fab, the top of r14 gives the same worst slacks (+78.4 ps of setup in func at SS, +0.4 ps of hold in shift at FF) and its whole sign-off passes again (SIGNOFF PASS, 31 checks).

Things to know about these results:

- Figures at the stage's register files and the top's replay SRAMs rest on abstract views with typical-only timing
  and the power that the specification assigns, so they are estimates there. Sign-off says so in its notes.
- ASAP7 has no LVS deck, so sign-off's `lvs` traces the GDS's metal and vias to the cells' pins and extracts no
  devices. Its `drc` ran the kit's deck on a sample of windows (47 of the top's 231, 36 of the stage's 153, the
  default draw). The kit has no antenna rules, so `antenna` is not applicable.
- The thinnest margin is shift-mode hold at FF on the top, +0.4 ps from `scan_in[6]` into an always-on register. The
  routed ECO's two-corner session reads the scan inputs' budgets about 8 ps later than sign-off does; the control
  registers are padded to 20 ps for that reason, and the scan inputs are not.
- RTL freeze: the RTL of commit 14b1228 (`rtl/` has not changed since) is frozen. The outline at freeze is in
  [runs/](runs/README.rst).

## Targets and results

Every figure comes from release run r14 on commit 454d860. Slack is from `signoff run` (extracted wires, 5% OCV,
30 ps setup uncertainty); a setup of 0 at the top means that no endpoint misses while the scan lockup latches borrow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 256 cycles per block | 256 | bench `workload`, top sign-off |
| Latency, marker to first kept sample | 1,300 cycles | 621 | bench `workload`, top sign-off |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (two control survivors, listed in `tb/README.rst`) | top sign-off |
| Coverage, lines / branches | 90% / 90% | passes (10 of 10 items) | top sign-off; also in CI |
| Cells, all levels | about 52,000 | 59,988 (50,563 in the stage block, 9,425 at the top) | top sign-off |
| Die area and aspect of the top | at most 21,060 um², 1.95 to 2.05 | 21,053 um² (204.12 x 103.14 um), 1.98 | top sign-off, goals |
| Stage: setup / hold, func | 0 ps | +14.1 ps (SS) / +6.4 ps (FF) | stage sign-off |
| Stage: static drop | 0.5% | 0.33% | stage sign-off |
| Stage: power on the workload | | 62.7 mW, 30.8 mW of it register files (estimate) | stage sign-off |
| Top: setup, func and shift, SS TT FF | 0 ps | met everywhere; +78.4 ps at SS in func on paths without latch borrowing | top sign-off |
| Top: hold, func | 0 ps | +18.4 ps (SS), +7.2 ps (FF) | top sign-off |
| Top: hold, shift | 0 ps | +18.4 ps (SS), +0.4 ps (FF) | top sign-off |
| Top: static drop per rail | 1.5% | 1.14% | top sign-off |
| Top: power on the workload, both levels | | 79.4 mW (estimate: SRAM and register-file power from Liberty and the specification) | top sign-off |
| Router violations, DRC, LVS, both levels | clean | 0, clean, clean (DRC on sampled windows, LVS traced to cell pins) | both sign-offs |
| Top: clock slew at TT | 60 ps | 52.1 ps | top sign-off |
| Core skew over both levels | 80 ps | 66.2 ps (SS), 46.8 ps (FF) | `scripts/clock_skew` |
| Core insertion, root gates included, 5% late derate | 350 ps | 323.0 ps at SS | `scripts/clock_skew` |
| Strobe insertion / strobe-to-data spread | 150 ps / 25 ps | at most 48.0 ps / 6.4, 7.5, 8.9 ps per lane at SS | `scripts/strobe_spread` |
| Idle standard-cell power | 15% of full load | 2.92% (1.11 over 38.1 mW at TT, sign-off's window and SPEF); 1.40% of the 79.2 mW full load | `scripts/idle_ratio` |
| SLVT share of cells | 25% | 0.37% (225 of 61,316) | `scripts/slvt_share` |
| Utilization of the top's core, all levels | 54% at the floorplan | 55.7% after routing | `scripts/utilization` |
| Flat timing across both levels, SS and FF | 0 ps | setup met; hold +18.4 ps (func, SS), +7.2 ps (func, FF), +31.2 ps (shift, SS), +9.5 ps (shift, FF) | `scripts/flat_timing` |
| Hand-off Liberty against flat timing | 1 ps or 2% | passes with the views of commit 0ca0fab: worst +3.7 ps on a 441.8 ps arc (AXI4-Lite output at SS); failed with those of 454d860 (see Status) | `scripts/liberty_check` in `make handoff` |
| Scan shift through both final netlists | | passes: 16 chains a level, the longest 431 (stage) and 556 (top) | `tests/scan/run.sh` in `make signoff` |
| Four-state reset check | | passes: 13 control outputs known within 615 core cycles of reset | `tests/xcheck/run.sh` in `make signoff` |

## Release 1.0

Release 1.0 is commit 454d860, tagged `v1.0`. Release run r14 ([runs/r14_release.rst](runs/r14_release.rst)) built
it from a fresh clone with an empty `build/`, as described above, and `make handoff` wrote the views in
`build/handoff/`: the top's GDS with the stage merged, abstract LEF, netlist, Liberty and SPEF of each corner and SDC
of each mode, and the stage block's own views. [doc/integration.rst](doc/integration.rst) says how to use them. The
records of that run landed after the tag, in documents only.

Open at this release:

- `flow/views.tcl` of 454d860 writes models whose output arcs are too long (fixed in 0ca0fab, see Status). The
  views in `build/handoff/` of run r14 come from 0ca0fab.

- `grenadier:faults` in `signoff/pending`: the release bars at the top, with two planted faults not judged (see
  Status).
- The thinnest margin is +0.4 ps of shift hold at FF (see above).
- Two mutants of the stage block survive its own sign-off's draw; one of them, in the FFT's spectrum counter, is not
  explained (`tb/README.rst`).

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
| `make ci` | the test command: sign-off gates for the RTL and bench with coverage and mutants, the vector check, the stage through placement and scan stitching, the early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the scan shift simulation and the four-state check on the final netlists, the project's figures and the hand-off views |
| `make handoff` | the hand-off views in `build/handoff/`: for the top its GDS with the stage merged, abstract LEF, netlist, Liberty and SPEF of each corner and SDC of each mode, and the stage block's own views; then `scripts/liberty_check` compares the top's Liberty with flat timing of the routed netlists |
| `make stage-place`, `make top-place` | synthesis and placement of one level |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make stage-signoff`, `make top-signoff TOP_STAGE_LEF=... TOP_STAGE_LIB=...` | one level to GDS and its sign-off run; the top's back end reads the stage's routed views from `build/grenadier_stage/views/`, as `make signoff` passes them |
| `make figures` | the project's own figures (`scripts/`): SLVT share, utilization, clock skew and insertion, strobe spread, idle ratio and flat timing |
| `make layout-pictures` | the routed pictures in `runs/figures/` |
| `python3 model/make_vectors.py` | writes the bench vectors |
| `tests/unit/run_*.sh`, `tests/scan/run.sh`, `tests/xcheck/run.sh` | unit benches and the project's own checks |

Build outputs go to `build/`, which is not part of the repository.
