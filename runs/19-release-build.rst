Release 1.1 from a clean clone
==============================

``make signoff`` from a clean clone of commit 97c2b5b, in an empty build
folder, with an empty HOME. It built every stage of the base tree (exported
from the base commit c3f1758) and of the ECO level, but did not run through
in one invocation: three defects of the release target stopped parts of it.
Each was fixed, and ``make signoff`` was invoked again in the same folder
from the fixing commit. The stages' content stamps rebuilt nothing that an
earlier invocation had finished.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - from, to
     - what it did
     - how it ended
   * - 97c2b5b
     - 08:12 to 11:10
     - base tree from synthesis to the leakage ECO, its GDS and routed
       timing, both levels' measurements; ECO patch started
     - six measurement targets stopped (below); stopped by hand during the
       ECO patch, once the first two defects were fixed
   * - 94e2180
     - 11:11 to 11:58
     - failed measurements again; ECO patch, finish, routed timing
     - the clock report failed on the spare flops, as on every level, and
       the base sign-off runs, which waited for every measurement, never
       started; stopped by hand once the patch was done
   * - 7fd47b9
     - 11:59 to 13:12
     - base sign-off runs, ECO level's GDS, timing, sign-off run and
       measurements, base measurements, hand-off views
     - ``srif`` SIGNOFF PASS; the ``srif_vt`` and ``srif_eco`` sign-off
       runs killed for lack of memory

The base tree took 2 hours 34 minutes from synthesis to the leakage ECO's
routed timing (detailed routing 74 minutes at 12 threads, 41.8 GB), and the
ECO patch 44 minutes at 8 threads.

Defects found
-------------

- The first invocation ran with an emptied environment (only PATH and HOME).
  The base tree's measurement scripts read FLOW_HOME from the environment, and
  six targets stopped without it. ``flow/flow.mk`` now exports it (94e2180).
  The stages themselves pass it on the command line and were not affected.
- Both base levels' scan-shift runs work in ``build/dft/shift`` and ran side
  by side; that of ``srif_vt`` failed. They now run one after the other
  (94e2180).
- The base levels' sign-off runs waited for every measurement, and the clock
  report fails on the spare flops, so neither base level was judged. The
  measurements are now a target of their own, whose verdict ``make signoff``
  reads at the end (7fd47b9).
- In the third invocation two sign-off runs (up to 17 GB each) ran beside the
  measurements' simulations, while a tree-stage trial (runs/18) ran in
  another folder, and the machine's 47 GB ran out: the kernel killed the
  ``srif_vt`` and ``srif_eco`` sign-off runs. ``make signoff`` now runs in
  phases of at most two heavy jobs (f174be7); that version has not been run.

Results
-------

.. list-table::
   :header-rows: 1

   * - part
     - where it ran
     - result
   * - ``signoff run signoff/srif.toml --release`` (base tree)
     - third invocation
     - SIGNOFF PASS, 28 checks; ``lock`` not applicable outside the project
       folder, which has no lock beside it
   * - ``signoff run signoff/srif_vt.toml --release`` (base tree)
     - by hand in the same folder, after the kill (a first rerun beside the
       other work was killed again)
     - SIGNOFF PASS, 29 checks (``lock`` not applicable)
   * - ``signoff run signoff/srif_eco.toml --release -D
       start=build/base/build/srif_vt``
     - by hand in the same folder, after the kill
     - SIGNOFF PASS, 29 checks (``lock`` not applicable); ``frozen`` passes
       with the base layers kept
   * - base measurements (utilization and chains, gated share, Vt shares,
       idle ratio, leakage, clock report, scan shift, reset run)
     - third invocation
     - all pass but the clock report on both levels (28 spare flop findings
       each); idle ratio 7.7% and 7.2%, leakage 155.40 to 43.61 uW (busy)
       and 205.50 to 52.38 uW (idle)
   * - ECO level's measurements
     - third invocation; the leakage by hand (``make eco-own-leakage`` with
       the release's variables), since its target waited for the killed
       sign-off run
     - all pass but the clock report (28 findings); idle ratio 7.2%,
       leakage 43.61 and 52.38 uW
   * - ``make handoff HANDOFF_LEVEL=srif_eco``
     - third invocation
     - views written, ``check_views`` PASS

The databases equal those of the level-by-level build of runs/15-sixth-pass
and runs/17-eco-level: the flow's routed timing (+47.9 ps setup at SS, +7.6
ps hold at FF on ``srif``), 12 hold delay cells, 106,102 cells, and the ECO
patch's 47 nets with +3.7 ps of setup at SS. Sign-off's 103 figures of
``srif`` and 108 each of ``srif_vt`` and ``srif_eco`` equal those of the
level-by-level ``--release`` runs but the RTL simulation's run time.
