SRIF unit integration notes
===========================

The SRIF unit is a hard block in ASAP7 with eight fakeram_256x128 SRAMs
inside. It has a 128-bit row input on the west edge, a 128-bit factor output
on the east edge, and a request/acknowledge register port with a done
interrupt on the north edge. Clocks, resets and scan are on the south edge.
The core runs at 800 MHz and the register port at 200 MHz, and the unit
crosses between the two clocks itself. Ports, registers and command rules
are in the interface specification. These notes give what the chip needs
around the block.

Figures that come from a layout are those of release 1.1, the ECO level
``srif_eco`` of run 17-eco-level, which passed sign-off. Its base is the
leakage ECO ``srif_vt`` of run 15-sixth-pass.

Operation
---------

1. After a core reset, the host reads STATUS. The access is acknowledged once
   the unit has zeroed its memories.
2. The host writes CLEAR with the window size, waits for ``irq_done`` and
   clears it in IRQ.
3. For each frame the host writes APPEND m and lets the row source send m
   rows, then RETRI (or MAP and REORDER when the window changes), then READ,
   while the sink takes n x 16 beats. After each command it waits for
   ``irq_done``, clears it and checks STATUS.result.
4. A command written while another runs is refused. STATUS.refusal gives the
   reason by the time ``reg_ack`` of the write rises.

Release 1.1 adds IRQ_MASK at 0x05. Software that polls STATUS instead of
taking the interrupt writes 1 to its bit 0 (MASK) once after the core reset,
and ``irq_done`` then stays low. Completions still set done pending in IRQ,
and a write of 1 to IRQ bit 0 still clears it.

Register change in release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - content
   * - 0x05
     - IRQ_MASK
     - read and write
     - 0, by the core reset only
     - bit 0 MASK holds ``irq_done`` low; bits 31 to 1 read 0

- ``irq_done`` is done pending and not MASK, taken from one ``clk`` flop and
  synchronized into ``cfg_clk``. A write that changes MASK moves
  ``irq_done`` to the new level within 3 ``cfg_clk`` cycles after its
  ``reg_ack``.
- Writes to IRQ are as in release 1.0. A write of IRQ never changes MASK.
- The configuration reset leaves MASK as it is. A completion that the host has
  not cleared raises ``irq_done`` again after a configuration reset unless
  MASK is 1. Software that starts again after a configuration reset must
  therefore write IRQ_MASK before it waits for ``irq_done``.
- With MASK left at 0, release 1.1 behaves at its pins as release 1.0, and
  the interface specification's timing of ``irq_done`` is unchanged.

Views
-----

``make handoff HANDOFF_LEVEL=srif_eco`` writes the views of release 1.1 into
``build/handoff/`` from the final database of ``srif_eco``, and ``make
signoff`` does the same. Without ``HANDOFF_LEVEL`` the views come from
``srif_vt``, the base without the interrupt mask.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the layout that sign-off checks. The SRAM cells are empty, because
       the kit has no layout for fakeram_256x128, and DRC and LVS took them
       as their LEF pins.
   * - LEF abstract
     - outline, signal pins on their edges, obstructions on M1 to M7, VDD
       and VSS pins on the M9 straps
   * - Verilog
     - flat netlist, once without and once with supply pins
   * - Liberty
     - port timing models in functional mode, a late and an early one at
       SS and at FF (below)
   * - SPEF
     - parasitics for SS and for FF. The kit has one set of extraction rules,
       so both files hold the same resistances and capacitances.
   * - SDC
     - ``func`` and ``shift`` modes with every value resolved, sourcing no
       other file

Timing models
~~~~~~~~~~~~~

