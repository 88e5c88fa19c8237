Second ECO round: hold, port skew and slew on the new extraction
================================================================

The closure pass left three sign-off items open on the first ECO stage's
database (``7_eco``): one hold endpoint at -1.4 ps at SS, one port
register's clock 68.6 ps from the mean arrival against 53.3 ps, and 115 pins
over the 320 ps slew limit at SS. This record reads each on ``7_eco.odb``
with its own extraction and describes the second ECO round, ``8_eco``
(``flow/eco2.tcl``), that ``make eco`` now runs after the first.

Causes, read on the first round's database
------------------------------------------

The worst paths, the slew violators grouped by net and the clock path of
the port register were read in one openroad session on ``7_eco.odb`` with
``7_eco.spef`` at SS and FF (the flow's own timer, whose figures differ
from sign-off's by a few ps).

*Slew.* 120 pins over 320 ps at SS in this session (115 in sign-off), on 15
nets:

.. list-table::
   :header-rows: 1

   * - nets
     - pins
     - driver, fanout, spread of the loads
     - extracted
   * - 5
     - 100
     - placement buffers (``BUFx5``, ``BUFx6f``) and one ``INVx8``, fanout
       23 to 32, loads over 53 to 83 um (half perimeter with the driver)
     - 27 to 38 fF, 7.5 to 8.7 kOhm of wire resistance in all
   * - 8
     - 17
     - hold buffers (``BUFx2`` RVT) with 1 to 3 window flops, 46 to 62 um
     - 37 fF and 4.4 kOhm on the worst
   * - 2
     - 3
     - an ``AO21x1`` and an ``INVx2``, fanout 2 and 5, 28 and 37 um
     -

The first round ran ``repair_design`` after reading the SPEF, and its log
shows ``EST-0027 no estimated parasitics. Using wire load models``: the
resizer judged and rebuffered nets on wire load models, found 61 misses and
left the worst net's loads at 391 ps before and 388 ps after. With
parasitics estimated from placement (layer RC fitted to extraction), the
resizer finds no net over the limit at all in this database, so neither
source of parasitics lets it see these nets as routed.

*Port skew.* The chain head ``u_eng1.u_context.g_context[3].g_row[1].row_q[199]``
takes ``scan_in[25]`` and so counts as a port register. Its clock passes
the row's clock gate, two tree buffers and then three repeaters
(``wire12575``, ``max_length12574``, ``wire12573``) that the tree stage's
``repair_clock_nets -max_wire_length 40`` put on the long net to its leaf
buffer ``clkbuf_leaf_20``: the row's flops straddle bank pair 0, and this
leaf sits at the far end. Its arrival is 480.9 ps at SS in the flow's timer
against a mean of 406.4 ps (447.9 against 379.3 in sign-off's).

*Hold.* ``u_eng0.u_hdrbuf.u_sram.u_macro/rd_out[36]`` drives
``g_context[2].g_row[1].row_q[36]/D`` directly (fanout 9). The macro's
clock arrives at 223.7 ps and the flop's at 479.8 ps at SS. Less 19.1 ps
of common path, with 8 ps of uncertainty and 3.5 ps of hold time, the flop
needs the data at 472.2 ps, and it arrives at 470.7 ps after 196.2 ps of
clock-to-output and 50.8 ps of wire: -1.48 ps. The first round repaired hold on wire load models for the nets it
changed, and this net, changed by hold buffers on other branches, came back
from routing slower in the model than in extraction.

The second round
----------------

One openroad session reads ``7_eco.odb`` and ``7_eco.spef`` at SS and FF,
repairs, legalizes only new and resized cells, routes again every net on a
changed cell and every reconnected clock net, fills, and writes
``8_eco.odb``. It is extracted (``8_spef``) and streamed (``8_gds``) as the
first round is, and sign-off, the own checks and the views read it.

1. *Port registers.* Registers on port paths are found by path search from
   every input other than the clocks and test controls, and to every
   output (714, as in sign-off: 574 on ``clk``, 140 on ``hclk``). A
   register more than 0.75 of the limit (40 ps) later than its clock's mean
   arrival at SS has its clock pin moved from its leaf buffer's output to
   that buffer's input net, one level up; one earlier than that is listed
   and left. The tree builder balances leaf buffers, not single pins, so
   this is the smallest edit that moves one register.
2. *Slew.* The nets with a pin over 288 ps (the limit less 10%) on the
   extracted parasitics have their loads split by place, at the median of
   the wider side, until each group is at most 20 um across (half
   perimeter) and 12 loads. Each group away from the driver gets a
   ``BUFx4f`` at its centre, or halfway along the wire when the loads form
   one group. The buffers go in by ``insert_buffer`` at those places, and
   legalization moves them by at most a few um.
3. *Hold*, by ``repair_timing -hold`` with the first round's 10 ps margin.

Run A
-----

The first run of the round, with the steps above:

.. code-block:: text

   eco2: 714 port registers, 3 clocks moved up one level
   eco2: port register ...g_context[3].g_row[1].row_q[199]$_DFF_P_ late by 74.5 ps at SS:
         clock from clknet_leaf_20_u_eng1.u_context.g_context[3].g_row[1].row_clk to net12544
   eco2: 38 nets with a pin over 288 ps
   eco2: 82 buffers for slew
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco2: 94 cells new, moved or resized
   eco2: 146 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Two more port registers of engine 1's window rows (``row_q[167]`` and
``row_q[185]`` of ``g_context[1].g_row[0]``, 40.0 and 44.2 ps late) were
moved as well, and five ingress queue flops 40 to 47 ps early at SS were
listed and left. ``signoff run signoff/prs.toml`` on the result (not
recorded):

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 808 s
           fail slew/func/SS: 1 pins over; worst eco2_slew_16789/A 0.3291 ns (at most 0.32)
   FAIL  slack        54 of 55 items passed, 828 s
           fail pending/hold/*: nothing fails under the pending row prs:slack:hold/*: remove the row
   FAIL  clocks       24 of 25 items passed, 1698 s
           fail pending/port_skew/*: nothing fails under the pending row prs:clocks:port_skew/*: remove the row
   SIGNOFF FAIL prs (not signed off): 26 passed; failed: slack, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - first round (``7_eco``)
     - run A (``8_eco``)
   * - setup WNS at SS
     - +2.5 ps
     - +10.2 ps
   * - hold WNS
     - -1.4 ps at SS, one endpoint
     - +7.5 ps at FF (scan shift inside a window row), +10.4 ps at SS
   * - port register skew, ``clk``
     - 68.6 ps at SS (limit 53.3), 50.1 at TT
     - 44.0 ps at SS, 34.1 at TT, 28.5 at FF (an early ingress flop)
   * - pins over 320 ps, SS, TT, FF
     - 115, 81, 87 (388.5 ps)
     - 1, 0, 0 (329.1 ps; 276.2 and 262.5 ps the worst at TT and FF)
   * - clock pin slew at TT
     - no pin over 60 ps
     - 46.7 ps worst (limit 60)
   * - placed cells
     - 63,047
     - 63,141

The pin left over is the input of a group buffer on ``_31922_``, whose
driver is an ``OA21x2``: the split took the loads off the gate, but the gate
still drives the wires to three buffers over 63 um, and ASAP7 has no
stronger OA21.

Run B
-----

The round now also puts a ``BUFx4f`` beside a driver that is weaker than
it (drive strength below 4 by its name) once any of the net's groups was
buffered, so that the weak gate drives one short wire.

.. code-block:: text

   eco2: 714 port registers, 3 clocks moved up one level
   eco2: 38 nets with a pin over 288 ps
   eco2: slow net _31922_ (OA21x2_ASAP7_75t_L), 7 loads in 3 groups, 4 buffered
   eco2: 108 buffers for slew
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco2: 120 cells new, moved or resized
   eco2: 172 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

26 of the 38 nets took a buffer beside their driver as well. Read in the
flow's timer on the run's own extraction (SS and FF loaded, as for the
causes above):

.. list-table::
   :header-rows: 1

   * - figure, flow's timer on the extraction
     - first round (``7_eco``)
     - run A
     - run B
   * - setup WNS at SS
     - +0.47 ps
     - +9.65 ps
     - +10.08 ps
   * - hold WNS at SS and FF
     - -1.48 ps
     - +7.40 ps (FF)
     - +7.40 ps (FF), +9.98 ps at SS
   * - pins over 320 ps at SS
     - 120
     - 1 (330.9 ps)
     - none
   * - ``row_q[199]`` clock against the mean at SS
     - +74.5 ps
     - +42.0 ps
     - +42.0 ps

Run B is the round that ``make eco`` runs. Its sign-off figures are those of
the clean-checkout ``make signoff`` in the release run record.

Attempts, by item
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - attempts
   * - hold
     - repair at the tree stage, at global route, in the first ECO round
       (all left it open), and in the second round on the new extraction
       (closed in run A)
   * - port register skew
     - tighter leaf clusters with balanced levels in the tree stage (did
       not narrow the window row groups), then the register's clock one
       level up in the second round (closed in run A); a region for each
       window row on one side of its bank pair, the fix at the cause, has
       not been tried, because it needs placement and routing again
   * - slew
     - repair at placement on estimated wires with a 20% margin, at global
       route with 25%, in the first ECO round (on wire load models, as
       found above), and the load split of the second round (1 pin left in
       run A)
