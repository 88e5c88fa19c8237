Release 1.2: a new placement, scan order and clock tree of release 1.1's logic
==============================================================================

Release 1.1 signed off with a clock tree and hold repair that cost about
12,000 of its 63,173 placed cells (clock tree record, size record). Release
1.2 places, clocks and routes the same netlist again, release 1.1's
synthesis of the patched RTL, inside the released outline, pins, macros and
grid. The plan's section Release 1.2 implementation gives the design and
its figures, and the design review rows P1 to P11 its review. This record
covers the trials that decided the flow, and the release run.

Placement: window row regions
-----------------------------

Each engine's window rows are placed into regions between the header buffer
and the first bank pair. The placer of this version diverges with regions in
the database (GPL-0305, utilization read as -4.5% inside each region), and
its legalizer takes a region for a fence that no other cell may enter
(DPL-0036 on 1,907 cells). The rows are therefore placed in two global
placement passes: the first places everything, the rows' cells are moved
into their regions with their layout scaled down and spread over the
region's placement rows, and the second places everything else again around
them while they stay fixed. An incremental second pass placed nothing
(GPL-0156), and one that started from overlapping fixed rows stayed at an
overflow of 0.20 until it diverged.

.. list-table::
   :header-rows: 1

   * - trial (``4_1_global``, then ``4_place``)
     - wire length at global placement
     - setup WNS at placement, ideal clocks
     - row cells outside their region after legalization
   * - first pass, no regions
     - 391,102 um
     -
     -
   * - A: a region of 247.5 um2 for each of the 16 rows
     - 499,305 um (+27.7%)
     - +3.66 ps
     - 30
   * - B: one region of 990 um2 for row 0 and one for row 1 of an engine's
       four contexts
     - 449,611 um (+15.0%)
     - +3.71 ps
     - 15

In trial A a header buffer read bit and a context mux bit each spanned up
to eight regions. Trial B keeps the four contexts' copies of a row together,
as the placer had arranged them without regions, and the flow keeps it.

Repair at placement first limited wires to 60 um, which added 2,021
buffers (RSZ-0065 warns that under 124 um a buffer is slower than the
wire). At 125 um it added 151 in trial A and 138 in trial B.

Clock tree trials
-----------------

Each trial is the tree stage (``5_0_tree``) on a trial's placement, read on
placement parasitics at SS and FF by the stage's own report. The tree is
built with leaves of up to 30 sinks within 20 um, a ``BUFx16f`` at the
``clk`` pin, no dummy loads, and the macros hung ahead of the flops as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - trial
     - mean ``clk`` flop arrival, SS / FF
     - gate group means against the clock's mean, at SS
     - port registers over 53.3 ps
   * - A1: the builder on the upper layers' wire figure, timed on the fitted
       one
     - 473.9 / 270.7 ps
     - +63.6 to -48.8 ps
     - 3
   * - A2: builder and timer on the fitted figure
     - 461.7 / 261.3 ps
     - up to +50.8 ps
     - 1 (after repair)
   * - A3: as A2, tree nets over 60 um repeated, and each gate group moved
       to the tree net whose arrival fits, two rounds
     - 510.7 / 290.5 ps
     - up to +95.2 ps
     - 2
   * - A4: as A3, one round, only inner tree nets, one gate a net, groups
       over 25 ps only
     - 457.9 / 252.5 ps
     - up to +49.6 ps
     - 1
   * - B: trial B's placement, tree as A2
     - 449.7 / 259.1 ps
     - +71.5 ps (``u_eng0.u_match``)
     - 0 (after repair)

The gate group moves (A3, A4) piled clock gates onto a few nets and moved
groups further off, and were dropped. The flow keeps A2's tree with tree
nets over 60 um repeated, since 14 clock pins read up to 73 ps of slew at
SS without the repeaters.

