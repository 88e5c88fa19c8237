Size: synthesis buffers and the cells by kind
=============================================

The first synthesis record put 4,589 of its buffers down to Yosys inserting
cells on assignments between nets. That was wrong. On the RTL of this pass
the synthesized netlist holds 4,066 buffers, and the log of ``insbuf``
(``Add prs/$auto$insbuf.cc:97``) names only 40 of them: 24 between the tie
cells and the ``scan_out`` ports and 16 where a field stream port shares its
net with another name. The other 4,026 come from ABC's ``buffer -c`` step,
which buffers high-fanout nets for its delay target with no knowledge of
where the loads will be. Placed without positions, those trees were the
detour on the loop's lookahead select (transition loop record).

The floorplan stage now removes every buffer of the synthesized netlist
before anything is placed (``floorplan: 4066 buffers from synthesis, 0 kept
after remove_buffers``). Timing-driven global placement, port buffering and
electrical repair then buffer from real positions. The count at placement
rose from 55,068 to 56,607 cells, because repair now builds the buffer trees
that the wire load models had hidden (global placement's timing repair added
6.9% of area here against 2.6% before).

On the final database the size check counts each cell by kind, from its
master, the net that it drives and the name prefix that the repair or tree
command gave it (``flow/facts_size.tcl``):

.. list-table::
   :header-rows: 1

   * - kind
     - floorplan
     - final database (ECO stage)
   * - logic
     - 37,789
     - 37,789
   * - flops
     - 12,877
     - 12,877
   * - clock gates
     - 99
     - 99
   * - ties
     - 28
     - 0
   * - clock buffers
     -
     - 2,401
   * - hold buffers
     -
     - 3,631
   * - repair and port buffers
     -
     - 6,250
   * - placed standard cells
     - 50,793
     - 63,047
   * - taps, apart
     - 4,655
     - 4,655
   * - fill, apart
     -
     - 366,178

.. code-block:: text

   FAIL count: 63047 placed cells, +26.1% against the planned 50,000, a miss beyond 25%
   ok   utilization: 51.8% of the core at the floorplan (7487 um2 cells, 8906 um2 macros), target 53% +- 2%
   ok   slvt: 1657 of 63047 placed cells are SLVT (2.6%), at most 25%

The plan's size section restates the planned size from this table, about
51,000 cells before the clock tree and 63,000 placed. The count stays a
listed miss against the specification's estimate. The utilization at the
floorplan fell from 52.7% to 51.8% because the synthesis buffers are no
longer counted there.
