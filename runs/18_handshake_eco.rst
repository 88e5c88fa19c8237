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
