SRIF unit design for test
=========================

The SRIF unit is full scan. Every flop is an SDFH scan flop after the scan
stage of the flow, and the stitch stage joins them into 16 chains after
global placement. Shift runs at 100 MHz on both clocks with ``test_mode`` = 1
and ``scan_en`` = 1. There are no lockup latches, because every chain holds
the flops of one clock only.

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - scan pins
   * - 0 to 14
     - ``clk``
     - the core flops, shared out evenly (lengths differ by at most one)
     - ``scan_in[k]``, ``scan_out[k]``, south edge
   * - 15
     - ``cfg_clk``
     - every configuration flop
     - ``scan_in[15]``, ``scan_out[15]``, south edge

A flop's clock is found by tracing its CLK pin back through buffers and clock
gates to the ``clk`` or ``cfg_clk`` port. A flop that reaches neither stops
the stage.

The core flops are cut into 15 strips of equal count from west to east. The
strips go to chains 0 to 14 in the west-to-east order of the chains' scan
pins, so a chain lies above its own pins. Each chain runs north through the
west half of its strip and back south through the east half, and both of its
ends sit near the south edge. Within a half the flops follow a serpentine over
horizontal bins. The stage tries several bin heights (0 to 17 um) for each
half and keeps the shortest path.

Rules that the stage holds:

- ``scan_in[k]`` feeds the first SI, each QN the next SI, and the last QN
  drives ``scan_out[k]``. The RTL ties ``scan_out`` low. The stage removes
  those tie cells and their nets.
- No chain starts or ends on the first stage of a synchronizer (the
  ``first_stage`` flops of ``u_rst_sync``, ``u_cfg_rst_sync`` and the
  ``srif_sync`` instances in ``u_regs``). A first stage at either end swaps
  places with the nearest other flop, so it sits inside the chain and its QN
  reaches no port.
- Every ICG has its SE on ``scan_en``, so shift clocks every flop. The RTL's
  ``srif_clock_gate`` instances have it from the start, and the flow's scan
  stage moves the gates inferred at synthesis off their tie. The stitch stage
  moves any gate that is still elsewhere and reports how many it moved.

Spare flops
-----------

The 112 spare flops (104 in ``clk``, 8 in ``cfg_clk``) are scan flops like the
others. Their CLK pins are on the free-running clock roots and their SE pins
on the nearest flop's scan enable net, so the stitch stage finds their domain
as it finds any other flop's and shares them out with the chains of their
strip. Their D is tied low. A metal-only ECO that uses one rewires its D and
the loads of its QN, and leaves its chain links as they are, so chain lengths
and shift timing stay those of the base.

Polarity
--------

The SDFH cell has only QN, so every flop inverts. The data at ``scan_out[k]``
is the data at ``scan_in[k]``, delayed by the chain length in shift cycles and
inverted when the length is odd. Test patterns must be generated with each
chain's polarity, which the shift simulation prints.

Stitch stage
------------

``flow/scan_stitch.tcl`` reads the globally placed database and writes the
stitched one. It runs from the project root:

.. code-block:: sh

   SRIF_STITCH_INPUT=build/srif/global_place.odb \
   SRIF_STITCH_OUTPUT=build/srif/scan_stitch.odb \
   openroad -no_init -threads 2 -exit flow/scan_stitch.tcl

The variables default to those two paths. Beside the output database the
stage writes ``scan_stitch_chains.tsv``, one line for each flop in shift
order (chain, position, clock, instance). The clock-tree stage reorders the
chains and writes ``cts_chains.tsv`` in the same form.

The stage ends with the chain check of ``scripts/scan_check.tcl``. It traces
every chain from ``scan_in[k]`` to ``scan_out[k]`` through the database as
written, following buffers on the scan path, and stops the run on any of:

- a scan flop in no chain, or reached twice;
- a chain that forks, breaks, or holds a flop of the other clock;
- a chain that starts or ends on a synchronizer's first stage;
- ``clk`` chains whose lengths differ by more than one;
- an ICG or scan flop whose SE does not reach the ``scan_en`` port through
  buffers;
- a flop that is not an SDFH.

The check also runs alone on a later database, for example after clock tree
synthesis:

.. code-block:: sh

   SRIF_SCAN_DB=build/srif/detail_place.odb \
   openroad -no_init -threads 2 -exit scripts/scan_check.tcl

Shift simulation
----------------

``scripts/scan_shift.sh`` shifts patterns through every chain of a netlist
and checks what comes out:

.. code-block:: sh

   scripts/scan_shift.sh build/srif/scan_stitch.odb [CHAINS.tsv]
   scripts/scan_shift.sh NETLIST.v CHAINS.tsv

From a database it writes the netlist with ``write_verilog`` (no power pins,
physical cells left out). The chain list defaults to the one beside the
input. Its output goes to ``build/dft/shift`` (``SCAN_SHIFT_OUT`` moves it),
and it exits with 0 only when it prints ``SCAN SHIFT PASS``.

The steps are:

1. The chain list must name every scan flop of the netlist exactly once, so
   the lengths that the testbench checks cover every flop.
2. ``tb/srif_scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1, runs both
   clocks at 10 ns in phase, and drives every ``scan_in`` on the falling
   edge. Each chain gets an isolated one and an isolated zero in runs of
   eight, alternating bits and square waves, then bits of its own 32-bit
   LFSR. The pattern is 128 bits longer than the longest chain, and the run
   lasts the pattern plus the longest chain.
