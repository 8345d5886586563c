# SRIF unit

The SRIF unit retriangulates the square-root information factor of a
visual-inertial sliding window after each camera frame. It holds an
upper-triangular factor of up to 63 states plus a residual column in four
SRAM stripes, appends up to 64 residual rows into four more, and runs
column-serial Householder reflections on four FP32 multiply-add lanes, with a
cross-lane reduction and a scalar unit for the norm, square root and scale.
Arithmetic is IEEE binary32 with one rounding and is bit-exact against the
Python model. The block is `srif`, built in ASAP7 for 800 MHz at SS, 0.63 V,
100 C, with eight fakeram_256x128 SRAMs and 56 clusters of spare cells. Its
leakage-recovery ECO, `srif_vt`, swaps cells to RVT on the routed database.
Release 1.1 adds an interrupt mask register (IRQ_MASK) as a metal-only ECO on
the spare cells of `srif_vt`, the level `srif_eco`.

![Standard cells of the routed block by unit, the spare-cell clusters, the eight SRAMs and the pin sides](runs/srif_floorplan.png)

Standard cells by unit, spare-cell clusters, SRAMs and pin sides of the final
block of `srif_vt` (runs/15-sixth-pass), drawn by `flow/floorplan_picture.py`
(`make srif-floorplan-picture`) from the final DEF. runs/srif_routed.png shows
the routed wires of the whole block beside one lane's SRAM pins.

## Status

The base of release 1.1 is closed; its ECO level is not built yet.

- `srif` and `srif_vt` of the sixth pass (runs/15-sixth-pass) carry the spare
  cells and keep at least 6 ps of hold at every corner in both modes. Their
  sign-off runs passed every check but the record, whose only miss was the
  count of excepted endpoints that the spare flops' scan inputs raised; that
  figure was recorded anew (`--only sdc,constrained,exceptions --record`).
  A second full run of `srif` with the renewed record gives SIGNOFF PASS (29
  checks). The second full run of `srif_vt` was stopped by the machine's
  out-of-memory killer, so `srif_vt` has no SIGNOFF PASS line with the renewed
  record yet.
- Every project script passes on both final databases except the clock
  report, which compares each spare flop's clock arrival with the registers
  around it: up to 45.6 ps outside its region's arrivals at FF, against the
  report's bar of 10 ps (28 findings).
- The interrupt mask is specified (interface specification), modelled, and
  written as a patch of the RTL and testbench in `eco/`, which `make eco-src`
  applies to a copy. Its bench, coverage and mutants pass in sign-off on the
  patched copy (`make eco-bench`). The flow of the ECO level
  (`flow/srif_eco.mk`, `flow/patch_synth.mk`) synthesizes the new RTL, maps
  the changed cones onto spares, mends hold from spares, routes only the
  changed nets with every other wire held and proves the patched netlist
  against the new one. A trial on the sixth pass's `srif_vt`
  (runs/16-eco-patch-trial) used 30 spare gates and 2 spare flops, changed 55
  nets, routed clean with every other wire kept and proved equivalent, with at
  least 32 ps of hold on its paths, but missed setup at SS by 90 ps on a
  tapped net. No `srif_eco` database has been finished or signed off.
- Open: setup of the patch, `srif_eco` and its sign-off, `frozen` with the base layers kept,
  views from it, and release 1.1 built by one `make signoff`; the spare flops'
  clock balance (above); DRC on draws other than sign-off's default 96 of 480
  windows; a second mutant draw of the patched RTL (`--seed 7`) catches 23 of
  30, below the bar of 26, with every survivor in logic that the ECO leaves
  unchanged; a mutant that makes the masked level use MASK as it stood before
  the clock edge survives every test, because at the ports it looks like a
  write that lands one cycle later.
- The block is about twice the 50,000 placed cells of the first plan; the
  specification's size section gives the reasons and is now the plan.

RTL freeze: the RTL (`rtl/`) is frozen at commit c48a785, the RTL of every
layout run. The interrupt mask is the one change after freeze, kept as a
patch in `eco/` so that the base rebuilds from the frozen RTL.

## Release 1.1

Release 1.1 is the base of the sixth pass and the ECO level on it. The base
levels are built and judged from the base commit, the last before the RTL
change (`SRIF_BASE_COMMIT` in `flow/release.mk`), exported into
`build/base`, and the ECO level starts from that tree's `srif_vt`. Only the
base is built so far:

