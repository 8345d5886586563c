Seventh pass: spare flops on buffer chains, routed (not signed off)
==================================================================

The clock report fails on every level of release 1.1, because the tree
builder's leaves put the spare flops up to 45.6 ps outside the clock arrivals
of the registers around them (runs/17-eco-level). The tree stage of
runs/18-spare-clock-chains hangs them on BUFx2 chains of their own, and the
ECO stage now trims those chains on extracted wires: where a spare flop lies
more than 2 ps outside its region at SS or FF, the chain's buffers change Vt,
which keeps footprints and wires (``flow/eco.tcl``, SPARE FLOP CLOCKS). This
pass is the first to route the chains. It ran ``make vt-eco
vt-route-timing`` from synthesis in an empty build folder at commit 4b63f07,
with nothing else heavy beside it, then the GDS, the shift-mode timing and
the project's scripts on ``srif``, and ``signoff run signoff/srif.toml
--record``.

Results
-------

The clock report passes on ``srif``, and sign-off fails on slew.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (release 1.1's ``srif``)
     - seventh pass
   * - spare flops outside their region by more than 10 ps (clock report)
     - 28 findings, up to 45.4 ps at FF
     - none; farthest 0.0 / 2.5 / 4.9 ps at SS / TT / FF
   * - spare flops inside their region's arrivals, SS / TT / FF
     - not listed
     - 112 / 104 / 106 of 112
   * - ECO stage, spare clocks on extracted wires
     - no trim
     - 4.6 ps outside at most, 1 buffer to another Vt, 4.6 after
   * - setup in ``func``, SS / TT / FF (sign-off)
     - +47.7 / +226.2 / +325.7 ps
     - +46.9 / +224.3 / +323.0 ps
   * - hold, SS / TT / FF (sign-off)
     - +16.2 / +15.5 / +7.6 ps
     - +16.2 / +15.9 / +7.5 ps
   * - placed cells, cell area
     - 106,102, 16,089 um2
     - 106,290, 16,096 um2
   * - static IR drop, workload power at TT
     - 1.53%, 62.1 mW
     - 1.56%, 62.1 mW (clock 7.1 mW)
   * - sign-off
     - SIGNOFF PASS with ``--release``, 29 checks
     - SIGNOFF FAIL: 27 checks pass, ``electrical`` fails on slew

The stage times were: synthesis to detailed placement 27 minutes, tree stage
14, route stage 110 (detailed routing at 12 threads), ECO, hold and finish
stages and routed timing 18. The leakage ECO then swapped 29,634 cells to RVT with
+8.1 ps of setup at SS in its own timing. The scan shift, four-state, gated
share, Vt share and floorplan scripts pass on ``srif``.

Slew
----

Sign-off reads 17 load pins at SS and 22 at FF over the 320 ps limit, up to
330.1 ps at FF, all on one net. A placement repair buffer (``place6752``,
BUFx10 LVT) drives 118 mux selects of lane 1 (NAND2x1 and OA211x2), all
within 7 um of it. The net carries 97 fF, of which 16 fF is wire. The driver's
output slew is 140 ps at SS, so the routed wire's resistance ahead of the far
loads makes up the rest. The route stage repairs slew on global-route wires
with 15% of margin, and this net passed there. Of the block's signal nets,
794 have over 32 loads and 86 over 64, and no other one fails.

Two fixes on the routed database were tried and are not committed:

- The driver to SLVT, which keeps footprint and wires: 330.1 to 327.0 ps.
- A buffer in front of the farther half of the loads in the hold stage,
  routed with every other wire held (``flow/eco_route.tcl``). The first two
  rounds left corner-spacing markers at load pins of the new net, and in the
  third, with those spots kept out, the router could not clear an M2 short.
  It was stopped after 20 minutes.

Route stage
-----------

On global-route wires the far loads of that net read 250 ps, so extraction
came out 32% above the estimate, beyond the route stage's 15% of slew margin.
Three repairs were judged on the seventh pass's ``global_route.odb``, each in a
session of its own that routed it globally again and then repaired it. Such a
session reads setup at SS of -35.7 ps before any repair, against +7.5 ps in the
flow's own session, so only the changes count here.

.. list-table::
   :header-rows: 1

   * - repair on global-route wires
     - cells added
     - the 118-load net
     - setup at SS
     - hold at FF
   * - ``repair_design``, 25% slew margin
     - 147 buffers in 75 nets, 4 resized
     - 46 loads, 115 ps
     - -35.7 ps, unchanged
     - +5.2 to -5.9 ps
   * - ``repair_design``, 30% slew margin
     - 187 buffers in 97 nets, 21 resized
     - 50 loads, 106 ps
     - -35.7 ps, unchanged
     - +5.2 to -39.9 ps
   * - fanout limit of 64
     - 1,031
     - split
     - -35.7 to -316.6 ps
     - +5.2 to -1.1 ps

A margin of 25% covers this net's ratio with nothing to spare, so the route
stage now repairs with 30%. Its hold repair follows the slew repair in the
same stage. The change was not yet run to detailed routing.

Release 1.1's ECO level
-----------------------

Beside this pass, two scripts ran on the ``srif_eco`` database of
runs/20-release-build, in that clean clone of commit 4db2ff3 with the
variables of ``flow/release.mk``:

- ``signoff run signoff/srif_eco.toml --only drc`` with ``--seed 13`` and
  ``--seed 14``: both pass, each on 96 of the 480 windows.
- The idle ratio with the patched sources (``scripts/idle_ratio.py
  --sources``), which that build had stopped: 7.2% (1.70 of 23.6 mW at TT),
  PASS, the figure that the base sources gave in runs/19-release-build.

Not run
-------

- The pass again from the route stage with the 30% margin.
- Sign-off of ``srif_vt``, the ECO level on the new base, the idle ratio and
  leakage scripts, and the hand-off views. Release 1.1's base stays at commit
  c3f1758 until a pass with the chains signs off.
- The sign-off run had ``--record``. Its figures were not committed, because
  the run failed.
