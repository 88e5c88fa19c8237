Release 1.1: functional ECO of the DATA write after a fabric reset
===================================================================

Release 1.0 let a DATA_LO or DATA_HI write change the held command data
while a command from before a fabric reset was still crossing to ``clk``.
It was safe only while the core copied the data within 5.3 ns. Release 1.1
makes such a write wait until the command handshake is idle, as a
functional ECO on the released database (``build/prs/8_eco.odb``). The RTL
and test change is ``eco/prs_eco1.patch``, applied by ``make eco1-src`` to
a copy in ``build/prs_eco1/src``. Its sign-off configuration is
``signoff/prs_eco1.toml``.

Test first
----------

The ``fabric_reset`` run gained two more reset pulses, each cutting a
BANK_WRITE two ``hclk`` cycles after the command's address phase, with a
DATA write in the first cycle after the reset ends and ``clk`` slowed to
8 ns for that window. At 8 ns the core copies the held data 16 to 24 ns
after the request rises, and the 1.0 write lands after 12 ns. The run then
sends frames at the specification's clocks whose fields depend on the two
entries, and reads DATA_LO and DATA_HI back. ``make eco1-test-release``
runs the patched testbench on the 1.0 RTL (at commit 3cdacbb; the first
version of the case failed on the same beat with sequence number 327):

.. code-block:: text

   run/test=fabric_reset fails on the released RTL: BENCH FAIL: cycle 1413: stream 2
   seq 6209 beat 4: expected data 28e112b5 container bc last 1 error 0, seen data
   00000000 container ff last 1 error 1
   eco1-test-release: PASS

The other eleven runs pass on the 1.0 RTL, and all twelve pass on the
patched RTL. In a sweep on the 1.0 RTL the run passed with ``clk`` at 5 ns
and failed from 6 ns up. Given the patched RTL's passing report, the
script that judges this run prints ``FAIL passes: run/test=fabric_reset
passes on the released RTL`` and exits 1.

The RTL change broke eleven of the twelve runs at first, because a DATA
write right after a command now waits for the acknowledge to fall. The
testbench check was changed to allow extra wait states on the first DATA
write after a CMD only, and to hold every read and every other DATA write
to one wait state.

The ECO stage
-------------

``scripts/eco_cones.py`` compares the netlists of the released and the
patched RTL, both from ``flow/synth.tcl``. Synthesis restructured the logic
throughout (5,230 endpoints differ in structure), so cones are compared by
function: both netlists are simulated on 16,384 random vectors at the
registers, clock gates, macros and ports. Five endpoints change:
``u_ahb.hreadyout``, ``u_ahb.state[0]``, ``u_ahb.state[3]`` and the enables
of ``u_ahb.u_lo_icg`` and ``u_ahb.u_hi_icg``. Their new cones are copied
down to nets that the database already has, and 18 gates are new.

The first development run reused nets on random signatures alone. Sign-off
equivalence then failed: ``1 of 12877 registers' next states differ from
the synthesised netlist: u_ahb.state[3]``. The patched cone reads the
address-legality decode (``haddr[11:5]`` zero, word size, NONSEQ or SEQ),
which no random vector reached, so its signature was constant and matched
an unrelated net. A net is now reused only where enumeration over its
leaves (at most 22) proves it equal. The decode is then found in the
database, and two nets whose support was too wide are copied.

``flow/eco_patch.tcl`` builds the gates, moves the five endpoints to them,
sweeps the 13 gates that then drive nothing, and places each new cell at the
mean place of its drivers and loads. In the first run a cell was placed at
the mean of every pin on its nets, and the reset net pulled one 33 um away
from its cone. Slack on the five endpoints before legalisation, with the
released extraction on the old nets, was at least +641 ps for setup and
+30.6 ps for hold, so no repair was run. ``flow/eco_finish.tcl``, the
legalize-and-route block shared with any later ECO stage, locks every
start cell for legalisation, reroutes the 54 nets on new cells and on cells
that lost a load, and fills again. Detailed routing took 18 minutes and
ended with 0 violations and 0 antenna violations.

Goals were written from the patch before the ECO's sign-off: at most 28
added cells (18 gates and two hold buffers for each endpoint) and at most
120 rerouted nets (54 touched, and about as many neighbours that the router
may rip up).

Sign-off
--------

A sign-off of ``prs_eco1`` on the working build (``build/signoff/
prs_eco1_dry``, commit aff6737) passed every check but ``record``, which
needs rows for a new configuration in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL prs_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The release sign-off of both configurations is the release 1.1 run below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``8_eco``)
     - release 1.1 (``9_eco``)
   * - cells added, removed, moved
     - 
     - 18, 13, 0
   * - nets rerouted
     - 
     - 70
   * - placed cells
     - 63,167
     - 63,172
   * - setup WNS at SS
     - +10.6 ps
     - +10.6 ps
   * - hold WNS at SS, TT, FF
     - +9.9, +15.5, +7.5 ps
     - +9.9, +15.5, +7.5 ps
   * - worst slew at SS, TT, FF (limit 320 ps)
     - 285.6, 265.8, 263.4 ps
     - 285.6, 265.8, 263.4 ps
   * - port register skew, ``clk`` at SS (limit 53.3 ps)
     - 44.1 ps
     - 44.1 ps
   * - static IR drop, VDD and VSS
     - 1.242%, 1.220%
     - 1.250%, 1.224%
   * - power at the workload, SS
     - 54.57 mW
     - 54.34 mW
   * - lines and branches covered, ``prs_ahb``
     - 30 of 31 and 20 of 20
     - 30 of 31 and 22 of 22

