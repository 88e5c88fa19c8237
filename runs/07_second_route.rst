Second routing pass: M5 straps inside the core, repair margins
==============================================================

``make finish`` with the flow of commit 49996ab on the RTL of e83b62c, then
``signoff run signoff/prs.toml --record`` on its final database in
``build/prs``. Against the first routed database, the M5 core straps stop at
the core's edge, and repair at global route keeps a 20 ps setup margin and a
25% slew margin. Synthesis, floorplan, placement and the clock tree gave the
same figures as in the first pass, since the strap change touches nothing
that placement reads.

Routing stage
-------------

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
   * - first global route
     - -136.17
     - -29.51
   * - after repair at global route (304 buffers for 218 slew misses, 102
       buffers and 742 resized cells for setup, 213 hold buffers)
     - +17.70 (TNS 0)
     - +0.26
   * - after detailed routing, extracted
     - -68.98 (TNS -524.3)
     - -5.28

Detailed routing ended clean: 30,575 markers after the first iteration,
6,585, 5,073, 208 and 2 after the next four, and none after the fifth. The
first pass had ended with 36 markers, all at the north edge's M5 pins.

The worst setup endpoint is ``u_eng1.u_hdrbuf.u_sram.u_collar.bist_fail``
(-69.0 ps); the rest are the ``lookahead`` registers of engine 0, -28.9 ps
and better. Nine pins remain over the slew limit on extracted parasitics,
against 237 in the first pass. Setup fell by 87 ps from global route to
extraction here and by 31 ps in the first pass, so the global-route
estimate is optimistic for this design and the last misses are left to the
ECO stage on extracted parasitics, which has not run.

Sign-off
--------

The tool's own lines, shortened where marked::

    SIGNOFF FAIL prs (not signed off): 23 passed; failed: routing, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  lvs          7 of 8 items passed, 488 s
            fail pending/shorts: nothing fails under the pending row prs:lvs:shorts: remove the row
    FAIL  routing      5 of 8 items passed, 1374 s
            fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row prs:routing:rules/Metal_Spacing/M5: remove the row
            fail pending/rules/Short/M5: nothing fails under the pending row prs:routing:rules/Short/M5: remove the row
            fail pending/shorts: nothing fails under the pending row prs:routing:shorts: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row prs:record: remove the row
    OPEN  slack        46 of 54 items passed, 561 s
            fail setup/func/SS: -0.068984 ns (at least 0), u_eng1.u_hdrbuf.u_sram.u_macro/rd_out[7] to u_eng1.u_hdrbuf.u_sram.u_collar.bist_fail$_SDFFE_PP0P_/D; 47 of 26977 endpoints miss, by 0.5243 ns in all [...]
            fail hold/func/SS: -0.002819 ns (at least 0), scan_in[26] to u_eng1.u_context.g_context[2].g_row[0].row_q[122]$_DFF_P_/SI; 1 of 26972 endpoints miss, by 0.002819 ns in all [...]
            fail hold/func/FF: -0.00174 ns (at least 0), u_eng0.u_context.g_context[1].g_row[0].row_q[120]$_DFF_P_/QN to u_eng0.u_context.g_context[1].g_row[0].row_q[27]$_DFF_P_/SI; 1 of 26972 endpoints miss, by 0.00174 ns in all [...]
            (the same in shift and capture)
    OPEN  clocks       21 of 24 items passed, 1348 s
            fail slew/func/TT: 126.87 ps (at most 60), u_eng0.u_context.g_context[0].g_row[1].row_q[69]$_DFF_P_/CLK; 7 of 12843 pins over [...]
    OPEN  electrical   10 of 19 items passed, 554 s
            fail slew/func/SS: 188 pins over; worst u_ahb.cmd_word[24]$_DFF_P_/D 0.4348 ns (at most 0.32), u_ahb.data_lo[24]$_DFF_P_/D 0.4338 ns (at most 0.32) [...]
            fail slew/func/TT: 120 pins over; worst _89846_/A2 0.3862 ns (at most 0.32), _86728_/A2 0.3861 ns (at most 0.32) [...]
            fail slew/func/FF: 143 pins over; worst _89846_/A2 0.3932 ns (at most 0.32), _86728_/A2 0.3931 ns (at most 0.32) [...]

Routing and lvs now pass: the three FAIL lines are the pending rows of the
first pass's shorts, which nothing fails under any more, and the record row,
which this run's ``--record`` settled by writing ``runs/signoff.csv`` (a file
that ``signoff run --record`` generates). Those rows are removed from
``signoff/pending`` in the commit of this record, so that a rerun on the
same database would read SIGNOFF OPEN with slack, clocks and electrical
open. That rerun has not been made.

Everything else passed as in the first pass: bench 16 of 16, gatesim 24 of
24 on the synthesized and final netlists (memory BIST included), coverage,
mutants, equiv, rtl, crossings, drc (69 of 345 windows), power, ir, sdc,
constrained, exceptions, corners, parasitics, grid, macros, placement and
goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (50,254 logic cells)
     - 62,984
   * - cell area, utilization
     - 9,939.5 um2, 60.0%
   * - power at the workload, SS
     - 54.34 mW, ``macro_power_mw`` 37.19 mW, leakage 2.51 mW
   * - static drop from the bump pins only
     - VDD 1.2481% (7.86 mV), VSS 1.2237% (7.71 mV), limit 2.4%
   * - wire length
     - 640,710 um

Own checks
----------

* ``make check-scan SCAN_STAGE=final``: PASS, 28 chains, 12,843 flops, each
  pattern out after exactly its chain's length (164 to 470 shifts).
* ``make check-macro-hold SCAN_STAGE=final`` on the final database and its
  extracted parasitics: PASS, 48 pin groups (1,192 pins), worst 33.0 ps over
  the macros' 50 ps.
* check-reset-x and check-size read the RTL and the databases up to
  placement, which this pass did not change; their results are in the
  first pass's record.

Not run: the ECO stage, the hand-off views (``make views``).
