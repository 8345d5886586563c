Fourth pass: clean detailed route, hold ECO by Vt swaps, whole sign-off run
==========================================================================

The fourth pass ran the whole flow from synthesis with ``make route``, then
``make final gds``, in one build folder (``build/srif``), each stage from its
stamps with the thread counts of ``flow/back.mk``. The stages up to the route
ran on scripts that are unchanged since commit 4e6dfb1; the ECO and stream
scripts changed during the pass, as told below, and the figures of the second
sign-off run come from those of commit 12ae323. It is the first pass whose
detailed router ran to its end.

Changes
-------

- Synthesis and repair are kept off AO221x1, AO32x1, OAI22x1 and OA222x2,
  which drew the third pass's M2 end-of-line markers (runs/11-third-pass).
  Synthesis gave 98,931 cells (97,777 before), 13,175 um2.
- Rail stacks: pdngen builds V5 with an M5 enclosure of 46 nm on both axes,
  wider than the 24 nm M5 track. Where a stack's V4 and V5 stand on different
  rows of the M4 and M6 tracks, the M5 between them bends, which the deck
  flags (``M5.AUX.3 : M5 may not bend``, 206 markers on the third pass's GDS,
  every one at a rail stack under an M7 strap). The 11,759 core stacks now
  use the kit's VIA56, whose M5 stays 24 nm wide; the stacks over the SRAMs
  are left as built.
- Clock tree: a leaf net whose registers still lie more than 25 um from the
  driver after the pull gets a copy of its driver, fed from the same net, for
  the far half of its loads (two rounds: 27 and 8 copies, farthest register
  43.7 then 28.9 um). The third pass's 61 ps clock-pin slew at TT sat on such
  a leaf (nine scalar-unit registers, up to 41 um from a BUFx16f).
- Route stage: the shift-mode hold repair gives the port paths into the
  reset synchronizers and scan enables 40 ps more, through an earlier
  minimum arrival for the repair only. On the third pass they met hold with
  5 ps of margin at global route and missed by up to 28 ps once extracted.
- ECO stage: hold misses on the extracted block are mended by RVT swaps on
  their data paths, which keep footprints and wires (see below).

Clock tree and global route
---------------------------

At the end of the tree stage, placement wires::

   final | slow setup WNS 49.0 TNS 0.0 hold WNS 11.3 TNS 0.0 | fast setup WNS 312.0 TNS 0.0 hold WNS 9.1 TNS 0.0
   final: clk slow: 17803 registers, mean 562.0 ps, from -65.4 to +108.9 ps, 314 port registers from -30.5 to +50.4 ps, pin slew up to 38.0 ps

Global route had no overflow (M2 46.7%, M3 48.6%, 23.3% in all). Setup on
global-route wires was +18.6 ps at SS before repair, against -36.0 ps in the
third pass; after repair, hold +9.1 ps at SS and +4.2 ps at FF with the
shift-mode relations.

Detailed route
--------------

The router ran to zero violations in six passes and 89 minutes at 12
threads, with a peak of 41.6 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 1
     - 32,302
     - 25.3
   * - 2
     - 4,073
     - 34.0
   * - 3
     - 2,877
     - 19.4
   * - 4
     - 110
     - 9.3
   * - 5
     - 3
     - 1.1
   * - 6
     - 0
     - 0.0

The first two passes gave about what the third pass's trial did (30,932 and
3,897), so keeping synthesis off the four cell types did not lower the M2
end-of-line count (2,121 keep-out markers after pass 2, against 1,899). What
changed the outcome is that the router was let run: the trial of the third
pass was stopped after two passes. Antenna check after the router: 0 pin
violations.

ECO
---

Extracted, the routed block read setup +91.2 ps at SS and hold -5.7 ps at FF
(7 endpoints under 2 ps, functional mode). The ECO as first written (hold
buffers, legalization of new cells, wires taken off the 89 changed nets and
routed again) sent the router's first pass over the whole block to 1,928,653
markers at 60% and 46 GB, although only the changed nets kept their guides
(track assignment took 557 wires, against 875,000 with all guides in place).
It was stopped. The stage now swaps the data-path cells of each endpoint
under 2 ps of hold slack, the launching register included, to RVT, and
undoes a round that costs setup at SS::

   eco: round 1, 7 endpoints, 2 cells to RVT | slow setup WNS 81.4 TNS 0.0 hold WNS 10.6 TNS 0.0 | fast setup WNS 338.8 TNS 0.0 hold WNS -1.5 TNS -3.0

The remaining cells on those paths were already RVT, so the second round had
nothing to swap. Footprints and wires are unchanged, so the router's report
stands for the ECO database.

First sign-off run
------------------

``signoff run signoff/srif.toml -j 10 --record`` on that GDS (42 minutes):
``SIGNOFF FAIL``, 21 checks passed; failed lvs and clocks (only because
their pending rows no longer fail), open rtl, routing, drc, slack and
mutants. Setup met in both modes at every corner (+81.6 ps at SS in
``func``), hold missed by 2.6 ps at FF on two endpoints (``fout_ready`` into
``u_fout.taken``), IR, power, electrical, crossings and clocks passed. What
it found in the layout, and the causes:

- drc: 29,715 ``V1.M2.EN.2`` markers (V1 without a 5 nm M2 end cap), 1,585
  ``M3.S.6`` and 302 ``M2.S.6`` corner-to-corner markers, 12 ``V1.S.3``, in
  100 of the die's 500 windows; routing: thousands of corner-spacing markers
  from sign-off's own router check. The router had finished with none. The
  route database holds 184,815 patch shapes (the M2 end caps of V1 and V2
  stacked on one spot among them); the ECO database held none. OpenRCX's
  ``extract_parasitics`` re-encodes the wires and drops them, and the ECO
  stage wrote its database from the session that had extracted. A probe on
  the route database (extract, then ``write_def``) went from 184,815 RECT
  patches to none.
