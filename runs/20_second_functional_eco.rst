Release 1.3: second functional ECO, START at the pin, BIST drain and STATUS
===========================================================================

Release 1.1 broke three rules of the interface specification (design
review G1 to G3). With every slot full an ``in_start`` beat waits in the
ingress port register, and release 1.1 treated that beat as not yet taken:
START was read only when the beat left for a slot, so a START_WRITE made
during the wait changed its packet's parse, and a BIST_START made during
the wait held the beat through the test, so its packet was parsed with the
emptied tables. At the end of a memory BIST one STATUS read showed busy and
done both low, because busy came straight from its synchronizer while
``done_bit`` sits one ``hclk`` register behind. Release 1.3 mends all three
as a second functional ECO on release 1.1's database
(``build/prs_eco1/9_eco.odb``). The patch is ``eco/prs_eco2.patch``,
applied on top of release 1.1's by ``make eco2-src``, and the sign-off
configuration is ``signoff/prs_eco2.toml``.

The change
----------

* ``prs_ingress``: START goes into the port register with its beat
  (``beat_state``, ``beat_offset``, ``beat_width``, on the port register's
  clock gate), and the slice is parsed from that copy. ``drain_q`` stays
  low while a start beat taken before the drain waits for a slot, so only a
  start beat taken once the drain has begun is held through the test.
* ``prs_ahb``: busy is shown one ``hclk`` cycle after its synchronizer
  falls and while the synchronized done is high without ``done_bit``, and
  it is masked once done shows (one new register, ``busy_q``).

Tests first
-----------

The bench allows twelve runs and had twelve, so the checks went into
existing runs. ``misc`` holds credits low until every slot is full, makes a
START_WRITE to a state that parses EtherType 0x0800 with another action
once ``in_ready`` has been low for 360 cycles, and checks that every
packet taken before the write parses from the old START and every later one
from the new. ``bist`` starts a BIST after 400 cycles of ``in_ready`` low
and checks that every slice taken before BIST_START is parsed with the
loaded tables. ``bist_traffic`` runs ten more tests and reads STATUS back
to back from each OKAY, with the first read one ``hclk`` cycle later in
each test, and holds every read before done to 0x0000_0003. The crossing
stress bench now reads STATUS through each BIST that no reset cuts and
fails on busy and done both low. ``make eco2-test-release`` runs the
patched testbench on release 1.1's RTL:

.. code-block:: text

   run/test=misc fails on the released RTL: BENCH FAIL: cycle 4158: seq 9306, taken before the START write, was parsed with the new START
   run/test=bist fails on the released RTL: BENCH FAIL: cycle 48109: seq 9019, taken before the memory BIST started, was parsed after the test
   run/test=bist_traffic fails on the released RTL: BENCH FAIL: hclk at cycle 12981 of clk: read 138 of 004 gave 00000001, expected 00000003 until it gives 00000005 under mask 0fff0007
   test-release: PASS
   check-handshake: 118 runs, 16084 random events, 57 failing (status_gap 57)
   check-handshake: PASS, the faulty RTL fails

The other nine runs pass there, and all twelve pass on the patched RTL.
On release 1.1 the STATUS window is hit in the five of ten tests with an
even read delay. The model needed no change: regenerating every case
changed only ``misc``, ``bist``, ``bist_traffic`` and ``bad_bist``, by
appended lines. Coverage of the delivered copy is 99.07% of lines and
99.29% of branches, and the mutants catch 28 of 30 (19 of 20 in control).
The three survivors are two chip enables stuck at 1 (power only) and the
slot steering's ``last_engine``, which the specification leaves free, as on
release 1.0.

The ECO stage
-------------

The released tooling refused a patch that adds registers. The 14 START
registers take over every load of the cfg START registers, so
``scripts/eco_cones.py`` treats each as an insertion: it gets the old
register's signature, the downstream cones then compare equal, and
``flow/eco_registers.tcl`` moves the old register's loads to the new one.
``busy_q`` is built as a new cell. Registers are built as their scan twins
under the netlist's names. The old netlist is release 1.1's database
netlist (``9_eco.v``), not its synthesis: only 120 of 53,708 gate names of
the synthesis are the same cell in the database, and with the synthesis 8
of 22 references pointed at gates that compute something else.

