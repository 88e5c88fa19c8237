Integration notes
=================

Pothosa-PRS is delivered as one hard block, ``prs``, placed once for each of
the 32 port groups of the switch. Header slices come in on the west edge,
fields leave on four credit-controlled streams on the east edge, and the
tables are loaded through AHB-Lite on the north edge. The block carries its
own power grid up to M9 and is fed only through bumps that land on it. This
page gives what the chip needs to place, connect, clock, reset, time, power
and test the block, from this repository alone. The ports and registers are
specified in the interface page, and the clocks, floorplan and grid are
derived in the plan.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die (the LEF's SIZE)
     - 229.23
     - 144.99
     - 33,236.1
   * - core
     - 224.91
     - 140.67
     - 31,638.1

The core sits 2.16 um inside the die on every side. The die is a whole
number of placement sites (4,245 of 0.054 um) and rows (537 of 0.27 um), so
the block stays on the chip's placement grid when its origin does. All
coordinates on this page are from the die's lower left corner, with the block
in its drawn orientation (N), north up.

The pin plan follows the data flow: ingress from the west, fields to the
east, AHB-Lite and test from the north. A flipped placement (FN) swaps the
west and east edges, so the ingress buffer and the header-vector builder
would have to swap sides with it. The bump array is symmetric about both
centre lines of the core, so a mirrored block still lands on the same bump
sites. Mirrored north to south (FS), each rail keeps its sites, but mirrored
east to west (FN) VDD and VSS change places, and the chip's bumps must
follow.

Nothing routes over the block. The LEF blocks M1 to M9 over the whole
outline, M8 and M9 are the block's power metal, and its own signals use M1
to M7 up to the die edge.

Pins
----

Every signal pin is a shape 0.084 um deep and 0.024 um wide at the die
edge, on M4 on the west and east edges and on M5 on the north edge, at a
0.096 um pitch inside each group. The south edge has no pins. Positions are
the pin centres in the LEF view of the hand-off database (release 1.3's
ECO, ``10_eco``; no ECO moves a pin). The AHB-Lite pins sit east of engine
1's banks, beside the registers that they feed, and the test ports between
engine 1's header buffer and its banks. The LEF of the release is the
reference, and ``make check-views`` holds every pin to its edge and layer.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins in order (south to north, or west to east)
     - span (um)
   * - west, M4
     - ``in_data[0]`` to ``in_data[255]``
     - y 59.29 to 83.77
   * - west, M4
     - ``in_seq[0]`` to ``in_seq[15]``, ``in_ready``, ``in_start``,
       ``in_valid``, ``rst_n``, ``in_end``, ``in_count[0]`` to
       ``in_count[5]``
     - y 83.87 to 86.84
   * - west, M4
     - ``clk``
     - y 89.92
   * - east, M4
     - streams 0 and 1 (engine 0): ``fld_container[15:0]``,
       ``fld_seq[31:0]``, ``fld_data[63:0]``, then ``fld_credit``,
       ``fld_error``, ``fld_last`` and ``fld_valid`` bits 0 and 1
     - y 37.69 to 52.09
   * - east, M4
     - streams 2 and 3 (engine 1): ``fld_data[127:64]``,
       ``fld_seq[63:32]``, then ``fld_credit``, ``fld_error``,
       ``fld_last`` and ``fld_valid`` bits 2 and 3, then
       ``fld_container[31:16]``
     - y 93.18 to 106.91
   * - north, M5
     - ``scan_in`` 9 to 2, 27 to 20, 1, 19 to 10, 0
     - x 52.38 to 54.97
   * - north, M5
     - ``scan_en``, ``test_mode``, then ``scan_out`` in the order of their
       names as text (0, 1, 10 to 19, 2, 20 to 27, 3 to 9)
     - x 55.06 to 57.85
   * - north, M5
     - AHB-Lite: ``hwrite``, ``htrans[1]``, ``hsize[2:0]``, ``hsel``,
       ``hresp``, ``hresetn``, ``hreadyout``, ``hready``, then
       ``hrdata[0]`` to ``hrdata[31]`` (x 194.74 to 197.71), ``hwdata[0]``
       to ``hwdata[31]`` (x 197.81 to 200.78), ``hclk`` (x 200.99),
       ``haddr[0]`` to ``haddr[11]`` (x 202.80 to 203.86) and ``htrans[0]``
     - x 193.88 to 223.07

Inside each bus the bits run in index order, lowest first.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source at the chip
     - pin capacitance (fF, SS)
     - insertion delay at SS, min to max (ps)
   * - ``clk``
     - west, y 89.92
     - 937.5 MHz
     - the port group's core clock, the same clock as the ingress buffer
       and the header-vector builder
     - 4.4
     - 214 to 450
   * - ``hclk``
     - north, x 200.99
     - 500 MHz
     - the fabric clock of the AHB-Lite master
     - 5.4
     - 100 to 125

The two clocks are asynchronous to each other and every crossing is
synchronized inside the block. The insertion delay is the Liberty view's
``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge), over
every clock pin of the clock's registers and macros. The SRAM clock pins are
clocked ahead of the flops that feed them on purpose, to meet the macros'
hold. At TT the same figures
are 163 to 343 ps and 75 to 93 ps, and at FF 135 to 286 ps and 61 to
75 ps. Both clock ports drive a buffer chain inside the block, so the chip
sees a small pin load.

