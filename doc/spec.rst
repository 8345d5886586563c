SRIF unit specification
=======================

The SRIF unit keeps the square-root information factor of a visual-inertial
sliding window and retriangulates it after each camera frame. It is one flat
block, ``srif``, built in ASAP7 and closed at 800 MHz (1.25 ns) at SS, 0.63 V,
100 C. It holds eight fakeram_256x128 SRAMs and about 105,000 placed cells
(see Size and lane count). The
chip has one unit. It works for about 45 us after each frame and idles between
frames with both clocks running.

The ports, registers, commands and the outcome of every request that can meet
another are given in the interface specification. This
document covers the data layout, the arithmetic, the microarchitecture, the
clocks and resets, test, power and the floorplan. The Python model in
``model/`` implements every rule below and is the reference for the RTL.

This is release 1.1, which adds the interrupt mask register IRQ_MASK (see
Releases). Release 1.0 reads its address, 0x05, as 0 and ignores writes.

Data and memories
-----------------

The factor R is an upper-triangular matrix of n states (0 to 63) plus the
residual column. It is stored in logical order: row i and column j are the
factor's own row i and column j, and column 63 is always the residual column.
Columns n to 62 of every row, and rows n to 63, hold zeros. APPEND rows must
hold zeros in columns n to 62, since the reflections carry other values there
into the factor. A row is 64 FP32 values in 16 words of 128 bits, and word q
holds columns 4q to 4q+3 with column 4q in bits 31:0.

The stack A holds m residual rows (0 to 64) in the same row format.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - content
     - address
   * - factor stripe s
     - ``u_rmem[s]``, s = 0 to 3
     - factor rows i with i mod 4 = s (16 rows)
     - (i div 4) * 16 + q
   * - stack stripe s
     - ``u_smem[s]``, s = 0 to 3
     - stack rows r with r mod 4 = s (16 rows)
     - (r div 4) * 16 + q

Every SRAM is a 256x128 single-port fakeram_256x128 behind ``srif_sram``. It
has no write mask, so every write is a whole word. SRAM contents are unknown at
power-up, so the sequencer zeroes all eight memories after every core reset
(256 cycles, all eight in parallel) before it accepts a register access.

Arithmetic
----------

Every value is IEEE binary32. The unit uses four operations, each with exactly
one rounding:

.. list-table::
   :header-rows: 1

   * - operation
     - result
   * - fma(a, b, c)
     - a * b + c, rounded once
   * - mul(a, b)
     - fma(a, b, -0)
   * - add(a, b)
     - fma(a, 1.0, b)
   * - sqrt(a), div(a, b)
     - square root and quotient, rounded once

Rounding and the flush rules are the same for all of them:

- Inputs that are subnormal are taken as zero with their sign.
- The exact result is rounded to a 24-bit significand, to nearest, ties to
  even, with an unbounded exponent.
- A rounded magnitude below 2^-126 is flushed to zero with the sign of the
  exact result. Tininess is therefore judged after rounding.
- A rounded magnitude of 2^128 or more is an overflow.
- An exact zero sum takes the IEEE sign rule for round to nearest: +0, unless
  every term is a zero of negative sign (-0 + -0 = -0).
- sqrt(+0) = +0 and sqrt(-0) = -0.

Overflow, a square root of a negative number, and a NaN or infinity at the row
input abort the command (the status codes are in the interface
specification). No operation ever sees a NaN or infinity operand, because the
inputs are checked at the row input and every result is checked.

Note that mul uses an addend of -0, so that a product of -0 keeps its sign.

Householder reflection
----------------------

RETRI runs reflections j = 0 to n-1 in order. Reflection j acts on factor row j
and on stack rows 0 to m-1, over the columns of words j div 4 to 15. The lanes
are numbered 0 to LANES-1 and lane l owns the stack rows r with
r mod LANES = l.

