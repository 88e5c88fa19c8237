Runs
====

One row a run that decided something. Times are at SS with the sign-off's
derates and uncertainty, hold at the worst corner that the run timed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - 1a8aaab
     - synthesis
     -
     -
     -
     -
     -
     - 16,819 with macros
     - first synthesis
   * - placement, 24 chains
     - 0254ff4
     - detailed placement
     - -69.7
     - -955
     - -1.47
     - 0.18 at global placement
     -
     - 18,700
     - placement at SS
   * - placement, 28 chains
     - 4f9413a
     - detailed placement
     - +1.86
     - 0
     - -0.32
     - 0.18 at global placement
     -
     - 18,749
     - placement at SS
   * - bench, coverage and mutants
     - ee5d9b0
     - RTL
     -
     -
     -
     -
     -
     -
     - testbench, coverage and mutants
   * - clock tree and routing, first pass
     - 4380da6
     - detailed routing, cut in its third iteration
     - -41.5 after hold repair at global route
     - -2,213
     - +2.5
     - 0 at global route
     - 6,470 after the second iteration
     - 20,387
     - clock tree and routing, first pass
   * - clock tree with chains by clock gate
     - 9ba89e8 and this commit's scan order
     - clock-tree stage; routing still running at the record
     - +6.13 at the clock-tree stage
     - 0
     - +7.01
     - not reached
     - not reached
     - 4,371 hold buffers
     - clock tree hold: scan chains by clock gate
   * - first routed database and whole sign-off
     - 6013f27
     - GDS; sign-off FAIL (routing, lvs, slack, clocks, electrical, record)
     - -32.7 extracted (-2.11 at global route)
     - -860
     - -15.8 at SS
     - 0 at global route
     - 36 router markers, all on M5 at the north edge
     - 9,909 cells, 62,756 placed
     - first routed database and whole sign-off run
   * - second routing pass
     - 49996ab
     - GDS; sign-off FAIL only on stale pending rows, else OPEN (slack,
       clocks, electrical)
     - -69.0 extracted (+17.7 at global route)
     - -524
     - -2.8 at SS
     - 0 at global route
     - 0 router markers; routing and lvs pass
     - 9,940 cells, 62,984 placed
     - second routing pass
   * - layer RC against extraction (on the second pass's database)
     - 73d95c4
     - analysis of a routed database
     - -15.7 at global route with fitted RC, against -69.0 extracted
     -
     -
     -
     -
     -
     - layer RC
   * - BIST collar compare in 32-bit groups
     - 7dc7593
     - RTL and synthesis; bench 12/12, coverage, mutants 28/30, gate
       simulation
     -
     -
     -
     -
     -
     - 16,473 synthesized, 34 more flops
     - design review F5
   * - closure pass, ECO stage and whole sign-off
     - 0fc8649
     - ECO database and GDS; sign-off FAIL on two stale pending rows and
       one hold endpoint and one port skew, else OPEN (slew)
     - +2.5 (-24.6 extracted before the ECO stage, -9.1 at global route)
     - 0
     - -1.4 at SS
     - 0 at global route
     - 0 router markers; routing, lvs and drc pass
     - 9,910 cells, 63,047 placed
     - closure pass; transition loop; clock tree; slew; size

   * - release run (``--release``) on the closure pass's database
     - 0fc8649
     - sign-off FAIL under the release bars: slack, clocks, electrical
     - +2.5
     - 0
     - -1.4 at SS
     -
     - routing, lvs and drc pass
     - 9,910 cells, 63,047 placed
     - closure pass
   * - second ECO round, run A (without the buffer beside weak drivers),
       whole sign-off, not recorded
     - 8f73c86 without that rule
     - second ECO round; sign-off FAIL on the stale hold and port skew
       pending rows, OPEN on one slew pin (329.1 ps at SS)
     - +10.2
     - 0
     - +7.5 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,920 cells, 63,141 placed
     - second ECO round
   * - release run: ``make signoff SIGNOFF_ARGS="--record --release"`` from
       a clean checkout
     - 8f73c86
     - final database (second ECO round) and GDS; SIGNOFF PASS, and SIGNOFF PASS under the release bars; own checks pass but for the size count
     - +10.6
     - 0
     - +7.5 at FF
     - 0 at global route
     - 0 router markers; routing, lvs and drc pass
     - 9,923 cells, 63,167 placed
     - release run; second ECO round
   * - release 1.1 ECO, first development run (random signatures only)
     - 4203503
     - ``9_eco`` routed; equivalence fails on ``u_ahb.state[3]``
     -
     -
     -
     -
     - 0 router markers
     - 16 cells added, 13 removed
     - functional ECO
   * - release 1.1 ECO, whole sign-off on the working build
     - aff6737
     - ``9_eco`` and GDS; SIGNOFF FAIL on ``record`` alone (no rows for a
       new configuration)
     - +10.6
     - 0
     - +7.5 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,924 cells, 63,172 placed
     - functional ECO
   * - release 1.1 run: ``make signoff SIGNOFF_ECO1_ARGS=--record`` from a
       clean checkout, release 1.0 stages reused by content
     - d1f7884, and 3cdacbb for release 1.1's sign-off
     - both databases; SIGNOFF PASS prs (29 passed) and SIGNOFF PASS
       prs_eco1 (29 passed, recorded); own checks pass but for the size count
     - +10.6
     - 0
     - +7.5 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,924 cells, 63,172 placed
     - functional ECO
   * - release 1.1 handshake fix, ECO development run on the working build
     - 72aa5b7
     - ``9_eco``; frozen and goals pass (30 cells added, 24 removed, 120
       nets rerouted)
     - +10.6
     - 0
     - +7.5 at FF
     -
     - 0 router markers
     - 29 gates added, 23 swept
     - handshake ECO
   * - release run: ``make signoff SIGNOFF_ECO1_ARGS=--record`` from an
       empty folder in a fresh clone, in three phases
     - 5e302cb, 72aa5b7, then 876059e
     - both databases; SIGNOFF PASS prs (29 passed) and SIGNOFF PASS
       prs_eco1 (29 passed, recorded); own checks pass but for the size
       count
     - +10.6
     - 0
     - +7.5 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,924 cells, 63,173 placed
     - handshake ECO
   * - release 1.2 run: ``make r12-eco`` and ``make signoff-r12`` in a fresh
       clone, routing restarted once after the capacity change
     - f3e4010, then e0ec2c9 and 2a38964
     - ``7_eco``; SIGNOFF FAIL prs_r12 (25 passed; failed structure, slack,
       electrical, goals); own scan check fails on six chains
     - -51.0
     - -425
     - +10.1 at FF
     - 5 in a probe after five extra iterations, 0 reported
     - 0 router markers; routing, lvs and drc pass
     - 9,432 cells, 59,553 placed
     - release 1.2
   * - release 1.2 second release run: ``make signoff-r12`` in the same
       clone, from the tree stage on
     - 05ff670
     - ``8_vt``; SIGNOFF FAIL prs_r12 (28 passed; failed goals: power
       52.519 mW against 52.5); own views check fails on ten buffers that
       drive nothing
     - +15.5
     - 0
     - +8.1
     - not reported
     - routing, lvs and drc pass
     - 9,481 cells, 60,056 placed
     - release 1.2
   * - release 1.2 third release run: the same clone from ``8_vt``
     - 4d4668e
     - ``8_vt``; SIGNOFF FAIL prs_r12 (26 passed; failed routing, drc on
       M1 minimum area, goals: power 52.518 mW); taken back
     - +15.4
     - 0
     - +8.1
     - not reported
     - 13 M1 minimum area markers from removed buffers' stubs
     - 9,478 cells
     - release 1.2
   * - release 1.3 ECO on release 1.1's rebuilt database, first sign-off
     - 7e951c2
     - ``10_eco``; SIGNOFF FAIL prs_eco2 (28 passed; failed electrical: slew
       at two clock gate copies' enables, 360.4 ps)
     - +10.5
     - 0
     - +4.3 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,932 cells, 63,221 placed
     - second functional ECO
   * - release 1.3 ECO with the copies' enable buffered
     - 7825e22
     - ``10_eco``; SIGNOFF PASS prs_eco2 (29 passed, recorded); own checks
       pass but for the size count
     - +10.5
     - 0
     - +3.9 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,932 cells, 63,222 placed
     - second functional ECO
   * - release 1.3 sign-off after the testbench's random idle fields
     - 3504518
     - ``10_eco``; SIGNOFF PASS prs_eco2 (29 passed, recorded); power
       55.03 mW
     - +10.5
     - 0
     - +3.9 at FF
     -
     - 0 router markers; routing, lvs and drc pass
     - 9,932 cells, 63,222 placed
     - second functional ECO