Every port budget below counts from the mean clock arrival at the block's
port registers, so the chip's clock tree must deliver ``clk`` to the ingress
buffer's port flops and to the builder's port flops with the skew that the
budgets assume. The Liberty views carry this arrival in their arcs.

Resets
------

Each reset is active low, synchronous to its own clock, and taken through one
plain register at its pin. The chip's reset controller must therefore assert
and release each reset synchronously to its clock. If ``rst_n`` is first
sampled low at edge e0, the core logic is in reset from edge e1, one cycle
later, and leaves it at the first edge at which the pin register holds 1. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what returns to its reset state
     - seen at the ports
   * - ``rst_n`` alone
     - every packet in flight (a beat taken at e0 or e1 included), the
       credit counters (to 8), the stash (empty), START, a running memory
       BIST (stops with done low). Way banks, action tables and header
       buffers keep their contents.
     - ``in_ready`` and ``fld_valid`` low from e1. A command in progress
       ends in ERROR, having reached both engines' copies or neither, and
       its handshake stays open until the core, out of reset, has answered
       it. A DATA or CMD write meanwhile waits, for as long as ``rst_n``
       stays low. With no handshake open, every command gets ERROR until
       STATUS shows the core ready.
   * - ``hresetn`` alone
     - the AHB-Lite slave, to idle. The command request and the held
       command registers are not reset, so a command already raised is
       carried out exactly once.
     - ``hreadyout`` high with OKAY from the second ``hclk`` edge at which
       ``hresetn`` is sampled low. The core's traffic goes on unchanged.
       A master released on the same edge as the slave has its first
       transfer taken.
   * - both
     - both domains, as above
     - as above

The header-vector builder's receiving end must be reset by the same
``rst_n`` as the block, so that both ends of every credit loop restart
together, empty and with eight credits. It holds ``fld_credit`` low while in
reset. After ``rst_n`` the ingress starts again with the next ``in_start``
beat.

Port budgets by mode
--------------------

The AHB-Lite slave takes its address phase and ``hwdata`` straight into its
state and registers, so that a read completes with one wait state. Every
other input, and every output, is registered next to its pin, so each of
those ports adds one cycle of latency. No output depends on an input in the
same cycle. The block is timed with these delays outside it, counted from
the mean clock arrival at its port registers, with a ``BUFx2_ASAP7_75t_R``
driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, ``func`` and ``capture``
     - outside, ``shift``
   * - ``in_*``
     - ``clk``
     - 0.430 ns
     - 0.430 ns
   * - ``fld_*``
     - ``clk``
     - 0.690 ns
     - 0.690 ns
   * - AHB-Lite (``hsel`` to ``hrdata``)
     - ``hclk``
     - 1.000 ns
     - 1.000 ns
   * - ``rst_n``
     - ``clk``
     - 0.533 ns
     - 5.0 ns
   * - ``hresetn``
     - ``hclk``
     - 1.000 ns
     - 5.0 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 26
     - ``clk``
     - 0.533 ns
     - 5.0 ns
   * - ``scan_in[27]``, ``scan_out[27]``
     - ``hclk``
     - 1.000 ns
     - 5.0 ns
   * - ``scan_en``, ``test_mode``
     - none
     - constant by mode
     - constant by mode

