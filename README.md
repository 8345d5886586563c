# SRIF unit

The SRIF unit retriangulates the square-root information factor of a
visual-inertial sliding window after each camera frame. It holds an
upper-triangular factor of up to 63 states plus a residual column in four
SRAM stripes, appends up to 64 residual rows into four more, and runs
column-serial Householder reflections on four FP32 multiply-add lanes, with a
cross-lane reduction and a scalar unit for the norm, square root and scale.
Arithmetic is IEEE binary32 with one rounding and is bit-exact against the
Python model. The block is `srif`, built in ASAP7 for 800 MHz at SS, 0.63 V,
100 C, with eight fakeram_256x128 SRAMs. Its leakage-recovery ECO, `srif_vt`,
swaps cells to RVT on the routed database and is what chip integration
receives (doc/integration.rst).

![Standard cells of the routed block by unit, the eight SRAMs and the pin sides](runs/srif_floorplan.png)

Standard cells by unit, SRAMs and pin sides of the final block of `srif_vt`
(runs/14-fifth-pass), drawn by `flow/floorplan_picture.py` (`make
srif-floorplan-picture`) from the final DEF. The routed layout is in
runs/srif_routed.png.

## Status

Both levels are signed off. `srif`, the routed block of the fifth pass
(runs/14-fifth-pass), gives SIGNOFF PASS from `signoff run
signoff/srif.toml`, and `srif_vt`, its leakage-recovery ECO, gives
SIGNOFF PASS from `signoff run signoff/srif_vt.toml`, each with an empty
pending list. Every project script passes on both final databases, and the
hand-off views are built and checked.

- Closed: specification and interface specification, bit-exact model, RTL of
  every unit, self-checking bench (10 runs), coverage and mutants, constraints
  for `func` and `shift`, floorplan and power grid, scan (16 chains), clock
  tree, global and detailed route with no violations, the ECO stage (port
  window and hold by Vt swaps), GDS, the leakage-recovery ECO to RVT 96.8%,
  hand-off views with their check, integration notes.
- Open: the hold-buffer ECO on the routed block. Three attempts failed (the
  last, runs/14-fifth-pass, left 1,976 router markers that a second pass did
  not reduce), so the ECO stage mends hold by Vt swaps alone; a miss that
  needs a buffer needs a new pass from the route stage.
- Not run: DRC on draws other than sign-off's default 96 of 480 windows;
  `make signoff` as one command (its parts ran as their own targets, the two
  levels side by side); a clean checkout's full rebuild after the last
  commit, whose changes touch no stage input.
- The block is about twice the 50,000 placed cells of the first plan; the
  specification's size section gives the reasons and is now the plan.

RTL freeze: the RTL (`rtl/`) is frozen at commit c48a785, the RTL of every
layout run. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Release 1.0

Release 1.0 is built from commit 86f1b58; the commits after it add only run
records and documents. The build folder started empty, and the
fifth pass ran the flow from synthesis to both final databases there (`make
cts`, `make route`, `make final gds`, then `make vt-eco vt-route-timing
vt-gds`); the stamps of every stage equal the content of that commit's
inputs. On that build:

- `signoff run signoff/srif.toml --release`: SIGNOFF PASS, 29 checks passed, none open.
- `signoff run signoff/srif_vt.toml --release`: SIGNOFF PASS, 30 checks passed (the record check among them), none open.
- `make handoff`: views built from the `srif_vt` database, `check_views: PASS`.

Every figure of the targets table below comes from this build.

## Targets and results

