Second full pass
================

The second pass starts from the same detailed placement as the first
(runs/09-first-full-pass), with the clock-tree stage of commit be7db8e: scan
chains ordered by clock leaf after the tree, chain ends near the mean
arrival, and the three row-input gates moved up a level.

Port buffers
------------

Its first route was stopped in the router's first iteration, because the
database had no buffer at many ports and sign-off's electrical check wants
every port that switches to meet a buffer (or inverter) and nothing else. A
listing of the clock-tree database found 351 ports that met other cells,
among them ``scan_out[0]`` (an SDFH QN and six gates), ``cfg_rst_n`` (a
synchronizer's D and an OA21) and every ``scan_in``. The clock-tree stage now
runs ``buffer_ports`` after the scan order, which inserted 178 input and 181
output buffers, and puts a buffer behind ``scan_en`` by hand, since
``buffer_ports`` skips inputs under case analysis and ``scan_en`` is free in
shift. The first try stopped on the netlist change of the scan order::

   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 67 EST-0104

and the parasitics are now estimated again ahead of ``buffer_ports``.

Clock tree
----------

Functional mode, placement wires, at the end of the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS (ps)
     - +17.7 / 0
     - +326.6 / 0
   * - hold WNS / TNS (ps)
     - +11.3 / 0
     - +9.0 / 0
   * - ``clk`` mean insertion (ps)
     - 567.6
     - 287.8
   * - ``clk`` registers from the mean (ps)
     - -82.3 to +95.3
     - -43.6 to +62.9
   * - ``clk`` port registers from the mean (ps)
     - -24.6 to +57.7
     - -21.2 to +45.3
   * - ``cfg_clk`` port registers from the mean (ps)
     - -35.0 to +50.4
     - -15.4 to +29.8
   * - worst register clock-pin slew (ps)
     - 66.3
     - not printed

The hold repair found 5,677 endpoints and inserted 6,406 buffers. The SRAM
clock pins arrive within 28 ps of their lanes' registers at SS and 11 ps at
FF. The block has 103,578 cells after the stage.

Global route
------------

No overflow, 23.6% of the resources used, 930 mm of wire. The lower layers
carry most of it while M4 to M7 stay nearly empty::

   M2              840901        314318           37.38%             0 /  0 /  0
   M3             1112718        490769           44.11%             0 /  0 /  0
   M4              924224        153165           16.57%             0 /  0 /  0
   M5              955090        152908           16.01%             0 /  0 /  0
   M6              838217        150095           17.91%             0 /  0 /  0
   M7              744529         15889            2.13%             0 /  0 /  0

Setup read -101.3 ps at SS on global-route wires and the repair met it
again. ``repair_design`` inserted 74 buffers for slew, and 121 hold buffers
brought hold to +9.6 ps at SS and +1.9 ps at FF::

   repaired at global route | slow setup WNS 38.6 TNS 0.0 hold WNS 9.6 TNS 0.0 | fast setup WNS 305.7 TNS 0.0 hold WNS 1.9 TNS 0.0

The block then has 103,773 cells.

Detailed route
--------------

The router (12 threads) converges slowly:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
     - peak memory (GB)
   * - 0
     - 44,050
     - 26.9
     - 39.3
   * - 1
     - 9,413
     - 37.7
     - 42.6
   * - 2
     - 8,569
     - 30.8
     - 42.6

At that rate the router would not have finished in the time left, and each
pass removed fewer violations than the last, so the run was stopped at the
start of its fourth pass. The route stage now writes
``build/srif/global_route.odb`` ahead of the detailed router, so that the
router can be started again, or run for a limited number of passes, without
redoing global routing and its repair.

Global-route adjustment trial
-----------------------------

A trial from the same tree database lowered the global router's capacity on
M2 and M3 (adjustments 0.55 and 0.45, 0.15 on M4 to M7, now in
``flow/route.tcl``). M2 demand fell from 314,318 to 221,720 and M3 from
490,769 to 392,068, M4 and M5 rose to about 23%, with no overflow. Setup at
SS read -71.7 ps before repair (-101.3 ps with the flat 0.25) and +35.0 ps
after it, hold +13.7 ps at SS and +5.0 ps at FF. The router was limited to
two passes (``-droute_end_iter 1``):

.. list-table::
   :header-rows: 1

   * - violations after pass
     - flat 0.25
     - M2 0.55, M3 0.45
   * - first
     - 44,050 (26.9 min)
     - 38,589 (23.8 min)
   * - second
     - 9,413 (37.7 min)
     - 7,467 (36.1 min)

The markers after the second pass, from the router's report::

   2676 Short M3
   2043 Lef58EolKeepOut M2
    523 Metal Spacing M3
    485 Recheck M2
    365 Lef58SpacingEndOfLine M2

Of the 2,676 M3 shorts, 1,804 lie within 0.6 um of the centre of an M7
strap column, a band that covers 24% of the area. Each M7 strap is joined to
every rail of its net by an M2 to M7 via stack, one every 0.54 um down the
column, and the stacks' landing shapes wall off M3 there. The adjustment
helps a little. The next step is the grid: fewer or narrower stacks through
M3, judged at the router's second pass. It was not run in this session.
