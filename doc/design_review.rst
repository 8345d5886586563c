Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases (S1 to S3) came from a later reading of the plan. Every fault
below was shown with its failing case and fixed in the specification before
the RTL was written. No requirement was eased.

Bench runs are named as in the verification plan (``test=NAME``). Model tests
are the pytest cases in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - alpha = -sign(R[j][j]) * norm with sign(+0) = 0 gives alpha = v0 = 0
       and scale = 1/0, so every REORDER and the first RETRI after CLEAR
       would abort at reflection 0.
     - high
     - alpha = -copysign(norm, R[j][j]), the sign taken from the sign bit.
     - ``test=workload`` (first RETRI after CLEAR), ``test=commands`` (+0
       diagonals and a skipped column of mixed zeros), ``test=reorder``, and a
       model test for a -0 diagonal, which no command sequence can produce
   * - R2
     - After a core reset with no command, root gates enabled only by busy
       give gated flops no edge, so they never take their synchronous reset.
     - high
     - The synchronized reset is ORed into every gate enable. The minimum
       core reset covers synchronizer, enable flop, gate and the multiply-add
       pipeline.
     - four-state reset run (``make xcheck``), ``test=reset_sweep``
   * - R3
     - A done toggle flips on a reset of either domain and raises a false
       interrupt or loses a real one.
     - high
     - Done is a level held pending in the core until the host's clear has
       crossed. A configuration reset re-raises it.
     - ``test=reset_cfg``, ``test=reset_sweep`` (interrupt count)
   * - R4
     - APPEND 4 aborted by a NaN at beat 21 leaves 42 beats at the source,
       which the next APPEND takes as rows shifted by 10 beats.
     - high
     - APPEND always takes m x 16 beats. ``rin_last`` must be on beat 15 of
       every row, else FRAMING.
     - ``test=errors``
   * - R5
     - A registered ``rin_ready`` that loaded 1 at the edge where the reset
       rises takes a beat while the logic is in reset.
     - medium
     - Port handshake flops take the reset one stage early.
     - ``test=reset_core``, bench port check on ``rin_ready``
   * - R6
     - After REORDER k = 6 from 63 states, rows 57 to 62 keep old rows, which
       a later insert treats as information.
     - high
     - REORDER zeroes the factor after the gather, and every reflection
       writes its result row, zeros where skipped.
     - ``test=reorder`` (drop, then insert)
   * - R7
     - REORDER with only k and a 63-entry map cannot shrink a 60-state window
       to 45 or grow one.
     - high
     - REORDER carries n_map; n becomes n_map - k.
     - ``test=reorder`` (growth from 15 states, drop at n = 60)
   * - R8
     - Reflections 60 to 62 touch only word 15, whose t values are not ready
       when its update starts.
     - low
     - Updates wait for valid t. The lanes keep A[r][j] in registers.
     - ``test=workload`` (retri_cycles), ``test=commands`` (n = 63)
   * - R9
     - At 5 lanes the plan's own count leaves under 2% of margin.
     - low
     - The cycle budget is derived at the chosen lane count in the
       specification.
     - ``test=workload`` at the chosen LANES
   * - R10
     - A column norm near 2^63 gives a subnormal scale that flushes to zero
       and silently leaves the column unchanged.
     - low
     - A scale that flushes aborts with RANGE. The supported norm range is
       stated.
     - ``test=errors`` (both ends of the range)
   * - R11
     - Static IR with no straps below M8 and one source point per bump reads
       about 2.7%.
     - medium
     - M8/M9 straps about 1.6 um wide at 10 um pitch, via stacks at every M9
       strap, straps over every SRAM column, bumps modelled as source points.
     - bump points written by ``scripts/bump_sources.py``; sign-off ir not
       run yet (no routed database)
   * - R12
     - A 30 um centre band cannot hold the reduction, scalar unit,
       sequencer and the bus wires.
     - medium
     - Band about 45 um, row input in channel 0, output buffer at the east
       end, core about 170 x 213 um.
     - global-route estimate of run 05: no overflow, 19% usage; the band is
       68.5 um tall at the synthesized size
   * - R13
     - Hold buffers at 1,104 SRAM inputs and on scan paths were missing from
       the estimate, and SRAM clocks on the free tree skew the read path.
     - medium
     - SRAM clocks on their lane's gated branch. Hold buffers counted in the
       estimate that sets LANES.
     - runs 09 and 10: the SRAM clocks hang on their lane branches within
       28 ps of the lanes' registers at SS; 6,527 hold buffers and 103,773
       cells after the tree and global routing
   * - R14
     - A registered ``fout_ready`` halves the READ rate or repeats a beat,
       and a 4-entry FIFO is shallower than the read loop.
     - low
     - ``fout_ready`` drives the output stage's load enable directly, and
       the FIFO has 8 entries.
     - ``test=backpressure`` (one beat a cycle, random ready)
   * - S1
     - Column-map writes arriving during REORDER's gather mix two maps in
       one factor with no status.
     - high
     - The map is sampled when REORDER starts and map writes are refused
       with MAPLOCK while it runs.
     - ``test=reorder`` (map write during REORDER)
   * - S2
     - A configuration reset after the done crossing completed, but before
       the host serviced the interrupt, loses the completion.
     - high
     - Done stays pending in the core until the host's clear reaches it,
       and ``irq_done`` follows that level, so it rises again after the
       reset.
     - ``test=reset_cfg``, ``test=reset_sweep``
   * - S3
     - An 8-cycle core reset clears the core's read data after the
       acknowledge has left, and ends before the finished request has fallen,
       so the access is performed again.
     - high
     - The core's read data register has no reset, and the minimum core
       reset is 32 cycles, which covers the request's return to zero.
     - ``test=reset_sweep``, register bridge unit test