The figures of both levels come from one build folder, started empty and run
stage by stage on the fifth pass (runs/14-fifth-pass); every stage's inputs
equal those of commit 86f1b58. `srif` figures are from its release run
(equal to its first run's, which the record check compares), `srif_vt`
figures from its own sign-off run. Figures marked (est.) rest on the SRAM's
typical-only timing and power view and are estimates: setup and hold on paths
that touch an SRAM, the SRAMs' share of power, and their share of the IR drop.

| target | specification | `srif` | `srif_vt` |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.25 ns, 40 ps uncertainty | +49.9 ps, TNS 0; +228.4 at TT, +324.2 at FF | +8.2 ps, TNS 0; +223.4 at TT, +321.2 at FF |
| setup in `shift` (10 ns) | met at every corner | +2,728.8 ps at SS, +3,588.7 at TT, +4,063.1 at FF | +2,738.0 ps at SS, +3,604.7 at TT, +4,084.7 at FF |
| hold, both modes | met at every corner | +7.5 ps at SS, +6.3 at TT, +2.3 at FF (est. at the SRAM inputs) | +36.0 ps at SS, +24.0 at TT, +4.2 at FF (est. at the SRAM inputs) |
| registers at ports near the mean clock arrival | within 62.5 ps (5% of the period) | met (sign-off clocks check); flow reading -52.3 to +43.8 ps at SS | met |
| clock-pin slew | at most 60 ps at TT | 29.3 ps | 29.2 ps |
| port budgets, derates, crossings | limits file | sdc, constrained, exceptions, crossings pass in both modes | same |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC (96 of 480 windows) and LVS pass | same, and frozen passes (28,448 cells swapped; none added, moved or removed; no wire changed) |
| RTL against the final netlist | equal | rtl passes (21 of 55,110 points rest on random runs) | rtl passes |
| static IR drop | 2% a rail | 1.85% (13.0 mV, est. SRAM share) | 1.85% (12.9 mV, est. SRAM share) |
| RETRI, 63 states, 32 rows | at most 48,000 cycles | 36,834 cycles | same RTL |
| die area | at most 46,500 um2 | 45,781 um2 (191.8 x 238.7 um) | same |
| starting utilization | 54% | 54.11% (core 189.6 x 236.5 um), aspect 1.247 | same |
| placed cells | about 105,000 (specification, size section) | 104,282 (98,386 synthesized), 15,890 um2 | same cells |
| SLVT share | at most 25% of cells | 6.0% | 0.4% |
| RVT share after the leakage ECO | at least 35% of cells | 69.5% | 96.8% (LVT 2.8%, the clock tree) |
| standard-cell leakage at TT, workload's busy window | | 154.2 uW (SRAMs 1,030 uW, est.) | 43.6 uW (-71.7%) |
| flops behind clock gates | at least 90% | 98.5% (17,610 of 17,875) | 98.5% |
| idle over full-load cell power, TT | at most 14% | 5.8% (1.39 of 23.8 mW) | 5.3% (1.23 of 23.2 mW) |
| power, workload at TT | | 61.7 mW (SRAMs 40.6 mW, est.), 1.19 mW leakage | 61.1 mW, 1.07 mW leakage |
| scan chains | 16, one domain each | 15 x 1,186 or 1,187 `clk` flops, 1 x 71 `cfg_clk`; shift passes on the final netlist | passes |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | same RTL and bench |
| coverage | 90% of lines and branches | 96.6% lines, 96.5% branches | same |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface specification, design review, verification plan, DFT, power, integration notes |
| `model/` | bit-exact Python model, its tests, and the generator of the bench cases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset check, scan shift bench, simulation models |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the arithmetic units and the register bridge |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the stages of the flow, from the floorplan to the GDS |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed tools and nothing it fetches: `signoff`
(the sign-off command, version 1.6d), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest. `.ci/run` installs
pytest.

## Test command

```
make ci
```

This runs the model tests, checks that the committed cases equal the
generator's output, the unit benches, the four-state reset run, `signoff run
signoff/srif.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the floorplan and Vt checks, and `signoff run
--early` on the placed database.

## Sign-off

```
make signoff
```

This builds the block from the sources to the GDS (`build/srif/final/`), then
the leakage-recovery ECO on that database (`build/srif_vt/final/`, script
`flow/vt_eco.tcl`), runs `signoff run` on `signoff/srif.toml` and on
`signoff/srif_vt.toml`, and the project's own measurements on both final
databases: starting utilization and scan chains (`scripts/check_floorplan.py`),
flops behind clock gates (`scripts/gated_share.py`), Vt shares before and
after the ECO (`scripts/vt_share.py`), TT leakage before and after from the
same workload activity (`scripts/leakage.py`), the idle ratio at TT with the
extracted parasitics (`scripts/idle_ratio.py`), skew and insertion delay
(`scripts/clock_report.py`), the scan shift simulation of the final netlist
(`scripts/scan_shift.sh`) and the four-state reset run (`scripts/xcheck.sh`).
Each part is its own make target, and the target fails where any part fails.
Detailed routing takes most of the time (12 threads, 41.6 GB, 91 minutes on
the fifth pass); the build to the GDS took about three hours.
`scripts/root_gates.tcl` reports the root clock gates' enable setup and clock
arrivals on the final database.

```
make handoff
```

This writes the views for chip integration from the ECO database into
`build/handoff/` (GDS, LEF abstract, netlists with and without supplies,
timing models at SS and FF, SPEF, resolved SDCs for `func` and `shift`) and
reads them back with `scripts/check_views.py`. doc/integration.rst describes
them.

A trial build, which sign-off judges however dirty, stops the router after a
number of passes and keeps its open violations:

```
make SRIF_ROUTER_PASSES=2 SRIF_KEEP_VIOLATIONS=1 signoff
```

In such a build the ECO stage passes the routed database on unchanged.
