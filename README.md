# Grenadier-SSBI

Grenadier-SSBI removes signal-signal beat interference from the 256-sample blocks of a direct-detection DMT receiver.
A block arrives every 256 core cycles at most over a three-lane forwarded-clock link, is stored in a replay buffer, and
passes through a cancellation stage: a 256-point radix-2<sup>4</sup> FFT, a bin mask that keeps the signal sideband, an
IFFT, and a unit that squares, scales and subtracts the estimate from the replayed block. The middle 192 samples leave
on a 16-bit AXI4-Stream port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz
core clock, from hand-written Verilog through OpenROAD-flow-scripts synthesis and our own Tcl stages.

![Placed top level: replay SRAMs at the west, the stage block in the middle](runs/figures/grenadier_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review findings with their fixes are in [doc/design_review.rst](doc/design_review.rst). Runs and their records
are in [runs/](runs/README.rst).

**Status: the top level is not signed off.** Both levels are placed, routed and streamed to GDS at 1.125 GHz. The stage block
`grenadier_stage` is signed off: `signoff run signoff/grenadier_stage.toml` gives SIGNOFF PASS (run r06, scripts of
commit c0cc014). The top level `grenadier` has had
a first sign-off run (r07): routing, DRC and LVS are clean, and timing, clocks, gate-level simulation and the scan
lockup latches are open. Every miss stands with its figure in `signoff/pending`, and the project's own figures that
miss stand there under keys without a colon.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 256 cycles per block | 256 | bench `workload`, commit e233568 |
| Latency, marker to first kept sample | 1,300 cycles | 621 | bench `workload`, commit e233568 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90% | `signoff run --only mutants`, commit e233568 |
| Cells, all levels, taps aside (plan) | about 52,000 | 58,547 (stage 48,364, top 10,183) | run r04, commit 3916765 |
| Placed setup WNS / TNS at SS, stage | about -45 ps at placement | -12.6 ps / -34.9 ps | run r04, commit 3916765 |
| Placed setup WNS / TNS at SS, top | about -45 ps at placement | -15.4 ps / -177.4 ps | run r04, commit 3916765 |
| Utilization of the top's core, all levels | 54% | 54.3% (die 204.12 x 103.14 um) | run r04, commit 3916765 |
| Coverage, lines / branches | 90% / 90% | 100% / 99.8% | `signoff run --only coverage`, commit e233568 |
| SLVT share of cells | 25% | 0% | run r04, commit 3916765 |
| Stage: setup / hold, routed, sign-off | 0 ps | +14.1 ps (func, SS) / +6.4 ps (func, FF) | run r06, commit c0cc014 |
| Stage: static IR drop | 0.5% | 0.33% | run r06, commit c0cc014 |
| Stage: core insertion / skew in the block | 200 ps (block budget) | 194 ps mean at SS / 15 ps | run r06, commit c0cc014 |
| Stage: router violations, DRC, LVS | clean | 0, clean, clean | run r06, commit c0cc014 |
| Top: setup / hold, routed, sign-off | 0 ps | -35.7 ps (func, SS) / -229 ps (shift, SS) | run r07, commit c0cc014 |
| Top: core skew / insertion | 80 ps / 350 ps | 425 ps over the top's registers / 401 ps at the back gate's leaves | run r07, commit c0cc014 |
| Top: strobe insertion / strobe-to-data spread | 150 ps / 25 ps | 127 ps / 8, 25, 35 ps per lane | run r07, `scripts/strobe_spread` |
| Top: router violations, DRC, LVS | clean | 0, clean, clean | run r07, commit c0cc014 |
| Idle power | 15% of full load | not measured on the final netlists (their bench runs fail at a register read); 1.1% on the placed netlists | `scripts/idle_ratio` |
| Top: static IR drop | 1.5% | no figure (no power on the failing netlist) | run r07 |

Figures from the stage's sign-off rest on the register files' abstract views (typical-only timing, power only as
stated), so they are estimates for the macros.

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
| `make ci` | the test command: sign-off gates for the RTL and bench with mutants, the vector check, the stage through placement and scan stitching, the early sign-off of both levels and the floorplan check |
| `make stage-place`, `make top-place` | synthesis and placement of one level |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make stage-cts stage-route stage-eco stage-final stage-views stage-signoff` | the stage block from placement to GDS, its views and its sign-off run |
| `make top-signoff TOP_STAGE_LEF=$PWD/build/grenadier_stage/views/grenadier_stage.lef TOP_STAGE_LIB=$PWD/build/grenadier_stage/views/grenadier_stage_ss.lib` | the top from synthesis to GDS and its sign-off run, against the stage's routed views |
| `make figures` | the project's own figures (`scripts/`): SLVT share, utilization, clock skew, strobe spread, idle ratio, flat timing |
| `python3 model/make_vectors.py` | writes the bench vectors |
| `tests/unit/run_*.sh`, `tests/scan/run.sh`, `tests/xcheck/run.sh` | unit benches and the project's own checks |

Build outputs go to `build/`, which is not part of the repository.
