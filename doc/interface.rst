SRIF unit interface specification
=================================

The unit has two streams in the core clock domain (residual rows in, factor
rows out), a request/acknowledge register port and a done interrupt in the
configuration clock domain, and scan ports. Commands are written to one
register and run one at a time in the core domain. This document gives every
port and register and the outcome wherever two requests can meet, fully
enough to verify the unit from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``rin_valid``, ``rin_data``, ``rin_last``
     - in
     - 1, 128, 1
     - ``clk``
     - west
     - residual row beat
   * - ``rin_ready``
     - out
     - 1
     - ``clk``
     - west
     - row input ready
   * - ``fout_valid``, ``fout_data``, ``fout_last``
     - out
     - 1, 128, 1
     - ``clk``
     - east
     - factor row beat
   * - ``fout_ready``
     - in
     - 1
     - ``clk``
     - east
     - factor output ready
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - north
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - north
     - acknowledge and read data
   * - ``irq_done``
     - out
     - 1
     - ``cfg_clk``
     - north
     - done interrupt, level, active high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - south
     - scan control, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``cfg_clk``
     - south
     - scan chains (chain 15 is the ``cfg_clk`` chain)

Port timing at the boundary:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - against
   * - ``rin_*``, ``fout_*``
     - 560 ps
     - 680 ps
     - ``clk``
   * - ``reg_*``, ``irq_done``
     - 2.0 ns
     - 2.0 ns
     - ``cfg_clk``
   * - every port in scan shift
     - 4.0 ns
     - 4.0 ns
     - 10 ns clocks

Every output comes from a flop next to its pin and every input goes into one,
except ``fout_ready``, which drives the output stage's load enable directly.

Register port
-------------

