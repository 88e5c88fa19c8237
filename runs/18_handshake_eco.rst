Release 1.1: the command handshake under a core reset
=====================================================

The first patch of release 1.1 made DATA writes wait while a command
handshake is open (run record of the functional ECO). Its review found a
second fault in the same crossing, design review E2, which release 1.0 has
as well. A core reset of one or two cycles of ``clk`` next to a CMD lets the
bus side see a stale low core ready, end the CMD with ERROR and drop the
request, while the core has already left reset. The core then takes the
request late, after the next DATA_LO write, and carries it out with mixed
data, and the following commands' responses run one command behind. This
record covers the fix, its test, the ECO built from the whole patch and the
release run of both releases from a clean checkout.

The change
----------

The fix is in the same patch, ``eco/prs_eco1.patch``, so release 1.1 is
still one ECO on release 1.0's database. It keeps the four-phase rule on
both sides through either reset.

* ``prs_ahb``: once raised, the request falls only on the acknowledge, and
  no reset clears it. WAIT_ACK is as in the first patch: an acknowledge
  ends the command with its ``cmd_error``, and core ready low without one
  ends it with ERROR, with the request left up for the core to answer.
* ``prs_cfg``: the acknowledge is kept through a core reset and falls only
  once the core has seen the request low. In ``IDLE``, with core ready low,
  the request high and no acknowledge up, the core answers with an
  acknowledge and ``cmd_error`` high, and carries nothing out. Core ready
  rises once the request has fallen, as before. ``cmd_error`` and the
  acknowledge are written only out of reset.

The interface specification gains the section Command handshake and core
reset, and its DATA write table, power-up paragraph and ``rst_n`` section
follow the change.

Review of the fix
-----------------

The first version of the fix cleared the request while both resets were
asserted, answered a stale request with the old ``cmd_error``, and let the
core reset clear the acknowledge. Its review simulated ``prs_ahb`` and
``prs_cfg`` together with random bus traffic and, at each CMD, a fabric
reset, a core reset of one, two or more cycles, both in either order, or a
stopped ``clk``, checked at the two modules' ports (design review E6 to
E12). Synchronizers were either the RTL's or a model with a fixed wire
delay of up to one ``clk`` period per bit and a random value when the
input moved within 40 ps of the edge. That bench is now
``tests/handshake`` in the patch, run by ``scripts/check_handshake.py``.
Runs failing out of 100 at each ``clk`` period (1.0667, 2, 3.5, 5, 8, 13
and 20 ns), 300 random events a run:

.. list-table::
   :header-rows: 1

   * - RTL
     - ideal synchronizers
     - synchronizer model
   * - release 1.0
     - 20, 97, 100, 100, 100, 100, 100
     - 32, then 100 at every slower period
   * - release 1.1, first patch
     - 27, 97, 100, 99, 97, 96, 83
     - 36, 98, 100, 100, 99, 97, 78
   * - first version of the fix
     - 7, 14, 24, 17, 20, 21, 20
     - 15, 30, 29, 46, 30, 25, 19
   * - that version without the reset clear (E6)
     - 0 everywhere
     - 4, 2, 3, 11, 11, 9, 3
   * - release 1.1
     - 0 everywhere
     - 0 everywhere

The last row is 1,400 runs and 420,000 random events. Power-up runs with
the request and acknowledge at each pair of values, each order of the first
resets and ``clk`` at 1.0667, 8 and 20 ns (480 runs) all passed, once the
bench stopped counting a request that the flop powered up with as a
command. Before that change, a request and acknowledge both powered up high
with the core reset only later (order 1) were reported as a lost command. ``make eco1-handshake`` runs 30
seeds a period and model and the power-up runs (CI runs 10 seeds), and
``make eco1-test-release`` requires it to fail on the release 1.0 RTL.

Test first
----------

The ``core_reset`` run ends with 14 commands cut by a core reset of one or
two cycles, with ``clk`` at 7.5 ns, at offsets from 30 ns before to 30 ns
after the CMD's address phase. After each, DATA_LO and DATA_HI take a second
entry's data straight away, its CMD must get OKAY, the cut command is
written again and must get OKAY, and frames check that both entries hold
exactly their own data. The cut command itself may end OKAY or ERROR, and if
it ends OKAY its frames must show the new data. The period of 7.5 ns is not
a multiple of ``hclk``'s 2 ns, so the two clocks drift against each other.
At 4 and 6 ns nothing failed on the first patch, because the clocks keep
one phase.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
   * - release 1.0
     - ``BENCH FAIL: cycle 3336: stream 2 seq 14367 beat 0: expected data
       5cbba735 container 92 last 1 error 0, seen data 00000000 container ff
       last 1 error 1`` (``make eco1-test-release``, which also shows
       ``fabric_reset`` failing at cycle 1413)
   * - release 1.1, first patch
     - ``BENCH FAIL: cycle 3541: stream 2 seq 41651 beat 0: expected data
       05fe3935 container 92 last 1 error 0, seen data 00000000 container ff
       last 1 error 1``
   * - release 1.1
     - ``BENCH PASS``, in RTL simulation and in gate simulation of both
       netlists (release run below)

