Fifth pass: renamed synthesis, 10 ps hold margin, Vt-only ECO
=============================================================

The fifth pass ran the whole flow from synthesis in one build folder started
empty (``make cts``, ``make route``, then ``make final gds``), each stage
from its stamps with the thread counts of ``flow/back.mk``. The stages up to
the route come from the scripts of commit 65b9fb8, which later commits leave
unchanged; the ECO stage was rewritten during the pass, as told below, and
the final database comes from the ECO stage of commit 8a35cf2 and the GDS
from the stream script of commit 7e4ee62. No later commit changes a stage's
inputs.

Changes
-------

- Synthesis keeps the registers' own names (commit 010e5b9), so that
  sign-off's rtl check finds a partner for every register. It gave 98,386
  cells (13,035 um2) and 17,875 flops, against 98,931 cells on the fourth
  pass.
- The grid stage cuts pdngen's 46 nm M5 patches at the rail stacks to the
  track width (373 of them), which the fourth pass did in its ECO stage. The
  grid is legal from the floorplan on.
- The route stage's hold repair has a margin of 10 ps in place of 5 ps,
  sized from the fourth pass (below).
- The ECO stage moves port registers into the port window and mends hold by
  Vt swaps on data paths and capture clocks; the hold-buffer reroute was
  tried and taken out (below).

Hold margin at the route stage
------------------------------

