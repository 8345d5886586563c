ECO level srif_eco: the interrupt mask on spare cells
=====================================================

The ECO level takes the final database of the sixth pass's ``srif_vt``
(runs/15-sixth-pass), connects spare cells to the new logic of IRQ_MASK and
routes only the changed nets. It ran with ``make eco-patch``, then the finish,
routed-timing and GDS stages and the sign-off targets of ``flow/srif_eco.mk``,
from commit e3e524e in the build folder of the sixth pass. It was not built by
one ``make signoff``.

Changes since the trial
-----------------------

The trial (runs/16-eco-patch-trial) missed setup at SS by 90 ps, because the
patch tapped ``u_seq.completing`` (8.1 ps of slack) and ``u_seq.req_addr[1]``
(26.6 ps) with spare gates up to 35 um away. Three changes in
``scripts/patch_cones.py`` and the ECO route:

- Resubstitution. Synthesis built the masked level as
  ``!rst & X & !mask_next``, beside done pending's data net ``!rst & X``,
  without that net in its cone. A new register's next state that is an AND of
  terms and implies an unchanged register's data net is now rewritten as that
  net and the terms it does not imply. ``done_unmasked`` then reads done
  pending's data net (574.5 ps of slack) and one more term, and the
  ``completing`` flop is no longer tapped. Terms are matched by random
  simulation, and the proof of the patched netlist judges the result.
- Taps by slack. The survey reads the base's extracted parasitics and gives
  every register pin its setup slack at SS. A gate of the patch that reads a
  pin with less than 60 ps goes to the free spare nearest that register. Only
  ``u_seq.req_addr[1]/QN`` (26.6 ps) was under that, and it now has one load
  of the patch at 5.9 um, where the trial gave it two.
- Keep-outs. After the second round a min-width and an end-of-line marker sat
  on a short M3 jog of ``u_seq.req_write``'s output net, and a keep-out of the
  marker's own size moved the jog one track a round. Such markers are now
  kept out 40 nm around, and the third round was clean.

Patch
-----

::

   new registers: u_seq.done_unmasked, u_seq.irq_mask
   registers with changed next state: u_regs.u_done_sync.first_stage, u_seq.core_resp_rdata[0]
   u_seq.done_unmasked: next state rewritten as the data net of u_seq.done_pending and 1 more terms (59 nodes in their cones, 92 before)
   u_seq.core_resp_rdata[0]: difference maps to 14 gates and an XOR, the whole cone to 40
   mapped: 24 gates (1 AOI21x1, 7 INVx2, 6 NAND2x1, 9 NOR2x1, 1 XOR2x1), 2 spare flip-flops, 70 pin connections
   gates placed at taps under 60 ps of setup slack: u_seq.req_addr[1]$_DFFE_PP_/QN (26.6 ps)
   new register u_seq.done_unmasked: spare_lane1_8_flop_0, D takes the inverse, so QN holds the value
   register copy u_regs.u_done_sync.first_stage: D wired to spare_lane1_8_flop_0/QN

The masked level is the spare flop ``spare_lane1_8_flop_0``, whose QN alone
drives the synchronizer's first stage. No path through a changed net was
under 7 ps of hold, so no spare went in as a delay. The patched netlist is
equivalent to the new RTL's synthesized netlist by the project's ABC proof
(110 spare flops unused and unpaired).

.. list-table::
   :header-rows: 1

   * - spare
     - used
     - left
   * - INVx2
     - 7
     - 217
   * - NAND2x1
     - 6
     - 162
   * - NOR2x1
     - 9
     - 159
   * - AOI21x1
     - 1
     - 111
   * - XOR2x1
     - 1
     - 55
   * - SDFHx1
     - 2
     - 110
   * - BUFx2, OAI21x1, AO22x1
     - 0
     - 112 each

Of the 26 spares, 14 are in cluster ``lane1_8``, 9 in ``north4``, and one
each in ``lane1_7``, ``north0``, ``north5`` and ``north6``.

Route
-----

47 nets changed: 24 new nets, 15 existing nets that gained a load of the
patch or lost the synchronizer, 6 tie nets that lost spare inputs and the two
spare flops' output nets. They were routed with every other net held as
special wires::

   eco route, round 1: 18 markers on changed nets, 34 between other nets
   eco route, round 2: 4 markers on changed nets, 34 between other nets
   eco route, round 3: 0 markers on changed nets, 34 between other nets
   wires kept: 106234 nets with identical pins and wiring (2143710 wiring statements), 47 changed nets left out of the comparison
   wires kept: PASS