1. Each lane forms a partial for column j, starting from p = -0 and taking
   p = fma(A[r][j], A[r][j], p) over its rows in ascending order. A lane with
   no rows gives -0.
2. The reduction combines the lane partials in a fixed tree into S, where +
   is add:

   ===== =====================================
   LANES tree
   ===== =====================================
   3     (p0 + p1) + p2
   4     (p0 + p1) + (p2 + p3)
   5     ((p0 + p1) + (p2 + p3)) + p4
   ===== =====================================

3. If S is +0 or -0, the reflection is skipped: factor row j and the stack
   are left unchanged.
4. The scalar unit computes, in this order,

   - s = fma(R[j][j], R[j][j], S)
   - norm = sqrt(s)
   - alpha = norm with its sign bit set to the inverse of the sign bit of
     R[j][j] (alpha = -copysign(norm, R[j][j]), so a diagonal of +0 gives
     alpha = -norm)
   - v0 = fma(alpha, -1.0, R[j][j])
   - d = mul(alpha, v0)
   - scale = div(1.0, d)

   A scale that flushes to zero aborts the command with the range status,
   and so would a d that flushes to zero. d cannot flush, because its
   magnitude is at least s and s is at least S, which is normal. The low end
   of the range is met earlier: a column whose squares all flush gives S = 0
   and its reflection is skipped. A column whose values all lie below 2^-63 in
   magnitude is therefore skipped whatever its norm (up to 2^-60 with 64
   rows), and its information is dropped with the stack. Column norms up to
   about 2^62 are supported.
5. For every column c from j+1 to 63 the lanes form partials of
   A[r][j] * A[r][c] in the same way as in step 1, the reduction combines
   them with the same tree into W[c], and

   - w[c] = fma(v0, R[j][c], W[c])
   - t[c] = mul(w[c], scale)

6. Every stack row r < m takes A[r][c] = fma(A[r][j], t[c], A[r][c]) for
   c > j, and A[r][j] = +0. Factor row j takes
   R[j][c] = fma(v0, t[c], R[j][c]) for c > j, and R[j][j] = alpha. Columns
   below j in word j div 4 are not written.

The reflections also update columns n to 62, which stay zero in value but can
change the sign of their zeros. The model does the same, so the factor output
is compared bit for bit, zeros included.

Commands
--------

CLEAR, APPEND, RETRI, REORDER and READ are described with their encodings in
the interface specification. This section gives the parts of their function
that the model must follow.

APPEND m writes the m arriving rows to stack rows m_old to m_old+m-1. Each
value is flushed to zero if subnormal. A NaN or infinity sets the input error,
and a ``rin_last`` that is not on beat 15 of a row (or missing there) sets the
framing error. The first error decides the status. On either error the stack
is emptied and the rest of the m x 16 beats are taken and dropped, so the row
source stays in step.

RETRI runs the reflections over columns 0 to n-1 and then empties the stack.
With m = 0 every reflection is skipped.

REORDER n_map, k runs in three phases:

1. Gather. Every factor row i < n is copied to stack row i, with new column j
   taken from old column map[j] for j < n_map, or +0 where map[j] = 63.
   Columns n_map to 62 are +0 and column 63 is copied. The stack then holds n
   rows.
2. The factor is zeroed.
3. Reflections j = 0 to n_map-1 run over the stack as in RETRI, with the
   factor taken as zero. Factor row j, as the reflection leaves it (all zero
   where it was skipped), is written as factor row j-k with its columns
   c = k to 62 moved to c-k, columns 63-k to 62 set to +0, and column 63 kept.
   Rows j < k are discarded. n becomes n_map - k and the stack is emptied.

So one REORDER drops the oldest pose (the map puts its states first and k is
their count), inserts new zero states anywhere (k = 0), and grows or reorders
the window. The column map is sampled once, when REORDER starts; map writes
are refused while it runs.

Any abort of RETRI or REORDER empties the stack and marks the factor invalid
until the next CLEAR.

Microarchitecture
-----------------

