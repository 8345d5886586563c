Sixth pass: spare cells, 6 ps of hold, hold stage with held wires
=================================================================

The sixth pass is the base for release 1.1. It ran from global placement in
the build folder of the fifth pass, whose synthesis and floorplan stages have
unchanged inputs (``make cts``, ``make route``, then ``make final gds`` and
the sign-off targets of both levels). The stages up to the ECO stage come
from commit 2ddbf87. The hold stage was added while the pass ran (commit
9fde38e) and the stages from it on were run again from that commit.

Changes
-------

- Spare cells go in right after global placement (``flow/spares.tcl``): 56
  clusters of 22 cells, 1,232 cells and 144.5 um2 in all, nine along each
  lane channel, three across the centre band under each SRAM column and
  eight at the north edge beside the register bridge (four ``clk``, four
  ``cfg_clk``). Spare flops hang on the free-running clock roots before the
  tree is built, and scan stitching took them into the chains (17,987 flops
  in 16 chains, 1,193 or 1,194 in the ``clk`` chains and 79 in ``cfg_clk``).
- The block keeps 6 ps of hold at every corner, because hold inside a block
  reads 4 to 6 ps worse in flat chip timing than in the block alone. The
  route stage's hold margin went from 10 to 12 ps, the ECO stage's from 4 to
  7.5 ps and the leakage ECO's from 2 to 7 ps.
- A hold stage follows the ECO stage (below).
- The leakage ECO lifts the spare gates' dont_touch around each swap, since
  odb refuses a change of master on a dont_touch cell.

Route
-----

Global route had no overflow (23.6% of capacity in use, 914,542 um).
Setup at SS was +18.4 ps before repair and +5.4 ps after it, hold +12.0 ps at
FF with the shift-mode relations. The hold repair at 12 ps added 601 cells
(200 at 10 ps on the fifth pass)::

   global route | slow setup WNS 18.4 TNS 0.0 hold WNS 4.8 TNS 0.0 | fast setup WNS 309.3 TNS 0.0 hold WNS -11.1 TNS -16.1
   hold repaired: 601 cells added at 12 ps of margin
   repaired at global route | slow setup WNS 5.4 TNS 0.0 hold WNS 12.5 TNS 0.0 | fast setup WNS 298.6 TNS 0.0 hold WNS 12.0 TNS 0.0

The router reached zero violations in seven passes and 73 minutes at 12
threads, with a peak of 40.9 GB: 30,780, 3,993, 2,636, 75, 8, 8, 0.

ECO stage
---------

Extracted, the routed block read +47.9 ps of setup at SS and -13.7 ps of
hold at FF on one endpoint. The port window swaps (13) and 25 data-path
cells to RVT brought hold to -3.3 ps, and no capture-clock swap could be
kept::

   eco: round 1, 28 endpoints, 25 cells to RVT | ... | fast setup WNS 323.0 TNS 0.0 hold WNS -3.3 TNS -3.3
   eco: capture clocks, round 1, 0 drivers to SLVT | ...
   eco: under the margin, u_fout.taken$_SDFF_PP0_/D -3.3 ps

``u_fout.taken`` sits on the output stage's branch, whose clock drivers the
port window already made SLVT. A first sign-off run of this database failed
hold at FF by 2.4 ps and passed every other check but the record.

Hold stage
----------

The fourth attempt at a buffer ECO on the routed block is the hold stage
(``flow/hold_eco.tcl`` with ``flow/eco_route.tcl``). Each endpoint under
7.5 ps at FF gets a delay cell in front of its capturing pin, the shortest
of HB1 to HB4 that lifts it over the margin with the new nets unloaded, which
reads hold low. Fill comes out, every other cell is locked, the new cells are
legalized and fill goes back in. Then only the changed nets are routed: in a
session read from the DEF, every other net becomes special, its wires
special wires of the same shapes, so the router sees them as fixed and needs
no guides for them. The changed nets' wiring is spliced into the edited DEF,
read back, checked for opens, antennas and spacing in a window around each
changed net, and every other net is compared with the input statement by
statement.

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - outcome
   * - 1 (runs/13-eco-reroute-trial)
     - one buffer, two nets' guides cleared, whole-block router pass
     - stopped by its memory cap in the first pass
   * - 2 and 3 (runs/14-fifth-pass)
     - eight buffers, 16 nets' guides cleared, whole-block router pass
     - 1,976 markers that a second pass did not reduce
   * - 4 (this pass)
     - 12 delay cells, 24 nets routed with every other net held as special
       wires
     - clean in two rounds, 19 minutes

The first round routed clean by the router's own count, but the read-back
check found 5 markers on changed nets (end-of-line keep-out and corner
spacing on M3 against held wires, which the router does not check against
special wires). The second round kept those spots out and was clean::

   hold eco: u_fout.taken$_SDFF_PP0_/D -3.3 to 15.8 ps at FF, setup at SS 291.1 ps, HB2xp67_ASAP7_75t_R
   hold eco: 12 delay cells | slow setup WNS 47.9 TNS 0.0 hold WNS 16.2 TNS 0.0 | fast setup WNS 323.0 TNS 0.0 hold WNS 7.6 TNS 0.0
   eco route: 0 markers on changed nets, 75 between other nets, in windows around the changed nets
   wires kept: 106233 nets with identical pins and wiring (2145219 wiring statements), 24 changed nets left out of the comparison

