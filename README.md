# SRIF unit

The SRIF unit retriangulates the square-root information factor of a
visual-inertial sliding window after each camera frame. It holds an
upper-triangular factor of up to 63 states plus a residual column in four
SRAM stripes, appends up to 64 residual rows into four more, and runs
column-serial Householder reflections on four FP32 multiply-add lanes, with a
cross-lane reduction and a scalar unit for the norm, square root and scale.
Arithmetic is IEEE binary32 with one rounding and is bit-exact against the
Python model. The block is `srif`, built in ASAP7 for 800 MHz at SS, 0.63 V,
100 C, with eight fakeram_256x128 SRAMs.

![routed block of the fourth pass](runs/srif_routed.png)

## Status

The block is not signed off. The flow runs at full size (LANES = 4) from the
RTL to a GDS, and on the fourth pass (runs/12-fourth-pass) the detailed
router ran to zero violations. A whole `signoff run` in both modes on that
GDS passed DRC, LVS, setup at every corner in both modes, clocks, IR, power,
electrical and crossings. Every remaining miss stands in `signoff/pending`.

- Closed: specification and interface specification, bit-exact model, RTL of
  every unit, self-checking bench (10 runs, all pass), coverage, constraints
  for `func` and `shift`, floorplan and power grid, scan swap and 16 stitched
  chains, clock tree with the SRAM clocks on their lane branches, global and
  detailed route with no violations, hold ECO by Vt swaps, GDS. Sign-off
  passes lock, size, design, structure, bench, coverage, gatesim, crossings,
  equivalence, placement, macros, grid, power, IR, DRC, LVS, corners,
  parasitics, electrical, clocks, SDC, constraints and exceptions.
- Open: one hold endpoint at FF (-1.5 ps, a scan link whose registers are
  already RVT); the RTL comparison on this layout, which comes from the
  synthesis before the register naming fix (the fixed synthesis passes it on
  its own netlist but has not been taken through layout); mutants (25 of 30
  caught against a bar of 26); the Vt ECO; the hand-off views;
  and the size (104,623 cells against the plan's 50,000, see the
  specification's size section).

The layout figures come from the stage scripts of commit 12ae323, run with
`make route` and then `make final gds` in one build folder; the synthesis
script of the following commit (register names) has not been run through
layout. The RTL and bench figures come from commit c48a785.

RTL freeze: the RTL (`rtl/`) is frozen at commit c48a785, the RTL of every
layout run so far. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.25 ns, 40 ps uncertainty | WNS +81.6 ps, TNS 0 (extracted); +250.6 ps at TT, +337.9 ps at FF; `shift` +2,578 ps at SS | runs/12, 12ae323 |
| hold in `func` | met at every corner | +10.6 ps at SS, +8.5 ps at TT; -1.5 ps at FF on 1 of 37,121 endpoints; not met | runs/12, 12ae323 |
| hold in `shift` | met at every corner | +10.6 ps at SS, +8.5 ps at TT; -1.5 ps at FF on 1 of 55,312 endpoints (the same scan link); not met | runs/12, 12ae323 |
| registers at ports near the mean clock arrival | 5% of the period (62.5 ps for `clk`) | at most 53.1 ps at SS, 45.3 at TT, 40.3 at FF | runs/12, 12ae323 |
| clock-pin slew | at most 60 ps at TT | 32.5 ps | runs/12, 12ae323 |
| port budgets, derates, crossings | limits file | sdc, constrained, exceptions, crossings pass in both modes | runs/12, 12ae323 |
| detailed routing, DRC, LVS | clean | router 0 violations after six passes; sign-off routing, DRC (100 of 500 windows) and LVS pass | runs/12, 12ae323 |
| static IR drop | 2% per rail | VDD 1.32% (9.3 mV), VSS 1.83% (12.8 mV), modelled bumps | runs/12, 12ae323 |
| RETRI, 63 states, 32 rows | at most 48,000 cycles | 36,834 cycles | bench `test=workload`, c48a785 |
| starting utilization | 54% | 53.81% (core 190.1 x 238.7 um) | `scripts/check_floorplan.py` on the final database, runs/12, 12ae323 |
| aspect ratio | at most 1.3 | 1.256 (die 46,299 um2) | same |
| SLVT share | at most 25% of cells | 14.7% synthesized, 8.7% on the final database | `scripts/vt_share.py`, runs/12, 12ae323 |
| RVT share after the Vt ECO | at least 35% | ECO not run (66.4% RVT on the final database) | |
| flops behind clock gates | at least 90% | 98.5% (17,609 of 17,874) | `scripts/gated_share.py`, runs/12, 12ae323 |
| idle over full-load cell power, TT | at most 14% | 6.6% (1.59 of 24.2 mW, tree and extracted parasitics included) | `scripts/idle_ratio.py`, runs/12, 12ae323 |
| power, workload at TT | | 62.0 mW, of it 1.2 mW leakage | runs/12, 12ae323 |
| scan chains | 16, one domain each | 15 x 1,186 or 1,187 `clk` flops, 1 x 71 `cfg_clk`; shift passes on the final netlist | `scripts/scan_shift.sh`, runs/12, 12ae323 |
| placed cells | about 50,000 | 104,623 (98,931 synthesized) | runs/12, 12ae323 |
| RTL against the final netlist | equal | fails on this layout: 425 RTL registers without a partner by name; the synthesis of the next commit passes on its own netlist, not yet laid out | runs/12, 12ae323 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `signoff run`, runs/12 |
| coverage | 90% of lines and branches | 96.6% lines, 96.5% branches | `signoff run`, runs/12 |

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

This builds the block from the sources to the GDS (`build/srif/final/`),
runs `signoff run signoff/srif.toml`, and then the project's own
measurements on the final database: starting utilization and scan chains
(`scripts/check_floorplan.py`), flops behind clock gates
(`scripts/gated_share.py`), Vt shares (`scripts/vt_share.py`), the idle ratio
at TT with the extracted parasitics (`scripts/idle_ratio.py`), skew and
insertion delay (`scripts/clock_report.py`), the scan shift simulation of the
final netlist (`scripts/scan_shift.sh`) and the four-state reset run
(`scripts/xcheck.sh`). Each part is its own make target, and the target fails
where any part fails. Detailed routing takes most of the time (12 threads, up
to 42 GB, 89 minutes and six passes on the fourth pass). A trial build, which
sign-off judges however dirty, stops the router after a number of passes and
keeps its open violations:

```
make SRIF_ROUTER_PASSES=2 SRIF_KEEP_VIOLATIONS=1 signoff
```

In such a build the ECO stage passes the routed database on unchanged.