The models describe the block at its pins in functional mode. Each was
written from the extracted database with one corner loaded, and the late and
early model of a corner hold the same pins and arcs.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - chip analysis
     - clock to output
   * - ``srif_ss_late.lib``
     - SS, 0.63 V, 100 C
     - setup (max)
     - latest arrival, late derate
   * - ``srif_ss_early.lib``
     - SS, 0.63 V, 100 C
     - hold (min)
     - earliest arrival, early derate
   * - ``srif_ff_late.lib``
     - FF, 0.77 V, 0 C (the kit's FF library)
     - setup (max)
     - latest arrival, late derate
   * - ``srif_ff_early.lib``
     - FF, 0.77 V, 0 C (the kit's FF library)
     - hold (min)
     - earliest arrival, early derate

Every arc already holds sign-off's OCV derates (0.95 early, 1.05 late).
Setup constraints take late data against an early clock, hold constraints
early data against a late clock, and the clock tree latency arcs are derated
the same way. The chip must therefore not derate the block's arcs again. It
keeps its own derates on its cells and nets and sets 1.0 on the block
instance. In OpenSTA an SS scene reads

.. code-block:: tcl

   read_liberty -max srif_ss_late.lib
   read_liberty -min srif_ss_early.lib
   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_srif]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_srif]

and an FF scene reads the FF pair in the same way. A tool that takes one
library for each analysis view uses the late model in setup views and the
early model in hold views. Hold at a receiving flop is then judged against
the earliest clock to output, which lies 38 to 72 ps before the latest at FF
and 62 to 129 ps at SS (10 fF load, derates and guard included).

Further points about the arcs:

- They count from the block's ``clk`` and ``cfg_clk`` pins. The port drivers
  and loads are the chip's, and no clock uncertainty is included.
- Each arc leans 3 ps toward pessimism, because the model sees an ideal edge
  at each pin where sign-off sees the driver's edge. That difference moved
  the port timing of this block by up to 2 ps either way.
- ``rst_n`` and ``cfg_rst_n`` have one setup arc each and no hold arc. The
  arc is the delay from the pin to the synchronizer or to the gate in front
  of it, whichever is worse against the chip's bound. The chip bounds them
  with ``set_max_delay -ignore_clock_latency`` of one period of their clock
  and ``set_false_path -hold`` from the pin, the bound for which the arcs are
  built and checked. The block's own sign-off counts clock latency at both
  ends.
- ``test_mode`` and ``scan_en`` have no arcs, since functional mode holds
  them at 0. ``scan_in`` and ``scan_out`` have the arcs of the first and
  last flop of each chain. The ``shift`` mode and the TT corner have no
  model.

``make handoff`` reads every view back with ``scripts/check_views.py``. For
the models, the block stands alone in a wrapper, read as above at each
corner, with sign-off's port drivers, loads and budgets. Each budget counts
from the clock arrival at the register that sign-off took as its reference at
that corner. The worst setup and hold slack of each port is then compared
with sign-off's own slack for that port. A model may read a slack at most
10 ps below sign-off's, and never above it. On the ``srif_eco`` database the
models read as follows.

.. list-table::
   :header-rows: 1

   * - model
     - analysis
     - ports
     - model minus sign-off
     - worst port, model (sign-off)
   * - ``srif_ss_late.lib``
     - setup
     - 359
     - -4.1 to -1.9 ps
     - ``fout_ready``, 12.0 ps (14.6 ps)
   * - ``srif_ss_early.lib``
     - hold
     - 357
     - -3.8 to -1.0 ps
     - ``scan_in[7]``, 49.8 ps (51.5 ps)
   * - ``srif_ff_late.lib``
     - setup
     - 359
     - -6.6 to -2.0 ps
     - ``rst_n``, 318.3 ps (322.1 ps)
   * - ``srif_ff_early.lib``
     - hold
     - 357
     - -3.8 to -2.4 ps
     - ``rin_data[124]``, 11.7 ps (14.3 ps)

The check fails when the FF late model is given in place of the FF early
one under its name. Hold at all 181 outputs then reads above sign-off's, by
61 to 63 ps at the ten outputs that the check lists.

Outline, pins and supply
------------------------