On trial B's tree the chains' shift steps between leaves fell from 4,307
in placement order to 1,019 in leaf order, and before repair 109 scan
inputs missed hold at the 10 ps margin at FF (70 of them between gate
groups), against 1,281 functional data inputs, 76 clock gate enables and
32 macro inputs. Most hold buffers therefore now serve functional paths
between gate groups whose means differ by up to 70 ps, such as the stash
payload into the match stage.

The RVT step
------------

The first run of the step swapped 49,564 cells and read +11.9 ps of setup
slack afterwards, but the timer had kept stale delays: once parasitics were
estimated again the worst path was -233 ps, and hold repair could not fix
-95 ps on it. The step now estimates parasitics after each batch and before
each revert pass, and setup repair runs again after it. In trial B it moved
44,041 cells to RVT.

Release run
-----------

``make r12-eco`` ran in a fresh clone whose build folder started empty and
had just rebuilt releases 1.0 and 1.1 (release 1.1's ``9_eco`` came out
with the same sha256 as before). Its first route, at f3e4010, spent over 30
minutes in global routing's congestion iterations, and a probe of the same
placement kept 425 overflows on M2, M4 and M6 after five extra iterations,
all where the row regions send the context buses east across the first bank
pair. The route stage was stopped, the capacity reductions on those layers
lowered (``flow/r12/routing.tcl``, 5 overflows in the probe), and the same
clone went on at e0ec2c9 from ``5_2_route``, the stages before it up to
date by content. Global route then read -191 ps at SS, repair closed it to
+11.0 ps (hold +10.1 ps, 43 hold buffers), and the extracted routed
database read -42.3 ps, which release 1.0's first ECO round (``7_eco``)
repaired. ``make signoff-r12`` at 2a38964 then signed off ``7_eco``:

.. code-block:: text

   FAIL  structure    fail unread_input: 5 unread inputs: scan_in[0], scan_in[12], scan_in[26], scan_in[2], scan_in[3]
   FAIL  electrical   fail slew/func/SS: 15 pins over; worst _90398_/A1 0.5279 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst wire24615/Y 26.42 fF (at most 23.04)
   FAIL  slack        fail setup/func/SS: -0.050957 ns, u_eng1.u_context.select[30] to u_eng1.u_context.lookahead[99]; 16 of 27045 endpoints miss
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   FAIL  goals        7 of 8 items passed: fail setup_slack_ns: -0.050957 (at least 0.01)
   SIGNOFF FAIL prs_r12 (not signed off): 25 passed; failed: structure, slack, electrical, goals

The own scan check failed on six chains (0, 2, 3, 11, 12 and 26), and the
views check on the same five ``scan_in`` ports. These are the chains whose
head or tail the restitch replaced: the new head never took the ``scan_in``
net and the new tail never took ``scan_out``. The fault is fixed in
``flow/r12/scan_order.tcl`` after the run, and that fix has not been run.
Reset X, size, SLVT share and the macro hold check at FF pass (worst
36.9 ps), as do the outline, macro and grid comparison and the pin list.

Second run (development folder)
-------------------------------

The changes above ran in the development folder from ``5_0_tree`` (the
scan fix) at a06f279, with the stages before it up to date by content:

- Tree stage: 6 chain ends replaced, shift steps between leaves 4,307 in
  placement order and 1,024 in leaf order; 2,001 hold buffers at the tree
  stage (all ``BUFx2`` RVT), 44,277 cells to RVT, mean ``clk`` register
  arrival 420.0 ps at SS on placement parasitics, no port register over
  53.3 ps.
- Global route read -188.2 ps at SS and -5.6 ps hold at FF. The revert put
  2,824 cells back to LVT in eight passes (-188.2, -90.2, -79.0, -57.7 and
  then -57.6 ps); slew repair added 606 buffers and resized 125 cells;
  setup repair found 558 endpoints under 60 ps and stopped at +11.8 ps
  (RSZ-0062), with 47 hold buffers; the last slew repair added 121
  buffers, and four pins of one net stayed over the limit on global route
  parasitics.