Coverage of ``prs_ahb`` is counted from the coverage points of both runs'
line coverage. Its one uncovered line block is the default arm of the bus
state machine in both. The power and drop differ from release 1.0's because
the workload run's activity changed with the testbench, not the layout: the
sign-off on the working build, with the first version of the case, read
54.07 mW and 1.240% and 1.216%. The figures of release 1.1 here are from
its sign-off at 3cdacbb.

Release 1.1 run
---------------

.. list-table::
   :header-rows: 1

   * - phase
     - commit
     - start (UTC)
     - wall time
     - result
   * - 1, ``make signoff SIGNOFF_ECO1_ARGS=--record`` in a fresh clone,
       ``build/prs`` seeded with release 1.0's clean build
     - bb4460b
     - 2026-12-23T20:10:12Z
     - 33 min, stopped
     - every 1.0 stage current by content; the ECO built (``9_eco.odb`` of
       the same sha256 as the working build's); stopped at the views,
       whose stages still wrote into ``build/prs``. The view stages now run
       with the ECO's folder.
   * - 2, the same in the same clone after a fast-forward pull
     - d1f7884
     - 2026-12-23T20:46:32Z
     - 45 min
     - views built; ``SIGNOFF PASS prs: 29 passed``; release 1.1's
       sign-off killed by the out-of-memory handler after its mutants
       check; own checks on both databases pass but for the size count
   * - 3, ``signoff run signoff/prs_eco1.toml --record`` alone in the same
       clone after a fast-forward pull and ``make eco1-src``
     - 3cdacbb
     - 2026-12-23T21:39:26Z
     - 26 min
     - SIGNOFF PASS prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start at aff6737, 22 minutes before phase 1, was stopped to make
the first sign-off of the new configuration record its figures. Commit
3cdacbb changes only the testbench and cases inside the patch, so the
database and netlists of phase 2 stand for it.

Review draws
------------

``signoff run signoff/prs_eco1.toml --only drc,mutants --seed N``, each with
its own ``--out``, on the ECO database of the working build (the same
``9_eco.odb`` by sha256 as the release 1.1 run's) with the testbench of
commit d1f7884:

.. list-table::
   :header-rows: 1

   * - seed
     - DRC (69 of 345 windows each)
     - mutants, all (at least 26 of 30)
     - mutants, control (at least 14 of 20)
   * - default (sign-off run)
     - pass
     - 28 of 30
     - 19 of 20
   * - 2
     - pass, 195,075 stock markers not judged
     - 19 of 30, fail
     - 18 of 20
   * - 3
     - pass, 202,868 stock markers not judged
     - 22 of 30, fail
     - 19 of 20
   * - 5
     - pass, 191,874 stock markers not judged
     - 27 of 30
     - 16 of 20
   * - 7
     - pass, 192,922 stock markers not judged
     - 23 of 30, fail
     - 18 of 20

No DRC marker was found in any draw. Together the five draws cover up to
345 windows, fewer where they overlap. Three of the four other seeds fail
the mutant bar. Every survivor lies in logic that release 1.0 already had,
and none on a line that the patch changes.

The testbench of the next commit catches more of them. Sequence numbers
now step by an odd constant, so every bit of ``in_seq`` and ``fld_seq``
toggles. The ``bist`` run reads STATUS for busy after each BIST_START and
puts a stuck bit in every way bank and one in a header buffer's fifth
compare group. ``misc`` ends with a TABLE_CLEAR followed by frames that
must miss every stash slot, and loads a rule per bank that goes on with
shift 14. ``errors`` sends the transition with no field on extractor 0 to
both engines. With it (commit 3cdacbb, mutants alone, one run a seed),
seed 2 catches 22 of 30 (20 of 20 in control logic), seed 3 25 (19), seed 5
27 (16) and seed 7 23, so seeds 2, 3 and 7 stay under the bar. The default
draw catches 28.

Survivors that remain, by the reasoning of that work:

* Power only: way bank, action table and header buffer chip enables held
  at 1 (default draw, seeds 2, 5 and 7).
* Redundant logic: ``done_hold`` not set on BIST_START (the synchronized
  done has always fallen before the acknowledge), the collar's check gate
  without terms that ``bist_check`` already implies, ``cfg.accept`` also
  true in the BIST state (it reloads registers that cannot change then).
* Choices that the specification leaves free: ingress slot and engine
  steering (seed 2 20 and 26, seed 3 21, 28 and 103, default 95). The
  ``linerate`` run's bound of 6 cycles of lag is far above the measured 3,
  so it cannot tell these apart.
* Not found at the ports yet: engine 1 extractor 1's byte select (seed 2
  27), the BIST checkerboard's odd bit (seed 3 22), the loader's in-flight
  check of context 3 (seed 3 26), a context write-back bit (seed 3 1), the
  stash entry clock inverted (seed 2 11, seen only with delays), and the
  seven survivors of seed 7, which were not analysed.

What failed or went unchecked
-----------------------------

* This session's first clean rebuild of release 1.0 was killed by the
  kernel's out-of-memory handler 148 minutes in, during detailed routing,
  because a sign-off and two review draws ran beside it. The clean run
  below therefore takes the 1.0 stages from the clean build of the release
  run of 1.0, with the same inputs by content.
* Hold on the new cones was judged before routing with no parasitics on
  the new nets; the sign-off's extracted timing is the measure.
* The review of the change found a fault that the ECO does not fix (design
  review E2): a core reset of one or two cycles next to a command can leave
  the handshake out of step when ``clk`` is 3.5 ns or slower.
