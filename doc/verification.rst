Verification
============

The SRIF unit is verified at its ports by one self-checking testbench,
``srif_tb`` in ``tb/srif_tb.sv``. It instantiates ``srif`` with its default
parameters and sees nothing inside it. We wrote it from the interface
specification and the specification, not from the RTL. Expected data comes
from the Python model through case files. The checks of protocol, resets and
interrupts are coded in the bench.

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
once for each entry below, from the project root, with
``+period_ns=<clk period>`` added. A run passes when its last line is
``BENCH PASS``. Every failure prints ``BENCH FAIL`` with the time, the op or
sweep step and the reason.

Testbench
---------

The bench drives ``clk`` from ``+period_ns`` (1.25 ns by default) and
``cfg_clk`` at 5.0 ns. The ``cfg_clk`` edges start 0.83 ns after time zero,
so that in case runs no ``cfg_clk`` edge meets a ``clk`` edge. Reset sweeps
draw this offset at random and stretch one ``cfg_clk`` low phase by a random
0 to 5 ns before every iteration, so every crossing is seen at many phases.
``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` too except where a
case raises it with TEST_MODE.

Both resets are low from time zero for 40 ``clk`` and 10 ``cfg_clk`` cycles.
Inputs change on the falling edge of their own clock, and outputs are sampled
on the rising edge, so no input changes at an edge that samples it.

The bench has four agents:

- The register host makes one four-phase access at a time. It raises
  ``reg_req`` on a ``cfg_clk`` falling edge, waits for ``reg_ack``, drops the
  request and waits for ``reg_ack`` to fall before the next access. While
  ``reg_req`` is low, ``reg_write``, ``reg_addr`` and ``reg_wdata`` take
  random values. A configuration reset ends the host's access at once, as it
  would end a host that shares the reset.
- The row source plays SEND ops in order. It holds a beat until it is taken,
  and with gaps it leaves ``rin_valid`` low before a beat with probability
  1/4.
- The factor sink plays RECV ops in order. Random ready is high with
  probability 0.6 in every cycle.
- The reset drivers act on ``rst_n`` and ``cfg_rst_n``. A core reset cancels
  the pending SEND and RECV ops, as the integration notes require of the row
  source and the factor sink. The words of a cancelled op are skipped.

Runs
----

Sign-off runs the bench with the plusargs below. The first eight read case
files. The reset sweeps are coded in the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - content
     - rules
   * - ``+test=workload``
     - Five APPENDs of 32 rows, each followed by a 63-state RETRI timed by
       MEASURE, two READs of 63 rows, and an idle window. It gives the figures and the
       activity for power.
     - Specification: Cycle budget, Householder reflection. Interface:
       Commands.
   * - ``+test=commands``
     - Every command at n = 0, 1 and 63, +0 and -0 diagonals, a stack of 0
       and of 64 rows, the refusals BUSY, OPCODE, PARAM and INVALID, an
       arithmetic abort and READ with n = 0. CYCLES is read in full after
       three RETRIs in which every reflection is skipped: n = 0, n = 63 with
       an empty stack, and n = 5 with 24 rows (six a lane) whose state
       columns are zeros of both signs.
     - Interface: Registers (CYCLES), Commands, When requests meet.
   * - ``+test=reorder``
     - A pose dropped from 63 states, a window grown from 15 states, a drop
       followed by an insert, a drop at n = 60, and a map write during
       REORDER.
     - Specification: Commands (REORDER). Interface: MAPLOCK.
   * - ``+test=errors``
     - NaN and infinity at the row input, NaN at beat 21 of APPEND 4
       followed by a clean APPEND, ``rin_last`` early and missing, overflow,
       both ends of the column-norm range, exact ties in
       t = mul(w, scale), which must round to even, zero lane partials
       of both signs, two errors in one APPEND, single lane partials shown
       in the factor, and a cancellation in the reduction's row update.
     - Interface: Result codes, Commands (an abort). Specification:
       Arithmetic.
   * - ``+test=backpressure``
     - READ with ``fout_ready`` held high and with random ready, and rows
       offered before their APPEND, with and without gaps.
     - Interface: Row input, Factor output.
   * - ``+test=regs``
     - Unmapped and read-only addresses, MAP bits, IRQ writes of 0 and 1,
       the completion count, and accesses with ``test_mode`` = 1.
     - Interface: Registers.
   * - ``+test=reset_core``
     - Core resets between commands, during RETRI, APPEND and READ, with a
       completion pending, and during the zeroing after a reset.
     - Interface: Resets.
   * - ``+test=reset_cfg``
     - Configuration resets between commands, during RETRI, READ and
       APPEND, with a completion pending, and both resets.
     - Interface: Resets.
   * - ``+test=reset_sweep +seed=1``
     - Each reset and both together at their minimum length, started in
       every ``clk`` cycle of a register access and of the done crossing
       (180 iterations).
     - Interface: Resets. Specification: Clocks, resets and crossings.
   * - ``+test=reset_sweep +seed=2``
     - As above with other start states, accesses and phases.
     - As above.

Case files
----------

``model/gen_cases.py`` writes three files for each case run NAME in
``tests/cases/``. Each file starts with the comment line
``// generated by model/gen_cases.py`` and has one 128-bit word in 32 hex
digits per line. The bench reads them with ``$readmemh``, and a missing file
fails the run.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - limit
   * - ``NAME.ops.hex``
     - the scenario, one op per word
     - 8192 ops
   * - ``NAME.rin.hex``
     - row beats (``rin_data``), consumed in order by SEND ops
     - 65,536 words
   * - ``NAME.fout.hex``
     - expected factor beats, consumed in order by RECV ops
     - 65,536 words

An op word has the fields op [127:120], addr [119:112], count [111:96],
mask [95:64], arg [63:32] and data [31:0].

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - op
     - name
     - action
   * - 0x00
     - END
     - Wait until SEND and RECV are finished, check that no further factor
       beat is offered for 16 cycles, and end the run.
   * - 0x01
     - WRITE
     - Write data to addr and wait until ``reg_ack`` has fallen.
   * - 0x02
     - READ
     - Read addr and fail unless (rdata & mask) = (data & mask).
   * - 0x03
     - SEND
     - Queue count beats from the next words of the row file. ``rin_last``
       is high on every 16th beat of the op, and inverted on beat arg[15:0]
       if arg[31] is 1. data[0] = 1 gives random gaps. The op does not
       wait.
   * - 0x04
     - WAIT_DONE
     - Wait for ``irq_done``, write 1 to IRQ, then wait for ``irq_done`` to
       fall.
   * - 0x05
     - RECV
     - Queue count beats compared bit for bit with the next words of the
       factor file, and ``fout_last`` with (beat mod 16 = 15). data[0] = 1
       gives random ready. Otherwise ready is held high, and every beat after
       the first must follow in the next cycle. The op does not wait.
   * - 0x06
     - SYNC
     - Wait until SEND and RECV are finished.
   * - 0x07
     - IDLE
     - Wait arg ``clk`` cycles and print the idle window.
   * - 0x08
     - MEASURE
     - Time the next WRITE and WAIT_DONE. data = 1 prints
       ``retri_cycles``, data = 0 prints ``cycles``.
   * - 0x09
     - RESET_CORE
     - Hold ``rst_n`` low for arg ``clk`` cycles, from a ``clk`` falling
       edge.
   * - 0x0A
     - RESET_CFG
     - Hold ``cfg_rst_n`` low for arg ``cfg_clk`` cycles, from a ``cfg_clk``
       falling edge.
   * - 0x0B
     - WAIT
     - Wait arg ``clk`` cycles.
   * - 0x0C
     - EXPECT_IRQ
     - Fail unless the rising edges of ``irq_done`` since power-up equal
       data. A completion raised again after a configuration reset counts
       as another edge.
   * - 0x0D
     - EXPECT_LEVEL
     - Release 1.1 bench only. Wait until the third ``cfg_clk`` edge after
       the last ``reg_ack``, then fail unless ``irq_done`` equals data[0]
       there and at each of the next arg edges.
   * - 0x0E
     - TEST_MODE
     - At the next ``cfg_clk`` falling edge, drive ``test_mode`` with
       data[0]. ``scan_en`` stays 0.

A RECV with ready held high must cover the beats of one READ, since the
command write between two READs leaves a gap.

Figures
-------

The bench prints these lines for sign-off. Times are ``$realtime`` in whole
nanoseconds, rounded so that each window lies inside the interval it names.

.. list-table::
   :header-rows: 1

   * - line
     - printed
   * - ``FIGURE retri_cycles N``
     - by WAIT_DONE after MEASURE with data = 1. N counts ``clk`` rising
       edges from the rise of ``reg_req`` of the timed write to the rise of
       ``irq_done``, so it includes both crossings (about 20 cycles).
   * - ``FIGURE cycles N``
     - the same after MEASURE with data = 0
   * - ``FIGURE busy_start_ns T``, ``FIGURE busy_end_ns T``
     - the rise of ``reg_req`` of the timed write and the rise of
       ``irq_done``
   * - ``FIGURE idle_start_ns T``, ``FIGURE idle_end_ns T``
     - the start and end of an IDLE op

Port checks
-----------

These checks run in every run and judge only what is seen at the ports. At
power-up both resets are low from time zero and every flop starts unknown,
so the checks start after the minimum reset length (32 ``clk`` and 8
``cfg_clk`` edges) instead of the third edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - rule (interface specification)
   * - ``reg_ack`` rises only while ``reg_req`` is high, falls only after
       ``reg_req`` has fallen, and ``reg_rdata`` holds while ``reg_ack`` is
       high after a read.
     - Register port, steps 1 to 4.
   * - ``reg_ack`` and ``irq_done`` are low from the fourth ``cfg_clk``
       edge of a configuration reset until its end.
     - Resets (``cfg_rst_n`` drops ``reg_ack`` and ``irq_done``).
   * - ``rin_ready`` and ``fout_valid`` are low from the third ``clk`` edge
       after ``rst_n`` falls until a CMD write is raised after the reset, or
       until 256 cycles after it if a CMD write was held across it.
     - Resets, in detail.
   * - ``rin_ready`` is high, and a row beat is taken, only while some
       APPEND written so far can still have beats left.
     - Row input.
   * - ``fout_valid``, ``fout_data`` and ``fout_last`` hold while a beat
       waits for ``fout_ready``.
     - Factor output.
   * - No factor beat is taken without a RECV. With ready held high, beats
       follow one a cycle after the first.
     - Factor output.
   * - ``reg_ack`` rises at most 2 ``cfg_clk`` edges after the request for
       ID, and at most 7 for any other address, unless the access was raised
       during a core reset or within 272 ``clk`` cycles after one.
     - Register port (access latency). Resets (a held access).
   * - ``irq_done`` falls at most 3 ``cfg_clk`` cycles after ``reg_ack`` of
       a WAIT_DONE clear, and is high at most 4 cycles after ``reg_ack`` of
       an IRQ read that showed done pending.
     - Interrupt.
   * - ``irq_done`` is high again at most 4 ``cfg_clk`` cycles after a
       configuration reset that started with it high.
     - Resets (a completion not cleared is raised again).
   * - ``irq_done`` is low when ``rst_n`` rises and does not rise again
       before a CMD write, from the seventh ``cfg_clk`` edge of the reset.
     - Resets (no false interrupt).

The row input check does not know which CMD writes were refused. It keeps
the set of every way the APPEND writes seen so far can have shared the beats
taken so far, with one APPEND at a time and 16 m beats each, and fails when
that set becomes empty. A core reset empties it, except for a write still in
its handshake, which may be performed after the reset.

The first two ``cfg_clk`` edges of a configuration reset are not checked for
``reg_ack``, because the host drops its request when the reset starts and
the bridge sees the reset only through its synchronizer.

An access latency counts the ``cfg_clk`` rising edges from the request to
the edge at which ``reg_ack`` rises, the first edge after the request being
edge 1. The RTL gives 2 for ID and 6 or 7 for the other addresses.

A completion can set done pending up to the third ``clk`` edge of a core
reset and raise ``irq_done`` 4 ``cfg_clk`` cycles later, so the check for a
false interrupt starts at the seventh ``cfg_clk`` edge after ``rst_n``
falls.

Reset sweep
-----------

Each iteration starts from both resets, longer than their minimum. Random
traffic then gives a random state: MAP writes, CLEAR with n from 1 to 6,
sometimes APPEND of one or two rows and RETRI, and sometimes a refused
write. A command is often left running (CLEAR, APPEND with its rows, READ
with random ready, or RETRI), so the reset meets a busy core. The reset
under test is ``rst_n`` for exactly 32 ``clk`` cycles, ``cfg_rst_n`` for
exactly 8 ``cfg_clk`` cycles, or both, with the two starts together or up to
5 ns apart in either order. Each start lies in the middle of a ``clk``
cycle.

The access sweep starts the reset at every ``clk`` cycle from 3 cycles before
the rise of ``reg_req`` to 28 cycles after it, past the fall of ``reg_ack``.
The access is a MAP write, a MAP read, a CMD write of CLEAR, or (for the
configuration reset) the clear of a pending completion. The done sweep
starts the reset at every ``clk`` cycle from 3 cycles before the last beat of
an APPEND or READ to 24 cycles after it, past the rise of ``irq_done``.

After each reset the first access is raised in the first ``cfg_clk`` cycle
after it, and the bench checks the outcome that the Resets section allows:

- Core reset: the access is held and completes. A write started after the
  reset is performed, one acknowledged before it is not performed again,
  and one in between is either. A read returns the value before or after
  the reset. STATUS reads 0x00000004, and IRQ, CYCLES and the map read their
  reset values, unless the held CLEAR was performed. An ID read during the
  reset is acknowledged in 2 ``cfg_clk`` cycles like any other.
- Configuration reset: the access ends without ``reg_ack``. The same
  register, read twice after the reset, shows the access performed once or
  not at all. A running APPEND completes with its stack rows, a READ
  delivers all its beats, and a pending completion is raised again.
- Both: as a core reset. ``irq_done`` does not rise after the reset unless
  a CLEAR was performed after it.
- Interrupts: a completion gives one rising edge, two if a configuration
  reset dropped ``irq_done`` in between, and none if a core reset came before
  the last beat of a READ.
- A beat is offered from the start of every core reset and in the first
  cycles after it. It must not be taken unless an APPEND can still take it.

``+trace`` prints one line per iteration with the outcome class.

Interrupt mask (release 1.1)
----------------------------

The ECO level ``srif_eco`` is judged against release 1.1, which adds
IRQ_MASK. Its RTL and bench are the base's with ``eco/irq_mask.patch``
applied in ``build/srif_eco/src`` (``make eco-src``), and its design
description is ``eco/design.json``. The base levels keep the bench above.

The patched bench keeps every check above and adds the following:

- It records MASK as the host last wrote it. A write of IRQ_MASK in flight,
  or one that a reset cut short, leaves MASK unknown until the next
  acknowledged write of it or the next core reset, which clears it.
- While MASK is known to be 1, ``irq_done`` must be low at every
  ``cfg_clk`` edge from the third after ``reg_ack`` of the write that set it.
  This also covers a clear of done pending and a core reset while masked.
- The rise of ``irq_done`` after an IRQ read that showed done pending, and
  its rise after a configuration reset, are checked only while MASK is known
  to be 0.
- The op EXPECT_LEVEL and the run ``mask_sweep`` below.

The ECO level runs twelve entries, sign-off's limit. A release 1.0 case that
writes 0x05 would set MASK under release 1.1, so ``regs`` is replaced by its
release 1.1 case, in which 0x05 is no longer among the unmapped addresses.
Sign-off names a run after its plusargs without the folder, so the two case
runs in ``tests/cases/eco/`` show as ``test=regs`` and ``test=mask``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - content
     - rules
   * - ``+test=workload`` to ``+test=backpressure``, ``+test=reset_core``,
       ``+test=reset_cfg``, both reset sweeps
     - As for the base, on the release 1.1 RTL. None of them writes 0x05.
     - As above.
   * - ``+test=eco/regs``
     - The base's register run, with 0x05 left out of the unmapped
       addresses.
     - Interface: Registers.
   * - ``+test=eco/mask``
     - IRQ_MASK written while the core idles with 0xFFFFFFFF, 0xFFFFFFFE, 1
       and 0 and read back. A completion under MASK 1 (``irq_done`` stays
       low, IRQ reads done pending), MASK cleared with done pending (it
       rises), MASK set with done pending (it falls, the completion stays
       pending), a clear while masked followed by MASK 0 (no edge), IRQ
       written with all ones under MASK 0 and 1 (MASK unchanged). Each reset
       alone with MASK 1 and a completion pending, and a configuration reset
       during a masked RETRI whose factor is then read. The interrupt count
       is checked after each step.
     - Interface: Registers (IRQ_MASK), Interrupt, Resets.
   * - ``+test=mask_sweep``
     - A write of IRQ_MASK against the completion of a CLEAR, at every
       ``clk`` cycle from 12 before to 24 after, setting and clearing MASK,
       at four sampling phases (296 iterations).
     - Interface: When requests meet.

The mask sweep first measures two delays at the ports, from a CMD write of
CLEAR to the rise of ``irq_done`` and from a write that clears MASK with done
pending to that rise. Their difference places the completion against the
write to within 4 ``clk`` cycles, since each delay ends on a ``cfg_clk``
edge. Each iteration then raises the write at a chosen ``clk`` cycle by
stretching one ``cfg_clk`` low phase beforehand. Two ``cfg_clk`` edges after
the request, another low phase is stretched by 0 to 3 ``clk`` periods, the
sampling phase, which stays the same across the offsets of one pass. After
the completion the bench checks that IRQ shows done pending and the count
one higher, and that IRQ_MASK reads the written value. Then:

- Setting MASK: at most one rising edge of ``irq_done``, and ``irq_done``
  low from the third edge after ``reg_ack``. There must be no edge where the
  measured distance puts the write 8 or more cycles before the completion,
  and one where it puts the write 20 or more cycles after it, which leaves
  the 4 ``cfg_clk`` cycles in which ``irq_done`` must rise. For one sampling
  phase the edges of ``cfg_clk`` stand in the same place against the write,
  and a later write leaves the completion unmasked for longer, so once
  ``irq_done`` has risen in a pass it must rise for every later write.
- Clearing MASK: exactly one rising edge, and ``irq_done`` high at the end.

Time bounds
-----------

A register handshake phase may take 2,000 ``clk`` cycles, which covers a
held access during a reset and the zeroing. WAIT_DONE, SYNC and END may take
400,000 ``clk`` cycles, six times the bound of a 63-state RETRI at three
lanes. A whole run is stopped after 4,000,000 ``clk`` cycles. A bound that
runs out fails the run.

Seen to fail
------------

While the bench was written, each check was run against a behavioural
stand-in for ``srif`` with one fault at a time: an ``reg_ack`` that rises
without a request, falls early, stays high or comes late, ``reg_rdata`` that changes
under ``reg_ack``, ``reg_ack`` or ``irq_done`` that ignores the
configuration reset, a slow ``irq_done`` clear, ``irq_done`` not raised
again after a configuration reset, an extra ``irq_done`` edge, a false
interrupt after a core reset, a pending completion that survives a core
reset, a row beat too many, ``rin_ready`` high while idle, ready and valid
reset one stage late, a factor beat that drops, changes, is late, has the
wrong data or ``fout_last``, or is extra, a wrong STATUS field, an access
that never completes, a held access acknowledged without being performed, a
completion count that survives a reset, an ID read held by the core reset, a
command that never completes, and a scenario without END. Each run failed
with the expected message. The stand-in is not kept.

The release 1.1 checks were seen to fail on the patched RTL with one fault at
a time in the new logic (see Mutants and coverage): ``irq_done`` high while
MASK is 1, an EXPECT_LEVEL mismatch, a wrong interrupt count and a wrong
IRQ_MASK read. The sweep's own checks failed on faults of their inputs: a
MASK write that also clears done pending (IRQ read after the write), a
completion under MASK 1 that an unmask does not raise (edge count and final
level), a rise dropped from one later write (the order within a pass), and a
distance measured 40 cycles short (no rise where the completion came first).

Results
-------

The last run on the RTL passed every run. Times are CPU seconds of sign-off's
bench build, run one at a time, 28.1 s in all. They vary by up to half with
the load of the machine. Sign-off's bench check, with three runs in
parallel, passed the same ten runs with 20.0 s in all.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - ``test=workload``
     - pass, ``retri_cycles`` 36,834
     - 6.6
   * - ``test=commands``
     - pass
     - 0.8
   * - ``test=reorder``
     - pass
     - 6.7
   * - ``test=errors``
     - pass
     - 1.1
   * - ``test=backpressure``
     - pass
     - 0.8
   * - ``test=regs``
     - pass
     - 0.05
   * - ``test=reset_core``
     - pass
     - 1.1
   * - ``test=reset_cfg``
     - pass
     - 1.2
   * - ``test=reset_sweep,seed=1``
     - pass
     - 4.2
   * - ``test=reset_sweep,seed=2``
     - pass
     - 5.5

Eight more sweep seeds (3 to 10) also passed on an earlier revision of the
RTL. They are not part of the sign-off runs.

On release 1.1 sign-off's bench check (``make eco-bench``, four cores) passed
all twelve runs in 49 s. The CPU seconds of the runs from their logs are
below, 17.8 s in all. ``retri_cycles`` is 36,834, as on release 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - ``test=workload``
     - pass
     - 3.6
   * - ``test=commands``
     - pass
     - 0.7
   * - ``test=reorder``
     - pass
     - 4.6
   * - ``test=errors``
     - pass
     - 0.7
   * - ``test=backpressure``
     - pass
     - 0.5
   * - ``test=regs`` (``eco/regs``)
     - pass
     - 0.02
   * - ``test=reset_core``
     - pass
     - 0.5
   * - ``test=reset_cfg``
     - pass
     - 0.8
   * - ``test=reset_sweep,seed=1``
     - pass
     - 2.5
   * - ``test=reset_sweep,seed=2``
     - pass
     - 2.5
   * - ``test=mask`` (``eco/mask``)
     - pass, 9 interrupts
     - 0.2
   * - ``test=mask_sweep``
     - pass, ``irq_done`` rose in 231 of 296 iterations
     - 1.1

Mutants and coverage
--------------------

Sign-off's mutant check, with its default draw, catches 26 of the 30 mutants
drawn over all modules (86.7%, the bar is 85%) and 19 of the 20 drawn in
control logic (95%, the bar is 70%). Three more in all modules and two more in
control logic were proved equivalent. The runs reach 96.9% of the RTL's lines
(1,387 of 1,432) and 97.1% of its branches (636 of 655). Every bench run
passed on the RTL in the same sign-off run.

The CYCLES reads in the commands run were added for a mutant that never sets
``skip_now`` in the sequencer. The skip is then taken one cycle later through
``resolved`` and ``scalar_skip``, so each skipped reflection takes one cycle
more. The interface specification gives the duration of a RETRI in which every
reflection is skipped, and the model computes it. The mutant gives 6,462
cycles for 6,399 at n = 63 and 537 for 532 at n = 5, and the commands run
fails on both reads. The read at n = 0 has no reflection and passes under the
mutant.

The ties in the errors run were added for a mutant that gives a zero addend
of the reduction's multiply-add a hidden bit. Since t = mul(w, scale) always
has the addend -0, the mutant moves every exact tie in t away from zero. The
errors run then fails on the first beat of the factor (0xBF800000 for
0xBF7FFFFF in column 1).

The zero lane partials in the errors run were added for a mutant that lets
lane 1's multiply-add keep the sign of an exact zero from an idle cycle. A
zero W[c] reaches the factor only where R[j][c] is -0 under a positive
diagonal, because w[c] = fma(v0, R[j][c], W[c]) then takes the sign of W[c]
and the update of R[j][c] inverts it. The run builds that state with the
arithmetic rules alone:

- A first RETRI on the row (-2^-20, 2^-105, ...) leaves a diagonal of -2^-20
  and 2^-105 in columns 1 to 4 and 63 of row 0.
- A second RETRI on the row (4, 0, ...) gives a diagonal of 4 and an exact
  update result of -2^-127 in those columns, which is flushed to -0.
- A third RETRI has one row in each lane. Every product in column 1 is -0,
  so R[0][1] must come out as +0. In each later column one lane's product is
  +0, so those entries must stay -0.

The mutant gives -0 in column 1 (0x80000000 for 0x00000000 in the first
factor beat). In the model, forcing any one lane's zero partial to either
sign changed row 0 of the factor.

We found no stimulus at the ports for the other survivors:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - place
     - change
     - reason
   * - ``srif_div.sv``, line 61
     - ``quotient_infinite`` stuck at 0
     - The scalar unit starts the division only with a non-zero d, and a
       multiply-add never returns a subnormal, so the divisor is never zero.
   * - ``srif_reduce.sv``, line 432
     - ``engine_r`` loaded on every read return
     - The engine makes one factor read for each word it fetches, and the
       next one only after ``engine_begin`` has cleared ``engine_r_loaded``.
   * - ``srif_regs.sv``, line 154
     - ``core_ack`` set without ``request_seen``
     - It differs only if the request falls in the cycle of the core's
       response, and only a configuration reset drops a request while the
       core is busy. The one-cycle pulse on ``core_ack``, and its copy
       through the synchronizer, are then over before the reset ends, and
       the reset holds ``reg_ack`` and the crossing low.
   * - ``srif_fma.sv``, line 239, scalar unit
     - the group propagate of bits 30 to 0 lost
     - Only the sum plus one uses it, and that is selected only for a
       subtraction. The scalar unit never subtracts, because
       R[j][j]^2 + S, -alpha + R[j][j] and alpha v0 + (-0) always add terms
       of one sign.
   * - ``srif_lane.sv``, line 253, lane 3
     - ``issue_word`` loaded in every cycle
     - ``p3_word`` changes only in the cycles in which ``p3_valid`` is high,
       so ``issue_word`` takes the same values.

On release 1.1 the default draw gives the same figures: 26 of 30 caught over
all modules and 19 of 20 in control logic, with the five survivors above. The
runs reach 96.9% of the lines (1,387 of 1,432) and 97.1% of the branches (634
of 653), and no line of the new logic is among those missed. No mutant of the
draw falls in the new logic, so we ran fifteen faults of our own there, one
at a time, through all twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - fault
     - failing runs
   * - the level ignores MASK, or takes it inverted
     - ``eco/mask``, ``mask_sweep`` (inverted: all twelve)
   * - the level takes done pending as it stood before the edge
     - ``eco/mask`` (an edge at the core reset while masked)
   * - the level goes to the synchronizer from done pending, unmasked
     - ``eco/mask``, ``mask_sweep``
   * - MASK without reset, stuck at 1 on a write, taken from bit 1, or never
       written
     - ``eco/mask``, and ``mask_sweep`` for the last three
   * - MASK written by a read of 0x05, or by a write of 0x04
     - ``eco/mask``, ``mask_sweep``, and ``eco/regs`` for 0x04
   * - MASK written by a write of 0x45 (MAP[5])
     - ``commands``, ``reorder``, ``reset_core``, both reset sweeps
   * - MASK written by a write of IRQ too
     - every run but ``mask_sweep``
   * - 0x05 reads 0
     - ``eco/mask``, ``mask_sweep``
   * - done pending without reset
     - ``reset_core``, both reset sweeps, ``eco/mask``
   * - the level takes MASK as it stood before the edge
     - none at the ports; the unit test of the masked level

The last fault moves every effect of a MASK write one core cycle later. Its
traces at the ports are those of the correct design with the write performed
one cycle later, which the specification's access latency allows, so no test
at the ports can tell them apart. The unit test of the masked level
(``tests/unit/mask``, ``make eco-unit``) therefore looks inside. It runs the
patched ``srif`` in Icarus and checks at every ``clk`` cycle that the level
equals done pending and not MASK as the two registers stand, and at the port
that ``irq_done`` follows the level within 4 ``cfg_clk`` edges. It writes
MASK at every offset from 8 cycles before to 8 after a CLEAR's completion,
over both values of MASK and done pending, clears done pending near a
completion, and resets either domain with MASK and done pending set. It
fails unless each of its 115 case classes is hit. It fails on this fault
(101 errors), on a level that ignores MASK and on one that takes done pending
as it stood before the edge, and passes on the release 1.1 RTL (37,271
``clk`` cycles checked).

A second draw (``--seed 7``) also had no mutant in the new logic. It caught
23 of 30 over all modules and 17 of 20 in control logic, and all ten
survivors were in logic that release 1.1 leaves unchanged. We added tests for
five of them to the errors and regs runs, and the draw now catches 26 of 30
(86.7%) and 19 of 20 (95%, three more proved equivalent). The default draw
and the release 1.0 bench keep the figures above with the new tests.

The new tests are:

- Two APPENDs with two errors each, a NaN at beat 3 and ``rin_last`` high
  at beat 20, and the reverse order with beats 7 and 20. The first error
  decides the result.
- A RETRI whose column 0 holds 0.75, 0.5, 0.25, 0.25 and 0.25 in stack rows
  0, 1, 2, 3 and 5. Then S = 1, v0 = 1 and scale = -1 exactly, so factor row
  0 shows, bit for bit, the negated partial of the one lane whose rows hold
  column c. Lane 0 gets products that are exact ties of both signs. In lane 1
  row 5 adds a product about 2^24 times smaller than row 1's partial, so the
  sum's leading one falls a place below the position anticipated from the
  operands.
- Two RETRIs on one row each. The first leaves R[0] = (-x, b) with
  x = 0x3F967A01 and b = 0x44265FEE. The second has y = 2^-20, too small to
  change s = x^2, so v0 = -2x exactly, and the update R[0][1] =
  fma(v0, t, b) cancels to -2^-37 (0xAD000000). The sum's leading one then
  stands one place above the anticipated position, the highest of the three
  that the normalize step allows for.
- In the regs run, with ``test_mode`` = 1 and ``scan_en`` = 0, ID, STATUS
  and a MAP entry are accessed, and the MAP entry is read again in
  functional mode. The op that sets ``test_mode`` is 0x0E.

We found the operands of the multiply-add cases at the unit, with copies of
``srif_fma`` holding the faults. Random operands gave the lane cases at once.
The engine's fault shows only when the sum's leading one reaches the top
window position, which over half a million random and directed operand sets
never did. An SBY cover search reached it, and showed that a product with an
addend of -0 (so t = mul(w, scale)) cannot, nor can one with v0 = -3, -4 or
-5. The engine case therefore needs a v0 with a full mantissa.

Each test was seen to fail on sign-off's mutant and on the fault applied by
hand to a copy of the RTL, while the older runs pass on the same copy. The
fault in lane 0 keeps the register's start value, and the hand copies were
built with both. A start value of 0 already fails the older errors run,
since every sum that goes negative is then wrong, so the bench's random start
gave 1. Then only an exact tie of a same-sign sum changes, and only the new
ties catch it.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - place
     - change
     - caught by, or why nothing at the ports can
   * - ``srif_rin.sv``, line 97
     - ``failed`` stuck at 0 (control)
     - ``errors``: the later error overwrites the result, so STATUS shows
       FRAMING (0x01000024 for 0x01000014) after the first APPEND with two
       errors.
   * - ``srif.sv``, line 57
     - ``cfg_rst_n`` inverted in the test-mode branch of the configuration
       reset
     - ``regs``: the bridge is held in reset while ``cfg_rst_n`` is high, so
       the ID read in test mode gets no ``reg_ack``.
   * - ``srif_fma.sv``, line 304, lane 1
     - the count bit of the pair of mark bits 72 and 71 stuck at 0
     - ``errors``: with the mark at bit 71 the shift is one short, and with
       the leading one at bit 70 the sum leaves the window and is taken as
       zero (0x00000000 for 0xC7FFFFFF).
   * - ``srif_fma.sv``, line 209, lane 0
     - ``align_increment`` never loaded (control)
     - ``errors``: the tie rounds away from even (0x3F40000B for 0x3F40000A).
   * - ``srif_fma.sv``, line 409, reduction's engine
     - ``choice[1]`` stuck at 0, so the exponent is taken for the window
       position two places lower
     - ``errors``: R[0][1] is 0xAC000000 for 0xAD000000.
   * - ``srif_rin.sv``, line 48
     - ``active`` inverted
     - None. The stored bit then toggles every cycle while an APPEND runs,
       so ``rin_ready`` is high at most every second cycle and the rows and
       their data are the same. The interface specification lets
       ``rin_ready`` drop for a cycle at any time and gives no rate for the
       row input. An APPEND of six rows took 261 cycles for 165.
   * - ``srif_clock_gate.sv``, line 10, ``u_datapath_gate``
     - enable stuck at 1
     - None. The sequencer's datapath registers are then also clocked while
       idle and in the two wake cycles. Of those that change there, the
       counter is cleared at every state change and the phase at the start
       of a reflection, and the rest take 0 or hold values that no idle
       state reads. Only power differs.
   * - ``srif_lane.sv``, line 347, lane 0
     - ``overflow_diag`` never set
     - None. The overflowed partial carries exponent 255 into the tree,
       whose sum for S then overflows as well and sets the same diagonal
       flag before the scalar unit resolves the reflection, and the
       sequencer decides only then. With the square of 1.3 x 2^65 in lane
       0, the abort, STATUS and CYCLES (109) were those of the RTL.
   * - ``srif_fma.sv``, line 403, lane 3
     - bit 0 of the flush bound of exponent candidate 3 inverted
     - None. The bound is read as a one-bit signed constant, so the change
       makes it -1 and an exponent of 0 is then not flushed. Candidate 3 is
       used only with a rounding carry, whose mantissa bits are all zero, so
       the result is the same signed zero.
   * - ``srif_div.sv``, line 26
     - the continue term of ``busy`` inverted (control)
     - None. The divider then steps every second cycle and ends with the
       same quotient, so each reflection that divides takes 24 cycles more
       (``retri_cycles`` 37,262 for 36,834, within the bound of 48,000).
       The interface specification fixes the duration only of a RETRI in
       which every reflection is skipped, and that RETRI never divides.

Not checked
-----------

- Scan: ``scan_en`` stays at 0, and ``scan_out`` is not read. ``test_mode``
  is raised only for register accesses with both resets high, and the reset
  bypass itself is not exercised.
- The moment a command completes is not visible at the ports, so the rise
  of ``irq_done`` is timed only against an IRQ read that showed done pending
  and against the end of a configuration reset.
- A held access is not timed, only bounded by the handshake limit.
- CYCLES is compared with an expected value only after a RETRI in which
  every reflection is skipped, the one case for which the interface
  specification fixes it, and only at LANES = 4. Cases generated for 3 or 5
  lanes read it under a zero mask. The durations of other commands have
  only estimates.
- The reset sweep has no data model. It compares no factor data and checks
  STATUS only where its value follows from the reset or from the access.
- Where the Resets section leaves the outcome free, the sweep accepts either
  outcome and checks only that it is consistent. Which one the design picks
  is not checked, nor is the order of a completion against a clear, or a
  command, in one core cycle. The case files check these through the
  model's expectations at the timing that they produce.
- The row input check is an upper bound. A refused APPEND stays a candidate
  until a later APPEND's beats start. The case runs catch a wrong row count
  through STATUS m and the factor data.
- Resets shorter than their minimum are not applied, since they leave the
  state undefined.
- The clocks keep their 4 to 1 ratio, so the ``clk`` to ``cfg_clk`` phase is
  fixed within a case run and within a sweep iteration.
- The core cycle in which a write of IRQ_MASK takes effect, and so the case
  of a completion in that very cycle, is not visible at the ports. The mask
  sweep checks that every distance gives one of the two outcomes of the
  Interface specification and that the outcomes are ordered.
- On ``srif_eco`` the gate-level runs, the crossings and the scan shift were
  not run with the bench above.