The die is 191.81 x 238.68 um, 45,781 um2. Signals use
M1 to M7. The supply pins are 19 VDD and 19 VSS straps on M9, 1.6 um wide
over the die's full height, 10 um apart for each net with VDD and VSS
alternating. The chip's grid lands on them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``rin_data``, ``rin_valid``, ``rin_last``, ``rin_ready``
     - west
     - M4
     - y 65.1 to 87.7
   * - ``fout_data``, ``fout_valid``, ``fout_last``, ``fout_ready``
     - east
     - M4
     - y 140.0 to 152.5
   * - ``reg_*``, ``irq_done``
     - north
     - M5
     - x 96.9 to 125.5
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``
     - south
     - M5
     - x 97.0 to 97.8
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 2.2 to 145.0, four chains below each lane channel

Port budgets
------------

Every budget runs from 0 ps (minimum) to the value below (maximum). It counts
from the mean clock arrival at the block's registers, not from the clock pin.
Inputs are driven by BUFx4_ASAP7_75t_R and outputs loaded with 10 fF. Every
output comes from a flop next to its pin and every input goes into one, except
``fout_ready``, which drives the output stage's load enable directly.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - clock
   * - ``rin_*``, ``fout_*``
     - ``func``
     - 560 ps
     - 680 ps
     - ``clk``
   * - ``reg_*``, ``irq_done``
     - ``func``
     - 2.0 ns
     - 2.0 ns
     - ``cfg_clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (chain 15 on
       ``cfg_clk``)
     - ``func``
     - 560 ps
     - 680 ps
     - ``clk``
   * - ``rst_n``, ``cfg_rst_n``
     - ``func``
     - asynchronous, at most 1.25 ns and 5.0 ns to the synchronizer
     -
     -
   * - every port
     - ``shift``
     - 4.0 ns
     - 4.0 ns
     - 10 ns clocks

Sign-off measured the mean clock arrival at the registers, which the budgets
count from, as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 484 ps
     - 358 ps
     - 290 ps
   * - ``cfg_clk``
     - 245 ps
     - 190 ps
     - 160 ps

