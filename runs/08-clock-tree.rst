Clock tree and timing repair
============================

``make cts`` builds the clock tree on the detailed placement, hangs the SRAM
clock pins on their lane branches, reads the SDC again with the tree built
and repairs setup and hold at SS and FF. The settings below were found on
copies of earlier placements under ``build/``. The last run is on the full
placement of 07:06 (92,919 cells before the tree, scan chains not yet
stitched), with 8 threads.

Clock gates in the tree builder
-------------------------------

OpenROAD's tree builder puts every sink with an insertion delay, which here
means every clock gate, on a separate "macro" tree, and clusters those sinks
by 4 within 2 SRAM widths (168 um)::

   [INFO CTS-0011]  Clock net "clk" for macros has 90 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 222 sinks.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0101]  Average sink wire length 277.56 um

It then balances the gated branches with chains of delay buffers (up to 13
in a row) ahead of the gates. Register-like clusters for the gates (10
within 50 um) brought the spread of arrivals down and the slack up. Smaller
root buffers, which the builder also uses as delay buffers, and
``-no_insertion_delay`` were worse:

.. list-table::
   :header-rows: 1

   * - tree (SS, placement wires)
     - latency min to max (ps)
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
   * - gates by 4 within 168 um, BUFx24 root
     - 465 to 681
     - +70
     - -146 / -109
   * - gates by 10 within 50 um
     - 402 to 607
     - +141
     - -164 / -116
   * - the same with ``-no_insertion_delay``
     - 199 to 571
     - -80
     - -146 / -102
   * - gates by 10 within 50 um, BUFx8 root
     - 475 to 640
     - not timed
     - not timed

The builder left leaf nets of up to 170 um in the configuration domain,
with 137 ps of pin slew at SS. ``repair_clock_nets -max_wire_length 60``
after the tree added 45 buffers and brought the worst register pin to 45 ps
at SS. A limit of 40 um added 131 buffers and widened the spread by 60 ps.

Port registers
--------------

Port budgets count from the mean arrival at the registers, and sign-off
holds the registers on port paths to 5% of the period (62.5 ps for ``clk``)
of that mean at every corner. We tried to trim the branches of the row-input
and factor-output registers by moving their drivers up the delay chains. It
did not hold: free moves loaded the upper nets and spread the arrivals to
+400 ps, and moves that met the window at SS left it at FF (+70 ps), because
a BUFx16f delay buffer is 1.8 times faster at FF than at SS and the ICGx1
of the lane branches 2.4 times. A guarded version that kept a move only if
the ports improved took 10 minutes a round and found 2 moves. On the final
placement the untrimmed tree already meets the window, so the stage now
checks it and stops otherwise (``check_port_window``; with a bar of 20 ps
it stopped on ``datapath_enable$_DFF_P_/CLK is 27.8 ps from the mean``).

SRAM clocks
-----------

Each SRAM clock pin is taken off before the tree and then fed from the
buffer tree of its lane's gate through a chain of its own, one BUFx12f
every 45 um, from the net whose arrival comes closest to the mean of that
lane's registers. One buffer beside the pin had 240 ps of slew at its input
(the nearest tree nets are up to 150 um away), and one halfway had 142 ps at
the SRAM pin. With the chain the eight SRAMs are within 35 ps of their
lane's mean at SS and 12 ps at FF.

Hold repair
-----------

Every flop's scan input is timed in functional mode too, and the scan loops
have about 12 ps of hold slack at FF. With 20 ps of margin the repair found
16,955 endpoints and had inserted 19,667 buffers when it was stopped. With
10 ps it found 2,467 and inserted 10,155 BUFx2. Freeing the kit's delay
cells (HB1xp67 to HB4xp67, barred with the other xp cells) for the hold
repair only brought that to 3,458 on the same placement.

Results
-------

Final run on the full placement, functional mode, placement wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS (ps)
     - +38.0 / 0
     - +318.0 / 0
   * - hold WNS / TNS (ps)
     - +27.0 / 0
     - +9.0 / 0
   * - clk insertion delay, mean (ps)
     - 562
     - 328.5
   * - clk skew, all sinks (ps)
     - 136
     - 100
   * - worst register clock pin slew (ps)
     - 51.6 (TT 46.6)
     - 45.6
   * - clk port registers from the mean (ps)
     - -31.2 to +47.3
     - +8.4 to +39.3

``scripts/clock_report.py`` counts 2,837 buffers on ``clk`` and 25 on
``cfg_clk``. The repair inserted 1,375 hold buffers. The block has 99,110
standard cells (15,412 um2) after the stage, against 92,919 before it.

Not checked: slew inside the tree is up to 152 ps at SS where the root gates
(ICGx1) drive their branches, which no limit covers but which the tree
would be better without. Shift mode was not timed at this stage, and the
scan chains were not stitched in this placement.