The hold budget of every port is 0 ns outside. In the modes, ``clk`` runs at
1.06667 ns and ``hclk`` at 2.0 ns in ``func`` and ``capture``, and both at
10 ns in ``shift``. ``scan_en`` and ``test_mode`` are static in every mode:
0 and 0 in ``func``, 1 and 1 in ``shift``, and 0 and 1 in ``capture``.

Constraints and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of the three modes are ``constraints/prs_func.sdc``,
``prs_shift.sdc`` and ``prs_capture.sdc``. Each sets the mode and sources
``prs_common.sdc``, which holds every clock, budget and exception of the
block with its reason beside it. These are all of its exceptions:

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - each mode holds its test controls, so a mode times only its own paths
   * - ``set_max_delay 1066.67 -ignore_clock_latency`` from ``hclk`` to
       ``clk`` and from ``clk`` to ``hclk``
     - commands cross by a four-phase handshake through two-flop
       synchronizers, and the held data is stable for at least two ``clk``
       cycles before the synchronized request rises, so one ``clk`` period
       of wire and logic bounds every crossing path
   * - ``set_false_path -hold`` between ``hclk`` and ``clk``, both ways
     - the clocks are asynchronous and have no hold relation
   * - 5% OCV derate on cells and nets, 10% on the SRAM macros
     - the specification's variation, and the macros have a typical view only

The flow's own SDC (``constraints/prs.sdc``) also times ``scan_en`` and
``test_mode`` as signals with multicycle paths for placement and routing.
It is not a sign-off mode and is not handed over.

The port budgets use the register nearest the mean clock arrival as a
reference pin, which ``prs_common.sdc`` finds with a helper of the sign-off
command. For a chip flow without that command, ``make views`` also writes
each mode out as plain SDC (``prs_func.sdc``, ``prs_shift.sdc`` and
``prs_capture.sdc`` in the views folder) with the reference pins resolved on
the final database.

Field streams and credits
-------------------------

Stream ``s`` belongs to engine ``s / 2`` and extractor ``s % 2``. A beat is
sent in every cycle where ``fld_valid[s]`` is high, and only while the
stream holds a credit. The credit counter is 8 after ``rst_n``, counts down
for each beat sent and up for each cycle in which ``fld_credit[s]`` is high,
and a credit returned with the counter at 8 is lost. The builder may return
a credit in any cycle after it has taken the beat, and a beat and a credit in
the same cycle leave the counter unchanged. With each credit sampled n edges
after the edge that took its beat, a stream sends eight beats in every
n + 3 cycles, so it keeps one beat per cycle for n up to 5.

For example, a builder that has taken three beats on stream 2 holds
``fld_credit[2]`` high for three cycles, in a row or apart, and so gives the
stream back the three credits that those beats used. A builder that returns nothing
stops the stream after eight beats, and the engine behind it stops issuing
once its output FIFO is full.

Beats of one packet leave each stream in transition order, but beats of the
four packets in parse on one engine may interleave, and the two streams of
an engine are not aligned in time, so the builder sorts beats by
``fld_seq``. A packet is complete once both streams of its engine have sent
its ``fld_last`` beat. An error end sends one beat with ``fld_last`` and
``fld_error`` high, ``fld_container`` 0xFF and zero data on every stream of
the engine.

Scan chains
-----------

