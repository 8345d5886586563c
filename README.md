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
block of `srif_vt` (runs/15-sixth-pass), which `srif_eco` keeps but for the
wiring of 47 nets, drawn by `flow/floorplan_picture.py`
(`make srif-floorplan-picture`) from the final DEF. runs/srif_routed.png shows
the routed wires of the whole block beside one lane's SRAM pins.

## Status

Release 1.1 is not signed off. Its three levels give SIGNOFF PASS with the
release bars, but the project's clock report fails on the spare flops of all
three, and that miss stands in `signoff/pending` (row `clock_report`). The
design is signed off only when sign-off and every project script pass at
every level, so `make signoff` fails while the row stands.

- Build: `make signoff` from a clean clone of commit 4db2ff3 ran in one
  invocation into an empty build folder (runs/20-release-build). It built
  the base tree and the ECO level, gave SIGNOFF PASS with `--release` on
  `srif_eco` (29 checks), and ran the project's scripts on both base levels.
  The ECO level's measurements ran by hand beside the base levels' sign-off
  runs in the same folder, and the machine ran out of memory: the kernel
  killed the `srif` sign-off run, the ECO level's idle ratio was stopped to
  save the other, and the invocation was stopped before the `srif_vt` run
  ended and before the views. Every figure equals that of the earlier builds
  (runs/17-eco-level, runs/19-release-build), where `srif` (29 checks) and
  `srif_vt` (30) gave SIGNOFF PASS with `--release`.
- `srif` and `srif_vt` are the sixth pass (runs/15-sixth-pass) and `srif_eco`
  the ECO level on its `srif_vt` (runs/17-eco-level): 24 spare gates and 2
  spare flops carry IRQ_MASK, 47 nets were routed again and every other net
  kept its wiring. `frozen` passes on `srif_eco` with the base layers kept:
  no cell added, removed, resized or moved.
- Clock report: it compares each spare flop's clock arrival with the
  registers around it. On each level it finds a spare flop more than its bar
  of 10 ps outside its region's arrivals 28 times over the three corners, up
  to 45.6 ps at FF. The tree builder gave the spare flops leaves of LVT delay
  buffers that meet their region at SS and arrive late at FF. Three attempts
  are in the pending row.
  The third, in this tree's clock-tree stage, hangs the spare flops on buffer
  chains of their own (runs/18-spare-clock-chains), and the ECO stage trims
  the chains' Vt on extracted wires. The seventh pass routed them
  (runs/21-seventh-pass): the clock report passes on its `srif`, with every
  spare flop within 4.9 ps of its region at each corner. That pass's sign-off
  fails on slew at one net (330.1 ps at FF against 320), so it is not yet a
  base, and release 1.1's base is built without the chains.
- `srif_eco` meets setup at SS by 3.7 ps, on the one tap of the patch on a
  path that had 26.6 ps on the base.
- DRC on `srif_eco` passes on sign-off's default draw of 96 of its 480
  windows and on four more draws (`--only drc --seed 11`, `12`, `13` and
  `14`, the last two in runs/21-seventh-pass). How far the draws overlap was
  not measured, so part of the die may be unchecked.
- A fault that makes the masked level take MASK as it stood before the clock
  edge survives every test at the ports, because there it looks like a write
  that lands one cycle later. The unit test of the masked level
  (`make eco-unit`) catches it.
- Open: a base pass with the chains that signs off (for the seventh pass's
  slew miss the route stage now repairs slew with 30% of margin, judged on
  global-route wires only, and the pass must run again from there), then both base levels
  and the ECO level on it, all five phases of `make signoff` in one
  invocation, and the rest of the DRC windows.
- The block is about twice the 50,000 placed cells of the first plan; the
  specification's size section gives the reasons and is now the plan.

RTL freeze: the RTL (`rtl/`) is frozen at commit c48a785, the RTL of every
layout run. The interrupt mask is the one change after freeze, kept as a
patch in `eco/` so that the base rebuilds from the frozen RTL.