The 34 markers between other nets lie in the held wiring and were there
before. The changed nets use 73.2 um of M2, 131.4 um of M3, 77.4 um of M4,
2.5 um of M5 and 20.1 um of M6, with vias V1 to V5. The whole patch step took
40 minutes at 8 threads: synthesis of the new RTL 3, cones and map 5,
connection, hold and proof 5, the three route rounds 23 and the patch timing
6. Run again from an empty work folder, it gave the same routed DEF and
database, byte for byte.

Timing of the patch
-------------------

Extracted, every path through a changed net meets setup and the 7 ps hold
margin in both modes::

   patch timing func: worst setup 3.7 ps (u_seq.req_addr[1]$_DFFE_PP_/QN to _173168_/ENA), worst hold 30.2 ps
   patch timing shift: worst setup 8753.7 ps, worst hold 30.2 ps

``u_seq.req_addr[1]`` had 26.6 ps on the base, so the one tap costs it
22.9 ps. It stays the tightest path that the patch touches.

Sign-off
--------

The finish stage kept the 106,102 cells and restored dont_touch on the 1,120
spare gates and ties. Routed timing in the flow read the same setup as the
patch step::

   routed func | slow setup WNS 3.7 TNS 0.0 hold WNS 46.0 TNS 0.0 | fast setup WNS 320.9 TNS 0.0 hold WNS 12.4 TNS 0.0

``signoff run signoff/srif_eco.toml --record`` wrote the level's first
record (18 figures) and gave SIGNOFF PASS with 29 checks. ``--release`` does
not take ``--record``, so the release run followed on its own:
``signoff run signoff/srif_eco.toml --release``, SIGNOFF PASS, 30 checks
with the record compared.
The frozen check compared the database with ``srif_vt``'s and kept
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 47
   * - setup at SS, TT, FF in ``func``
     - +3.7, +223.4, +322.1 ps
   * - hold at SS, TT, FF, both modes
     - +46.0, +27.5, +14.1 ps
   * - IR drop, worst rail
     - 1.53% (VSS, 10.7 mV)
   * - power at TT, workload
     - 61.5 mW (SRAMs 40.6 mW, est.), 1.07 mW leakage

The project's scripts on the final database: starting utilization and chains,
gated share (97.9%), Vt shares (96.8% RVT, unchanged), idle ratio (7.2%, 1.70
of 23.6 mW), leakage against ``srif_vt`` with its workload activity (43.61
uW busy and 52.38 uW idle on both sides) and the scan shift of the final
netlist pass. The clock report fails on the spare flops exactly as on
``srif_vt`` (28 findings, farthest 45.6 ps outside its region at FF): the
patch moved no clock pin. The leakage target first read the activity of the
ECO's own netlist, which the script refuses for a start with another
netlist, so it now takes the base's ``srif_vt`` simulation.

``make handoff HANDOFF_LEVEL=srif_eco`` wrote the views and ``check_views``
passed: setup models 1.9 to 6.6 ps and hold models 1.0 to 3.8 ps below
sign-off's port slack. With the FF late model given under the early model's
name, the check fails with 181 outputs whose hold reads above sign-off's.

The base levels were judged again with the release bars on the same
databases, with the bench of commit 93110d4: ``srif`` SIGNOFF PASS (29
checks) and ``srif_vt`` SIGNOFF PASS (30 checks).

Spare flop clocks
-----------------

The clock report's spare check fails on all three levels. Two tries on a copy
of the sixth pass's clock-tree stage, judged by the clock report with
placement parasitics (17 findings there before either), did not mend it:

- Each cluster's flops moved to the free-running net within 30 um whose loads
  arrive closest to the mean of the registers around them: still 17
  findings. Within 60 um and through up to three clock buffers: 26 findings,
  because the buffers' input wires loaded the leaves that the registers
  around them hang on.
- ``clock_tree_synthesis -balance_levels``: the same 17 findings.

Within 30 um of cluster ``lane0_4`` no free-running net has its driver at all:
in the lanes the free-running tree ends at the clock gates, and every lane
register hangs behind one.

The spare flops stay where the tree builder put them. A next pass needs a
branch of the tree for them that is built with the gated branches around
them, or a bar for spares that sign-off's timing of an ECO stands in for.

Not run
-------

- ``make signoff`` from a clean checkout. The levels were built stage by
  stage in one build folder.
- DRC on the whole die. Besides the default draw of 96 of the 480 windows,
  ``signoff run signoff/srif_eco.toml --only drc --seed 11`` and ``--seed
  12`` each passed on another draw of 96 (18 minutes each at 3 threads). How
  far the three draws overlap was not measured.
