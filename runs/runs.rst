Runs
====

Figures are at SS (0.63 V, 100 C) for setup and, from run 08 on, at FF
(0.77 V, 0 C) for hold, in functional mode with 5% derates and the clock
uncertainty. Up to run 07 the clocks are ideal, with placement parasitics, and
hold is before any repair. From run 08 on the clocks are propagated through
the built tree. Overflow is that of global routing. Area is the
standard-cell area without fill, with 11,236 um2 of SRAM on top. Runs 01 to
08 come from the working tree on 2026-12-24, before their scripts were
committed.

.. list-table::
   :header-rows: 1

   * - run
     - commit/date
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - 01-synth-settings
     - working tree, 2026-12-24
     - synthesis of ``srif_fma`` alone
     - +500 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 806
   * - 02-grid-channels
     - working tree, 2026-12-24
     - power grid (failed, PDN-0179), fixed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - 03-pin-reserve
     - working tree, 2026-12-24
     - detailed placement check (failed, DPL-0033), fixed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - 04-synth-full
     - working tree, 2026-12-24
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,922
   * - 05-first-placement A
     - working tree, 2026-12-24
     - placed timing, global route estimate
     - +176.6
     - 0
     - -9.2
     - 0
     - not run
     - 13,926
   * - 05-first-placement B
     - working tree, 2026-12-24
     - placed timing, global route estimate
     - +139.2
     - 0
     - -9.1
     - 0
     - not run
     - not kept
   * - 05-first-placement C
     - working tree, 2026-12-24
     - placed timing, global route estimate
     - +139.2
     - 0
     - -9.1
     - 0
     - not run
     - 14,162
   * - 06-flow-checks
     - working tree, 2026-12-24
     - checks on bad inputs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - 07-unit-fences
     - working tree, 2026-12-24
     - global placement with fences (failed, GPL-0304), not adopted
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - 08-clock-tree
     - working tree, 2026-12-24
     - clock tree and hold repair, no scan chains
     - +38.0
     - 0
     - +9.0
     - not run
     - not run
     - 15,412
   * - 09-first-full-pass
     - 8b68324
     - detailed route, stopped after the first iteration
     - +37.5 (global route)
     - 0
     - +3.5 (global route)
     - 0
     - 42,797 (first iteration)
     - not measured
   * - 10-second-full-pass
     - 013fac7
     - detailed route, stopped after the third pass
     - +38.6 (global route)
     - 0
     - +1.9 (global route)
     - 0
     - 8,569 (third pass)
     - not measured
   * - 11-third-pass
     - cf01638 (functional SDC of b2ddd0d)
     - routed trial (router stopped after two passes), GDS, whole sign-off run
     - +0.7 (extracted)
     - 0
     - -21.6 (extracted, 4 endpoints)
     - 0
     - 3,897 router markers (3,072 in sign-off's count), 242 deck markers in 96 of 480 windows
     - 15,954
   * - 12-fourth-pass
     - 12ae323
     - full route (zero router violations), Vt-swap ECO, GDS, whole sign-off run
     - +81.6 (extracted)
     - 0
     - -1.5 (extracted, 1 endpoint)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 16,013
   * - 13-eco-reroute-trial
     - scratch script on the database of run 12
     - one hold buffer, incremental route of two nets (stopped by its memory cap in the router's first pass)
     - +81.4 (global route on the two nets)
     - 0
     - +1.3 (global route on the two nets)
     - not run
     - 0 router markers at 10% of the first pass
     - 16,013
   * - 14-fifth-pass
     - 86f1b58
     - full route (zero router violations), Vt-swap ECO, GDS, whole sign-off runs of srif and srif_vt
     - +49.9 (extracted)
     - 0
     - +2.3 (extracted)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 15,890
   * - 15-sixth-pass
     - 2ddbf87 (to the ECO stage), 9fde38e (hold stage on)
     - spare cells, full route (zero router violations), ECO stage, hold stage (12 delay cells, 24 nets routed with the rest held), GDS, whole sign-off runs of srif and srif_vt
     - +47.7 (extracted)
     - 0
     - +7.6 (extracted)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 16,089
   * - 16-eco-patch-trial
     - 737cc30, scratch folder
     - interrupt-mask patch on spares of the sixth pass's srif_vt, changed nets routed with the rest held
     - -90.0 (patch paths, extracted)
     - not summed
     - +32.0 (patch paths, extracted)
     - not run
     - 0 markers on changed nets after three rounds
     - 16,089
   * - 17-eco-level
     - e3e524e
     - interrupt mask on 24 spare gates and 2 spare flops of the sixth pass's srif_vt, 47 nets routed with the rest held, whole sign-off run of srif_eco with the release bars
     - +3.7 (extracted)
     - 0
     - +14.1 (extracted)
     - 0
     - 0 markers on changed nets after three rounds; sign-off routing, DRC, LVS and frozen pass
     - 16,089
   * - 18-spare-clock-chains
     - working tree of this commit, scratch folder
     - tree stage from the sixth pass's placement, spare flops on buffer chains, global route
     - +65.3 (placement)
     - 0
     - +9.7 (placement)
     - 0
     - not run
     - not measured
   * - 19-release-build
     - 97c2b5b, then 94e2180 and 7fd47b9 in the same folder
     - make signoff from a clean clone: base tree to GDS, leakage ECO, ECO level, sign-off runs, hand-off views
     - +47.9 (srif, extracted); +3.7 (srif_eco)
     - 0
     - +7.6 (srif, extracted)
     - 0
     - 0 router violations; sign-off routing, DRC, LVS (and frozen on srif_eco) pass
     - 16,089
   * - 20-release-build
     - 4db2ff3
     - make signoff from a clean clone in one invocation: base tree to GDS, leakage ECO, ECO level and its sign-off run, base measurements; stopped during the base sign-off runs
     - +47.9 (srif, extracted); +3.7 (srif_eco)
     - 0
     - +7.6 (srif, extracted)
     - 0
     - 0 router violations; sign-off routing, DRC, LVS and frozen pass on srif_eco
     - 16,089
   * - 21-seventh-pass
     - 4b63f07
     - full base pass with the spare flops on buffer chains, routed, leakage ECO; srif sign-off fails on slew
     - +46.9 (srif, extracted)
     - 0
     - +7.5 (srif, extracted)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; electrical fails (slew up to 330.1 ps)
     - 16,096