Spare cells and the interrupt mask
----------------------------------

After release 1.0 the plan for spare cells and the metal-only ECO that adds
IRQ_MASK was reviewed in the same way, against the released interface
specification. The ECO level's runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With MASK as IRQ bit 1, a release 1.0 driver that acknowledges with
       0xFFFFFFFF masks the interrupt for good, and a read-modify-write that
       sets MASK with done pending clears a completion that was never
       handled.
     - high
     - MASK is bit 0 of its own register, IRQ_MASK at 0x05, which release
       1.0 reads as 0 and ignores. Writes to IRQ are unchanged.
     - ``test=eco/mask`` (IRQ written with all ones under MASK 0 and 1,
       MASK set with done pending), ``test=eco/regs`` (IRQ writes as in
       release 1.0)
   * - E2
     - done pending and not MASK formed by a gate in front of the
       synchronizer glitches when both change on one ``clk`` edge (a clear
       while masked, a core reset), and ``cfg_clk`` can sample the glitch as
       an interrupt. The crossing check does not judge glitches.
     - high
     - The masked level is a ``clk`` flop loaded from the next states of
       done pending and MASK, and only that flop feeds the synchronizer. The
       crossing entry names it.
     - ``test=eco/mask`` (clear while masked, core reset while masked,
       interrupt count), ``test=mask_sweep``, crossings on ``srif_eco``
   * - E3
     - Spare flops with tied clocks cannot be stitched into scan, and a MASK
       flop wired to the nearest clock net in the ECO may sit on a gated
       branch (a write while idle is lost) or an unbalanced leaf (hold at FF
       with only spares to repair it).
     - high
     - Only the D input of a spare flop is tied. Its clock hangs on the
       free-running tree of its region before the tree is built, ``clk``
       and ``cfg_clk`` groups at the north edge.
     - tree report of the base, ``test=eco/mask`` (MASK written while the
       core idles)
   * - E4
     - Spare flops outside the chains fail the scan check, and splicing them
       in during the ECO unbalances the chains and needs hold buffers on new
       scan paths.
     - medium
     - Spare flops are stitched into their domain's chains in the base. The
       ECO rewires only D and the loads of Q.
     - scan shift of ``srif`` and ``srif_eco``
   * - E5
     - MASK = 1 while a RETRI runs and only ``cfg_rst_n`` pulses: MASK
       survives, the restarted host assumes 0, and ``irq_done`` never
       rises, against the rule that an uncleared completion is raised again
       after a configuration reset.
     - medium
     - Only the core reset clears MASK. The rule reads "unless MASK is 1",
       and software rewrites IRQ_MASK after a configuration reset.
     - ``test=eco/mask`` (each reset alone with MASK = 1 and a completion
       pending, a configuration reset during a masked RETRI)
