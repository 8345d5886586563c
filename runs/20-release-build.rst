Release 1.1 by one make signoff
===============================

``make signoff`` from a clean clone of commit 4db2ff3 into an empty build
folder, with an empty HOME, in one invocation. It exported the base commit
c3f1758 into ``build/base``, built the base tree from synthesis to the leakage
ECO and its GDS, built the ECO level on that tree's ``srif_vt``, and ran the
sign-off runs with the release bars and the project's scripts in the phases
of ``flow/release.mk``. The commit is the first with the four-state reset run
on the release 1.1 RTL (``make eco-own-xcheck``) among the ECO level's
measurements, and the clock report's miss in ``signoff/pending``.

Three CI dry runs ran beside the base tree: two passed, and a memory guard
stopped one during detailed routing (below). They took CPU from the base
tree, whose stages ran slower than in runs/19-release-build.

Phases
------

Times are UTC on the day of the run. The invocation started at 00:03.

.. list-table::
   :header-rows: 1

   * - phase
     - from, to
     - what it did
   * - base tree to the leakage ECO (``base-vt``)
     - 00:03 to 03:30
     - synthesis (4 minutes), floorplan, global placement (20), tree stage
       (8), route stage (113, of which detailed routing 97 at 12 threads,
       40.5 GB at its peak), ECO, hold and finish stages, routed timing,
       leakage ECO (20) and its routed timing
   * - base GDS and timing beside the ECO patch (``base-build``,
       ``eco-build``)
     - 03:30 to 04:31
     - GDS, shift-mode timing and netlists of both base levels; the ECO
       patch (54 minutes at 8 threads), its finish, routed timing and GDS
   * - the ECO level's sign-off run beside the base measurements
       (``eco-release``, ``base-measure``)
     - 04:31 to 05:32
     - ``signoff run signoff/srif_eco.toml --release`` (29 minutes); the
       project's scripts on both base levels, two at a time
   * - both base sign-off runs (``base-release``)
     - 05:32 to 05:57, stopped
     - ``signoff run --release`` on ``srif`` and ``srif_vt`` in the base
       tree, side by side. At 05:40 the kernel killed the ``srif`` run for
       lack of memory (below). The invocation was stopped at 05:57 before
       the ``srif_vt`` run ended; every check that it had finished, the
       last ``lvs``, had passed
   * - the ECO level's measurements beside the views (``eco-measure``,
       ``release-handoff``)
     - not reached
     - the ECO level's measurements ran by hand from 05:18, in the same
       folder and with the release's variables (below); the views were not
       written

The CI dry runs beside it: one of commit 4db2ff3 from 00:04 to 00:45 (it
passed), one of commit 82f0002 that a memory guard stopped at 01:44 during
its early sign-off run, while detailed routing held 39 GB, and a second one
of 82f0002 from 02:40 to 03:30 (it passed). The base tree took 3 hours 27
minutes to the leakage ECO's routed timing, against 2 hours 34 minutes in
runs/19-release-build without them.

Results
-------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``signoff run signoff/srif_eco.toml --release -D
       start=build/base/build/srif_vt``, inside ``make signoff``
     - SIGNOFF PASS, 29 checks (``lock`` not applicable outside the project
       folder); ``frozen`` passes with the base layers kept, ``record``
       passes
   * - base measurements, inside ``make signoff`` (utilization and chains,
       gated share, Vt shares, leakage, idle ratio, clock report, scan
       shift, four-state reset run)
     - all pass but the clock report on both levels (28 findings each, up
       to 45.4 ps at FF on ``srif`` and 45.6 ps on ``srif_vt``); idle ratio
       7.7% and 7.2%, leakage 155.40 to 43.61 uW (busy) and 205.50 to 52.38
       uW (idle); ``measure.status`` 1
   * - the ECO level's measurements, by hand (``eco-own-*`` with the
       variables of ``flow/release.mk``)
     - utilization and chains, gated share (97.9%), Vt shares (RVT 96.8%),
       scan shift, the four-state reset run on the release 1.1 RTL and the
       leakage (43.61 and 52.38 uW, as its start) pass; the clock report
       fails (28 findings, up to 45.6 ps at FF); the idle ratio was stopped
       during its netlist build (below)

The flow's own figures equal those of runs/19-release-build: routed timing
of ``srif`` +47.9 ps setup at SS and +7.6 ps hold at FF, 106,102 cells, the
leakage ECO's 29,653 cells to RVT with +8.0 ps setup at SS, and the ECO
patch's 47 changed nets with +3.7 ps setup and +30.2 ps hold on the patch's
own paths. The ``srif_eco`` sign-off run's figures are those of the README:
setup +3.7 / +223.4 / +322.1 ps and hold +46.0 / +27.5 / +14.1 ps at SS / TT
/ FF in ``func``, IR drop 1.53%, 106,102 cells, none added, removed,
resized or moved. The five figures that ``runs/signoff.csv`` holds
rounded (areas, power, wire length) agree with it to their rounding.

The ECO level's idle-ratio run, started by hand at 05:18, was still
building its netlist simulation when the two base sign-off runs started at
05:32. At 05:40 the machine's 47 GB ran out and the kernel killed the
``srif`` sign-off run (10 GB). The idle run was then stopped, so that the
``srif_vt`` run could go on. This is the failure that the phases of ``make
signoff`` exist to prevent (runs/19-release-build): nothing heavy may run
beside the two base sign-off runs, also not by hand.

The four-state reset run on the release 1.1 RTL (``make eco-own-xcheck``)
passed: STATUS, ID, IRQ and IRQ_MASK read their reset values, and no
control output was unknown over 1,200 ``clk`` and 297 ``cfg_clk`` cycles.
The ECO level's idle ratio read its windows from the patched RTL's workload
run, equal to the base RTL's (216,438 to 262,481 ns busy, 190,526 to
215,525 ns idle).

Not run
-------

- ``signoff run --release`` on ``srif`` and ``srif_vt`` inside this
  invocation: the first killed, the second stopped before its end. Both
  gave SIGNOFF PASS with ``--release`` on the same databases in
  runs/17-eco-level and runs/19-release-build.
- The ECO level's idle ratio with the patched sources (``--sources``): its
  RTL run gave the windows above, and its netlist run was stopped. It gave
  7.2% on the same database with the base sources in runs/19-release-build.
- ``make handoff HANDOFF_LEVEL=srif_eco`` and ``check_views``: not run here;
  they passed on the same database in runs/19-release-build.
- All five phases in one invocation: about six and a half hours on this
  machine with the CI runs beside it, so no invocation has yet run them all.
