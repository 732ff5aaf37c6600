# Grenadier-SSBI

Grenadier-SSBI removes signal-signal beat interference from the 256-sample blocks of a direct-detection DMT receiver.
A block arrives every 256 core cycles at most over a three-lane forwarded-clock link, is stored in a replay buffer, and
passes through a cancellation stage: a 256-point radix-2<sup>4</sup> FFT, a bin mask that keeps the signal sideband, an
IFFT, and a unit that squares, scales and subtracts the estimate from the replayed block. The middle 192 samples leave
on a 16-bit AXI4-Stream port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz
core clock, from hand-written Verilog through OpenROAD-flow-scripts synthesis and our own Tcl stages.

![Routed top level, run r10: replay SRAMs at the west, the stage block in the middle, M8 and M9 supply straps over the die](runs/figures/grenadier_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review findings with their fixes are in [doc/design_review.rst](doc/design_review.rst). Runs and their records
are in [runs/](runs/README.rst).

**Status: the top level is not signed off, because sign-off's power and drop checks cannot run at the top.** Both
levels are placed, routed and streamed to GDS at 1.125 GHz.

- The stage block `grenadier_stage` is signed off: `signoff run signoff/grenadier_stage.toml` gives SIGNOFF PASS
  (run r06, scripts of commit c0cc014).
- The top level `grenadier` (run r10, scripts of commit 021339a, rebuilt from them once more to the same figures)
  gives SIGNOFF OPEN: 28 checks pass, including the record of `runs/signoff.csv` and timing in both modes at every
  corner, clocks, electrical, equivalence, crossings, gate-level simulation, DRC and
  LVS. Its `power` and `ir` checks stop on a locked limit that names the register files, which at this level sit
  inside the stage block. Both stay open in `signoff/pending` as `tool:` rows, and `scripts/top_ir` stands in for the
  drop (see below).
- The project's own checks: the scan shift simulation and the four-state reset check pass on both final netlists;
  clock skew, strobe spread, idle ratio, SLVT share and utilization are in the table below. The core insertion misses
  its 350 ps by 8.5 ps at SS with the 5% late derate counted, and stands in `signoff/pending` as `clock_skew`, with the drop stand-in as `top_ir`.
- RTL freeze: the RTL of commit 14b1228 (`rtl/` has not changed since) is frozen from this landing on. The die
  outline at freeze is in [runs/](runs/README.rst).

## Targets and results

Slack is from `signoff run` (extracted wires, 5% OCV, 30 ps setup uncertainty); a setup of 0 means no endpoint
misses. Figures at the stage's register files and the top's replay SRAMs rest on abstract views with typical-only
timing and the power that the specification assigns, so they are estimates there.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 256 cycles per block | 256 | bench `workload`, sign-off r10 |
| Latency, marker to first kept sample | 1,300 cycles | 621 | bench `workload`, sign-off r10 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90% | `signoff run`, r10 |
| Coverage, lines / branches | 90% / 90% | passes (10 of 10 items) | `signoff run`, r10; in CI |
| Cells, all levels | about 52,000 | 59,988 | `signoff run`, r10 |
| Stage: setup / hold, func | 0 ps | +14.1 ps (SS) / +6.4 ps (FF) | stage sign-off r06 |
| Stage: static IR drop | 0.5% | 0.33% | stage sign-off r06 |
| Stage: router violations, DRC, LVS | clean | 0, clean, clean | stage sign-off r06 |
| Top: setup, func and shift, SS TT FF | 0 ps | met everywhere | top sign-off r10 |
| Top: hold, func | 0 ps | +28.5 ps (SS), +5.1 ps (FF) | top sign-off r10 |
| Top: hold, shift | 0 ps | +26.6 ps (SS), +0.8 ps (FF) | top sign-off r10 |
| Top: router violations, DRC, LVS | clean | 0, clean, clean | top sign-off r10 |
| Top: clock slew at TT | 60 ps | 55.5 ps | top sign-off r10 |
| Core skew over both levels | 80 ps | 63.9 ps (SS), 67.2 ps (FF) | `scripts/clock_skew`, r10 |
| Core insertion, root gates included | 350 ps | 358.5 ps at SS, late derate included (miss) | `scripts/clock_skew`, r10 |
| Strobe insertion / strobe-to-data spread | 150 ps / 25 ps | at most 49.9 ps / 7.1, 7.2, 11.5 ps per lane at SS | `scripts/strobe_spread`, r10 |
| Idle standard-cell power | 15% of full load | 3.75% | `scripts/idle_ratio`, r10 |
| SLVT share of cells | 25% | 0.09% (53 of 61,098) | `scripts/slvt_share`, r10 |
| Utilization of the top's core, all levels | 54% at the floorplan | 55.6 after routing (53.5% at the floorplan)% | `scripts/utilization`, r10 |
| Flat timing across both levels, SS and FF | 0 ps | setup met; hold +28.1 ps (func, SS), +5.1 ps (func, FF), +31.7 ps (shift, SS), +9.7 ps (shift, FF) | `scripts/flat_timing`, r10 |
| Top: static drop | 1.5% | 0.85% without the stage block's current, 3.40% with it as a point load (stand-in, upper bound misses) | `scripts/top_ir`, r10 |

Sign-off's own power and drop at the top do not run (`signoff/pending`). `scripts/top_ir` takes OpenROAD's static
drop of the top's grid at the workload's activity, with each replay SRAM at its 2 mW. OpenROAD can load the stage
block only at a single node, so its 62.7 mW (from the stage's sign-off) enters the grid at one point, which gives an
upper bound, and the run without it gives a lower bound.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/gen/` has the twiddle ROM's generator |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors (see their README) |
| `tb/` | the top-level testbench and the SRAM models |
| `tests/unit/`, `tests/scan/`, `tests/xcheck/` | unit benches, the scan shift simulation, the four-state reset check |
| `constraints/` | SDC for each level, modes `func` and `shift` |
| `flow/` | synthesis settings and our Tcl stages, by level |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/` | specification, interface, review table |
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
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, netlist and SDC of each level, in `build/handoff/` |
| `make stage-place`, `make top-place` | synthesis and placement of one level |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make stage-signoff`, `make top-signoff TOP_STAGE_LEF=... TOP_STAGE_LIB=...` | one level to GDS and its sign-off run; the top's back end reads the stage's routed views from `build/grenadier_stage/views/`, as `make signoff` passes them |
| `make figures` | the project's own figures (`scripts/`): SLVT share, utilization, clock skew, strobe spread, idle ratio, flat timing and the top's drop |
| `make layout-pictures` | the routed pictures in `runs/figures/` |
| `python3 model/make_vectors.py` | writes the bench vectors |
| `tests/unit/run_*.sh`, `tests/scan/run.sh`, `tests/xcheck/run.sh` | unit benches and the project's own checks |

Build outputs go to `build/`, which is not part of the repository.