LANES is a parameter of ``srif``. It sets the number of multiply-add lanes and
how the stack rows split between them. The four factor and four stack stripes
stay as they are for every value. The chosen value and its derivation are in
"Size and lane count" below.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - multiply-add
     - ``srif_fma``
     - one FP32 fused multiply-add in four pipeline stages
   * - lane x LANES
     - ``srif_lane``
     - owns stack rows r mod LANES = l and factor stripe l, holds A[r][j] of
       its rows, dot-product partials and row updates with four columns of a
       word interleaved
   * - cross-lane reduction
     - ``srif_reduce``
     - the fixed tree of step 2, and the factor-row terms w[c] = fma(v0,
       R[j][c], W[c]), t[c] and R[j][c] updates
   * - reflection scalar unit
     - ``srif_scalar``
     - s, norm, alpha, v0, d and scale, broadcast to all lanes
   * - square root, divide
     - ``srif_sqrt``, ``srif_div``
     - digit-recurrence units inside the scalar unit, one result bit a cycle
   * - window sequencer
     - ``srif_seq``
     - register file of the core domain, command decoder, column map, word
       and row loops, SRAM addresses
   * - row-input buffer
     - ``srif_rin``
     - registered input, flush to zero, NaN and infinity check, framing check,
       stack writes
   * - factor-output buffer
     - ``srif_fout``
     - factor reads and an 8-entry FIFO ahead of the output register
   * - register bridge
     - ``srif_regs``
     - the register port, the request crossing to the core, the ID register
       and the interrupt
   * - wrappers
     - ``srif_sram``, ``srif_clock_gate``, ``srif_sync``
     - SRAM, ICG cell, two-flop synchronizer

Multiply-add pipeline
~~~~~~~~~~~~~~~~~~~~~

``srif_fma`` takes a and b in stage 1, which holds the 24 x 24 partial-product
tree. The addend c joins in stage 2, where it is aligned against the carry-save
product. Stage 3 adds and counts leading zeros, stage 4 normalizes, rounds and
flushes. The result is registered at the end of stage 4, so the latency from a
and b is four cycles and from c three. An accumulation that feeds the result
back as c, four operations apart, therefore has one cycle of slack, which goes
to the normalize and round paths.

Lane schedule
~~~~~~~~~~~~~

The four columns of a word are interleaved: the lane issues one operation a
cycle, column 4q, 4q+1, 4q+2, 4q+3 of one row, then the same four columns of
its next row. Each column's accumulator is so updated every four cycles. For a
reflection the lane first forms the partials of every word j div 4 to 15 (one
SRAM read every four cycles), then, once the t values of a word are valid,
updates the word row by row (a read and a write every four cycles). The lane
captures A[r][j] of its rows from the SRAM read of word j div 4 and keeps them
in registers (up to 16 x 32 bits), since the update overwrites that column.
The factor row term of every word is read by the lane that owns stripe
j mod 4 and handed to the reduction, so no lane works a ninth row.

SRAM read data is registered in the lane next to the SRAM pins before it
reaches the multiply-add.

Cycle budget
~~~~~~~~~~~~

RETRI with 63 states and 32 stack rows at 4 lanes gives 8 rows a lane.
Reflection j touches words j div 4 to 15, 543 words over the 63 reflections.
Each word costs 8 rows x 4 columns = 32 cycles of partials and 32 cycles of
updates in every lane, 34,752 cycles in all. The serial chain of a reflection
(lane drain, reduction, s, square root, v0, d, division, broadcast) is about
100 cycles. It overlaps the partials of later words, so it is exposed only in
the last 15 reflections (about 730 cycles). Phase changes and the t latency of
the last word cost about 40 cycles a reflection (2,520). The estimate is
38,000 cycles against the bound of 48,000 (the requirements' 4/LANES scaling
gives 64,000 at 3 lanes and 38,400 at 5). The workload run measures the real
figure.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - function
   * - ``clk``
     - 800 MHz
     - core: lanes, reduction, scalar unit, sequencer, buffers, SRAMs
   * - ``cfg_clk``
     - 200 MHz, asynchronous to ``clk``
     - register port and interrupt

