Transition loop: the lookahead select and the SLVT swap
=======================================================

On the second routing pass (flow 49996ab) the loop registers of engine 0
missed setup at SS by up to 28.9 ps on extracted parasitics. We read the
worst 20 paths into the ``lookahead`` registers of each engine with
``report_checks -path_delay max -scenes ss -to [get_pins
u_eng0.u_context.lookahead*/D] -group_path_count 20 -endpoint_path_count 1
-format json`` on ``6_final.odb`` with its SPEF, and split each path into cell
and wire delay.

Cause
-----

The misses are not in the hash, the way-bank read, the compares or the
select. All eight failing endpoints of engine 0 start at
``u_eng0.p3_lookahead_merge[1]``, the P3 select of the lookahead bytes, which
fans out to the window's byte muxes. Engine 1 missed too, on 12 endpoints
down to -9.3 ps, from ``p3_field_merge[0]``.

.. list-table::
   :header-rows: 1

   * - engine, endpoint
     - slack (ps)
     - launch / capture clock (ps)
     - cell / wire (ps)
     - path length (um)
   * - 0, ``lookahead[103]``
     - -28.9
     - 500.6 / 428.3
     - 784.9 / 160.6
     - 285
   * - 1, ``lookahead[61]``
     - -9.3
     - 489.1 / 438.3
     - 815.3 / 125.8
     - 289
   * - 1, ``lookahead[103]`` (the mirror of engine 0's worst)
     - +41.5
     - 489.1 / 435.3
     - 787.5 / 100.6
     - 261
   * - 0, bank 1 address (hash path)
     - +21.5
     - 502.7 / 326.0
     - 625.0 / 114.0
     - 234

The worst path starts and ends 35 um apart but travels 285 um. The select
leaves its flop at (125.9, 52.8), runs 61.6 um west to an ``INVx1`` that
synthesis had put in the select's fanout tree, arrives there with 267 ps of
slew, and comes 41 um back east through two ``BUFx2``. Further on it loops
41 um north into the centre band and back. About 180 um of the 285 um is
detour, and the select tree alone costs 427 ps in engine 0 against 348 ps
in engine 1. Measured from the flop's output, the two engines' data paths
differ by only 4.4 ps. The rest of the 19.6 ps between them is clock: launch
minus capture is 72.3 ps in engine 0 and 50.8 ps in engine 1 (see the clock
tree record).

Two flow faults made the detour. ABC's fanout buffers and inverters were
placed without any knowledge of the loads, and the first ``repair_design``
at placement ran before any parasitics existed (its log says "no estimated
parasitics. Using wire load models"), so it buffered nothing and left those
trees as they were. The SLVT share was 1.8% against the specification's
25%.

Fix
---

* The floorplan stage removes every synthesis buffer (4,066 on this RTL,
  none kept), and placement buffers from real positions.
* Placement estimates parasitics before ``repair_design`` and keeps a 20%
  slew and capacitance margin. It then found 94 slew misses and inserted 193
  buffers in 89 nets, where it had inserted none.
* The layer RC fitted to extraction (layer RC record) makes every repair
  before routing see the longer wire delays.
* The clock tree's tighter leaves and balanced levels (clock tree record)
  bring launch and capture closer.
* The ECO stage swaps every LVT or RVT logic cell on a path with less than
  10 ps of setup slack at SS to its SLVT twin (``flow/vt_swap.tcl``). The
  twins have the same footprint and pins, so no wire changes. Flops, clock
  gates and clock buffers keep their flavour. The swap stops at 20% of the
  cells, and ``make check-size`` measures the share on the final database.

A region for the loop logic between the bank pairs was considered. The
compares and the hash sit in the east pair's channel, 65 to 90 um from the
west pair's pins, so a region could gain more on the hash paths. It was not
tried, because the hash paths had +21.5 ps and a fence holding some 450
flops can push the rest of the engine outward.

The SLVT swap alone was first tried on the second pass's extracted
database: 244 cells in two rounds took setup at SS from -69.0 to +10.3 ps
with no wire change, and hold at FF from -5.3 to -10.3 ps, which hold repair
in the ECO stage then takes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - this pass
   * - setup WNS at SS at placement (ideal clocks)
     - +4.00 ps, kit RC
     - +4.78 ps, fitted RC
   * - setup WNS at SS after global route repair
     - +17.70 ps
     - -9.14 ps (after hold repair)
   * - setup WNS at SS, extracted, before the ECO stage
     - -68.98 ps
     - -24.56 ps
   * - SLVT cells swapped by the ECO stage
     -
     - 439, in one round, to +10.44 ps
   * - setup WNS in sign-off, every mode at SS
     - -69.0 ps
     - +2.5 ps
   * - SLVT share of the final database
     - 1.8%
     - 2.6%

Every loop endpoint of both engines meets setup in sign-off. The loop's
margin now rests on the ECO stage's swap: 2.5 ps is what repair left, and
a change that moves placement must be judged with the swap included.
