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

![placed block](runs/srif_placed.png)

## Status

The RTL, the model, the testbench and the flow up to the detailed router are
done at full size, LANES = 4. The block is not signed off. The detailed
router does not yet converge on the full block (8,569 violations after its
third pass, 31 to 38 minutes a pass on 12 threads; two thirds of the M3
shorts sit at the M2-to-M7 via stacks of the supply straps), so there is no routed
database, GDS or whole `signoff run` yet, and the leakage ECO and the hand-off
views do not exist. Open items stand in `signoff/pending` and in the list
below.

- Closed: specification and interface specification, bit-exact model, RTL of
  every unit, self-checking bench (10 runs, all pass), coverage, constraints
  for `func` and `shift`, floorplan and power grid, scan swap and 16 stitched
  chains (shift simulation passes), clock tree with the SRAM clocks on their
  lane branches, scan chains reordered along the tree, port buffers, setup and
  hold met at SS and FF on global-route wires with no overflow.
- Open: detailed routing (no DRC-clean database), GDS, the whole sign-off
  run in both modes with extracted parasitics, static IR, DRC and LVS,
  equivalence and crossings on a final netlist, the own measurements on a
  final database (idle ratio with the tree, skew with parasitics, scan shift
  of the final netlist), mutants (25 of 30 caught against a bar of 26), the Vt
  ECO, the hand-off views, and the size (103,773 cells after the tree against
  the plan's 50,000, see the specification's size section).

The layout figures come from commit 013fac7 (runs/10-second-full-pass), the
RTL and bench figures from commit c48a785.

RTL freeze: the RTL (`rtl/`) is frozen at commit c48a785, the RTL of every
layout run so far. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.25 ns, 40 ps uncertainty | WNS +38.6 ps, TNS 0 (propagated clocks, global-route parasitics) | runs/10, 013fac7 |
| hold at FF in `func` | met | WNS +1.9 ps (+9.6 ps at SS), global-route parasitics | runs/10, 013fac7 |
| registers at ports near the mean clock arrival | 5% of the period (62.5 ps for `clk`) | -24.6 to +57.7 ps at SS, -21.2 to +45.3 ps at FF (placement wires) | runs/10, 013fac7 |
| port budgets, derates, crossings | limits file | `signoff run --early`: sdc, constrained, exceptions pass in both modes | runs/06 |
| RETRI, 63 states, 32 rows | at most 48,000 cycles | 36,834 cycles | bench `test=workload`, c48a785 |
| starting utilization | 54% | 54.18% (core 189.6 x 236.5 um) | `scripts/check_floorplan.py` on the tree database, 013fac7 |
| aspect ratio | at most 1.3 | 1.247 | same |
| SLVT share | at most 25% of cells | 15.7% synthesized, 9.4% after the tree | `scripts/vt_share.py`, 013fac7 |
| RVT share after the Vt ECO | at least 35% | ECO not run (64.8% RVT after the tree) | |
| flops behind clock gates | at least 90% | 98.5% (17,609 of 17,874) after the tree | `scripts/gated_share.py`, 013fac7 |
| idle over full-load cell power, TT | at most 14% | 3.4% estimate: synthesized netlist, no tree, no parasitics | doc/power.rst, c48a785 |
| static IR drop | 2% per rail | not run (no routed database) | |
| scan chains | 16, one domain each | 15 x 1,186 or 1,187 `clk` flops, 1 x 71 `cfg_clk`; shift passes on the stitched database | doc/dft.rst, 8b68324 |
| placed cells | about 50,000 | 103,773 after the tree and global routing (97,777 synthesized) | runs/10, 013fac7 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `signoff --only mutants`, c48a785 |
| coverage | 90% of lines and branches | 96.6% lines, 96.5% branches | `signoff --only coverage`, c48a785 |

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
to 43 GB) and has not yet finished on the full block.