- The routed database read -19.4 ps at SS (TNS -215.8 ps) and +7.3 ps hold
  on its extraction, with 15 pins over the slew limit, the worst 331.6 ps,
  all on two nets: a ``BUFx10`` placement buffer with 93 loads and a
  ``BUFx2`` placement buffer that drives one window row bit of four
  contexts.
- Release 1.0's ECO round (``7_eco``) then found 10 slew violations on
  global route parasitics, inserted 10 repeaters, one of them an
  ``HB2xp67`` hold buffer, which the round offers to its slew repair, and 4
  hold buffers. On its extraction the repeater's net read 421.5 ps and a
  scan input +0.55 ps of hold, which the round had not seen.
  ``8_vt`` on that database reached +15.4 ps of setup, but hold stayed at
  +0.55 ps.
- ``8_vt`` on the finished database (``6_final``) instead moved 7,073 LVT
  cells to RVT, then 1,837, 125 and 4 cells one flavour faster, and gave
  two slew drivers a faster flavour: +15.5 ps at SS, +8.0 ps hold at FF, no
  hold path under 5 ps, and the 93-load net still 9 ps over the limit at
  SS. ``8_vt`` therefore starts from ``6_final``, and ``7_eco`` is no
  longer on the path to sign-off (05ff670).

Sign-off of that database (``signoff run signoff/prs_r12.toml -D
build=build/prs_r12pre -D final=8_vt``, a copy of the development folder,
without ``--record``) gave:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
                      fail slew/func/FF: 8 pins over; worst _78857_/A 0.3254 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        8 of 8 items passed
   FAIL  record       16 of 17 items passed
                      fail setup_slack_ns: 0.016262, recorded as -0.050957 (within 0.0213)
   figures: ... cell_area_um2=9448.5 wire_length_um=6.6371e+05 power_mw=52.295
            setup_slack_ns=0.016262 hold_slack_ns=0.00804
   SIGNOFF FAIL prs_r12 (not signed off): 28 passed; failed: electrical, record

The record item compares against the first release run's recorded figures,
which a run with ``--record`` replaces. The power split was clock 2.55,
sequential 4.24, combinational 8.39, macros 37.11 mW and leakage 1.97 mW.
The own checks on that database: scan shift through all 28 chains,
reset X, size with SLVT share and macro hold at FF (worst 37.2 ps) pass;
the views check was read against the copied first run's views, which
still carry the unread ``scan_in`` ports, and does not count.

Every remaining slew pin is on nets of 67 to 105 loads that placement
buffers drive, which global route put under 240 ps and extraction at 288
to 332 ps. Repair at global route therefore splits nets over 64 loads
(``route_max_fanout``, 05ff670).

Second release run
------------------

The clone of the first release run went on at 05ff670 with ``make
signoff-r12``, every stage up to ``4_place`` up to date by content and
everything from the tree stage on rebuilt. The tree, clock tree stage and
global route repeated the development run to the digit (-188.2 ps at
global route, 2,824 cells back to LVT). Repair at global route split 31
nets over 64 loads (1,013 buffers in 360 nets in that repair, against 606
without the limit) and ended at +8.0 ps; the routed database read
+13.5 ps at SS on its extraction before ``8_vt`` and +7.9 ps hold. ``8_vt``
moved 7,351 LVT cells to RVT and 1,802 cells one flavour faster, and found
no slew driver to change. Sign-off with ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   FAIL  goals        7 of 8 items passed
                      fail power_mw: 52.519 (at most 52.5)
   figures: ... cell_area_um2=9481.1 wire_length_um=6.6493e+05 power_mw=52.519
            setup_slack_ns=0.015522 hold_slack_ns=0.00807
   SIGNOFF FAIL prs_r12 (not signed off): 28 passed; failed: goals

Power split: clock 2.55, sequential 4.26, combinational 8.60, macros
37.11 and leakage 2.06 mW. Against the development run the fanout split
added 0.21 mW of combinational power and 0.08 mW of leakage. The own
checks: scan shift, reset X, size (60,056 placed cells, +20.1%; SLVT
3,423) and macro hold at FF (worst 36.3 ps) pass, as do the outline,
macro, grid and pin comparisons; the views check failed on ten nets of the
netlist without parasitics in the SPEF, each the output of a buffer that
drives nothing, left by the repair at global route. ``8_vt`` now removes
such buffers and moves LVT cells with 60 ps of slack to RVT (4d4668e).