3. A chain passes when every ``scan_out`` sample after its length equals the
   input from that many edges before, with the chain's polarity, and no such
   sample is unknown. On a failure the bench prints the first bad edge and
   any other latency and polarity at which the pattern does arrive.
4. Verilator (``-j 2``) runs the bench three times, with every flop and latch
   starting at zero, at one and at random values. Icarus runs it once more in
   four states from unknown flops, which is the check for X.

The combinational cells come from the kit's Verilog models. The kit's SDFH
model keeps its state in a UDP, which Verilator updates at once. A flop behind
another then took the new value at the same edge, and with the kit's
sequential models three chains came out two or three flops short. The scan
flop is therefore ``tb/scan/SDFHx1_ASAP7_75t_R.sv`` with a nonblocking update.
The kit's ICG also holds its latch in a UDP, and the project's own
``tb/models/ICGx1_ASAP7_75t_R.sv`` stands in for it. The SRAM is
``tb/models/fakeram_256x128.sv``. The kit models RVT only, so the simulation
copy of the netlist renames LVT and SLVT cells to their RVT twins and every
SDFH and ICG drive to the x1 cell. Function is the same in each case.

Results
-------

The stitch stage of the main flow ran on the full-size globally placed
database of commit 8b68324 (17,874 scan flops, 315 clock gates, all with SE
already on ``scan_en``). The shift script then ran on the stitched database
(``build/srif/scan_stitch.odb``), before the clock tree.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - polarity
     - scan wire (estimate)
     - shift result
   * - 0 to 11, 13
     - ``clk``
     - 1,187
     - inverting
     - 1,544 to 2,113 um
     - PASS in all four runs
   * - 12, 14
     - ``clk``
     - 1,186
     - not inverting
     - 1,635 and 1,825 um
     - PASS in all four runs
   * - 15
     - ``cfg_clk``
     - 71
     - inverting
     - 716 um
     - PASS in all four runs

The scan wire is the Manhattan path through the flop centres and out to the
pins, 26,710 um in all. The five synchronizer first stages sit inside chains
6, 8 and 15. The shift script took 436 s: 241 s to write the netlist and
build it in Verilator, 7 s in Icarus and 188 s for the four runs of 2,502
cycles. The run on the final netlist is recorded in the first full pass's
run record.

Stitching by placement ignores the clock tree, so neighbours in a chain often
hang on different gated branches. In the first full pass, 12,505 endpoints
missed hold at the fast corner after the tree, most of them scan inputs, and
the hold repair inserted 11,944 buffers without meeting hold.

The clock-tree stage therefore orders every chain again once the tree is
built (``flow/scan_reorder.tcl``). A chain keeps its flops, but visits them
leaf net by leaf net in placement order, and the two halves of a chain (up
the west side of its strip and down the east side) are ordered apart. Each
end of a chain gets the nearest flop whose clock arrives within 25 ps of its
clock's mean at both corners, because the first and last flops are
registers at ports (``scan_in``, ``scan_out``). The stage writes the new
order to ``build/srif/cts_chains.tsv``, which the shift simulation of the
final netlist reads. In the second pass this gave 4,387 links between leaf
nets out of 17,858, 62,323 um of flop-to-flop scan wire (26,272 um before),
5,677 hold endpoints after the tree and 6,406 hold buffers, with hold met.

The flow's timing repair reads the functional SDC, which holds ``scan_en`` at
0 and gives the reset inputs no hold relation. A whole sign-off run on a
routed trial (runs/11-third-pass) found 55 to 62 hold misses in shift mode,
up to -126 ps at SS, from ``scan_en`` into the scan enables and from
``rst_n`` and ``cfg_rst_n`` into their synchronizers. The route and ECO
stages therefore repair hold a second time with those relations added for
the repair only: ``scan_en`` switches against both clocks from their mean
arrival with no minimum delay, as in the shift SDC, and the resets get their
hold relation back. In the third pass this found 55 endpoints on
global-route wires and met all of them.

Earlier, on a trial database of 2,468 scan flops, the stitch stage took 4 s
and the shift script 58 s.

Each check was seen to fail on a scratch input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - netlist with the SI of chain 6, position 80, moved to the QN of
       position 78
     - shift FAIL on chain 6 in all four runs: the pattern arrives after 161
       edges, inverted
   * - netlist with the SI of chain 9, position 50, left open
     - shift FAIL on chain 9, 291 unknown samples in the four-state run
   * - netlist with an unknown cell, and a missing input
     - shift FAIL on the Verilator error and on the missing file
   * - database with the SI fault of chain 6
     - chain check FAIL: chain 6 breaks after 79 flops, 83 flops in no chain
   * - database with a flop of chain 15 moved onto ``clk``
     - chain check FAIL: chain 15 holds a ``clk`` flop
   * - database with an ICG SE on a new tie cell
     - stitch moves it to ``scan_en`` and removes the tie, check PASS (this
       case is meant to pass)
   * - database from before the scan swap
     - stitch FAIL: 2,468 DFFHQN flops cannot be stitched

Open points
-----------

- The flow's detailed placement still reads the globally placed database. It
  must read the stitched one for the chains to reach the layout.
- The stage connects the last QN straight to ``scan_out`` and the first SI
  straight to ``scan_in``. Repair after placement must buffer those paths.
- Shift is simulated without delays. Hold on the scan paths is for static
  timing in the shift mode, and capture is not simulated here.
- The chain lengths of the full-size RTL are not known yet. They follow from
  its flop count once the flow has placed it.