Registers at ports lie within 62.5 ps of that mean at every corner, as
sign-off's clock check requires (-35.9 to +51.6 ps at SS in the flow's
reading).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held
   * - ``func``
     - 1.25 ns (800 MHz)
     - 5.0 ns (200 MHz)
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` free and timed

The setup uncertainty is 40 ps on ``clk`` and 150 ps on ``cfg_clk``, and the
hold uncertainty 10 ps on both, in both modes. Sign-off times both modes at SS
(0.63 V, 100 C), TT and FF (0.77 V, 0 C), with 5% derates early and late on
cells and nets and 10% on the SRAMs. The two clocks are asynchronous to each
other. Both run while the unit idles, as the idle figure assumes, and both
must run while either reset is asserted.

Resets
------

Both resets are asynchronous and active low at the pins, and each is
synchronized in its own domain. The chip can assert and release them at any
time, with the clocks running, for at least the length below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles (40 ns)
     - the core domain. A running command is aborted without a completion,
       done pending and the completion count are cleared (``irq_done``
       falls), n = 0, m = 0, the factor is valid, the map is MAP[j] = j,
       and result, refusal and CYCLES are 0. After the reset the unit zeroes
       all eight SRAMs in 256 cycles and holds core register accesses until
       then. ``rin_ready`` and ``fout_valid`` are low from the third ``clk``
       edge after ``rst_n`` falls.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (40 ns)
     - the register bridge. ``reg_ack`` and ``irq_done`` drop from the third
       ``cfg_clk`` edge, and an access in flight ends without an
       acknowledge. The core and its command go on, and a completion that
       the host has not cleared raises ``irq_done`` again within 4
       ``cfg_clk`` cycles after the reset ends.
   * - both
     - both lengths, in either order or together
     - as ``rst_n``, and ``irq_done`` stays low

The row source and the factor sink must be reset with ``rst_n``. A core reset
ends an APPEND or a READ at any beat, and a source that kept its place would
send the rest of a row as the start of the next APPEND. The interface
specification states what each reset does to an access in flight, and how
the register host is reset.

Clock-domain crossing
---------------------

The chip needs no synchronizer between the two clocks. A register access
crosses from ``cfg_clk`` to ``clk`` by a four-phase level handshake through
two-flop synchronizers, with address and data held while the request is up.
The core's acknowledge and done pending cross back as levels through
synchronizers, and the read data is held until the request falls. An access
to ID takes 2 ``cfg_clk`` cycles from request to acknowledge, and an access
to a core register 6, or 7 when a synchronizer resolves late; the interface
specification, Resets, gives the latencies after a reset.

Chip timing must treat ``clk`` and ``cfg_clk`` as asynchronous. Inside the
block every crossing path is bounded to one core period (1.25 ns) with no
hold relation. Sign-off's crossing check found 77 crossings and passed.

Power and IR drop
-----------------

The workload is the testbench run ``test=workload``, 264 us of commands
including a 63-state, 32-row RETRI, simulated on the final netlist and taken
at TT with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - how
   * - whole block, workload
     - 61.5 mW
     - sign-off power check
   * - of it, SRAMs (estimate)
     - 40.6 mW
     - their typical Liberty and 3 mW each at full access
   * - of it, standard cells
     - 21.0 mW
     - sign-off power check
   * - standard cells, busy (63-state RETRI)
     - 23.6 mW
     - idle-ratio script on the final database
   * - standard cells, idle (no command, both clocks running, clock tree
       included)
     - 1.70 mW, 7.2% of busy
     - idle-ratio script on the final database
   * - standard-cell leakage before the leakage ECO, busy / idle window
     - 155.4 / 205.5 uW
     - leakage script, workload activity
   * - standard-cell leakage after the leakage ECO and the metal ECO, busy /
       idle window
     - 43.6 / 52.4 uW
     - leakage script, the same activity
   * - SRAM leakage (estimate)
     - 1.03 mW
     - typical Liberty

The idle figure leaves out the SRAMs, whose clocks are gated off while the
unit idles. Their typical Liberty gives them 1.03 mW of leakage, which stays.

Static IR drop was analysed at the workload's power with ideal supplies at
modelled bumps on a 50 um pitch (120 VDD and 72 VSS points on the M9 straps,
as the specification's power grid section sets out).

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - share of the 2% limit
   * - VDD
     - 9.8 mV, 1.40%
     - 70%
   * - VSS
     - 10.7 mV, 1.53%
     - 76%

The chip's drop down to the M9 straps adds to these. With 2% per rail for the
whole chip, the chip's grid keeps 0.60% on VDD and 0.47% on VSS.

Scan and test controls
----------------------

The block is full scan with 16 chains, each of one clock domain, and no
lockup latches. The chain lengths below are those of run 15-sixth-pass, whose
spare flops joined the chains. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. The
scan flop has only an inverted output, so a chain of odd length inverts its
data.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - ``scan_out`` against ``scan_in``
   * - 0 to 11, 13
     - ``clk``
     - 1,194
     - not inverted
   * - 12, 14
     - ``clk``
     - 1,193
     - inverted
   * - 15
     - ``cfg_clk``
     - 79
     - inverted

- ``scan_en`` = 1 shifts every chain and also enables every clock gate, so
  every flop is clocked in shift. Shift runs at 100 MHz on both clocks.
- ``test_mode`` = 1 bypasses both reset synchronizers, so the reset pins
  act directly.
- In functional mode the chip must hold ``test_mode`` and ``scan_en`` at 0.
- Only ``func`` and ``shift`` are constrained and timed. Capture with
  ``test_mode`` = 1 and ``scan_en`` = 0 has no constraints of its own, and
  no test patterns are delivered. The design-for-test notes describe how the
  chains are ordered and the shift simulation that checks them.

Spare cells
-----------

From release 1.1 the block carries 1,232 spare cells (144.5 um2) for
metal-only ECOs, in 56 clusters of 22: four INVx2, two BUFx2, three NAND2x1,
three NOR2x1, two AOI21x1, two OAI21x1, one XOR2x1, two AO22x1 (the
two-input mux), two SDFHx1 scan flops and a TIELOx1 that ties every input.

- Nine clusters stand along each lane strip's logic channel, three across
  the centre band under each SRAM column, and eight at the north edge beside
  the register bridge. The floorplan picture in the README marks them.
- 104 spare flops are clocked by ``clk`` and 8, in the north-edge clusters,
  by ``cfg_clk``. They hang on the free-running clock tree and are part of
  the scan chains, so an ECO rewires only their D and the loads of their QN.
  Their clock arrivals can lie outside those of the registers around them
  (the README's Status gives the figure), so an ECO that uses one must time
  its new paths at every corner, as the ECO level's timing step does.
- The gates are RVT after the leakage ECO and dont_touch. Cluster names
  follow the region, for example ``spare_lane1_8_nand2x1_0`` or
  ``spare_north3_flop_1``.

Metal-only ECO of release 1.1
-----------------------------

Release 1.1 (``srif_eco``) is the database of ``srif_vt`` with IRQ_MASK added
in metal. Every cell keeps its master and place, fill included, and sign-off's
frozen check passed with the base layers kept. The outline, pins, pin order
and supply straps are also those of release 1.0, because the base of release
1.1 was placed again on the same floorplan, so the chip's floorplan and grid
need no change.

- New logic: the MASK flop and the flop that holds the masked level are spare
  flops of cluster ``lane1_8`` (``spare_lane1_8_flop_1`` and
  ``spare_lane1_8_flop_0``), and 24 spare gates form the address decode of
  0x05, MASK's next state, the masked level and the read of bit 0. The masked
  level's flop drives the synchronizer's first stage alone.
- Changed nets: 47 (24 new, 15 existing nets that gained a load or lost one,
  6 spare tie nets, 2 spare flop outputs). Every other net keeps its wiring.
- Layers touched: M2 to M6 and the vias V1 to V5. M1, M7, M8 and M9 and every
  layer below M1 are unchanged.

.. list-table::
   :header-rows: 1

   * - spare type
     - used
     - left
   * - INVx2
     - 7
     - 217
   * - BUFx2
     - 0
     - 112
   * - NAND2x1
     - 6
     - 162
   * - NOR2x1
     - 9
     - 159
   * - AOI21x1
     - 1
     - 111
   * - OAI21x1
     - 0
     - 112
   * - XOR2x1
     - 1
     - 55
   * - AO22x1
     - 0
     - 112
   * - SDFHx1
     - 2
     - 110

Of the 26 spares used, 14 are in cluster ``lane1_8``, 9 in ``north4`` and one
each in ``lane1_7``, ``north0``, ``north5`` and ``north6``. Clusters
``lane1_8`` and ``north4`` are now mostly used, so a next ECO near the
sequencer or the register bridge takes its spares from ``lane1_6``,
``lane1_7``, ``lane0_8``, ``lane2_8`` and the other north-edge clusters. The
other 50 clusters are whole. The spare flops' clock arrivals are not
balanced with the registers around them (up to 45.6 ps outside their
region's arrivals at FF on ``srif_vt``), so an ECO that uses one must time its
new paths, as this one did.

Estimates
---------

The SRAM has a typical timing and power view only. What rests on it is an
estimate:

- setup at SS and hold at FF on every path that starts or ends at an SRAM
  pin, timed with the typical view and 10% derates each way. No port path
  passes through an SRAM, so the port timing models do not rest on it.
- the SRAMs' share of the workload power (40.6 mW) and of the leakage
  (1.03 mW).
- the IR drop figures, because they are taken at that power.
