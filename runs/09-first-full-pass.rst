First full pass, stopped in detailed routing
============================================

The first pass through the whole flow ran on commit 8b68324 from synthesis
(97,777 cells) through global placement, the scan stitch, detailed placement,
the clock tree and global routing into the detailed router, with 8 threads
up to placement and 12 from the tree on. It was stopped after the router's
first iteration, once the second pass (runs/10-second-full-pass) had a
better tree. Nothing of it was signed off.

Scan stitch
-----------

The stitch stage joined 17,874 flops into 16 chains (15 of 1,186 or 1,187
``clk`` flops, one of 71 ``cfg_clk`` flops), with about 26,700 um of scan
wire. The shift script passed all 16 chains in all four runs on the stitched
database (the results table of the DFT notes).

Clock tree
----------

The chains cost dearly in hold. Stitching by placement ignores the tree, so
neighbours in a chain often hang on different gated branches, which arrive
up to 180 ps apart. After the tree::

   tree built | slow setup WNS 62.9 TNS 0.0 hold WNS -174.5 TNS -98671.5 | fast setup WNS 335.7 TNS 0.0 hold WNS -121.7 TNS -124142.2
   [INFO RSZ-0046] Found 12505 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11944 hold buffers.
   final | slow setup WNS 27.9 TNS 0.0 hold WNS -95.6 TNS -7981.0 | fast setup WNS 337.5 TNS 0.0 hold WNS -80.7 TNS -10161.9

The same RTL without chains had needed 1,375 hold buffers (runs/08). The
hold repair went once through the endpoints and stopped with 129 row-input
registers at -60 to -95 ps and 151 scan inputs. Those row-input registers
(``u_rin.beat_data``, ``u_rin.beat_last``) hang under the two row-input
gates, each with a 16-leaf subtree of its own, and arrived 60 to 75 ps after
the mean at SS. Their input ports see a hold check against the mean arrival,
so each needed about 100 ps of delay at FF, and sign-off's window for
registers at ports (62.5 ps) was missed too::

   port window MISS: u_rin.beat_last$_DFFE_PP_/CLK is 74.2 ps from the mean arrival of clk, more than 62.5 ps

Global route
------------

No overflow, 22.6% of the resources used (M2 36.6%, M3 41.7%, M4 to M6 14
to 18%, M7 1.9%). Setup read -158.8 ps at SS on global-route wires, and the
repair there met it again (+37.5 ps). Another 1,334 hold buffers brought hold
to +5.6 ps at SS and +3.5 ps at FF, 110,138 cells in all.

Detailed route
--------------

The router's first iteration took 27.5 minutes on 12 threads, peaked at
38.9 GB, and left 42,797 violations. The run was stopped there.

What was changed for the second pass
------------------------------------

- The clock-tree stage now orders each chain by clock leaf after the tree,
  with the two halves of a chain ordered apart, and puts a flop near the
  mean arrival at each end of a chain (``flow/scan_reorder.tcl``).
- Clock gates whose port registers arrive more than 40 ps after the mean
  take their clock one level higher in the tree (``advance_gates``). This
  moved the three row-input gates.

.. list-table::
   :header-rows: 1

   * - after the clock-tree stage, placement wires
     - first pass
     - second pass, before port buffers
   * - hold endpoints after the tree (FF, 10 ps margin)
     - 12,505
     - 5,676
   * - hold buffers
     - 11,944, not converged
     - 6,416
   * - hold WNS SS / FF (ps)
     - -95.6 / -80.7
     - +11.3 / +5.3
   * - setup WNS SS (ps)
     - +27.9
     - +21.8
   * - ``clk`` port registers from the mean, SS (ps)
     - -72.3 to +74.7
     - -24.6 to +57.7
   * - ``clk`` port registers from the mean, FF (ps)
     - -40.1 to +54.4
     - -21.2 to +45.3
   * - flop-to-flop scan wire (um)
     - 26,272
     - 62,323
   * - cells
     - 108,756
     - 103,228
   * - HPWL (um)
     - 584,044
     - 611,879

The order by leaf more than doubles the scan wire. Global routing had room
for it (22.6% used in the first pass).
