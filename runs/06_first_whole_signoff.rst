First routed database and whole sign-off run
============================================

``make finish`` with the flow of commit 6013f27 on the RTL of e83b62c (the
RTL at freeze), then ``signoff run signoff/prs.toml -D
final=../prs_a/6_final`` on a copy of that final database, so that the next
pass could start in ``build/prs`` while the sign-off ran. The copy holds the
same synthesized netlist, database, netlist and GDS that ``make finish``
wrote. The own checks ran on the same copy.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - WNS +4.00 ps, hold +0.46 ps, 55,068 placed cells before the tree
   * - clock tree and repair at SS and FF
     - setup +6.13 ps, hold +7.01 ps on placement parasitics, 4,205 hold
       buffers; ``clk`` mean register arrival 496.9 ps at SS and 271.6 ps
       at FF, ``hclk`` 279.8 and 153.2 ps; macro clock leads 40.7 to
       73.1 ps at FF
   * - first global route
     - setup -147.7 ps (a way bank's ``addr_in[7]``), hold -43.2 ps; no
       overflow (global route wrote no congestion report)
   * - after repair at global route
     - setup -2.11 ps (TNS -5.45 ps), hold +10.02 ps; 62 buffers, 374
       resized cells and 252 hold buffers added
   * - detailed route, 64 iterations
     - 30,112 markers after the first, 263 after the fourth, 36 at the end,
       all on M5 at the north edge (below)
   * - extracted parasitics
     - setup -32.74 ps (TNS -859.9 ps), hold -16.02 ps at SS; 237 pins over
       the 320 ps slew limit
   * - finish
     - 62,756 cells, 12 macros, 4,655 taps, plain fill only

Setup read 30 ps worse on extracted parasitics than at global route, the
opposite of the usual drift, and the slew misses are on nets that global
route estimated under the limit.

Sign-off
--------

The verdict and the failing checks, in the tool's own lines::

    SIGNOFF FAIL prs (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  lvs          6 of 7 items passed, 515 s
            fail shorts: 2 shorts: VDD to haddr[3] to hrdata[26] to hrdata[27], VSS to haddr[1] to hrdata[24] to hrdata[25]
    FAIL  electrical   10 of 19 items passed, 611 s
            fail slew/func/SS: 232 pins over; worst u_eng0.u_stash.g_entry[4].entry[16]$_DFF_P_/SI 0.3895 ns (at most 0.32), ...
            fail slew/func/TT: 106 pins over; worst _93136_/A2 0.3641 ns (at most 0.32), ...
            fail slew/func/FF: 113 pins over; worst _93136_/A2 0.3701 ns (at most 0.32), ...
            (the same in shift and capture)
    FAIL  slack        46 of 54 items passed, 621 s
            fail setup/func/SS: -0.032736 ns (at least 0), u_eng1.p3_field_merge[0]$_SDFF_PN0_/QN to u_eng1.u_context.lookahead[60]$_DFFE_PP_/D; 67 of 26977 endpoints miss, by 0.8599 ns in all
            fail hold/func/SS: -0.015832 ns (at least 0), scan_in[26] to u_eng1.u_context.g_context[2].g_row[0].row_q[122]$_DFF_P_/SI; 2 of 26972 endpoints miss, by 0.01731 ns in all
            fail hold/func/TT: -0.00187 ns (at least 0), scan_in[26] to u_eng1.u_context.g_context[2].g_row[0].row_q[122]$_DFF_P_/SI; 1 of 26972 endpoints miss, by 0.00187 ns in all
            (the same in shift and capture, setup also in capture)
    FAIL  clocks       21 of 24 items passed, 1202 s
            fail slew/func/TT: 97.822 ps (at most 60), u_ahb.reset_n$_DFF_P_/CLK; 2 of 12843 pins over
            (the same in shift and capture)
    FAIL  routing      3 of 6 items passed, 1501 s
            fail rules/Metal_Spacing/M5: 16 in .../routing/violations.txt: VDD and haddr[2] at 50.874 144.898 um, ...
            fail rules/Short/M5: 20 in .../routing/violations.txt: VDD and haddr[3] at 50.940 144.946 um, ...
            fail shorts: 20 shorts: VSS to haddr[1] on M5 at 50.748 144.930 um, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prs: run once with --record, and commit it

Passed: lock, size, structure, placement, bench (16 of 16), design,
coverage (lines 99.06%, branches 99.28%), crossings, equiv, mutants (28 of
30 and 20 of 20 in control logic), gatesim (24 of 24 on the synthesized and
final netlists, the memory BIST run included), grid, macros, power, ir,
parasitics, corners, drc, rtl, exceptions, constrained, sdc and goals. The
drc check ran the deck on 69 of the die's 345 windows, as its note says.

Main figures of the run: die 33,236 um2, core 31,638 um2, 62,756 placed
cells (50,254 logic cells), cell area 9,909 um2, utilization 59.9%, wire
length 634,160 um.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total power, workload at SS, mode func
     - 54.17 mW (pins annotated: 100% of 232,067)
   * - ``macro_power_mw``
     - 37.18 mW (about 36 mW planned)
   * - internal, switching, leakage
     - 39.39, 7.79, 2.49 mW
   * - clock, sequential, combinational
     - 3.78, 4.63, 8.58 mW
   * - static drop, VDD, fed only over its 88 bump pin shapes on M9
     - 1.2478% (7.86 mV), worst at ``u_eng1.u_action``, limit 2.4%
   * - static drop, VSS, fed only over its 90 bump pin shapes on M9
     - 1.2232% (7.71 mV), worst at ``u_eng0.u_action``, limit 2.4%

The macros' power is what their Liberty views and the specification's
added figures state, so both power and drop are estimates, as the tool's
note says.

Causes of the misses
--------------------

* routing and lvs: the M5 core straps ran out to the die's edge, and the
  north edge's M5 pins lie in that margin, so 20 pins touched a strap.
  The straps stop at the core's edge from commit 49996ab on; the
  placement is unchanged by it.
* slack and electrical: repair at global route aimed at zero setup and at
  the bare slew limit, and extracted parasitics were worse than its
  estimate. Repair at global route has a 20 ps setup margin and a 25%
  slew margin from commit 49996ab on. The two hold misses start at ``scan_in[26]``, a port whose
  input delay counts from the mean arrival while the chain's first flop is
  on a late gated branch.
* clocks: ``clknet_3_2__leaf_hclk_regs`` drives eight flops and a dummy
  load from one leaf buffer, and the reset pin register of ``hresetn`` at
  the north edge sees 97.8 ps of clock slew at TT (limit 60 ps).
  Not fixed yet.
* record: no reference run has been recorded; the first clean run is to be
  recorded with ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``make check-scan`` (shift simulation through every chain)
     - final database of this run
     - PASS: 28 chains, 12,843 flops, each pattern out after exactly its
       chain's length (164 to 470 shifts)
   * - ``make check-macro-hold``
     - the clock-tree database, placement parasitics
     - PASS: 48 pin groups (1,192 pins), worst 25.9 ps over the macros'
       50 ps
   * - ``make check-macro-hold`` with ``SCAN_STAGE=final``
     - final database, extracted parasitics
     - PASS: 48 pin groups, worst 37.8 ps over the macros' 50 ps
   * - ``make check-reset-x`` (four-state Icarus run of the RTL)
     - RTL
     - PASS: control outputs known over 36 ``clk`` and 20 ``hclk`` cycles
       after reset
   * - ``make check-size``
     - floorplan and placed databases
     - PASS: 55,068 placed cells before the tree (+10.1%), 52.7%
       utilization at the floorplan, 8 SLVT cells (0.0%)
   * - ``make check-floorplan`` (bump pattern, supply pins, chains)
     - floorplan and global placement
     - PASS in CI on this RTL

Each of these checks rejects its bad cases in ``tests/cases``
(``make checks-bad``, ``make check-floorplan-bad``).

Not run in this pass: the ECO stage, the hand-off views and ``--record``.
