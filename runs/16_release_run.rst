Release run: make signoff from a clean checkout
===============================================

A fresh clone of the repository with an empty build folder, so that every
result is rebuilt from committed files, then the whole sign-off with its
figures recorded and the own checks beside it, then the release bars.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - phase
     - commit
     - start (UTC)
     - wall time
     - result
   * - 1, ``make eco`` up to the first ECO round's GDS
     - d5db740
     - 2026-12-23T05:07:40Z
     - 201 min
     - every stage built
   * - 2, ``make signoff SIGNOFF_ARGS="--record --release"``
     - 8f73c86 (fast-forward ``git pull`` in the same clone)
     - 2026-12-23T08:29:08Z
     - 34 min, stopped
     - built the second ECO round, its extraction, GDS and picture; the
       sign-off stopped at once with ``SIGNOFF ERROR: CI and releases compare
       figures with the record; write it in a run of your own``, and the run
       was stopped while the own checks built the views
   * - 3, ``make signoff SIGNOFF_ARGS=--record``
     - 8f73c86
     - 2026-12-23T09:06:03Z
     - 22 min
     - SIGNOFF PASS; own checks pass but for the size count
   * - 4, ``signoff run signoff/prs.toml --out build/signoff/prs_release --release``
     - 8f73c86
     - 2026-12-23T09:27:36Z
     - 20 min
     - SIGNOFF PASS under the release bars

From an empty folder to the signed-off database took 257 minutes of wall
time (phases 1 to 3). A first start of phase 1 was stopped after 34 minutes
by a command meant for another run and started again from an empty folder.
A first start of phase 3 found no lock to compare (``N/A lock``), since the
clone sat outside the work area; it was stopped at once and run again with
the work area's lock reachable from the clone, and the lock check then
passed.

Every stage's stamp holds the content of its inputs, and no input of the
stages up to the first ECO round changed between d5db740 and 8f73c86, so
phase 2 found them current. The rebuilt databases are the same as those of
the working build folder: the stamps of synthesis, floorplan, both placement stages, the cts stage,
routing, ``6_final`` and
``7_eco`` hold the same output hashes (the SPEF and GDS files differ only in
their dates), detailed routing reported the same marker count after each of
its nine iterations, and ``8_eco.odb`` has the same sha256 as run B of the
second ECO round record.

Sign-off (phase 3)
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  crossings    8 of 8 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  grid         7 of 7 items passed, 377 s
   PASS  macros       15 of 15 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  electrical   19 of 19 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 592 s
   PASS  slack        54 of 54 items passed, 600 s
   PASS  corners      14 of 14 items passed, 600 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  rtl          6 of 6 items passed, 788 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  drc          3 of 3 items passed, 974 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  constrained  26 of 26 items passed, 1188 s
   PASS  clocks       24 of 24 items passed, 1188 s
   PASS  sdc          30 of 30 items passed, 1189 s
   PASS  routing      5 of 5 items passed, 1268 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

N/A also for frozen (nothing frozen), antenna (the kit has no antenna
rules), rebuilt (no rebuilt view) and faults (no fault listed). Phase 4
ended ``SIGNOFF PASS prs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its record check comparing with the figures that
phase 3 wrote.

Own checks (phase 3)
--------------------

.. code-block:: text

   check-scan: PASS 28 chains, 12877 flops, each pattern out after exactly its chain's length (164 to 471 shifts)
   check-reset-x: PASS in_ready, fld_valid, fld_last, fld_error, hreadyout and hresp known over 36 clk and 20 hclk cycles after 20 of each
   FAIL count: 63167 placed cells, +26.3% against the planned 50,000, a miss beyond 25%
   ok   utilization: 51.8% of the core at the floorplan (7487 um2 cells, 8906 um2 macros), target 53% +- 2%
   ok   slvt: 1657 of 63167 placed cells are SLVT (2.6%), at most 25%
   check-macro-hold: PASS 48 pin groups (1192 pins) meet hold at FF with the macros' 50 ps, worst 27.4 ps
   check-views: PASS 670 ports; LEF 670 signal pins, 12 landing areas; Liberty ss clock-to-output 537.8 ps, tt clock-to-output 389.4 ps, ff clock-to-output 304.6 ps; SPEF 63909 nets

The size count stays a listed miss against the specification's estimate
(``signoff/pending``, plan Size), so ``make signoff`` exits with an error.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass (first ECO round, 0fc8649)
     - release run (second ECO round, 8f73c86)
   * - setup WNS at SS
     - +2.5 ps
     - +10.6 ps
   * - hold WNS, SS, TT, FF
     - -1.4 ps at SS
     - +9.9, +15.5, +7.5 ps
   * - port register skew, ``clk``
     - 68.6 ps (limit 53.3)
     - 44.1 ps
   * - pins over 320 ps, SS, TT, FF
     - 115, 81, 87
     - none; worst 285.6, 265.8, 263.4 ps
   * - clock pin slew at TT
     - within 60 ps
     - 46.7 ps worst
   * - static IR drop, VDD and VSS
     - 1.242%, 1.220%
     - 1.242%, 1.220%
   * - power at the workload, SS
     - 54.57 mW
     - 54.57 mW (macros 37.19 mW, estimate)
   * - placed cells
     - 63,047
     - 63,167