- The sixth pass ran in one build folder from global placement, whose
  synthesis and floorplan stages had unchanged inputs, with stage targets
  (`make cts`, `make route`, `make final gds`, then the sign-off targets of
  both levels side by side). The stages up to the ECO stage come from commit
  2ddbf87 and the hold stage on from commit 9fde38e. It was not built by one
  `make signoff`.
- `signoff run signoff/srif.toml`: 28 checks passed, record failed on the
  excepted endpoints alone (renewed). Run again with the renewed record:
  SIGNOFF PASS, 29 checks passed.
- `signoff run signoff/srif_vt.toml`: 29 checks passed, record failed on the
  excepted endpoints alone (renewed). Its run with the renewed record was
  killed for lack of memory and not repeated.
- `--release` was not run on either level.

## Release 1.0

Release 1.0 is built from commit 86f1b58 (runs/14-fifth-pass): `srif` gave
SIGNOFF PASS with `--release` (29 checks) and `srif_vt` SIGNOFF PASS with
`--release` (30 checks), `make handoff` built its views and `check_views`
passed. A clean checkout of commit e609ef6, built by one `make signoff` into an
empty build folder, gave the same verdicts and figures. Release 1.0 has no
spare cells and no IRQ_MASK.

## Targets and results

The figures come from the sign-off runs of the sixth pass (runs/15-sixth-pass)
on the databases that the stages of commits 2ddbf87 and 9fde38e built, and
from the project's scripts on them. Figures marked (est.) rest on the SRAM's
typical-only timing and power view and are estimates: setup and hold on paths
that touch an SRAM, the SRAMs' share of power, and their share of the IR drop.
`srif_eco` is not built yet.

| target | specification | `srif` | `srif_vt` |
|---|---|---|---|
| core clock, setup at SS in `func` | 1.25 ns, 40 ps uncertainty | +47.7 ps, TNS 0; +226.2 at TT, +325.7 at FF | +8.0 ps, TNS 0; +223.4 at TT, +322.1 at FF |
| setup in `shift` (10 ns) | met at every corner | +2,748.9 ps at SS, +3,594.3 at TT, +4,058.0 at FF | +2,758.3 ps at SS, +3,610.4 at TT, +4,079.8 at FF |
| hold, both modes | met at every corner, 6 ps kept for flat chip timing | +16.2 ps at SS, +15.5 at TT, +7.6 at FF (est. at the SRAM inputs) | +46.0 ps at SS, +27.5 at TT, +14.1 at FF (est. at the SRAM inputs) |
| registers at ports near the mean clock arrival | within 62.5 ps (5% of the period) | 55.9 to 56.9 ps at the three corners | met (clocks check) |
| clock-pin slew | at most 60 ps at TT | 28.4 ps | 28.2 ps |
| port budgets, derates, crossings | limits file | sdc, constrained, exceptions, crossings pass in both modes | same |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC (96 of 480 windows) and LVS pass | same, and frozen passes (29,653 cells swapped; none added, moved or removed; no wire changed) |
| RTL against the final netlist | equal | rtl and equiv pass | rtl and equiv pass |
| static IR drop | 2% a rail | 1.53% (VSS, 10.7 mV, est. SRAM share) | 1.53% (VSS, 10.7 mV, est. SRAM share) |
| RETRI, 63 states, 32 rows | at most 48,000 cycles | 36,834 cycles | same RTL |
| die area | at most 46,500 um2 | 45,781 um2 (191.8 x 238.7 um) | same |
| starting utilization | 54% | 54.11% (core 189.6 x 236.5 um), aspect 1.247 | same |
| placed cells | about 105,000 (specification, size section) | 106,102 with 1,232 spare (98,386 synthesized), 16,089 um2 | same cells |
| spare cells | about 1% of the cell area | 1,232 cells, 144.5 um2 (0.9%), 56 clusters, 112 flops | same, gates RVT |
| SLVT share | at most 25% of cells | 5.9% | 0.4% |
| RVT share after the leakage ECO | at least 35% of cells | 68.9% | 96.8% (LVT 2.8%, the clock tree) |
| standard-cell leakage at TT, workload's busy window | | 155.4 uW (SRAMs 1,030 uW, est.) | 43.6 uW (-71.9%) |
| flops behind clock gates | at least 90% | 97.9% (the spare flops are free-running) | 97.9% |
| idle over full-load cell power, TT | at most 14% | 7.7% (1.86 of 24.3 mW) | 7.2% (1.70 of 23.6 mW) |
| power, workload at TT | | 62.1 mW (SRAMs 40.6 mW, est.), 1.19 mW leakage | 61.5 mW, 1.07 mW leakage |
| scan chains | 16, one domain each | 15 x 1,193 or 1,194 `clk` flops, 1 x 79 `cfg_clk`; shift passes on the final netlist | passes |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | same RTL and bench |
| coverage | 90% of lines and branches | 96.6% lines, 96.5% branches | same |

