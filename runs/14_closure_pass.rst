Closure pass: ECO stage and whole sign-off
==========================================

``make eco`` with the flow of commit 0fc8649 (RTL with the pipelined BIST
compare), then ``signoff run signoff/prs.toml --record`` and ``make checks
SCAN_STAGE=final`` on the ECO stage's database ``7_eco.odb``. Synthesis to
the clock tree ran in a second build folder and the folder then took the
name ``build/prs``. Every stage's stamp holds the content of its inputs, so
``make`` found them current, but this is not the clean-checkout ``make
signoff`` that the release asks for (see the end of this record).

Routing and ECO stages
----------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - first global route
     - -45.58
     -
     - -28.16
   * - after repair at global route (300 buffers for 176 slew misses, 437
       resized cells and 33 buffers for setup, 286 hold buffers)
     - -9.14
     - -27.2
     - -1.38
   * - after detailed routing, extracted
     - -24.56
     - -535.2
     - +2.82
   * - ECO stage: 439 cells to SLVT in one round
     - +10.44
     - 0
     -
   * - ECO stage after repair (24 buffers for 61 slew misses, 147 hold
       buffers), routed again and extracted, in sign-off
     - +2.5
     - 0
     - -1.4 at SS, one endpoint

Detailed routing ended with no marker after nine iterations (31,969 after
the first). The ECO stage moved or added 612 cells, routed 1,197 nets again
and ended with no marker after five iterations. Global route and extraction
now differ by 15 ps in WNS, against 87 ps on the second pass (layer RC
record).

Sign-off
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 635 s
   OPEN  electrical   10 of 19 items passed, 658 s
           fail slew/func/SS: 115 pins over; worst _88640_/B2 0.3885 ns (at most 0.32)
   FAIL  slack        51 of 55 items passed, 663 s
           fail pending/setup/*: nothing fails under the pending row prs:slack:setup/*: remove the row
           fail hold/func/SS: -0.001405 ns (at least 0), u_eng0.u_hdrbuf.u_sram.u_macro/rd_out[36]
             to u_eng0.u_context.g_context[2].g_row[1].row_q[36]$_DFF_P_/D; 1 of 27040 endpoints miss
   PASS  ir           2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1017 s
   FAIL  clocks       22 of 25 items passed, 1282 s
           fail port_skew/func/SS/clk: 0.068568 ns (at most 0.053334),
             u_eng1.u_context.g_context[3].g_row[1].row_q[199]$_DFF_P_/CLK at 0.4479, mean 0.3793
           fail pending/slew/*: nothing fails under the pending row prs:clocks:slew/*: remove the row
   PASS  routing      5 of 5 items passed, 1318 s
   SIGNOFF FAIL prs (not signed off): 25 passed; failed: slack, clocks; open: electrical

The two stale pending rows (setup and clock slew, which now pass) are
removed, and the new misses are listed, so the next run should read OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (49996ab)
     - this pass (0fc8649, after the ECO stage)
   * - setup WNS at SS
     - -69.0 ps, 47 endpoints
     - +2.5 ps
   * - hold WNS
     - -2.8 ps at SS, -1.7 ps at FF
     - -1.4 ps at SS, one endpoint
   * - clock pins over 60 ps at TT
     - 7 (126.9 ps)
     - none
   * - port register skew at SS
     - within 53.3 ps
     - 68.6 ps on one scan chain head
   * - pins over the 320 ps slew limit at SS, TT, FF
     - 188, 120, 143 (434.8 ps)
     - 115, 81, 87 (388.5 ps)
   * - static IR drop at the peak load, VDD and VSS
     - 1.248%, 1.224%
     - 1.242%, 1.220%
   * - power at the workload, SS
     - 54.34 mW
     - 54.57 mW (macros 37.19 mW, estimate)
   * - placed standard cells
     - 62,984
     - 63,047
   * - SLVT cells
     - 1,110 (1.8%)
     - 1,657 (2.6%)

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan``
     - PASS, 28 chains and 12,877 flops, each pattern out after exactly its
       chain's length (164 to 471 shifts)
   * - ``check-reset-x``
     - PASS
   * - ``check-size``
     - FAIL on the count (63,047 placed cells, +26.1% against 50,000);
       utilization at the floorplan 51.8% and SLVT 2.6% pass
   * - ``check-macro-hold``
     - PASS, 1,192 macro input pins meet the macros' 50 ps at FF, worst
       27.5 ps over it
   * - ``check-views``
     - PASS, 670 ports, 12 landing areas, 63,789 SPEF nets, clock-to-output
       537.9, 389.5 and 304.7 ps at SS, TT and FF

``make checks`` stops at the first failing check, so ``check-macro-hold``
and ``check-views`` were run again with ``make -k``.

What is open and why
--------------------

* Hold, -1.4 ps at SS on one window flop fed by the header buffer's read
  data. The macro's clock leads the flops by about 133 ps at SS, so its
  data launches early. The ECO stage's hold repair read the path as met
  before the nets it touched were routed again.
* Port skew, one scan chain head in a window row whose clock-gate group
  spreads by up to 100 ps (clock tree record).
* Slew, 115 pins at SS. Each class now has three repairs behind it
  (placement, global route, ECO stage), and the rest need the buffer trees
  of the wide window selects to be built before routing rather than
  mended after it.
* Cell count, 26.1% over the specification's estimate. The plan's size is
  corrected (size record).

``signoff run signoff/prs.toml --release`` on the same database, with the
pending rows above, ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL prs (not signed off): 26 passed; failed: slack, clocks, electrical

The whole ``make signoff`` from a clean checkout was started on commit
0fc8649 and had not ended when this record was written.