Third release run
-----------------

The same clone went on at 4d4668e from ``8_vt``. The stage removed 15
buffers that drove nothing, moved 10,369 LVT cells with 60 ps of slack to
RVT and then 4,649 cells one flavour faster in six rounds, and ended at
+15.0 ps setup and +8.1 ps hold. Sign-off with ``--record``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
                      fail rule/M1.A.1: 2 of 'Min. area of M1 : 504nm2' at (216.40, 111.63), (123.96, 18.13); stock blocks have none
   FAIL  routing      4 of 5 items passed
                      fail rules/Min_Area/M1: 13 ... _00414_ at 216.405 111.627 um, _00903_ at 123.957 18.135 um ...
   FAIL  goals        7 of 8 items passed
                      fail power_mw: 52.518 (at most 52.5)
   figures: ... cell_area_um2=9478.2 power_mw=52.518 setup_slack_ns=0.015445 hold_slack_ns=0.00807
   SIGNOFF FAIL prs_r12 (not signed off): 26 passed; failed: routing, drc, goals

The removed buffers left the routed stubs of their input nets on M1 below
the minimum area, and the lower leakage threshold saved 0.001 mW, since
the setup rounds then moved more cells to a faster flavour. The views
check passed. Both changes were taken back (the flow is again that of the
second release run, and ``runs/signoff.csv`` holds the second release
run's figures); buffers that drive nothing are to be removed before
detailed routing, in the route stage, which no run has done yet.

Before and after
----------------

Release 1.1 from its release run (``9_eco``, 876059e); release 1.2 from
the second release run (``8_vt``, 05ff670); its clock figures are
sign-off's (clocks check), since the tree report was not run on it. Cells by kind are the size check's, tree
figures ``flow/report_tree.tcl`` on each database's extraction, the rest
sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - placed standard cells
     - 63,173
     - 60,056
     -
   * - logic, flops, clock gates
     - 37,794, 12,877, 99
     - 37,204, 12,877, 99
     -
   * - clock buffers and inverters
     - 2,401
     - 1,171
     - at most 1,200 (met)
   * - hold buffers
     - 3,643
     - 2,064
     - at most 1,800 (missed)
   * - repair and port buffers
     - 6,359
     - 6,641
     -
   * - Vt flavours (LVT, RVT, SLVT)
     - 56,407, 5,109, 1,657
     - 6,275, 50,358, 3,423
     -
   * - mean ``clk`` register arrival at SS / FF
     - 406.2 / 212.0 ps
     - 370.3 / 225.1 ps
     - at most 300 ps (missed)
   * - widest spread inside a clock-gate group at SS
     - 123.2 ps (a window row), 17 groups over 40 ps
     - not read on this run (20.9 ps, none over 40 ps, on the first)
     - at most 40 ps (met)
   * - spread of the ungated ``clk`` registers at SS
     - 91.9 ps
     - not read on this run (59.4 ps on the first)
     -
   * - port register skew
     - met after the second ECO round moved three clock pins
     - 40.0 ps against 53.3 ps, no clock pin moved after the tree
     - met by the tree (met)
   * - power at the workload, SS
     - 54.34 mW
     - 52.519 mW
     - at most 52.5 mW (missed by 0.019 mW)
   * - clock, sequential, combinational, macros (mW)
     - 3.56, 4.87, 8.77, 37.13
     - 2.55, 4.26, 8.60, 37.11
     -
   * - leakage (mW)
     - 2.56
     - 2.06
     -
   * - standard-cell area
     - 9,923.9 um2
     - 9,481.1 um2
     - at most 9,500 um2 (met)
   * - wire length
     - 657,328 um
     - 664,928 um
     -
   * - setup WNS at SS
     - +10.6 ps
     - +15.5 ps
     - at least +10 ps (met)
   * - hold WNS, worst corner
     - +7.5 ps (FF)
     - +8.1 ps
     - at least +5 ps (met)
   * - slew
     - repaired by the project's own load split
     - met by the flow's repair (global route repair with a fanout
       limit, faster drivers in ``8_vt``), no own split
     - met by the flow's repair (met)
   * - static IR drop, VDD / VSS
     - 1.250% / 1.224%
     - 1.236% (sign-off's worst of the two)
     -
   * - clock pin slew at TT
     - 46.7 ps
     - 45.9 ps (sign-off, worst corner)
     -

On the first release run the setup misses were on the transition loop
from ``select`` to ``lookahead`` in engine 1, and the slew misses on nets
that repair at global route judged within the limit. The next section
reads them; the runs after it are recorded above.

Reading the release run
-----------------------

The worst setup paths of the routed database (``6_final`` and its
extraction, before the ECO round) were read cell by cell, and their global
route timing beside them (the same database routed globally again):

- All 60 worst endpoints are ``lookahead`` registers of the two engines'
  contexts, fed from ``select`` and ``p3_field_merge`` through fanouts of
  19 to 30 loads and six to ten RVT logic cells. Extraction read the worst
  of them 67 ps worse than global route: 37 ps in the data path, 18 ps
  less capture clock delay and 12 ps more setup time on the other edge.
  Over the whole design the gap was 53 ps (+11.0 ps at global route,
  -42.3 ps extracted).
- The release 1.0 ECO round reads the block's extraction first, but its
  repair and SLVT swaps run after its incremental global route, on global
  route parasitics, where the worst path read -1.2 ps; it could not see the
  misses that sign-off then found.
- The slew misses are on eight nets: five small drivers (``AOI22x1``,
  ``AND3x1``, ``BUFx2``) whose routed wires carry 19 to 31 fF for 28 to
  55 um between their pins, and two placement buffers with 87 and 93 loads.
  Estimated from global routing on the finished database, the worst read
  422 ps, over the limit, so global route did not hide them; the route
  stage's last slew repair ran before its timing repair, whose cells were
  then legalised and their nets rerouted, and nothing checked slew after
  that.
- Within the ungated ``clk`` registers the launch of the worst path arrives
  up to 77 ps after its capture, on a branch with a repeater that the tree
  stage adds to tree nets over 60 um. Without the repeaters (and with the
  builder's own repair instead) the ungated spread at the tree stage grew
  from 58.1 to 79.8 ps and 74.6 ps and the mean arrival from 422.8 to 449.6
  and 452.4 ps, so the repeaters stay.
- The chain that the scan fix left failing (chain 11) reached ``scan_out``
  through three buffers in series; the restitch now walks back from the
  port through any number of them. The scan shift check passes all 28
  chains on the new tree database.

Changes for the second release run
----------------------------------

- Global route: before repair, RVT cells on paths under 60 ps go back to
  LVT, in passes until none is left (``flow/r12/revert.tcl``); repair aims
  at 60 ps; slew is repaired once more after the timing repair. A cell swap
  after global route leaves the estimator with a record of changed nets
  that the routing estimate does not clear, and the next repair stops on
  EST-0104; a placement estimate before the routing one clears it.
- After the ECO round, the flavour swap stage ``8_vt``
  (``flow/r12/vt_route.tcl``, plan section Release 1.2 implementation,
  Leakage). On the release run's ``7_eco`` it moved 4,643 LVT cells with
  100 ps of slack to RVT (-51.9 to -79.2 ps), then 536 cells one flavour
  faster in two rounds, and ended at +16.9 ps setup at SS and +9.7 ps hold,
  figures that a fresh extraction of its output repeated exactly. Its
  power at SS with the timer's default activity fell from 109.0 to
  108.0 mW (leakage 1.95 to 1.92 mW, combinational internal power 26.2
  to 25.6 mW); the workload's figure comes from sign-off.