Each reset pin is asynchronous. It passes through a ``srif_sync`` into its own
domain and then acts as a synchronous reset. In test mode the synchronizer is
bypassed, so the reset pin is controllable from the tester. The synchronized
reset is ORed into every clock-gate enable, root and inner, because a gated
flop would otherwise not see its synchronous reset.

The core reset is used in two stages. The synchronizer output resets the port
handshake flops (``rin_ready``, ``fout_valid`` and the core side of the
register crossing), and one register later the rest of the core. No ready or
valid is therefore high in a cycle in which the logic behind it is in reset.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it must cover
   * - ``rst_n``
     - 32 ``clk`` cycles (40 ns)
     - synchronizer (2), reset stage (1), gate enable flop and gate (2),
       multiply-add pipeline (4), and the return to zero of a register
       request that the core had acknowledged: 3 ``cfg_clk`` cycles to
       see the acknowledge and drop the request and 3 ``clk`` cycles to
       synchronize it, 18.75 ns, or about 25 ns when a synchronizer
       resolves late
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (40 ns)
     - synchronizer (2), bridge state (1), and the return to zero of the
       core's acknowledge: 3 ``clk`` cycles to see the request fall, 1 to drop
       the acknowledge and 3 ``cfg_clk`` cycles to synchronize it, 20 ns

Register accesses cross from ``cfg_clk`` to ``clk`` by a four-phase level
handshake through two-flop synchronizers, with address and write data held in
bridge registers while the request is up (a qualified crossing). The core
answers with its own acknowledge level and holds its read data register,
which no reset clears, until the request falls. The done interrupt crosses
back as a level: the core keeps the completion pending until the host's clear
(a register write) has reached it, and ``irq_done`` is that level, masked,
through a synchronizer. A reset of either domain therefore neither raises a
false interrupt nor loses one. The interface specification states what each
reset does to an access in flight.

The masked level is a ``clk`` flop of its own in the sequencer
(``done_unmasked``). Its input is the next state of done pending and not the
next state of MASK, so it changes on the same edge as those two registers and
no gate stands between it and the synchronizer. A gate after the two
registers would glitch when both change on one edge (a clear while masked, or
a core reset), and ``cfg_clk`` could take the glitch as an interrupt. MASK is
a core register beside done pending, on the free-running ``clk``, so a write
while the core idles is kept. Only the core reset clears it. A configuration
reset leaves both as they are, so an uncleared completion raises ``irq_done``
again after a configuration reset unless MASK is 1, and software rewrites
IRQ_MASK after a configuration reset.

