Slew and capacitance: placement repair and the AHB-Lite pins
============================================================

The second routing pass ended with 188 pins over the 320 ps slew limit at
SS (120 at TT, 143 at FF), the worst at ``u_ahb.cmd_word[24]/D`` and
``u_ahb.data_lo[24]/D`` with 435 ps. We grouped the pins by net from
``report_check_types -max_slew -violators -scenes ss`` on ``6_final.odb`` with
its SPEF, and read each net's driver, fanout and load positions from the
database.

Cause
-----

.. list-table::
   :header-rows: 1

   * - cause
     - nets
     - pins
   * - window select nets driven by a ``BUFx5``, fanout 29 to 49, loads spread
       over 23 to 75 um
     - 6
     - 156
   * - ``AOI22x1`` and ``AOI221x1`` gates driving 5 to 7 loads over 30 to 56 um
     - 4
     - 20
   * - ``BUFx2`` port buffers at the AHB-Lite pins, 129 to 134 um from the
       ``u_ahb`` registers (``hwdata[24]`` and ``hwdata[26]``)
     - 2
     - 6
   * - one net across the block (``BUFx5``, fanout 9, loads from x 47 to 158)
     - 1
     - 3
   * - the ``hclk`` port, unbuffered for 131 um to its tree root
     - 1
     - 3

None of the nets is a scan path or crosses a clock domain. The first
``repair_design`` of the placement stage ran before any parasitics existed,
fell back to wire load models and inserted no buffer, so the select nets
kept synthesis's buffering. Repair at global route kept a 25% slew margin
but only resized or buffered what its estimate showed.

The AHB-Lite pins were in the north stretch between engine 1's header
buffer and its banks (x 49.5 to 57.9 um), while the placer put ``u_ahb`` at
x 162 um, beside the table writer ``u_cfg`` that its command registers feed.
Every AHB-Lite data net therefore crossed 130 um of the block.

Fix
---

* Placement estimates parasitics before ``repair_design`` and keeps a 20%
  slew and capacitance margin (94 misses found, 193 buffers in 89 nets).
* Synthesis buffers are removed at the floorplan, so the select nets are
  buffered from placed positions.
* The AHB-Lite pins, with ``hclk`` and ``hresetn``, move to the north stretch
  east of engine 1's banks, and the test ports to the west stretch. The
  scan ports have no placement preference, since chains are stitched by
  location.
* The tree stage buffers the clock ports' wires every 40 um.
* The ECO stage repairs on extracted parasitics with a 10% margin.

Result
------

.. list-table::
   :header-rows: 1

   * - pins over 320 ps
     - second pass
     - this pass, after the ECO stage
   * - SS
     - 188 (434.8 ps)
     - 115 (388.5 ps at ``_88640_/B2``)
   * - TT
     - 120
     - 81
   * - FF
     - 143
     - 87

The AHB-Lite pins are no longer among the misses. Placement's repair found
94 misses on estimated wires, global route's 176 with its 25% margin, and
the ECO stage 61 with 10% on extracted parasitics, yet 115 remain in
sign-off. The ECO stage's repair reads the extracted parasitics of the nets
it leaves alone and has none for the nets it adds or changes, so it cannot
see what the new buffers' wires will be. The remaining pins were not grouped by
net and cause in this pass. The worst 20 in sign-off's report at SS are
AO-gate inputs and the D pins of window row flops of several contexts (for
example ``row_q[30]`` of three rows in engine 0), which points at nets that
fan one bit of the header buffer's read data out to every context. They stay open in
``signoff/pending`` after three attempts (placement, global route, ECO
stage). A second ECO round on the new extraction was not run.