- drc: 204 ``M5.AUX.3`` bends. The rail stacks' V5 was already the kit's
  VIA56, but pdngen also draws M5 patches of the stack (DRCFILL shapes): a
  46 nm one around V5 next to a track-wide one, at the 372 stacks whose V4
  and V5 stand on different track rows.
- lvs and drc: 13 M2 wire ends of the database missing from the GDS, each
  where a route ends in a stub of 3 nm with no end extension, inside the
  extension of the segment before it. KLayout's DEF reader draws the run as
  one path that ends at the stub.
- slack: the two endpoints under 0 at FF had flow slack -1.5 ps; sign-off
  read -2.6 ps.

Second sign-off run
-------------------

With extraction in a session of its own, the capturing registers in the
swaps, the M5 patches cut and the stubs left out of the streamed DEF, the
stages from the ECO on ran again (``make final gds``, 18 minutes). The ECO
swapped 5 cells to RVT on 20 endpoints under 4 ps, cut 372 M5 patches, and
the final DEF held the router's 184,815 patch shapes; 9 stubs were left out
of the streamed copy. ``signoff run signoff/srif.toml -j 12 --record``
(28 minutes): ``SIGNOFF FAIL``, 21 checks passed. routing, drc, lvs and
clocks failed only because their pending rows (from the third pass) no longer
fail; those rows were removed. Open: slack, rtl and mutants.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ps)
     - worst hold (ps)
   * - func
     - SS
     - +81.6
     - +10.6
   * - func
     - TT
     - +250.6
     - +8.5
   * - func
     - FF
     - +337.9
     - -1.5 (1 of 37,121 endpoints)
   * - shift
     - SS
     - +2,578.4
     - +10.6
   * - shift
     - TT
     - +3,483.8
     - +8.5
   * - shift
     - FF
     - +3,984.5
     - -1.5 (1 of 55,312 endpoints)

- The one hold miss is the scan link from ``g_lane[0].u_lane.t_word[126]``
  to the scan input of ``u_reduce.engine_w[125]``, a direct wire whose two
  registers are already RVT. Vt swaps cannot mend it; a hold buffer needs a
  router pass, which the ECO cannot yet make on this block.
- Routing (sign-off's own check of the database), DRC (100 of the die's 500
  windows; 57,397 markers in 16 rules that stock blocks also break are not
  judged) and LVS (metal and vias traced to the cells' pins) pass.
- Clock-pin slew at TT at most 32.5 ps (limit 60); port registers within
  53.1 ps of the mean at SS (limit 62.5).
- Static IR with the modelled bumps: VDD 1.32% (9.3 mV), VSS 1.83%
  (12.8 mV). Power from the workload at TT: 62.0 mW, of it 1.2 mW leakage.
- Die 46,299 um2, 104,623 standard cells, 16,013 um2 of standard cells.
- rtl fails as on the third pass: this layout comes from the synthesis before
  the register naming fix.

Own measurements on the final database
--------------------------------------

Run with ``make -k own-utilization own-gated own-vt own-idle own-clock
own-scan own-xcheck``, all PASS:

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - starting utilization, chains
     - 53.81%, aspect 1.256, 16 of 16 chains with 17,874 flops
   * - flops behind clock gates
     - 98.5% (17,609 of 17,874)
   * - Vt shares
     - LVT 24.9%, RVT 66.4%, SLVT 8.7% of 104,623 cells
   * - idle over busy standard-cell power at TT, extracted
     - busy 24.2 mW, idle 1.59 mW, 6.6% (at most 14%)
   * - clock tree, extracted (``clk``)
     - mean 516.5 ps at SS, 382.1 at TT, 290.7 at FF; arrivals spread over
       164.6, 125.0 and 105.4 ps; pin slew up to 37.0, 32.5 and 31.3 ps
   * - scan shift of the final netlist
     - 16 chains pass from zeros, ones, random and four-state starts
   * - four-state reset run
     - PASS

Register names
--------------

Sign-off's rtl check pairs each flop of the final netlist with an RTL
register by name. Three causes left registers without a partner: flops named
after an alias of their register that ``opt -purge`` preferred (each lane's
``stack_data`` came out as ``read_word``), one register that loads a
constant 1 (``u_reduce.u_tree_fma.tree_carry[49]``, since one operand is
tied to 1.0) and was removed, and read-port copies of memory address
registers, which the check pairs by behaviour. The synthesis script now marks
each register's own wire after ``proc`` and ``flatten`` so that it keeps the
name, and gives registers without reset a zero initial value before the
bit-level passes, which keeps the constant register. On a netlist-only
database ``signoff run --only rtl`` then passes (17,948 of 17,969 points
proved, 21 resting on 64 random runs without a difference); before, it failed
with 425 and 177 registers without partner. The netlist has one flop more
(17,875) and 545 cells fewer (98,394); the reason for the smaller cell count
was not examined. A CI dry run on a clean clone passed with it. This
synthesis has not yet been taken through layout.

Not run or not checked
----------------------

- The DRC deck ran on 100 of the 500 windows, sign-off's default draw; other
  draws (``--seed``) were not run.
- The ECO that mends hold with buffers and reroutes the changed nets was not
  made to work; its router pass over the whole block exploded both times.
- The Vt ECO to the product's mix and the hand-off views were not started.