The 75 markers between other nets are the checker's view of the held wiring
and were there before. Extracted, the final database reads +7.6 ps of hold at
FF, as the stage estimated. It has 106,102 standard cells (16,089.5 um2
without taps, fill and decap).

Sign-off of srif
----------------

``signoff run signoff/srif.toml`` on the final GDS: 28 checks passed, record
failed only on the count of excepted endpoints (36,864 against 36,640 before,
the spare flops' scan inputs), which ``--only sdc,constrained,exceptions
--record`` renewed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +47.7
     - +16.2
   * - func
     - TT
     - +226.2
     - +15.5
   * - func
     - FF
     - +325.7
     - +7.6
   * - shift
     - SS
     - +2,748.9
     - +16.2
   * - shift
     - TT
     - +3,594.3
     - +15.5
   * - shift
     - FF
     - +4,058.0
     - +7.6

Other figures: IR drop 1.53% (VSS, 10.7 mV), power 62.1 mW, clock-pin slew
28.4 ps at TT, port registers within 57 ps of the mean at every corner,
DRC clean on the default 96 windows, LVS and routing pass.

Project scripts on srif
-----------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - check_floorplan (utilization, chains)
     - PASS, 54.11%, 17,987 flops in 16 chains
   * - gated_share
     - PASS, 97.9% (98.5% on the fifth pass; the 112 spare flops are free-running)
   * - vt_share
     - PASS, LVT 25.3%, RVT 68.9%, SLVT 5.9%
   * - idle_ratio
     - PASS, 7.7% (1.86 of 24.3 mW; 5.8% on the fifth pass)
   * - scan_shift
     - PASS, 16 chains
   * - clock_report
     - FAIL, spare flops against their region (below)

The idle figure rose by 0.47 mW, because the spare flops and the tree
buffers that reach them toggle on the free-running clock whatever the unit
does.

The clock report compares each spare flop's clock arrival with the registers
of its clock within 30 um. At SS, 100 of 112 lie inside their region's
arrivals and the farthest lies 29.9 ps outside; at FF, 78 lie inside and the
farthest 45.4 ps outside (``spare_lane0_0_flop_0``, 47.4 ps after its
region's mean). The report's bar is 10 ps, so it fails. The spares hang on
the root tree's leaves, which the tree builder balances against the gated
branches only coarsely. An ECO that uses such a flop must check the new
paths' hold and setup, which the ECO's timing step does.

Leakage ECO and sign-off of srif_vt
-----------------------------------

The leakage ECO swapped 29,653 cells to RVT (23,840 from LVT, 5,813 from
SLVT), the spare gates among them, and kept the 2,953 cells of the clock
tree::

   vt_eco: checked | slow setup WNS 8.0 TNS 0.0 hold WNS 46.0 TNS 0.0 | fast setup WNS 320.9 TNS 0.0 hold WNS 12.4 TNS 0.0

``signoff run signoff/srif_vt.toml``: 29 checks passed, frozen among them
(29,653 cells resized; none added, removed or moved; no net rerouted), and
record failed on the excepted endpoints alone, renewed as for srif.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +8.0
     - +46.0
   * - func
     - TT
     - +223.4
     - +27.5
   * - func
     - FF
     - +322.1
     - +14.1
   * - shift
     - SS
     - +2,758.3
     - +46.0
   * - shift
     - TT
     - +3,610.4
     - +27.5
   * - shift
     - FF
     - +4,079.8
     - +14.1

.. list-table::
   :header-rows: 1

   * - figure
     - srif
     - srif_vt
   * - IR drop, worst rail
     - 1.53% (VSS, 10.7 mV)
     - 1.53% (VSS, 10.7 mV)
   * - power, workload at TT
     - 62.1 mW
     - 61.5 mW
   * - idle ratio at TT
     - 7.7%
     - 7.2%
   * - flops behind clock gates
     - 97.9%
     - 97.9%
   * - Vt shares, LVT / RVT / SLVT
     - 25.3 / 68.9 / 5.9%
     - 2.8 / 96.8 / 0.4%
   * - standard-cell leakage at TT, busy window
     - 155.4 uW
     - 43.6 uW (-71.9%)
   * - standard-cell leakage at TT, idle window
     - 205.5 uW
     - 52.4 uW (-74.5%)

Every project script passes on srif_vt but the clock report, which fails on
the spare flops as on srif (farthest 45.6 ps outside its region at FF).

Not run
-------

- DRC on draws other than sign-off's default 96 of 480 windows.
- ``make signoff`` as one command: the pass ran stage targets and the two
  levels' sign-off targets in one build folder.
