Clock tree: port wires, leaf clusters and clock pin slew
========================================================

On the second routing pass the mean register arrival of ``clk`` was
497 ps at SS and 272 ps at FF after the tree stage, seven clock pins were
over the 60 ps slew limit at TT in sign-off, and hold repair at the tree
stage added 4,205 buffers (4,418 with those of global route). We read the
tree of ``5_1_cts.odb`` (placement parasitics) and ``6_final.odb`` (extracted)
by walking it from each clock port, and timed every register clock pin.

What the tree looked like
-------------------------

* From the ``clk`` pin at (0.0, 89.9) an unbuffered net of about 150 um ran
  to the tree root at (130.7, 70.3), beside the register centroid at (118.2,
  72.5). The first tree buffer saw 264 ps of slew, and that wire alone took
  99 ps of latency. The ``hclk`` port drove 131 um to its own root.
* There were 7 to 10 cells from the port to a register. The leaves were
  1,328 ``BUFx12`` and 128 ``BUFx8`` with 8.7 sinks each on average.
* The clock gates sat 5.3 um from the centroid of their own sinks on average
  and 18 um at most, so moving them would gain little.
* A few leaf clusters held 2 to 4 sinks spread over 89 to 94 um, with one
  sink east of a bank and one west of it. Those leaf nets made every pin over
  60 ps once routed (134 ps at SS at worst, on
  ``u_eng0.u_context.g_context[0].g_row[1].row_q[69]``). At the tree stage the
  worst sink had been 38 ps.
* Each window row's clock gate drives 256 flops that straddle a bank pair,
  about 96 x 54 um, and the arrivals inside such a group spread by up to
  91 ps (14 groups over 40 ps). Of the hold buffers, 1,728 ended only on scan
  inputs, between neighbouring flops of a chain with different arrivals.

Changes
-------

* Leaf clusters of at most 12 sinks within 25 um, gate clusters of at most
  4 within 30 um, and balanced levels (``clock_tree_synthesis
  -sink_clustering_size 12 -sink_clustering_max_diameter 25
  -macro_clustering_size 4 -macro_clustering_max_diameter 30
  -balance_levels``).
* ``repair_clock_nets -max_wire_length 40`` buffers the wires from the clock
  ports to the tree roots (124 buffers in 42 nets).
* The tree stage sizes up the driver of every clock net with a register pin
  over 45 ps at SS, and the ECO stage does the same at 55 ps on extracted
  parasitics. Slew on these wire-bound nets is about 0.95 as large at TT as
  at SS.
* The macros' own clock buffers are ``BUFx8``: with ``BUFx4`` the macro clock
  pins read 64 ps at SS.
* The layer RC fitted to extraction (layer RC record) gives the clock's
  estimate the extracted capacitance, 0.185 against the kit's 0.145 fF/um.

Figures
-------

``flow/report_tree.tcl`` gives the latency, the widest spread inside a
clock-gate group (flops only, since the macros take the clock early on
purpose) and the worst register clock pin slew at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass, tree stage
     - second pass, extracted
     - this pass, tree stage
     - this pass, ECO stage, extracted
   * - ``clk`` mean register arrival, SS / FF (ps)
     - 496.9 / 271.6
     - 499.0 / 246.3
     - 453.8 / 241.8
     - 406.3 / 212.1
   * - ``hclk`` mean register arrival, SS / FF (ps)
     - 279.8 / 153.2
     - 342.3 / 166.6
     - 158.3 / 76.7
     - 154.4 / 74.9
   * - widest spread inside a gate group at SS (ps)
     -
     - 91.4
     - 100.5
     - 122.7
   * - gate groups spread over 40 ps
     -
     - 14
     - 17
     - 17
   * - worst register clock pin slew at SS (ps)
     - 38
     - 134.2
     - 42.1
     - 50.9
   * - hold buffers
     - 4,205 at the tree stage, 4,418 in all
     -
     - 3,192 at the tree stage
     - 3,631 in all (286 at global route, 147 in the ECO stage)

The latency fell by 43 ps at SS, most of it on the port wire, and the
``hclk`` tree by 122 ps, since its registers now sit at their pins. The hold
buffers fell by a quarter. The spread inside the window row groups did not
improve: tighter clusters do not change that a group's 256 flops lie on
both sides of a bank pair. The cause is the placement of the window rows,
and the fix that follows from it is a region for each row on one side of its
pair, which was not tried in this pass.

In sign-off on the final database no clock pin is over 60 ps at TT, and
the clock slew item that was open passes. The spread inside the window row
groups grew to 122.7 ps on extracted parasitics, and one scan chain head in
such a group now misses the port register skew limit by 15.3 ps. That item
stays open with the stock tree and this tree as its two attempts.