The block is one flat level with no hardened partition, so the sign-off
timing of ``srif`` is also its flat timing. No separate flat run is needed.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk`` 1.25 ns, ``cfg_clk`` 5.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` 10 ns
     - ``test_mode`` = 1, ``scan_en`` free and timed

The design is full scan with synchronous resets. The flops are swapped to
SDFH cells after the floorplan and stitched by placement into 16 chains: 15
in the ``clk`` domain and one in the ``cfg_clk`` domain, with no lockup
latches. No chain ends on a synchronizer's first stage. ``scan_out`` is tied
low in the RTL and wired at layout. Clock gates are ICG cells behind
``srif_clock_gate``, with their test enable on ``scan_en``.

Clock gating and power
----------------------

At least 90% of the flops sit behind clock gates. Each lane, the reduction,
the scalar unit and the sequencer's datapath have a root-level gate enabled by
the busy state of their unit, and the enable groups inside them get their own
gates, inferred at synthesis. The root enables come from flops placed beside
the gates, because a gate near the root sees an early clock. Each SRAM's clock
pin hangs on its lane's gated branch, balanced with the lane's registers, so
idle SRAMs get no clock and the read path sees no gated-to-free skew.

Idle power (no command, both clocks running, clock tree included) must stay at
or under 14% of full-load standard-cell power at TT.

Floorplan
---------

The outline follows from the first synthesis at 54% starting utilization (all
instance area over the core) with an aspect ratio of at most 1.3. An SRAM is
16.72 x 84.0 um, so the two SRAM rows take 168 um of height and the centre
band about 45 um, which gives a core about 170 um wide and 213 um tall.

- The core is split into four lane strips from west to east. Each strip has a
  logic channel of about 25 um on its west side and a column with its two
  SRAMs east of the channel, with the pins (all on the SRAM's west edge, M4)
  facing the channel.
- The factor SRAM of a lane is in the north row and its stack SRAM in the
  south row, both flush with the core edge. The stack SRAM is mirrored (MX) so
  that both read-data pin groups face the centre.
- The centre band between the SRAM rows holds the reduction, the scalar unit
  and the sequencer. The row-input buffer sits in channel 0 beside the west
  pins and the factor-output buffer at the east end of the band.
- The configuration-domain logic sits at the north edge beside the register
  pins.
- Signals route on M1 to M7 and power on M8 and M9.

Power grid
----------

The cells take power from M1 and M2 rails. The mesh above them is 1.6 um
straps on M8 and M9, 10 um apart for each net, with an M7 strap of 0.544 um
under every M9 strap. Via stacks join each M7 strap to every rail that it
crosses, so no rail carries current more than about 5 um, and the M7 straps
over each SRAM column reach the SRAM's M4 supply pins. A rail's stack is one
cut wide from V2 to V6, on the routing tracks of M3 to M6, so that it takes
one or two signal tracks of M3 and M5 where a stack of the strap's full width
took fourteen. The block's supply
pins are the M9 straps.

For the static IR analysis the chip's bumps are modelled on a 50 um pitch for
each rail, VDD bumps 25 um in from the die's lower left corner and VSS bumps
offset from them by 25 um in both directions, which gives 20 VDD and 12 VSS
bumps over the die. Each bump has a 16 um pad and feeds the M9 straps of its
net under the pad at three points each (120 VDD and 72 VSS points).
``scripts/bump_sources.py`` reads the straps from the database and writes
these points into ``signoff/srif.toml``. The limit is 2% of the supply per
rail, all of it the block's, since the block is flat.

Vt plan
-------

Synthesis and repair use LVT, RVT and SLVT, with SLVT at most 25% of cells at
every stage. The Vt ECO runs on the first closed routed database. It swaps
cells with slack to RVT until RVT is at least 35% of cells, with setup and
hold still met and SLVT within its cap, and needs no new routing. TT leakage
is reported before and after.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - levels
     - register 0x05
     - ``irq_done``
   * - 1.0
     - ``srif``, ``srif_vt``
     - reads 0, writes ignored
     - done pending
   * - 1.1
     - ``srif_eco``
     - IRQ_MASK, bit 0 MASK
     - done pending and not MASK

Release 1.1 is built on the final database of ``srif_vt`` as a metal-only ECO
on the spare cells that the base carries, so the change is kept to two flops
and the few gates of the MASK decode, the read path and the masked level. The
base levels keep the RTL and testbench that they were built from. The ECO
level reads a copy of them with the patch in ``eco/`` applied
(``make eco-src``). The model takes the release as a parameter, and the cases
of release 1.1 are generated into ``tests/cases/eco/``.

Size and lane count
-------------------

The planned size is LANES = 4, with about 100,000 synthesized and about
105,000 placed standard cells beside the eight SRAMs. The specification's
planned size for sign-off is 100,000 cells, and sign-off's size check holds
the synthesized netlist to 1.5 times that, buffers and ties aside. This is
about twice the 50,000 placed cells that the requirements name.

The arithmetic sets the size, not the lane count. A multiply-add alone is
about 6,750 cells and the design has seven (one a lane, two in the
reduction, one in the scalar unit), about 47,000 cells. The flops that hold
A[r][j], the t values of a reflection, the SRAM pins and the output FIFO are
40% of the cell area. The placed count adds the clock tree and the hold
buffers at the 1,104 SRAM inputs and on scan paths, which the flow inserts
after synthesis.

We keep LANES = 4:

- Three lanes would remove one multiply-add and one lane's registers, about
  12,000 cells, so the block would still be near 85,000 cells, far from
  50,000 either way.
- At three lanes a 63-state, 32-row RETRI takes 49,578 cycles. That meets
  the requirements' scaled bound of 64,000, but not the cycle figure of
  48,000 that the sign-off limits fix for four lanes.
- At three or five lanes the stack read data crosses the die into a 4-to-1
  stripe switch in each lane, on the SRAM read path.

The RTL supports LANES = 3 and 5 and the bench passes at both with cases
regenerated for them. retri_cycles is 36,834 at 4 lanes, 49,578 at 3 and
32,758 at 5.

Spare cells
~~~~~~~~~~~

From release 1.1 the base carries spare cells for a metal-only ECO. They are
created right after global placement (flow/spares.tcl), about 1% of the
standard-cell area, in 56 clusters spread over the block:

- nine clusters along each lane strip's logic channel,
- three across the centre band under each SRAM column,
- eight at the north edge beside the register bridge, four with ``clk``
  flops and four with ``cfg_clk`` flops.

.. list-table::
   :header-rows: 1

   * - cell
     - a cluster
     - in all
   * - INVx2
     - 4
     - 224
   * - BUFx2
     - 2
     - 112
   * - NAND2x1
     - 3
     - 168
   * - NOR2x1
     - 3
     - 168
   * - AOI21x1
     - 2
     - 112
   * - OAI21x1
     - 2
     - 112
   * - XOR2x1
     - 1
     - 56
   * - AO22x1 (the two-input mux, which the kit lacks)
     - 2
     - 112
   * - SDFHx1 scan flop
     - 2
     - 112 (104 ``clk``, 8 ``cfg_clk``)
   * - TIELOx1
     - 1
     - 56

That is 1,232 cells and 144.5 um2. Every gate input and every spare flop's D
is tied low by the cluster's tie cell, and the outputs are open. The gates,
tie cells and tie nets are dont_touch, so no repair removes or resizes them.
The spare flops hang on the free-running root of their clock before the tree
is built, so the tree reaches them among the registers of their region (run
15-sixth-pass gives how closely their arrivals match), and scan stitching
takes them into their domain's chains. An ECO then rewires
only a spare flop's D and the loads of its output.

The measured sizes at LANES = 4 are below, with the runs that gave them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04-synth-full
     - run 12-fourth-pass
     - run 14-fifth-pass
     - run 15-sixth-pass
   * - synthesized cells
     - 96,829
     - 98,931
     - 98,386
     - 98,386
   * - of them logic, without buffers and ties
     - 88,573
     - 90,570
     - 90,215
     - 90,215
   * - flops
     - 17,874
     - 17,874
     - 17,875
     - 17,875 and 112 spare
   * - synthesized standard-cell area
     - 12,922 um2
     - 13,175 um2
     - 13,035 um2
     - 13,035 um2
   * - placed cells after routing
     - not laid out
     - 104,623
     - 104,282
     - 106,102 (1,232 spare)
   * - placed standard-cell area
     - not laid out
     - 16,013 um2
     - 15,890 um2
     - 16,089 um2
   * - die
     - not laid out
     - 46,299 um2
     - 45,781 um2
     - 45,781 um2

Run 04 also had 315 clock gates, and 11,236 um2 of SRAM in every run. In the
final layout of run 12 the flow's own cells are 2,849 clock tree cells, 6,283
hold buffers and 4,907 other repair buffers, counted by instance name in the
final DEF. Run 14 comes from the synthesis that keeps the registers' own
names.
