Clock tree hold: scan chains by clock gate
==========================================

``make finish`` on main at 9ba89e8 (RTL with the P4 stage, test controls
from the mean clock arrival), 8 threads. Placement repeated the earlier
figures: 59,735 placed cells, placed WNS +3.96 ps at SS.

First try: repair stopped
-------------------------

Hold repair after the tree stopped with RSZ-0060 (maximum buffer count)
after 12,568 hold buffers, with hold WNS still -12.6 ps at FF. Before repair,
``flow/report_tree_hold.tcl`` on the tree database (5_0_tree.odb) counted,
against the 10 ps margin at FF:

.. list-table::
   :header-rows: 1

   * - endpoints below the margin
     - count
   * - scan inputs (SI)
     - 8,042, of which 7,683 are shift steps between two clock-gate subtrees
   * - functional data inputs (D)
     - 1,904
   * - clock-gate enables
     - 99
   * - macro inputs
     - 35

The ungated register tree arrives at 248 ps on average at FF, and the 96
gated subtrees of ``clk`` between 244 and 317 ps; a context row's subtree
spreads up to 80 ps inside itself. The chains had been stitched in one
serpentine over all flops of a clock, so nearly every shift step crossed
between subtrees and saw their skew as a hold miss.

Three tree variants were built on the same placement and measured the same
way: ``-balance_levels`` changed nothing (same counts), and leaf clusters of
16 sinks within 25 um changed the counts by under 2%. None was kept.

Second try: chains by clock gate
--------------------------------

``flow/scan.tcl`` now keeps the flops of each clock gate together (97 groups
on ``clk``, 4 on ``hclk``), each group in serpentine order and the groups in
the serpentine order of their centres. The chains stay 28, longest 470
(``make check-floorplan``: PASS).

.. list-table::
   :header-rows: 1

   * - clock-tree stage, placement parasitics
     - first try
     - chains by clock gate
   * - hold buffers
     - 12,568, stopped (RSZ-0060)
     - 4,371
   * - setup worst slack at SS (ps)
     - 
     - +6.13
   * - hold worst slack at FF (ps)
     - -12.6
     - +7.01
   * - mean register arrival of clk, SS / FF (ps)
     - 466.9 / 228.2 (tree only)
     - 496.9 / 271.6

gatesim (``signoff run --only gatesim -D final=4_place``) passed 24 of 24
items on the synthesised netlist and the placed one, in 186 s.

Not run in this pass: routing was still running when the record was
written, so there is still no routed database, GDS, whole sign-off run,
power and IR on the final netlist, or the hand-off views.
