Trial of the interrupt-mask patch on the sixth pass's srif_vt
=============================================================

The patch flow (``flow/patch_synth.mk`` as of commit 737cc30) ran on a copy
of the sixth pass's ``srif_vt`` final database, outside ``make signoff``, in
a scratch folder. It is a trial: no ``srif_eco`` database was finished and
sign-off did not run on it.

Patch
-----

Synthesis of the patched RTL gave 17,877 flops. The cone comparison found
two new registers (``u_seq.irq_mask``, ``u_seq.done_unmasked``) and two
changed ones (``u_regs.u_done_sync.first_stage``, which now reads the masked
level, and ``u_seq.core_resp_rdata[0]``, which takes the difference to its old
D net through an XOR, 14 gates against 40 for its whole cone). The masked
level's spare flop takes the inverse at D, so its QN drives the
synchronizer's first stage with nothing between them.

.. list-table::
   :header-rows: 1

   * - spare
     - used
     - left
   * - INVx2
     - 6
     - 218
   * - NAND2x1
     - 11
     - 157
   * - NOR2x1
     - 10
     - 158
   * - OAI21x1
     - 2
     - 110
   * - XOR2x1
     - 1
     - 55
   * - SDFHx1
     - 2
     - 110
   * - AOI21x1, AO22x1, BUFx2
     - 0
     - 112 each

The spares came from clusters ``lane1_7`` and ``lane1_8`` at the north end of
lane 1's channel, beside the sequencer. 55 nets changed. The patched netlist
is equivalent to the new one (19,154 compare points, the project's ABC
proof). No path through a changed net was under 7 ps of hold, so no spare
went in as a delay.

Route
-----

The changed nets were routed with every other net held as special wires, as
in the hold stage of the sixth pass. With two spares of ``north0`` in the
plan, three rounds left one short at the north edge. With those two kept out
of the map, the third round was clean and every other net's wiring compared
equal.

Timing
------

Extracted, the patch's paths have at least 32 ps of hold at FF in both
modes, and setup in ``shift`` passes. Setup at SS in ``func`` fails::

   patch timing func: setup -90.0 ps through _000545_
   patch timing func: setup -18.8 ps through _006962_

The patch taps ``u_seq.completing`` and ``u_seq.req_addr[1]``, whose
existing paths had 8.1 and 26.6 ps of slack, and the spare gates reading them
stand about 35 um away, so the added wire slows those paths. A buffer from
the nearest free spare would not recover it. The next round needs taps from
nets with slack or a spare choice by slack.