## Release 1.1

Release 1.1 is the base of the sixth pass and the ECO level on it.
`make signoff` builds the base levels from the base commit, the last before
the RTL change (`SRIF_BASE_COMMIT` in `flow/release.mk`), exported into
`build/base`, and starts the ECO level from that tree's `srif_vt`. The
figures here come from the level-by-level build:

- The sixth pass ran in one build folder from global placement, whose
  synthesis and floorplan stages had unchanged inputs, with stage targets
  (`make cts`, `make route`, `make final gds`, then the sign-off targets of
  both levels). The stages up to the ECO stage come from commit 2ddbf87 and
  the hold stage on from commit 9fde38e, whose flow files equal those of the
  base commit c3f1758.
- The ECO level ran in the same build folder with the `eco-*` targets from
  commit e3e524e: the patch in 40 minutes at 8 threads, then the finish,
  routed-timing and GDS stages. Run twice from an empty work folder, the patch
  gave the same database byte for byte.
- `signoff run --release`: `srif` SIGNOFF PASS, 29 checks; `srif_vt` SIGNOFF
  PASS, 30 checks; `srif_eco` SIGNOFF PASS, 30 checks. The `srif_eco` record
  was written by a full run of its own before (`--record`, SIGNOFF PASS, 29
  checks and the record not compared).
- `make handoff HANDOFF_LEVEL=srif_eco`: the views of `srif_eco` and
  `check_views` PASS. Every port's model slack lies 1.0 to 6.6 ps below
  sign-off's.

The clean-clone build of runs/19-release-build made the same databases from
commit 97c2b5b, with the release target fixed on the way (commits 94e2180
and 7fd47b9), and gave the same figures: `srif` SIGNOFF PASS with
`--release` inside `make signoff`, `srif_vt` and `srif_eco` SIGNOFF PASS
with `--release` by hand after their runs in `make signoff` were killed for
lack of memory, every project script as in the table below (the ECO level's
leakage by hand too), and `check_views` PASS. The one-invocation build of
runs/20-release-build, from commit 4db2ff3, made the same databases again
and gave `srif_eco` SIGNOFF PASS with `--release` inside `make signoff`.

## Release 1.0

Release 1.0 is built from commit 86f1b58 (runs/14-fifth-pass): `srif` gave
SIGNOFF PASS with `--release` (29 checks) and `srif_vt` SIGNOFF PASS with
`--release` (30 checks), `make handoff` built its views and `check_views`
passed. A clean checkout of commit e609ef6, built by one `make signoff` into an
empty build folder, gave the same verdicts and figures. Release 1.0 has no
spare cells and no IRQ_MASK.

## Targets and results

The figures come from the `--release` sign-off runs of the sixth pass
(runs/15-sixth-pass) and of the ECO level (runs/17-eco-level), on the
databases that the stages of commits 2ddbf87 and 9fde38e (base) and e3e524e
(ECO level) built, and from the project's scripts on them. The builds of
runs/19-release-build and runs/20-release-build gave the same figures. Figures marked
(est.) rest on the SRAM's typical-only timing and power view and are
estimates: setup and hold on paths that touch an SRAM, the SRAMs' share of
power, and their share of the IR drop.