On the fourth pass, one scan link met hold at FF with +6.6 ps on
global-route wires and read -1.5 ps extracted. We timed the fourth pass's
repaired global-route database again (global routing run anew in a scratch
session, which is close to but not the same as the stage's own routing) and
its extracted final database, and compared hold at FF on the 21,493
endpoints under 40 ps in both:

.. list-table::
   :header-rows: 1

   * - extracted minus global route
     - endpoints
   * - worse by more than 5 ps
     - 605 (2.8%)
   * - worse by more than 8 ps
     - 134 (0.6%)
   * - worse by more than 10 ps
     - 85 (0.4%)
   * - worse by more than 16 ps
     - 24 (0.1%)
   * - median
     - 0.7 ps worse

The worst gaps (up to 35 ps) sat on endpoints with 25 to 38 ps on
global-route wires, mostly the scan inputs of ``g_lane[1].u_lane.stack_wdata``.
Replaying a repair to margin M on those figures, M = 5 to 8 ps leaves the one
miss, and 10 ps leaves none with 161 endpoints under the margin (3 under
5 ps). The route stage took 10 ps and added 200 hold cells (172 in the
functional repair, 28 in the shift-mode one), against 104 on the fourth pass.
Extracted, the fifth pass still had one endpoint at -6.7 ps at FF: the gap's
tail is wider than one pass's sample shows, so the ECO stage remains needed.

Clock tree, global and detailed route
-------------------------------------

At the end of the tree stage, placement wires::

   final | slow setup WNS 50.2 TNS 0.0 hold WNS 10.3 TNS 0.0 | fast setup WNS 334.4 TNS 0.0 hold WNS 9.7 TNS 0.0
   final: clk slow: 17804 registers, mean 546.9 ps, from -62.7 to +106.6 ps, 314 port registers from -61.4 to +74.6 ps, pin slew up to 29.5 ps

The tree stage's port-window check named ``fout_data[6]`` at 102.4 ps from
the mean and, after moving gates up a level, 75.9 ps (window 62.5 ps). The
output stage's registers sit on one gated branch that the tree builder left
late.

Global route had no overflow (23.4% of capacity in use). Setup at SS was
-4.4 ps before repair and +8.4 ps after it; hold +11.4 ps at SS and +8.3 ps
at FF with the shift-mode relations.

The router ran to zero violations in seven passes and 90.5 minutes at 12
threads, with a peak of 41.6 GB: 30,936, 4,086, 2,770, 83, 6, 6, 0.

ECO stage
---------

Extracted, the routed block read setup +49.7 ps at SS and hold -6.7 ps at FF
(one endpoint). Three steps followed, all of them swaps that keep every
footprint and wire.

- Port window. The output stage's registers read up to 71.8 ps late at SS.
  Their gate, the branch's root buffer and its 16 leaf buffers went to SLVT
  (12 swaps), and the worst port register came to 52.4 ps of the mean.
- Data paths. Seven cells on the paths of 12 endpoints under 4 ps went to
  RVT; hold at FF rose to +0.1 ps.
- Capture clocks. For the endpoints still under 4 ps, the nearest clock
  driver above the capturing register or SRAM that was not yet SLVT went to
  SLVT (nine drivers, among them three SRAM clock buffers), each swap undone
  if it lowered the worst hold, took setup under 20 ps or a port register
  outside 56 ps. Hold at FF rose to +2.3 ps::

     eco: capture clocks, round 3, 1 drivers to SLVT | slow setup WNS 49.7 TNS 0.0 hold WNS 7.5 TNS 0.0 | fast setup WNS 323.3 TNS 0.0 hold WNS 2.3 TNS 0.0
     eco: under the margin, u_rin.word[0]$_SDFFE_PP0P_/SI 2.3 ps

The first version of the stage put a hold buffer at each of the eight
endpoints then under 4 ps and routed only the 16 changed nets again, with
every other net's guides cleared (runs/13-eco-reroute-trial). Track
assignment took 78 wires. The router's first pass over the block took 24
minutes and 42 GB at 12 threads and ended with 1,976 markers, spread over the
whole die (none in its first fifth, as in the trial); its second pass was
still at 1,976 at 40%, where in the route stage the count falls from the
first batch on. The unchanged nets carry no guides, so the router cannot rip
them up, and the pass was stopped. This is the third failed attempt at a
buffer ECO on the routed block. The router's pass over the whole block with
every guide in place, which might converge, would take about as long as the
route stage.

Routed timing
-------------

From ``make route-timing`` on the final database (extracted, both corners in
one session)::

   routed func | slow setup WNS 50.2 TNS 0.0 hold WNS 7.5 TNS 0.0 | fast setup WNS 323.2 TNS 0.0 hold WNS 2.3 TNS 0.0
   routed func: clk slow: 17804 registers, mean 524.7 ps, from -56.0 to +97.5 ps, 314 port registers from -52.3 to +43.8 ps, pin slew up to 33.3 ps
   routed shift | slow setup WNS 2728.8 TNS 0.0 hold WNS 7.5 TNS 0.0 | fast setup WNS 4064.4 TNS 0.0 hold WNS 2.3 TNS 0.0

The final database has 104,282 standard cells (15,890 um2 without taps,
fill and decap).

Sign-off runs
-------------

``signoff run signoff/srif.toml -j 7 --record`` on the first GDS
(39 minutes): ``SIGNOFF FAIL``, 23 checks passed. slack and rtl failed only
because their pending rows no longer fail: hold is met at every corner and
the rtl check found a partner for every register (21 of 55,110 compare points
rest on random runs, a restructured multiplier's carries). Two real misses:

- crossings: the done-pending flop now keeps its own name
  ``u_seq.done_pending``, which the crossing entry did not list (it named the
  top-level net). The entry was corrected.
- lvs and drc, gds/wires: two M2 ends of the database missing from the GDS.
  Both are 3 nm zero-extension stubs after a segment that has no extension
  either; the stream stage left such stubs out since the fourth pass, which
  loses their 3 nm here. The streamed DEF now draws each stub as the
  rectangle it covers (five on this pass).

With the pending rows removed (the list is empty), the crossing entry
corrected and the GDS streamed again, ``signoff run signoff/srif.toml
--release`` gave ``SIGNOFF PASS``, 29 checks passed (40 minutes at 7 threads).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - srif setup (ps)
     - srif hold (ps)
     - srif_vt setup (ps)
     - srif_vt hold (ps)
   * - func
     - SS
     - +49.9
     - +7.5
     - +8.2
     - +36.0
   * - func
     - TT
     - +228.4
     - +6.3
     - +223.4
     - +24.0
   * - func
     - FF
     - +324.2
     - +2.3
     - +321.2
     - +4.2
   * - shift
     - SS
     - +2,728.8
     - +7.5
     - +2,738.0
     - +36.0
   * - shift
     - TT
     - +3,588.7
     - +6.3
     - +3,604.7
     - +24.0
   * - shift
     - FF
     - +4,063.1
     - +2.3
     - +4,084.7
     - +4.2

Paths that touch an SRAM rest on its typical-only view with 10% derates, so
their slack is an estimate; the worst hold endpoints at FF include SRAM
write-data inputs.

- IR with the modelled bumps: 1.85% (13.0 mV) on the worse rail, limit 2%.
- Power from the workload at TT: 61.7 mW, of it 40.6 mW in the SRAMs (their
  typical view, an estimate) and 1.19 mW leakage.
- DRC on 96 of the die's 480 windows (sign-off's default draw), 0 markers in
  judged rules; 57,331 markers in 14 rules that stock blocks also break.
- Die 45,781 um2 (goal at most 46,500), 104,282 cells, 15,890 um2.

Root clock gates
----------------

``scripts/root_gates.tcl`` on the final database, extracted, SS. The gates
are decoded from synchronized commands, and their clock arrives 250 to 320 ps
before that of the registers behind them; their enables keep over 500 ps of
setup slack::

   root gate g_lane_gate[0].u_gate.u_icg: enable setup slack 565.4 ps at SS, gate clock 178.3 ps, 122 clock pins behind it at 474.0 ps mean (343.0 to 542.4)
   root gate g_lane_gate[1].u_gate.u_icg: enable setup slack 523.8 ps at SS, gate clock 174.2 ps, 126 clock pins behind it at 495.3 ps mean (350.9 to 595.2)
   root gate g_lane_gate[2].u_gate.u_icg: enable setup slack 548.3 ps at SS, gate clock 209.6 ps, 126 clock pins behind it at 516.6 ps mean (376.0 to 609.3)
   root gate g_lane_gate[3].u_gate.u_icg: enable setup slack 547.3 ps at SS, gate clock 209.4 ps, 127 clock pins behind it at 522.8 ps mean (393.2 to 616.5)
   root gate u_reduce_gate.u_icg: enable setup slack 625.5 ps at SS, gate clock 177.9 ps, 235 clock pins behind it at 491.8 ps mean (340.3 to 524.0)
   root gate u_scalar_gate.u_icg: enable setup slack 672.9 ps at SS, gate clock 232.1 ps, 124 clock pins behind it at 521.2 ps mean (384.7 to 540.8)
   root gate u_datapath_gate.u_icg: enable setup slack 702.5 ps at SS, gate clock 282.6 ps, 51 clock pins behind it at 531.0 ps mean (428.3 to 552.9)

The clock pins behind a root gate are those of the next gates as well as
registers, which is why the earliest lie near 340 ps.

Own measurements
----------------

``make -k own-utilization own-gated own-vt own-idle own-clock own-scan
own-xcheck`` on srif, and the same targets of ``flow/vt.mk`` with the leakage
script on srif_vt, all PASS:

.. list-table::
   :header-rows: 1

   * - measurement
     - srif
     - srif_vt
   * - starting utilization, chains
     - 54.11%, aspect 1.247, 16 of 16 chains with 17,875 flops
     - same
   * - flops behind clock gates
     - 98.5% (17,610 of 17,875)
     - 98.5%
   * - Vt shares of 104,282 cells
     - LVT 24.5%, RVT 69.5%, SLVT 6.0%
     - LVT 2.8%, RVT 96.8%, SLVT 0.4%
   * - standard-cell leakage at TT, busy / idle window
     - 154.2 / 203.4 uW
     - 43.6 / 52.4 uW (71.7% and 74.2% less)
   * - idle over busy standard-cell power at TT, extracted
     - 1.39 of 23.8 mW, 5.8%
     - 1.23 of 23.2 mW, 5.3%
   * - clock tree, extracted (``clk``)
     - mean 499.7 ps at SS, 369.1 at TT, 280.2 at FF; pin slew up to 33.3,
       29.3 and 27.6 ps
     - the same within 0.1 ps
   * - scan shift of the final netlist
     - 16 chains pass from zeros, ones, random and four-state starts
     - same
   * - four-state reset run
     - PASS
     - (RTL, run once)

Leakage-recovery ECO
--------------------

``flow/vt_eco.tcl`` on the srif database (``make vt-eco``, 3 threads, about
15 minutes) swapped 28,448 cells to RVT (22,633 LVT, 5,815 SLVT), ranked by
TT leakage saved per ps of SS delay, and kept 8 ps of setup at SS and 2 ps of
hold at FF in both modes; the clock tree keeps its cells. Its session read
setup +8.2 ps at SS and hold +4.4 ps at FF, and sign-off read +8.2 and +4.2.
``signoff run signoff/srif_vt.toml -j 6 --record``: ``SIGNOFF PASS``, 29
checks passed, frozen among them (28,448 cells resized; none added, moved or
removed). ``--release``: ``SIGNOFF PASS``, 30 checks passed (45 minutes at 6 threads). The SRAMs' 1,030 uW of leakage (their
typical view) is unchanged.

Hand-off views
--------------

``make handoff`` built the views from the srif_vt database in about 12
minutes, and ``scripts/check_views.py`` passed: 376 signal pins in the LEF
(west 131, east 131, north 76, south 38), none on a wrong side, supply pins
on M8 and M9; Liberty pins equal the netlist's ports; model arcs within 5.1 ps
of sign-off's port timing at SS and 2.5 ps at FF (bound 10 ps), the shortest
clock to output within 27.5 ps (bound 30 ps, since the model holds only the
late delay).

Not run or not checked
----------------------

- DRC ran on sign-off's default draw of 96 windows; other draws were not run.
- The hold-buffer ECO does not work on this block (above); a pass of the
  router over the whole block with every guide kept was not tried.
- The gap between global-route and extracted hold was measured on the fourth
  pass only.
- ``make signoff`` was not run as one command: its parts ran as their own
  targets, the two levels side by side.