On the first patch the core took the cut command with data
``fce03800_9b0b0000``, the cut command's high half and the next entry's low
half.

Mutants and coverage
--------------------

The testbench also gained three phases for survivors of other draws. The
``rows`` run walks 56 slices of 200 to 256 bytes to their end, with fields
starting at every byte of every ring word for both extractors. The ``bist``
run writes an action before the slices keyed on the checkerboard state, so
a bank entry left at the pattern sends fields. ``misc`` sends each bank's
rule twice after TABLE_CLEAR. With the patch of commit 7f6d1c7,
``signoff run signoff/prs_eco1.toml --only mutants`` on the patched copy:

.. list-table::
   :header-rows: 1

   * - seed
     - all (at least 26 of 30)
     - control (at least 14 of 20)
   * - default
     - 28
     - 19
   * - 2
     - 24, fail
     - 20
   * - 3
     - 26
     - 19
   * - 5
     - 28
     - 18
   * - 7
     - 27
     - 17

Seed 2 stays under the bar. Its six survivors and the reasons read for them:

* ``prs_cfg`` accept also true in the BIST state, which copies registers
  that cannot change while the request is high (redundant);
* ``done_hold`` not set on BIST_START, since done falls one cycle before
  the acknowledge rises through equal synchronizers (redundant);
* engine 1 stash entry 0's clock gate inverted, which loads the entry half
  a cycle early while ``tbl_valid`` blocks issue (seen only with delays);
* engine 0 bank 3 chip enable held at 1 (power only);
* two in ingress slot steering (``prs_ingress`` lines 248 and 260), which
  withhold a slot for a cycle. The specification leaves steering free, and
  the ``linerate`` run's lag stays at 3 cycles against its bound of 6.

The other draws' survivors are of the same kinds, and one more: seed 5's
control mutant 94 (``prs_cfg``, the refuse branch in the logic of
``start_width``) survives because every START_WRITE in the testbench keeps
width code 1, and seed 7's control mutant 101 (``op`` loaded on every
cycle but the accepting one) because the held op does not change while the
request is high. None of the survivors lies on a line that the patch
changes.

Coverage of the changed modules, from the line and branch points of every
run:

.. list-table::
   :header-rows: 1

   * - module
     - release 1.0
     - release 1.1
   * - ``prs_ahb`` lines
     - 90 of 94
     - 91 of 95
   * - ``prs_ahb`` branches
     - 22 of 22
     - 24 of 24
   * - ``prs_cfg`` lines
     - 72 of 74
     - 73 of 75
   * - ``prs_cfg`` branches
     - 25 of 25
     - 23 of 23

The lines that neither release reaches are the ``default`` arms of the two
state machines, whose state codes no input leads to. The figures come from
the line and branch points of every run in sign-off's coverage check, on
release 1.0's sources and on the patched copy (commit 7f6d1c7).

The ECO
-------

``scripts/eco_cones.py`` compares the netlists of release 1.0 and of the
patched copy. Ten endpoints changed: ``cmd_req``, ``hreadyout``, two state
bits and the DATA_LO and DATA_HI clock-gate enables in ``prs_ahb``, and
``cmd_ack``, ``cmd_error`` and two state bits in ``prs_cfg``. Their new
cones have 29 gates. The acknowledge register lost its synchronous reset, so
synthesis names it ``cmd_ack$_SDFFE_PP1N_`` where the database has
``cmd_ack$_SDFF_PN0_``. It is the same cell on the same signal, so the
script compares it under the database's name and ``flow/eco_patch.tcl``
renames it last, and ``scripts/eco_chains.py`` writes the ECO's scan chain
list with the new name.

Two flow faults showed on the way. A new gate read ``hwdata`` straight from
its port, and the stage stopped (``no instance PORT``). It now reads a port
behind its chain of port and hold buffers, as the old logic did. In the first
release pass, a new gate in the core's state logic read the core reset from
the root of its buffer tree, across the die, and its pin's slew was
320.6 ps at SS against the 320 ps limit. Every new gate that reads a
buffered signal now takes the copy whose driver is nearest (five pins
moved).

.. code-block:: text

   eco1: 10 endpoints and 29 gates in the patch
   eco1: 23 dead gates swept
   eco1: eco1_89840/C reads net11669 in place of _00000_
   eco1: 29 cells new, moved or resized
   eco1: renamed u_cfg.cmd_ack$_SDFF_PN0_ u_cfg.cmd_ack$_SDFFE_PP1N_

Detailed routing ended with 0 markers and check_antennas with 0
violations. Sign-off counts 30 cells added and 24 removed (the renamed
register counts once each way) and 126 nets rerouted, against goals of 50
and 172 written from the patch before the sign-off run.

Release run
-----------

One fresh clone of the repository, with an empty build folder, built
everything from committed files. Its later phases are fast-forward pulls in
the same clone, and every stage reran only where the content of its inputs
changed.