| target | specification | `srif` | `srif_vt` | `srif_eco` |
|---|---|---|---|---|
| core clock, setup at SS in `func` | 1.25 ns, 40 ps uncertainty | +47.7 ps, TNS 0; +226.2 at TT, +325.7 at FF | +8.0 ps, TNS 0; +223.4 at TT, +322.1 at FF | +3.7 ps, TNS 0; +223.4 at TT, +322.1 at FF |
| setup in `shift` (10 ns) | met at every corner | +2,748.9 ps at SS, +3,594.3 at TT, +4,058.0 at FF | +2,758.3 ps at SS, +3,610.4 at TT, +4,079.8 at FF | +2,758.3 ps at SS, +3,610.3 at TT, +4,079.7 at FF |
| hold, both modes | met at every corner, 6 ps kept for flat chip timing | +16.2 ps at SS, +15.5 at TT, +7.6 at FF (est. at the SRAM inputs) | +46.0 ps at SS, +27.5 at TT, +14.1 at FF (est. at the SRAM inputs) | +46.0 ps at SS, +27.5 at TT, +14.1 at FF; the patch's own paths at least +30.2 at FF |
| spare flops' clock arrival against their region (`scripts/clock_report.py`) | within 10 ps | fails: 28 findings, up to 45.4 ps at FF (pending) | fails: 28 findings, up to 45.6 ps at FF (pending) | fails: 28 findings, up to 45.6 ps at FF (pending) |
| registers at ports near the mean clock arrival | within 62.5 ps (5% of the period) | 55.9 to 56.9 ps at the three corners | met (clocks check) | met (clocks check) |
| clock-pin slew | at most 60 ps at TT | 28.4 ps | 28.2 ps | 28.2 ps |
| port budgets, derates, crossings | limits file | sdc, constrained, exceptions, crossings pass in both modes | same | same, 77 crossings; the masked level's spare flop alone feeds the synchronizer |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC (96 of 480 windows) and LVS pass | same, and frozen passes (29,653 cells swapped; none added, moved or removed; no wire changed) | same, and frozen passes with the base layers kept (no cell added, removed, resized or moved; 47 nets rerouted) |
| RTL against the final netlist | equal | rtl and equiv pass | rtl and equiv pass | rtl and equiv pass against the release 1.1 RTL |
| static IR drop | 2% a rail | 1.53% (VSS, 10.7 mV, est. SRAM share) | 1.53% (VSS, 10.7 mV, est. SRAM share) | 1.53% (VSS, 10.7 mV, est. SRAM share) |
| RETRI, 63 states, 32 rows | at most 48,000 cycles | 36,834 cycles | same RTL | 36,834 cycles |
| die area | at most 46,500 um2 | 45,781 um2 (191.8 x 238.7 um) | same | same |
| starting utilization | 54% | 54.11% (core 189.6 x 236.5 um), aspect 1.247 | same | same |
| placed cells | about 105,000 (specification, size section) | 106,102 with 1,232 spare (98,386 synthesized), 16,089 um2 | same cells | same cells, 26 spares in use |
| spare cells | about 1% of the cell area | 1,232 cells, 144.5 um2 (0.9%), 56 clusters, 112 flops | same, gates RVT | 24 gates and 2 flops used, 1,150 left and 56 ties |
| SLVT share | at most 25% of cells | 5.9% | 0.4% | 0.4% |
| RVT share after the leakage ECO | at least 35% of cells | 68.9% | 96.8% (LVT 2.8%, the clock tree) | 96.8% |
| standard-cell leakage at TT, workload's busy window | | 155.4 uW (SRAMs 1,030 uW, est.) | 43.6 uW (-71.9%) | 43.6 uW, as `srif_vt` (idle window 52.4 uW) |
| flops behind clock gates | at least 90% | 97.9% (the spare flops are free-running) | 97.9% | 97.9% |
| idle over full-load cell power, TT | at most 14% | 7.7% (1.86 of 24.3 mW) | 7.2% (1.70 of 23.6 mW) | 7.2% (1.70 of 23.6 mW) |
| power, workload at TT | | 62.1 mW (SRAMs 40.6 mW, est.), 1.19 mW leakage | 61.5 mW, 1.07 mW leakage | 61.5 mW, 1.07 mW leakage |
| scan chains | 16, one domain each | 15 x 1,193 or 1,194 `clk` flops, 1 x 79 `cfg_clk`; shift passes on the final netlist | passes | passes |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | same RTL and bench | 26 of 30, 19 of 20 (and with `--seed 7`) |
| coverage | 90% of lines and branches | 96.9% lines, 97.1% branches | same | 96.9% lines, 97.1% branches |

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
| `tests/unit/` | unit benches of the arithmetic units, the register bridge and the masked interrupt level of release 1.1 |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the stages of the flow, from the floorplan to the GDS, the leakage ECO, the metal-only ECO and the release build |
| `eco/` | the RTL and testbench change of release 1.1 as a patch, and the ECO level's design file |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed tools and nothing it fetches: `signoff`
(the sign-off command, version 1.6d), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` (by default /opt/orfs/flow) with its ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest. `.ci/run` installs
pytest.

## Test command

```
make ci
```

This runs the model tests, checks that the committed cases equal the
generator's output, the unit benches (the masked level's on the release 1.1
RTL), the four-state reset run on the base RTL and on the release 1.1 RTL,
`signoff run signoff/srif.toml --only lock,design,bench,coverage,mutants` on
the base RTL and the same on `signoff/srif_eco.toml` with the patched RTL of
release 1.1 (`make eco-bench`), the flow through global placement with the
floorplan and Vt checks, and `signoff run --early` on the placed database.

## Sign-off

```
make signoff
```

This builds the three levels, judges each with the release bars (`signoff run
--release`) and writes the hand-off views of `srif_eco`. The base commit named
in `flow/release.mk` is exported into `build/base`. In that tree `make` builds
the block from the sources to the GDS and the leakage-recovery ECO on it
(`flow/vt_eco.tcl`), and runs the project's own measurements on both final
databases: starting utilization and scan chains
(`scripts/check_floorplan.py`), flops behind clock gates
(`scripts/gated_share.py`), Vt shares (`scripts/vt_share.py`), TT leakage
before and after the leakage ECO (`scripts/leakage.py`), the idle ratio at TT
(`scripts/idle_ratio.py`), clock skew, insertion delay and the spare flops
against their regions (`scripts/clock_report.py`), the scan shift simulation
of the final netlist (`scripts/scan_shift.sh`) and the four-state reset run
(`scripts/xcheck.sh`). `signoff run --release` then judges `srif` and
`srif_vt` in that tree. Once the base tree's `srif_vt` is built, the ECO level
is built in this tree (`flow/srif_eco.mk`), judged by `signoff run
signoff/srif_eco.toml --release` and measured by the same scripts: utilization
and chains, gated share, Vt shares, leakage against its start, the idle ratio
(windows and netlist bench from the release 1.1 sources), the clock report,
the scan shift and the four-state reset run on the release 1.1 RTL (`make
eco-own-xcheck`). `make handoff HANDOFF_LEVEL=srif_eco` then writes and checks
its views. A sign-off run takes up to 17 GB, so the target runs in phases of
at most two heavy jobs: the base tree to its leakage ECO; the base GDS and
timing beside the ECO patch; the ECO level's sign-off run beside the base
measurements; both base sign-off runs; the ECO measurements beside the views.
A failed measurement holds back no sign-off run. Each part is its own make
target, and the target fails where any part fails. This phased version ran
from a clean clone to the base levels' sign-off runs in one invocation
(runs/20-release-build); no invocation has yet run all five phases, which take
about six and a half hours on this machine. Nothing else heavy may run beside
the base sign-off runs: with the ECO level's idle ratio started by hand beside
them, the kernel killed one. In one build folder without the
base tree, `make levels` builds and judges `srif` and `srif_vt` from this
tree's scripts, and the `eco-*` targets build and judge `srif_eco` on them.

The clock-tree stage of this tree hangs the spare flops on buffer chains of
their own (runs/18-spare-clock-chains), and the ECO stage changes the Vt of a
chain's buffers where extraction puts a spare flop more than 2 ps outside its
region (runs/21-seventh-pass); the base of release 1.1 predates both.
`make tree-clock` judges the tree on global-route wires with the clock
report. The back end after the clock tree runs: global route with repair, detailed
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
level, `srif_vt` unless `HANDOFF_LEVEL` names another (release 1.1 delivers
`srif_eco`: `make handoff HANDOFF_LEVEL=srif_eco`), into `build/handoff/`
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