``flow/eco_scan.tcl`` clocks each register from the nearest leaf of its own
clock subtree and stitches it into a chain of its domain after the nearest
flop. The START registers sit by their loads, 55 to 160 um from the port
register's leaves. Hung on the nearest leaf, they read 246 ps of clock
slew and -76 ps of hold at FF after routing. Moved next to the leaf, they
drew 28 wires of 150 um across the block and detailed routing stopped on a
pin without an access point (DRT-1231). They now take one of three copies
of the port register's clock gate, each among its registers and clocked
from a nearby ``clk`` leaf. A first full trial stopped on DRT-1231 at an
untouched SE pin, and the next, with that net's wires destroyed as well,
routed with no violation. Hold buffers go on the new registers' D and SI
pins and on the scan input that each drives, to the flow's 10 ps margin.

With release 1.1's patch the changed scripts give a byte-identical
``9_eco.odb``, ``9_eco.def`` and ``9_eco.v`` when run on this machine's
``8_eco.odb``.

Release run
-----------

Release 1.0 and 1.1 were rebuilt with ``make eco1`` from an empty folder on
this machine (02:08 to 04:45, 157 minutes). Their ``9_eco.odb`` has sha256
``097a99683537...``, where the release 1.1 run recorded ``30808d6d16e8...``
on another machine; their sign-offs were not run again in this session.
The release 1.3 stages then ran with ``make eco2-stages`` (patch, 16
minutes of ECO, extraction, GDS and picture).

The first sign-off of ``10_eco`` at 7e951c2 gave ``SIGNOFF FAIL prs_eco2:
28 passed; failed: electrical``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst eco2_u_ingress_u_port_icg_u_cell_copy1/ENA 0.3604 ns (at most 0.32),
   eco2_u_ingress_u_port_icg_u_cell_copy2/ENA 0.3525 ns (at most 0.32)

The copies took their enable from the net of the original gate, driven by
a BUFx2 at the west edge, 166 um from the farthest copy. The copies of a
gate now take the enable from one BUFx4f at the copy nearest that driver.

The second sign-off, at 7825e22 on the rebuilt ``10_eco``, ended:

.. code-block:: text

   SIGNOFF PASS prs_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-scan: PASS 28 chains, 12892 flops, each pattern out after exactly its chain's length (165 to 478 shifts)
   check-reset-x: PASS in_ready, fld_valid, fld_last, fld_error, hreadyout and hresp known over 36 clk and 20 hclk cycles after 20 of each
   FAIL count: 63222 placed cells, +26.4% against the planned 50,000, a miss beyond 25%
   check-macro-hold: PASS 48 pin groups (1192 pins) meet hold at FF with the macros' 50 ps, worst 27.7 ps
   check-views: PASS 670 ports; LEF 670 signal pins, 12 landing areas; Liberty ss clock-to-output 537.5 ps, tt clock-to-output 389.1 ps, ff clock-to-output 304.4 ps; SPEF 63964 nets
   check-handshake: 468 runs, 127920 random events, 0 failing (none)