.. list-table::
   :header-rows: 1

   * - phase
     - commit
     - start (UTC)
     - wall time
     - result
   * - 1, ``make eco`` from an empty folder
     - 5e302cb
     - 2026-12-23T22:47:28Z
     - 101 min
     - every release 1.0 stage built, to ``8_eco`` with its extraction,
       GDS and picture
   * - 2, ``make signoff SIGNOFF_ECO1_ARGS=--record``
     - 72aa5b7
     - 2026-12-24T01:11:23Z
     - 40 min
     - release 1.0 stages current; the ECO, views and stress bench built;
       ``SIGNOFF PASS prs: 29 passed``; ``SIGNOFF FAIL prs_eco1``, on slew
       (``eco1_89840/C`` 320.6 ps at SS against 320) and on gate simulation
       of ``fabric_reset`` from a random start (the first DATA write waited
       six states where the testbench allowed one); the own scan check on
       the ECO could not find the renamed register
   * - 3, the same after a pull
     - 876059e
     - 2026-12-24T02:09:12Z
     - 40 min
     - ECO and views rebuilt; ``SIGNOFF PASS prs: 29 passed`` and
       ``SIGNOFF PASS prs_eco1: 29 passed`` (recorded); own checks pass on
       both databases but for the size count

The commits after 5e302cb change no input of release 1.0's stages, so
phases 2 and 3 found them current. From an empty folder to both signed-off
databases took 181 minutes of run time (phases 1 to 3), or 242 minutes of
wall time with the fixes between them. Phase 3's ``9_eco.odb`` has the same
sha256 (``30808d6d16e81c44...``) as the working build's, on which the
review draws ran.

.. code-block:: text

   SIGNOFF PASS prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-scan: PASS 28 chains, 12877 flops, each pattern out after exactly its chain's length (164 to 471 shifts)
   check-reset-x: PASS in_ready, fld_valid, fld_last, fld_error, hreadyout and hresp known over 36 clk and 20 hclk cycles after 20 of each
   FAIL count: 63173 placed cells, +26.3% against the planned 50,000, a miss beyond 25%
   check-macro-hold: PASS 48 pin groups (1192 pins) meet hold at FF with the macros' 50 ps, worst 27.5 ps
   check-views: PASS 670 ports; LEF 670 signal pins, 12 landing areas; Liberty ss clock-to-output 537.8 ps, tt clock-to-output 389.4 ps, ff clock-to-output 304.7 ps; SPEF 63915 nets
   check-handshake: 468 runs, 127920 random events, 0 failing (none)

The lines are from phase 3 (the own checks of release 1.1; those of 1.0
read the same but for 63,167 cells and 27.4 ps of macro hold). The stress
bench ran 30 seeds a period and model there.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``8_eco``)
     - release 1.1 (``9_eco``)
   * - cells added, removed (sign-off's count)
     -
     - 30, 24 (goals: at most 50 added)
   * - nets rerouted
     -
     - 126 (goal: at most 172)
   * - placed cells
     - 63,167
     - 63,173
   * - setup WNS at SS, every mode
     - +10.6 ps
     - +10.6 ps
   * - hold WNS at SS, TT, FF
     - +9.9, +15.4, +7.5 ps
     - +9.9, +15.4, +7.5 ps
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

The drop and power differ because each release's own testbench gives the
workload run's activity, not because of the layout.

Review draws
------------

``signoff run signoff/prs_eco1.toml --only drc,mutants --seed N``, each with
its own ``--out``, on the working build's ``9_eco.odb`` (the same sha256 as
phase 3's) with the patch of 876059e:

.. list-table::
   :header-rows: 1

   * - seed
     - DRC (69 of 345 windows each)
     - mutants, all (at least 26 of 30)
     - mutants, control (at least 14 of 20)
   * - default (release sign-off)
     - pass
     - 28
     - 19
   * - 2
     - pass, 195,110 stock markers not judged
     - 23, fail
     - 20
   * - 3
     - pass, 202,896 stock markers not judged
     - 26
     - 19
   * - 5
     - pass, 191,909 stock markers not judged
     - 29
     - 18
   * - 7
     - pass, 192,948 stock markers not judged
     - 27
     - 17

No DRC marker was found in any draw. Seed 2 caught 24 in the run on the
patched copy before the release pass and 23 here. Its mutants 1 and 28 were
set aside or survived depending on whether the analysis that sets
redundant logic aside finished, which it did not here with other runs on
the machine. The draws' survivors are those listed under Mutants and
coverage.

What failed or went unchecked
-----------------------------

* Seed 2's mutant draw fails the bar, with survivors in logic that release
  1.0 already had.
* The first release pass failed release 1.1's sign-off on one pin's slew and
  on a testbench expectation, as the table says. Both are fixed at their
  cause, and the second pass rebuilt the ECO.
* The stress bench checks ``prs_ahb`` and ``prs_cfg`` at their ports with a
  behavioural synchronizer model. It does not run the netlist, the engines
  or the real memory BIST, and whether a write cut by a core reset reached
  both engines' copies or neither is left to the testbench.
* The testbench applies resets of one or two cycles only with traffic idle.
* The IR maps and the plan's split of the drop were redrawn from phase 3's
  sign-off folder and database, the split through
  ``scripts/ir_network.tcl`` as the plan describes.
