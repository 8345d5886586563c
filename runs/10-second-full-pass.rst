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