The sign-off ran with ``--record``, and its figures are in
``runs/signoff.csv``. Equivalence with the patched netlist, the frozen
table (ports, pins, pin order, outline, placement and clock tree, with the
listed changes) and the crossings pass with the clock gate copies in place.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``9_eco``)
     - release 1.3, first sign-off
     - release 1.3 (``10_eco``)
   * - cells added, removed (sign-off's count)
     - 30, 24
     - 58, 10
     - 59, 10 (goal: at most 87 added)
   * - nets rerouted
     - 126
     - 154
     - 160 (goal: at most 216)
   * - placed cells
     - 63,173
     - 63,221
     - 63,222
   * - setup WNS at SS, every mode
     - +10.6 ps
     - +10.5 ps
     - +10.5 ps
   * - hold WNS at SS, TT, FF
     - +9.9, +15.4, +7.5 ps
     - +9.9, +10.6, +4.3 ps
     - +9.9, +10.0, +3.9 ps
   * - worst slew at SS (limit 320 ps)
     - 285.6 ps
     - 360.4 ps (clock gate copy enable)
     - 285.6 ps
   * - clock slew at TT (limit 60 ps)
     - 46.7 ps
     - 54.6 ps
     - 55.7 ps
   * - port register skew, ``clk`` at SS (limit 53.3 ps)
     - 44.1 ps
     - 44.2 ps
     - 44.2 ps
   * - static IR drop, VDD and VSS
     - 1.250%, 1.224%
     - 1.250%, 1.224%
     - 1.250%, 1.224%
   * - power at the workload, SS
     - 54.34 mW
     - 54.36 mW
     - 54.36 mW

Hold at TT and FF and the clock slew now sit on the new registers: the
worst hold is ``u_ingress.slice_width[1]`` into ``beat_offset[0]``'s scan
input, and the worst clock slew is at a START register's clock pin behind
its gate copy.

Review draws
------------

``signoff run signoff/prs_eco2.toml --only drc,mutants --seed N``, each with
its own ``--out``, on the same ``10_eco`` at 55a04d5, before the testbench
change below:

.. list-table::
   :header-rows: 1

   * - seed
     - DRC (258 rules, other windows)
     - mutants, all
     - mutants, control
   * - 2
     - pass
     - 24 of 30 (bar 85%: fail)
     - 20 of 20
   * - 3
     - pass
     - 26 of 30
     - 19 of 20
   * - 5
     - pass
     - 29 of 30
     - 17 of 20
   * - 7
     - pass
     - 27 of 30
     - 18 of 20

Seed 5 left a survivor in the new drain logic: ``beat_valid`` stuck at 1 in
the hold term, which would hold a stale start beat under a drain. The
testbench drove the ingress fields with the last beat's values while
``in_valid`` was low, so a stale start bit was rarely there. The source now
drives random data, sequence, count, start and end while ``in_valid`` is
low, which the interface leaves free, and the seed-5 draw catches that
mutant (3504518). Seed 2 still catches 24 of 30 with the new source. Its
survivors are ``u_cfg.state[2]`` stuck at 0 in the IDLE compare of
``accept``, an inverted clock at one clock gate of the stash, a way bank's
chip enable stuck at 1, ``slot_sel[0]`` stuck at 1 in the ingress's slot
mask, ``occupied[7]`` stuck at 1, and the collar's check term stuck at 1.
They are listed in ``signoff/pending`` (``mutants_seed2``). The first, the
slot mask and the collar term want tests that were not written in this
round.

What failed or went unchecked
-----------------------------

* ``make signoff`` from a clean checkout has not been run with release
  1.3's stages. Release 1.0 and 1.1 were rebuilt from an empty folder on
  this machine, but their sign-offs were not run again, and ``make eco1``
  will rebuild ``9_eco`` once more because the ECO scripts changed (the
  byte-identical result was checked by running the changed script, not by
  make).
* Mutants with seed 2 fall short of the bar (above). The default draw and
  seeds 3, 5 and 7 pass.
* The ECO's output-side inverter for an insertion of opposite polarity was
  exercised only on a hand-edited patch without routing; every insertion
  here had the same polarity.
* The interface corrections asked for a six-transition graph that slides
  the window in its third transition, lagging 3 cycles at 67 bytes. That
  traffic was not run here, so the documents give only the ``linerate``
  run's 3 cycles.
* The IR maps were not redrawn; the drop is the same as release 1.1's to
  the reported digits.

The testbench change went into the patch after the second sign-off, so
the sign-off ran once more at 3504518 on the same ``10_eco``:
``SIGNOFF PASS prs_eco2: 29 passed`` (recorded in ``runs/signoff.csv``),
with every figure as above but the power at the workload, 55.03 mW in
place of 54.36 mW. The random ingress fields while ``in_valid`` is low
load the port register on every cycle that ``in_ready`` is high, and that
activity reaches the ingress logic. The macros' share is unchanged at
37.13 mW, and the drop is 1.250% and 1.224% again.
