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
