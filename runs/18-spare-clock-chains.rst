Spare flop clocks on buffer chains (tree stage only)
===================================================

The clock report fails on every level of release 1.1 because the spare flops'
clock arrivals lie outside those of the registers around them (28 findings
on the routed block, up to 45.6 ps at FF; runs/17-eco-level). This is the
third attempt at that target. It changes ``flow/cts.tcl`` and
``flow/clock_tree.tcl`` (SPARE FLOP CLOCKS) and was run on the tree stage
only, from the sixth pass's detailed placement, in a scratch build folder.
Release 1.1's base is built from commit c3f1758, whose tree stage does not
have it.

Cause
-----

Hung on the free-running root before the tree was built, the spare flops got
leaves of their own from the tree builder: chains of LVT delay buffers
(``delaybuf_*``, BUFx16f) that met the registers around them at SS. Those
registers' clock paths run through RVT clock gates and heavily loaded
buffers, whose delay falls more from SS to FF than that of a lightly loaded
LVT buffer. Cluster ``lane0_0`` is an example from the sixth pass's tree with
placement parasitics: 536.2 ps at SS against its region's 524.8 to 532.8,
but 293.4 ps at FF against 260.1 to 265.4.

Change
------

- The spare flops come off the root before the tree is built, as the SRAMs
  do, and go back on once it is built, each cluster on a chain of BUFx2 of
  its own from a free-running net within 160 um.
- The first buffer stands beside the tap, so that the tapped net takes one
  pin and no wire, and the last one beside the cluster, with a buffer at
  least every 30 um along a path that crosses no SRAM. With long wires on a
  few tapped nets instead, the register bridge's clock came 27 ps later.
- Tap, chain length and each buffer's Vt (RVT, LVT or SLVT) are chosen so
  that the cluster lies inside a window of its region's arrivals at SS and
  FF, a quarter of the region's spread in from either end, with the fewest
  buffers. RVT buffers add more delay at SS for the same delay at FF, which
  is what the gated registers' paths do. Each further chain on one net costs
  2 ps in the choice, since five chains on one clock gate's net made its
  port registers 7 ps later.
- Stage and wire delays are estimated, then corrected from the timer over
  eight rounds, and each cluster ends on the chain that came closest.

Results
-------

Tree stage of ``flow/cts.tcl`` from the sixth pass's ``detail_place.odb`` at
4 threads (18 minutes 44 seconds, beside other runs), then ``make tree-clock``:
global route with the route stage's layer adjustments, its wire estimate
written as SPEF (``flow/tree_grt.tcl``), and ``scripts/clock_report.py`` on
it. The sixth pass's own tree went through the same global route for the left
column. The clock network power comes from ``report_power`` at TT on the same
SPEF, in a session of its own that is not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass's tree
     - spare flops on chains
   * - spare flops outside their region, SS / TT / FF (global route)
     - 14 / 16 / 31 of 112
     - 1 / 3 / 1 of 112
   * - farthest outside, SS / TT / FF (global route)
     - 22.4 / 26.2 / 38.7 ps
     - 15.5 / 3.8 / 5.7 ps
   * - clock report findings over 10 ps (global route)
     - 22
     - 1 (``spare_lane0_0`` at SS)
   * - clock buffers for the spares
     - tree builder's leaves
     - 168 BUFx2 on 56 chains
   * - clock network power at TT (global route, ``report_power``)
     - 9.77 mW
     - 9.75 mW
   * - end of the tree stage: setup at SS, hold at SS / FF
     - +71.5 ps, +12.0 / +9.7 ps
     - +65.3 ps, +10.8 / +9.7 ps
   * - port registers against the mean clock arrival at SS (placement)
     - -39.5 to +74.5 ps
     - -57.5 to +79.6 ps

The stage's own measure, with the flow's clock wire estimate (M5), put every
cluster inside its region at the last round (at most 0.0 ps outside). The
global-route parasitics read cluster ``lane0_0`` 15.5 ps outside at SS: its
region holds 54 registers whose arrivals span 10 ps at SS, and its chain of
12 buffers starts 140 um away, so that the estimate's error on the chain's
wire is larger than the region. The clock report with placement parasitics
gives 39 findings on the new tree (and 17 on the old); it draws clock wires
at the platform's 51 ohm/um, against the 19 of M5, and reads long chains too
slow.

Not run
-------

- Route, ECO, hold and final stages, sign-off and the leakage ECO with the
  change: the next base pass. Until then the released base keeps the tree
  builder's leaves for the spare flops, and the clock report fails on it.
- A chain that ends off its region on the routed block would want a trim on
  extracted parasitics; none was written.