Each access is a four-phase handshake on ``cfg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` rises.
2. The unit performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The unit drops ``reg_ack`` 2 ``cfg_clk`` cycles after ``reg_req`` falls.
   The host may raise the next request once ``reg_ack`` is low.

An access to ID takes 2 ``cfg_clk`` cycles from request to acknowledge, and
an access to a core register 6, or 7 when a synchronizer resolves late.
Resets gives the latencies after a reset. A core register access is
performed in the core domain before ``reg_ack`` rises, so a command write has
been accepted or refused, and STATUS shows which, by the time the host sees
its acknowledge.

Registers
---------

``reg_addr`` is a word address. Addresses not listed read 0 and ignore
writes, and are answered by the core like a core register. Writes to ID,
STATUS and CYCLES are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset value
     - function
   * - 0x00
     - ID
     - R
     - ``cfg_clk``
     - 0x53524946
     - constant
   * - 0x01
     - CMD
     - W
     - ``clk``
     - 0
     - command, reads 0
   * - 0x02
     - STATUS
     - R
     - ``clk``
     - 0x00000004
     - state of the unit and of the last command
   * - 0x03
     - IRQ
     - R, W1C bit 0
     - ``clk``
     - 0
     - done pending and completion count
   * - 0x04
     - CYCLES
     - R
     - ``clk``
     - 0
     - core cycles of the last completed command
   * - 0x05
     - IRQ_MASK
     - RW
     - ``clk``
     - 0
     - bit 0 MASK holds ``irq_done`` low (release 1.1)
   * - 0x40 + j, j = 0 to 62
     - MAP[j]
     - RW
     - ``clk``
     - j
     - column map entry j, bits 5:0

CMD fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 3:0
     - opcode
     - 1 CLEAR, 2 APPEND, 3 RETRI, 4 REORDER, 5 READ
   * - 13:8
     - n or n_map
     - CLEAR: new n (0 to 63); REORDER: n_map (0 to 63)
   * - 22:16
     - m or k
     - APPEND: m (1 to 64); REORDER: k (0 to n_map)

Other bits are ignored.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - a command is running
   * - 2
     - valid
     - the factor is defined; cleared by an abort of RETRI or REORDER, set
       by CLEAR
   * - 7:4
     - result
     - result of the last completed command (table below)
   * - 11:8
     - refusal
     - reason for the last refused write since the last accepted command
       (table below), 0 if none
   * - 18:12
     - m
     - stack rows, 0 to 64
   * - 25:20
     - n
     - states, 0 to 63

IRQ fields: bit 0 is done pending, bits 15:8 count completed commands modulo
256. Writing 1 to bit 0 clears done pending.

IRQ_MASK has one field, MASK in bit 0. Its other bits read 0 and ignore
writes, and a write to IRQ never changes it. Only the core reset clears MASK.
Release 1.1 (level ``srif_eco``) adds IRQ_MASK. Release 1.0 (levels ``srif``
and ``srif_vt``) reads 0x05 as 0 and ignores writes to it, like any unlisted
address.

CYCLES is the duration of the last completed command in ``clk`` cycles. The
count starts in the cycle after the core performs the command's CMD write and
ends with the cycle at whose end done pending is set, so it covers the cycles
in which STATUS shows that command busy. Every completion loads CYCLES, an
abort included.

Result codes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - OK
     -
   * - 1
     - INPUT
     - NaN or infinity at the row input (APPEND)
   * - 2
     - FRAMING
     - ``rin_last`` not on beat 15 of a row, or missing there (APPEND)
   * - 3
     - OVERFLOW
     - an operation overflowed, or a square root of a negative number
   * - 4
     - RANGE
     - d or scale of a reflection flushed to zero

Refusal codes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - BUSY
     - command written while another runs
   * - 2
     - OPCODE
     - opcode not listed
   * - 3
     - PARAM
     - APPEND with m = 0 or m_old + m > 64; REORDER with k > n_map
   * - 4
     - INVALID
     - RETRI, REORDER or READ while the factor is invalid
   * - 5
     - STACK
     - REORDER with a non-empty stack
   * - 6
     - MAPLOCK
     - MAP write while REORDER runs

When several causes apply, the lowest code is reported. A refused write
changes nothing else: the running command, the map and every
other field stay as they were, and no completion is signalled.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - action
     - completes
   * - CLEAR n
     - zero the factor and the stack, set n, m = 0, valid = 1
     - after the 256-cycle zeroing (CYCLES = 261)
   * - APPEND m
     - take m rows of 16 beats on the row input into the stack
     - after the last of the m x 16 beats
   * - RETRI
     - retriangulate the factor with the stack rows, then m = 0
     - after the last reflection
   * - REORDER n_map, k
     - gather the factor through MAP[0] to MAP[n_map-1], retriangulate, drop
       k leading states: n = n_map - k, m = 0
     - after the last row is written
   * - READ
     - send factor rows 0 to n-1 on the factor output
     - after the last beat is taken

The arithmetic and the exact function of each command are given in the
specification. Every accepted command completes once, with a result code,
sets done pending, increments the completion count and loads CYCLES. An abort
(INPUT, FRAMING, OVERFLOW, RANGE) empties the stack. An abort of RETRI or
REORDER also clears valid and leaves n as it was, and the factor content is
then undefined until the next CLEAR. The first error decides the result code:
the first beat with an error in an APPEND (INPUT before FRAMING within one
beat). When one reflection both overflows and meets the range limit,
which of OVERFLOW and RANGE is reported is free. An APPEND that hits an error still takes all of its m x 16 beats
and completes after the last one.

The duration of a command depends on its data in general. At LANES = 4 it is
fixed for a RETRI in which every reflection is skipped. Reflection j is
skipped when S, the reduced sum of squares of stack column j, is zero (see
the specification, Householder reflection). That holds for every j < n when
m = 0, or when stack columns 0 to n-1 hold only zeros or values whose squares
flush to zero. Such a RETRI loads CYCLES with 6 + (80 + 4P) n plus the sum of
j mod 4 over j = 0 to n-1, where P = max(ceil(m / 4), 5). With m up to 20
this gives 6, 106, 818, 1,630 and 6,399 cycles at n = 0, 1, 8, 16 and 63.
The count is made up as follows:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - wake and dispatch, end of the reflection loop, finish and completion
     - 6, once
   * - set-up, start and step to the next column, for each reflection
     - 3
   * - partials of word j div 4, issued in P row slots of four cycles by
       every lane (the lane's ceil(m / 4) rows, padded to five so that a
       pass of the reduction tree ends before the next word arrives)
     - 4P
   * - stack read, operand register and multiply-add in the lanes
     - 9
   * - reduction tree up to S of column j, which enters the tree j mod 4
       cycles after the first column of its word
     - 17 + (j mod 4)
   * - zero test of S in the scalar unit and the skip
     - 2
   * - drain of the partials of later words that are already issued
     - 49

Other RETRIs, and other lane counts, have no fixed duration here. The
specification's cycle budget gives an estimate for them.

Row input
---------

A beat transfers on a ``clk`` edge where ``rin_valid`` and ``rin_ready`` are
both high. The source holds ``rin_data`` and ``rin_last`` while ``rin_valid``
is high and ``rin_ready`` low, and may raise or drop ``rin_valid`` at any
other time. Beat q of a row carries word q (columns 4q to 4q+3, column 4q in
bits 31:0). ``rin_last`` is high on beat 15 of every row and low otherwise.

``rin_ready`` is high only while an APPEND has beats left to take, and never
takes a beat beyond the m x 16 of the running APPEND. It can drop for a cycle
at any time, and the source must not depend on it staying high.

Factor output
-------------

A beat transfers on a ``clk`` edge where ``fout_valid`` and ``fout_ready`` are
both high. Once ``fout_valid`` is high, it stays high, and ``fout_data`` and
``fout_last`` stay unchanged, until the beat is taken. READ sends rows 0 to
n-1 in order, 16 beats a row in word order, with ``fout_last`` high on beat
15 of every row. With ``fout_ready`` held high the unit sends one beat a
cycle after the first. READ with n = 0 sends nothing and completes at once,
with CYCLES = 7.

Interrupt
---------

``irq_done`` is done pending and not MASK, synchronized into ``cfg_clk``.
With MASK at 0 it rises at most 4 ``cfg_clk`` cycles after a command
completes, and falls at most 3 ``cfg_clk`` cycles after ``reg_ack`` of the
write that clears done pending (in practice by the time ``reg_ack`` rises,
because the core clears done pending before it answers). It stays high until
that clear, however many commands complete in between.

While MASK is 1, ``irq_done`` stays low. Completions still set done pending,
which IRQ bit 0 shows and a write of 1 to it clears as before. A write that
changes MASK moves ``irq_done`` to the new level within the same 3
``cfg_clk`` cycles after its ``reg_ack``: a write of 1 lowers it, and a write
of 0 with done pending raises it. A clear of done pending while MASK is 1
gives no pulse on ``irq_done``.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a command written while another runs
     - refused with BUSY; the running command goes on
   * - a command arriving in the core cycle in which the running command
       completes
     - the completion comes first: busy is cleared in the cycle in which done
       pending is set, so the command is accepted
   * - a MAP write while REORDER runs
     - refused with MAPLOCK, the map is unchanged; REORDER uses the map as it
       was when it started
   * - a MAP write while another command runs
     - performed; the next REORDER uses it
   * - a completion in the core cycle in which a clear of done pending
       arrives
     - done pending stays set
   * - a completion in the core cycle in which IRQ_MASK is written
     - done pending is set and the written MASK applies to it:
       ``irq_done`` does not rise with MASK written 1, and rises with MASK
       written 0
   * - a completion in an earlier core cycle than a write that sets MASK
     - ``irq_done`` can rise, and then falls as stated under Interrupt
   * - a STATUS read while a command runs
     - returns the state in the core cycle in which the read is performed;
       m, n, valid and result change only at completion
   * - a register read in the core cycle in which a command completes
     - returns the state before the completion (STATUS busy), although a
       command written in that cycle is accepted
   * - a MAP write in the core cycle in which REORDER completes
     - performed, since the completion comes first
   * - APPEND after an APPEND that was aborted
     - the aborted APPEND took all of its beats, so the next APPEND starts
       on the first beat of its own rows
   * - READ under backpressure
     - beats are held as stated above; nothing is dropped or repeated
   * - rows offered on the row input outside APPEND
     - not taken; they wait for the next APPEND

Resets
------

Each reset's minimum length is given below. A reset shorter than that leaves
the unit's state undefined.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - effect
   * - ``rst_n``
     - 32 ``clk`` cycles
     - aborts any command without a completion, clears done pending, MASK
       and the completion count (``irq_done`` falls at most 6 ``cfg_clk``
       cycles after ``rst_n`` falls), sets n = 0, m = 0, valid = 1,
       the map to MAP[j] = j, result, refusal and CYCLES to 0, and zeroes all
       memories in 256 cycles, ending on the 259th ``clk`` edge after
       ``rst_n`` rises
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - drops ``reg_ack`` and ``irq_done`` from the third ``cfg_clk`` edge
       after ``cfg_rst_n`` falls and ends the bridge's request; the core
       domain, MASK included, and the command in progress are unaffected
   * - both
     - 32 ``clk`` and 8 ``cfg_clk`` cycles, in either order or together
     - as a core reset; ``irq_done`` stays low

In detail:

- ``rin_ready`` and ``fout_valid`` are low from the third ``clk`` edge after
  ``rst_n`` falls until the zeroing after the reset has ended and a command
  has been accepted. A beat offered in the cycles before that is taken only
  if an APPEND was running and its ``rin_ready`` was high.
- A core register access whose request arrives while the core is in reset or
  zeroing its memories is held, and performed and acknowledged after the
  zeroing, at most 350 ns (264 ``clk`` and 4 ``cfg_clk`` cycles) after
  ``rst_n`` rises, or 357.5 ns (270 ``clk`` and 4 ``cfg_clk`` cycles) if it
  follows an access that a configuration reset ended after the core had
  taken it, or 6 or 7 cycles after its request if that is later. An ID
  access is acknowledged as usual.
- A core reset that starts after the core has performed an access and raised
  its acknowledge lets the access complete: a read returns the data that it
  read, since the core's read data register is not reset, and the access is
  not performed again. A core reset that starts before the core performs the
  access holds it as above, so it is performed once, after the reset. If the
  reset starts between the core performing an access and its acknowledge
  reaching ``cfg_clk``, the access is performed either once more after the
  reset or not again; which one is free. The reset undoes the first
  performance in either case.
- A configuration reset during an access ends it without ``reg_ack``. The
  access is performed if its request had reached the core, and not otherwise;
  which one is free. An access that the core has taken but not yet answered
  (for example during the zeroing) is finished in the core without an
  acknowledge. After the reset the bridge starts no new core register access
  until the core's acknowledge of the old one has fallen. An ID access is
  answered in 2 cycles as usual, or in 3 if it is raised in the ``cfg_clk``
  cycle in which ``cfg_rst_n`` rises. A core register access raised in that
  cycle takes one cycle more than usual (7, or 8 when a synchronizer
  resolves late).
- A configuration reset leaves done pending as it is, so a completion that
  the host has not cleared raises ``irq_done`` again at most 4 ``cfg_clk``
  cycles after the reset ends, unless MASK is 1. A clear that was in flight is
  performed or not, as for any access.
- A configuration reset leaves MASK as it is. Software that starts again
  after one must write IRQ_MASK before it waits for ``irq_done``, because a
  completion that arrives under MASK = 1 never raises it.
- The first access after either reset ends may be raised in the first
  ``cfg_clk`` cycle after it; a core register access then waits for the
  zeroing.

The row source and the factor sink must be reset with the core, and the
register host with ``cfg_rst_n``, because a ``reg_req`` still high after a
configuration reset starts a new access (see the integration notes).