The block keeps 6 ps of hold at every corner, because hold inside a block
read 4 to 6 ps worse in flat chip timing than in the block alone on other
ASAP7 designs of this size. The route stage repairs hold to 12 ps on global
route wires, and the ECO stage by Vt swaps and the hold stage by delay cells
to 7.5 ps on extracted wires, since sign-off read the last misses up to
1.2 ps worse than the flow.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface specification, design review, verification plan, DFT, power, integration notes |
| `model/` | bit-exact Python model, its tests, and the generator of the bench cases |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset check, scan shift bench, simulation models |
| `tests/cases/` | bench cases written by `model/gen_cases.py`, those of release 1.1 in `tests/cases/eco/` |
| `tests/unit/` | unit benches of the arithmetic units and the register bridge |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the stages of the flow, from the floorplan to the GDS, the leakage ECO, the metal-only ECO and the release build |
| `eco/` | the RTL and testbench change of release 1.1 as a patch, and the ECO level's design file |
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
signoff/srif.toml --only lock,design,bench,coverage,mutants` on the base RTL
and the same on `signoff/srif_eco.toml` with the patched RTL of release 1.1
(`make eco-bench`), the flow through global placement with the floorplan and
Vt checks, and `signoff run --early` on the placed database.

## Sign-off

```
make signoff
```

This builds and judges the three levels. The base commit named in
`flow/release.mk` is exported into `build/base`, and in that tree `make`
builds the block from the sources to the GDS, the leakage-recovery ECO on it
(`flow/vt_eco.tcl`), runs `signoff run` on `signoff/srif.toml` and
`signoff/srif_vt.toml`, and the project's own measurements on both final
databases: starting utilization and scan chains (`scripts/check_floorplan.py`),
flops behind clock gates (`scripts/gated_share.py`), Vt shares
(`scripts/vt_share.py`), TT leakage before and after the leakage ECO
(`scripts/leakage.py`), the idle ratio at TT (`scripts/idle_ratio.py`), clock
skew, insertion delay and the spare flops against their regions
(`scripts/clock_report.py`), the scan shift simulation of the final netlist
(`scripts/scan_shift.sh`) and the four-state reset run (`scripts/xcheck.sh`).
Then the ECO level is built in this tree from the base tree's `srif_vt`
(`flow/srif_eco.mk`) and judged by `signoff run signoff/srif_eco.toml` and
the same measurements. Each part is its own make target, and the target fails
where any part fails. In one build folder without the base tree, `make
levels` builds and judges `srif` and `srif_vt` from this tree's scripts.

The back end after the clock tree runs: global route with repair, detailed
route, the ECO stage (port window and hold by Vt swaps), the hold stage (delay
cells where hold is still under 7.5 ps, routed with every other wire held), the
finish stage, routed timing and the GDS. Detailed routing takes most of the
time (12 threads, 40.9 GB, 73 minutes on the sixth pass).
`scripts/root_gates.tcl` reports the root clock gates' enable setup and clock
arrivals on a final database.

```
make handoff
```

This writes the views for chip integration from the final database of one
level, `srif_vt` unless `HANDOFF_LEVEL` names another, into `build/handoff/`
(GDS, LEF abstract, netlists with and without supplies, setup and hold timing
models at SS and FF, SPEF, resolved SDCs for `func` and `shift`) and checks
the models against sign-off's port timing with `scripts/check_views.py`.
doc/integration.rst describes them.

A trial build, which sign-off judges however dirty, stops the router after a
number of passes and keeps its open violations:

```
make SRIF_ROUTER_PASSES=2 SRIF_KEEP_VIOLATIONS=1 levels
```

In such a build the ECO stage passes the routed database on unchanged.
