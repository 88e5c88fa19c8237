Release 1.2: a new placement, scan order and clock tree of release 1.1's logic
=============================================================================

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