The block has full scan in 28 chains, 12,843 scan flops in all, stitched by
placement. A chain never mixes clock domains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` after as many shifts as flops
   * - 0, 2, 4, 7, 9, 12, 14, 17, 19, 22, 24
     - ``clk``
     - 469
     - inverted
   * - 1, 3, 5, 6, 8, 10, 11, 13, 15, 16, 18, 20, 21, 23, 25, 26
     - ``clk``
     - 470
     - true
   * - 27
     - ``hclk``
     - 164
     - true

Every scan flop passes its data on from its inverting output, so a chain
inverts once per flop and a chain of odd length shows ``scan_in`` inverted.
The chain lengths and polarities are read from the final netlist and the
chain list of the placement stage, and ``make check-scan SCAN_STAGE=final``
shifts a pattern through every chain of the final netlist.

Shift procedure:

1. Hold ``scan_en`` and ``test_mode`` at 1.
2. Clock ``clk`` and ``hclk`` at 100 MHz or slower. ``scan_in`` is taken at
   the rising edge of its chain's clock, and ``scan_out`` changes after it.
3. Shift 470 ``clk`` cycles for chains 0 to 26 and 164 ``hclk`` cycles for
   chain 27. The domains are independent, so both can shift at once.
4. For capture, set ``scan_en`` to 0 with ``test_mode`` still 1, and pulse
   the clocks at their functional periods (the ``capture`` mode).
5. Unload by shifting again with ``scan_en`` at 1.

``scan_en`` also enables every clock gate. ``test_mode`` holds every SRAM
chip enable and write enable low, so neither shift nor capture reads or
writes a table. The resets are synchronous, so in shift every flop takes its
scan input whatever ``rst_n`` and ``hresetn`` do. The macros themselves are
tested by memory BIST.

Memory BIST
-----------

Memory BIST tests all 12 macros at once with March C-, first on a solid and
then on a checkerboard background, and is started and read through
AHB-Lite. The registers are in the interface page.

.. list-table::
   :header-rows: 1

   * - step
     - AHB-Lite access
     - result
   * - check that the core is ready
     - read STATUS (0x004)
     - bit 0 is 1
   * - start
     - write 0x6000_0000 to CMD (0x010), which is BIST_START
     - OKAY once the start is accepted. ERROR while the core is not ready
       or a BIST runs.
   * - wait
     - read STATUS until bit 2 (done) is 1
     - bit 1 (busy) is set while the test runs, and bit 2 reads 0 from the
       OKAY of the start until the test ends
   * - read the result
     - read STATUS
     - bits 27:16 are the fail bits, 0 for a pass
   * - reload
     - BANK_WRITE and ACTION_WRITE commands
     - the banks are empty and the action tables give no fields after BIST.
       The stash keeps its contents.

Fail bits 16 to 19 are engine 0's way banks 0 to 3, 20 to 23 engine 1's,
24 and 25 the header buffers of engines 0 and 1, and 26 and 27 their action
tables. Before the test takes the macros, the ingress takes the open slice
to its end and then holds ``in_ready`` low, and the engines send every beat
of the packets they hold. The test itself takes about 5,400 ``clk`` cycles
(5.8 us). Table commands get ERROR while it runs, and the stash keeps its
contents. The memory BIST passes in gate-level simulation of the final
netlist.

Power grid and bumps
--------------------

VDD and VSS enter the block only through 12 bump landing areas on M9, six
for each rail, on a 50 um checkerboard phased with a row on the core's
horizontal centre line (y 72.495 um) and columns at 25 and 75 um either side
of its vertical centre line (x 114.615 um). Each landing area is a 16 um
square, and its pin is the set of M9 straps of its own rail inside it. The
bumps of the chip must land exactly there, each on its own rail, because
the straps of the other rail run between them in the same square. These pins
are the LEF's only supply pins.

M9 (vertical) and M8 (horizontal) carry interleaved VDD and VSS straps over
90% of their area. They feed M7, M6 and M5 straps through via arrays, which
feed the M2 and M1 rails of the cell rows. The macros join the M5 straps
through their M4 supply pins. The grid script as it runs is
``flow/pdn.tcl`` with ``flow/prs/pdn.tcl``, and both are copied into the
views. The tables below are read from the final database by
``scripts/grid_table.tcl``, which ``make views`` runs into
``views/prs_grid.rst``. These are from the routed database of the second
routing pass.

Straps
~~~~~~

The pitch is between straps of one net, and the offset is the first strap's
centre from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - direction
     - width (um)
     - pitch (um)
     - offset (um)
     - straps
     - runs to
   * - M1
     - VDD
     - horizontal
     - 0.018
     - 0.540
     - 2.430
     - 261
     - core
   * - M1
     - VSS
     - horizontal
     - 0.018
     - 0.540
     - 2.160
     - 261
     - core
   * - M2
     - VDD
     - horizontal
     - 0.018
     - 0.540
     - 2.430
     - 261
     - core
   * - M2
     - VSS
     - horizontal
     - 0.018
     - 0.540
     - 2.160
     - 261
     - core
   * - M5
     - VDD
     - vertical
     - 0.120
     - 2.160
     - 3.432
     - 104
     - core
   * - M5
     - VSS
     - vertical
     - 0.120
     - 2.160
     - 3.240
     - 104
     - core
   * - M6
     - VDD
     - horizontal
     - 0.288
     - 4.320
     - 3.624
     - 33
     - die
   * - M6
     - VSS
     - horizontal
     - 0.288
     - 4.320
     - 3.240
     - 33
     - die
   * - M7
     - VDD
     - vertical
     - 0.544
     - 4.320
     - 3.880
     - 52
     - die
   * - M7
     - VSS
     - vertical
     - 0.544
     - 4.320
     - 3.240
     - 52
     - die
   * - M8
     - VDD
     - horizontal
     - 0.480
     - 1.040
     - 2.940
     - 135
     - die
   * - M8
     - VSS
     - horizontal
     - 0.480
     - 1.040
     - 2.420
     - 136
     - die
   * - M9
     - VDD
     - vertical
     - 0.480
     - 1.040
     - 2.940
     - 216
     - die
   * - M9
     - VSS
     - vertical
     - 0.480
     - 1.040
     - 2.420
     - 217
     - die

Via arrays
~~~~~~~~~~

The M1 to M2 arrays run along the rails and differ only in length. The M2
to M5 stacks connect the rails to the M5 straps, and the M4 to M5 count
also holds the macros' supply pins.

.. list-table::
   :header-rows: 1

   * - layers
     - cuts (rows x columns)
     - cut (um)
     - cut pitch (um)
     - VDD arrays
     - VSS arrays
   * - M1 to M2
     - 1 x 385 to 1 x 6247
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 917
     - 917
   * - M2 to M3
     - 1 x 3
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 17648
     - 17664
   * - M3 to M4
     - 1 x 2
     - 0.018 x 0.024
     - 0.052 x 0.058
     - 17648
     - 17664
   * - M4 to M5
     - 1 x 2
     - 0.024 x 0.024
     - 0.058 x 0.058
     - 22890
     - 22906
   * - M5 to M6
     - 1 x 2
     - 0.024 x 0.288
     - 0.058 x 0.322
     - 3432
     - 3432
   * - M6 to M7
     - 4 x 7
     - 0.032 x 0.032
     - 0.078 x 0.078
     - 1716
     - 1716
   * - M7 to M8
     - 6 x 7
     - 0.032 x 0.032
     - 0.078 x 0.078
     - 7020
     - 7072
   * - M8 to M9
     - 4 x 4
     - 0.040 x 0.040
     - 0.114 x 0.114
     - 29160
     - 29512

Bumps
~~~~~

The extent of each landing area's pin shapes. The landing areas are 16 um
high, and their width is that of the straps of their rail inside the 16 um
square.

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
     - layer
     - straps
   * - VSS
     - 32.340 to 47.380
     - 14.495 to 30.495
     - M9
     - 15
   * - VDD
     - 81.740 to 96.780
     - 14.495 to 30.495
     - M9
     - 15
   * - VSS
     - 132.180 to 147.220
     - 14.495 to 30.495
     - M9
     - 15
   * - VDD
     - 182.620 to 196.620
     - 14.495 to 30.495
     - M9
     - 14
   * - VDD
     - 31.820 to 46.860
     - 64.495 to 80.495
     - M9
     - 15
   * - VSS
     - 82.260 to 97.300
     - 64.495 to 80.495
     - M9
     - 15
   * - VDD
     - 131.660 to 146.700
     - 64.495 to 80.495
     - M9
     - 15
   * - VSS
     - 182.100 to 197.140
     - 64.495 to 80.495
     - M9
     - 15
   * - VSS
     - 32.340 to 47.380
     - 114.495 to 130.495
     - M9
     - 15
   * - VDD
     - 81.740 to 96.780
     - 114.495 to 130.495
     - M9
     - 15
   * - VSS
     - 132.180 to 147.220
     - 114.495 to 130.495
     - M9
     - 15
   * - VDD
     - 182.620 to 196.620
     - 114.495 to 130.495
     - M9
     - 14

IR drop and the chip's share
----------------------------

The specification allows a static drop of 3% per rail at 1.25 times the peak
load's power, counted from the supply to the cells. The block and the chip
share it, since their drops add. Static drop scales with current, so the
block's share at 1.25 times the peak load is 1.25 times the drop that
sign-off measures at the peak load.

.. list-table::
   :header-rows: 1

   * - rail
     - block, at the peak load
     - block, at 1.25 times
     - left for the chip's grid and bumps, at 1.25 times
   * - VDD
     - 1.242% (7.83 mV)
     - 1.553% (9.78 mV)
     - 1.447% (9.12 mV)
   * - VSS
     - 1.220% (7.69 mV)
     - 1.525% (9.61 mV)
     - 1.475% (9.29 mV)

These are the figures of the final database (see Final figures), at 0.63 V
and the workload's power of 54.6 mW at SS,
fed only from the landing areas. The chip's drop from its supply to each
landing area, with every block at 1.25 times its peak load, must therefore
stay within 1.44% (9.12 mV) on VDD and 1.47% (9.29 mV) on VSS. At 1.25 times
the peak load the block draws 108 mA, about 18 mA for each bump on average.
The SRAM power behind these figures is an estimate. The plan's Power grid
section gives the macro figures, the drop maps, the worst instances and the
split of the drop along the path against its budget.

Hand-off views
--------------

``make views`` builds every view from the hand-off database
(``build/prs_eco2/10_eco.odb``, release 1.3, with its SPEF and GDS) into
``build/prs_eco2/views``, and ``make check-views`` reads each view once and holds
the LEF's pins to the netlist's ports and to their edges and layers, the
Liberty's pins, clocks and arcs to the netlist and to each port's clock, and
the SPEF's nets to the netlist. No view is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is written, and what it leaves out
   * - ``prs.gds``
     - the final layout with fill
     - streamed from the final DEF with KLayout and the kit's cell GDS. The
       SRAM macros have no layout in the kit, so their cells are empty.
   * - ``prs_physical.v``
     - netlist with every cell, taps and fill included, and the ``VDD`` and
       ``VSS`` ports and pins
     - ``write_verilog -include_pwr_gnd``, for LVS and physical checks
   * - ``prs.v``
     - netlist without the physical-only cells and supply pins
     - ``write_verilog`` with the taps and fill removed, for simulation and
       timing
   * - ``prs.lef``
     - abstract: outline, every signal pin on its edge and layer, the 12
       landing areas as the only supply pins, and obstructions on M1 to M9
       over the whole outline
     - ``write_abstract_lef -bloat_occupied_layers``, with the implant
       layers dropped from the obstructions
   * - ``prs_ss.lib``, ``prs_tt.lib``, ``prs_ff.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C): setup and hold at every
       input, clock-to-output at every output, clock pin capacitance and
       insertion delay
     - ``write_timing_model``, one corner a session with only that
       corner's Liberty loaded, on the final database and SPEF with the
       ``func`` SDC and its derates. See below for what they leave out.
   * - ``prs.spef``
     - parasitics of every signal net
     - ``extract_parasitics`` with the kit's one rule set, which serves SS,
       TT and FF alike, so one file stands for every corner
   * - ``prs_func.sdc``, ``prs_shift.sdc``, ``prs_capture.sdc``
     - each mode's constraints as plain SDC
     - ``write_sdc`` on the final database, with the SS Liberty and the
       SPEF loaded, so that the port budgets' reference pins are resolved
   * - ``constraints/``
     - the constraint files of the modes and ``prs_common.sdc``, with every
       exception and its reason
     - copied as they are
   * - ``scan_chains.json``
     - each chain's clock, ports and flops in order from ``scan_in`` to
       ``scan_out``
     - copied from the scan stage, whose stitching the final netlist keeps
   * - ``grid/flow/pdn.tcl``, ``grid/flow/prs/pdn.tcl``, ``prs_grid.rst``
     - the grid script as it runs, and the tables of straps, via arrays and
       bumps
     - copied, and read from the final database by
       ``scripts/grid_table.tcl``

The Liberty views are written from an SDC without ``set_driving_cell``
(``prs_common.sdc`` leaves it out when ``::prs_views`` is set), because
``write_timing_model`` would count the driver's delay into every arc. Their
input arcs therefore start at the pin with the chip's own driver left out,
and the chip's tools add it from the pin capacitance. They model the
``func`` mode only, so the scan ports are timed with their functional
budgets and the shift and capture modes have no view. ``scan_en`` and
``test_mode`` have no arcs, because every mode holds them constant, and
``htrans[0]`` has none, because the slave does not read it. ``VDD`` and
``VSS`` appear as plain input pins without power data, and the views hold
no power or leakage figures. Each corner is written in its own session,
because with several corners loaded the fast view gets the slow
clock-to-output, which would hide hold at the top.

Final figures
-------------

These are the figures of the database that is handed over, release 1.3's
ECO on release 1.1 (``10_eco``, built at commit 7825e22), from release
1.3's sign-off at commit 3504518. The ECO added 15 registers (the START copy in the port register
and one in the AHB slave) and changed two endpoints, and left the other
figures of release 1.1 within 0.5%, but hold at FF, which fell from +7.5
to +3.9 ps on a new register's scan input. The power rose by 0.7 mW
because the testbench's ingress fields now toggle while ``in_valid`` is low.

.. list-table::
   :header-rows: 1

   * - figure
     - final database
     - limit
   * - setup WNS in every mode at SS, TT and FF
     - +10.5 ps at SS
     - 0
   * - hold WNS at SS, TT and FF
     - +9.9 ps at SS, +10.0 at TT, +3.9 at FF
     - 0
   * - port register skew, ``clk``
     - 44.2 ps at SS, the worst of 574
     - 53.3 ps
   * - slew at SS, TT and FF
     - none over; worst 285.6, 265.8 and 263.4 ps
     - 320 ps
   * - clock slew at TT
     - 55.7 ps worst
     - 60 ps
   * - static IR drop at the peak load, VDD and VSS
     - 1.250% and 1.224%
     - 2.4%
   * - static IR drop at 1.25 times the peak load, VDD and VSS
     - 1.562% and 1.530%
     - 3%
   * - power at the workload, SS
     - 55.03 mW, of which 37.13 mW in the macros (estimate)
     -
   * - placed standard cells
     - 63,222
     -

Known limits of this release
----------------------------

* The block is signed off by the project's sign-off (SIGNOFF PASS for
  release 1.3's database, and earlier for release 1.1's and 1.0's from which
  it was made). The placed-cell count is 26.4% over the specification's estimate of 50,000, which the plan
  corrects; it changes nothing at the block's boundary.
* A DATA or CMD write that follows a command cut by a core reset waits for
  as long as ``rst_n`` stays low (design review E11). ``hresetn`` frees the
  bus but leaves the handshake open, so the chip must not hold the core in
  reset while software writes tables.
* The command request and acknowledge have no reset. In a four-state
  simulation they stay unknown after power-up until a value is deposited
  (design review E10), although in silicon the core answers either value
  once it leaves reset.
* A DATA write that is cut by ``hresetn`` at the edge where its handshake
  closes takes the ``hwdata`` that the master drives there (design review
  E3). Software writes DATA_LO and DATA_HI again after a fabric reset.
* The SRAM macros have typical timing only, derated by 10%, and their power
  figures are estimates. The kit's macro views are not characterized
  silicon.
* The GDS holds no layout for the SRAM macros.
* The IR analysis is static. Dynamic drop and current density are not
  analysed, and the chip's own drop is not included.
* The Liberty views cover the ``func`` mode only, carry no power data, and
  list ``VDD`` and ``VSS`` as plain pins.
* The LEF blocks M1 to M9 over the whole outline, so no chip wire may cross
  the block on any layer.
* The scan chains are stitched by placement, so their order and lengths can
  change with every placement. The chain list in the views belongs to the
  netlist beside it.
