Pothosa-PRS plan
================

Pothosa-PRS is the ingress header parser of one 200 Gb/s port group of a
programmable switch. Header slices arrive from the ingress buffer on the west
edge, two parse engines run a table-driven parse graph over them at one
transition per cycle each, and the extracted fields leave on the east edge on
four credit-controlled streams to the header-vector builder. Software loads
the tables through an AHB-Lite port on the north edge. The block is hardened
flat in ASAP7 as one level, ``prs``, and the switch carries 32 of them.

What is seen at the ports and registers is specified in the interface page.
This page covers the clocks, the pipeline, the memories, the floorplan and
the power grid, and derives the main sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - domain
   * - ``clk``
     - 937.5 MHz
     - 1.06667 ns
     - ingress, engines, field streams, table writer, memory BIST
   * - ``hclk``
     - 500 MHz
     - 2.0 ns
     - AHB-Lite slave and its registers

A 256-bit bus at 200 Gb/s is filled at 781.25 MHz, and the core clock runs
1.2 times faster. A minimum frame of 64 bytes plus 20 bytes of preamble and
gap lasts 3.36 ns, or 3.15 core cycles, so two transitions per cycle give
6.3 transitions per minimum frame against the six that the parse graphs need.

The clocks are asynchronous. Commands cross from ``hclk`` to ``clk`` by a
four-phase request and acknowledge with held data, each direction through a
two-flop synchronizer. The held data is stable for at least two ``clk``
cycles before the synchronized request rises, so the crossing paths are
bounded by ``set_max_delay`` of one ``clk`` period with the hold check
removed. Status bits cross back through synchronizers, and the twelve BIST
fail bits are captured in ``hclk`` only when the synchronized done bit rises.

The command request is not reset by ``hresetn``, so a command whose request
has risen completes once even if the fabric resets under it. A DATA_LO or
DATA_HI write waits while the command handshake is open, so the held data
cannot change under a command at any clock ratio.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - timed as
   * - ``func``
     - ``clk`` 1.06667 ns, ``hclk`` 2.0 ns
     - 0
     - 0
     - functional port budgets and periods
   * - ``shift``
     - both 10 ns
     - 1
     - 1
     - scan shift
   * - ``capture``
     - ``clk`` 1.06667 ns, ``hclk`` 2.0 ns
     - 0
     - 1
     - at-speed capture, the same port budgets as ``func``

Port budgets
------------

The AHB-Lite slave takes its address phase and ``hwdata`` straight into its
state and registers, so that a read completes with one wait state. Every
other input, and every output, is registered next to its pin. No output
depends on an input in the same cycle. The budget inside the block is what
the period leaves after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside, setup
     - inside path
   * - ingress in and out
     - 0.430 ns
     - 0.607 ns
     - pin buffer, wire, flop setup or clock-to-output
   * - AHB-Lite in and out
     - 1.000 ns
     - 0.960 ns
     - pin buffer, wire, the slave's decode into its state and registers or
       clock-to-output, on ``hclk``
   * - field stream out, credit in
     - 0.690 ns
     - 0.347 ns
     - as above

The field stream leaves the least, so its output registers sit on the east
edge within a few micrometres of their pins.

The specification leaves the reset and test ports to the block. Each reset
and the scan data of ``clk`` get half the ``clk`` period outside (0.533 ns),
because inside they only reach a pin register or the first or last flop of a
chain. ``hresetn`` and the ``hclk`` chain take the AHB-Lite budget of 1.0 ns.
``scan_en`` and ``test_mode`` are held by case analysis in every sign-off
mode and get half the 10 ns shift period, as do all test ports in shift. Budgets count from the mean
clock arrival at the registers, so the clock tree's insertion delay is not
charged to them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instances
   * - ingress with one four-row write queue per engine
     - ``prs_ingress``
     - 1
   * - engine
     - ``prs_engine``
     - ``u_eng0``, ``u_eng1``
   * - header buffer, 64x256 macro, slot table
     - ``prs_hdrbuf``
     - 1 per engine
   * - four contexts with their windows
     - ``prs_context``
     - 1 per engine
   * - four XOR hashes, 38 bits to 8
     - ``prs_hash``
     - 1 per engine
   * - way bank, 256x64 macro
     - ``prs_waybank``
     - 4 per engine
   * - stash, eight entries in flops
     - ``prs_stash``
     - 1 per engine
   * - four way compares and select
     - ``prs_match``
     - 1 per engine
   * - action table, 64x28 macro
     - ``prs_action``
     - 1 per engine
   * - extractor, word select, byte alignment, output FIFO, credit counter
     - ``prs_extract``
     - 2 per engine
   * - AHB-Lite slave
     - ``prs_ahb``
     - 1
   * - command handler and table writer
     - ``prs_cfg``
     - 1
   * - memory BIST sequencer
     - ``prs_mbist``
     - 1
   * - clock gate, synchronizer, macro wrappers with BIST collars
     - ``prs_icg``, ``prs_sync``, ``prs_sram_*``
     - many

EXTRACTORS is 2. The 28-bit action word holds exactly two extractors (a 6-bit
offset and an 8-bit container each), so three would need a wider action
table than the 64x28 macro, and one would halve the fields per transition.

The transition loop
-------------------

Each engine owns four contexts in fixed slots. Context ``c`` may start a
transition (issue) in the cycles where the cycle count modulo 4 is ``c``. A
transition runs through four stages and writes its state, cursor and
lookahead back at the end of the last one, so the same context can issue
again in its next slot, four cycles later. The loop therefore closes in four
cycles, and four contexts keep each engine busy every cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
   * - P0 hash
     - issue check, key of the slot's context, four hashes, eight stash
       compares and the first hit's payload
     - bank addresses (in the macros), stash hit and payload
   * - P1 read
     - way bank read, four 38-bit compares
     - hit vector, four payloads
   * - P2 select
     - priority select, new cursor, reach rules, lookahead position, header
       buffer read address
     - next state, cursor, lookahead position, action index (in the action
       macro), header buffer address (in the macro), and for the field
       selects the old cursor, slice length, row merges, the offset word
       that starts a field in each of the 16 ring words, and the room for a
       field's last byte
   * - P3 window
     - action read, field word selects and reach checks at the old cursor,
       lookahead select at the new position
     - context state, cursor, lookahead, window row, ten ring bytes for each
       field
   * - P4 write
     - byte alignment of each field, FIFO writes
     - FIFO entries

The extractors finish in a fifth stage, P4, that no later transition waits
for. A field starts at most six bytes into ring word ``cursor[5:2] +
offset[5:2]``, so the ten ring bytes from that word always hold it. P2
registers, for each ring word ``k``, the offset word ``k - cursor[5:2]``
modulo 16, and the room up to the end of the window or of the slice,
whichever is nearer. P3 then only compares the action's offset word with
these 16 values, registers the ten bytes of the matching word, and checks the
field's last byte against the room. P4 takes the field's bytes from
``cursor[1:0] + offset[1:0]`` and its size, and writes the FIFO entry. The P3
context is always the slot counter's plus one, so each 32-bit group of the
window takes its context select from its own one-hot ring register instead
of one select fanned out to 512 muxes.

Each context holds rows ``wr`` and ``wr + 1`` of its packet in two 256-bit
row registers, where ``wr`` is the cursor's row. The fields of a transition
lie in those two rows, and the reach rules of the interface page make sure
that they do. When a transition slides its window by one row, the row after
the window is read from the header buffer in its own P3 cycle and goes both
into the lookahead select and into the freed row register. The next
transition of that context therefore finds both of its rows loaded and never
waits.

The header buffer has one port, and each cycle belongs to the transition in
P3. Its read address is decided in P2, in this order:

1. row ``wr + 1`` when it is not loaded, which only happens at the first
   transition of a packet,
2. row ``wr + 2`` when the transition slides the window,
3. row 0 of the context's waiting packet when the transition ends its packet.

Cycles that P3 leaves free load missing rows of other contexts, lowest context
first, and then drain the ingress write queue. A packet's first transition
therefore starts in the slot right after the last transition of the packet
before it, with row 0 loaded by rule 3 and row 1 arriving in its own P3.

A context issues when its packet's rows are written, its window row is
loaded, no table write takes the slot, and each extractor has an output FIFO
entry reserved. A reservation is taken at issue and returned when the entry
is sent, or at P3 when the transition sends nothing to that extractor. That
spans six cycles at full rate, so the FIFO is eight entries deep. With five
it would hold an engine to five transitions in six cycles.

Header buffer traffic at line rate
  A 66-byte frame is the worst fit on the 256-bit bus. Each engine gets one
  frame every 6.45 cycles on average and spends six port cycles on it: three
  row writes, row 0 and row 1 of the packet, and the one slide to row 2. A
  64-byte frame needs four port cycles in 6.3. At 93% use the four-row write
  queue must be used to its last row, so the ingress port register serves as
  a one-beat skid: a beat whose queue is full waits there with ``in_ready``
  low, and ``in_ready`` only has to know that the port register empties in
  the next cycle. Slices alternate between the engines, and a new slice goes
  to the other engine when the alternating choice has three or more rows
  queued and the other has fewer. The lag of a beat is the number of cycles
  after its line-rate slot at which it is taken, with each frame's beats
  offered one a cycle from the frame's start at 200 Gb/s with 20 bytes of
  preamble and gap. With the skid and the steering, the lag stays within six
  cycles at every frame length from 64 to 128 bytes. How close it comes
  depends on the graph. The testbench's line-rate run sends frames of
  Ethernet, two VLAN tags, IPv4, UDP and VXLAN of 64, 65, 66 and 67 bytes
  through its standard parse graph (the Ethernet, VLAN, IPv4, IPv6, TCP,
  UDP and VXLAN rules), whose six transitions slide the window once, in the
  fourth, and lags at most 3 cycles. Other graphs can lag more, within the
  six cycles.

Stage budgets at SS
  The period less the 30 ps setup uncertainty leaves 1,037 ps. A way bank or
  header buffer read takes 240 ps from the clock with its 10% derate, and a
  macro input needs 55 ps of setup, so P1 has about 740 ps for the compares
  and P3 about 700 ps for the 96-byte lookahead select. P0 carries a 4:1
  context mux and five levels of XOR into the bank address pins. P2 carries a
  12-way priority select and an 8-bit add into the header buffer and action
  table address pins, which is the longest stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - read
     - written
   * - header buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - P3 and free cycles
     - ingress, BIST
   * - way bank
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 8
     - every transition (P1)
     - table writer, BIST
   * - action table
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 2
     - every transition (P3)
     - table writer, BIST

The macros have typical timing only, so sign-off derates them by 10%. Their
inputs need 50 ps of hold at every corner, and their clock pins are taken off
the tree's balancing and clocked ahead of the flops that feed them. The
offset shrinks to about 0.6 of its SS value at FF, so it is set for 50 ps plus
margin at FF, and delay cells go only on the inputs that it does not cover.

Every macro sits behind a wrapper with a BIST collar, which muxes the port
to the BIST sequencer and compares its own read data. The sequencer runs
March C- on all twelve macros at once over 256 addresses, so a 64-deep macro
takes part only in the first quarter of each pass.

The collar's compare is pipelined. A header buffer's 256-bit read data, XORed
with the background and ORed down to one bit, does not fit in the cycle after
the read behind the macro's derated clock-to-output. On the routed database
that path missed setup by 69 ps at SS. The collar therefore registers the OR of
each 32-bit group of the XOR, and the OR of those group flops sets the sticky
fail flag a cycle later, two edges after the macro takes the read. This costs
8, 2 and 1 flops in the collars of the 256, 64 and 28-bit macros, 34 in all,
where registering the read data would cost a flop per bit. The last read of
the march is followed by the 256 writes of the closing fill pass, so every
compare has reached its flag long before the sequencer captures the flags and
raises done, and the extra stage adds no cycle to the test.

Size
----

The specification's 50,000 placed cells is an estimate that assumed about
40,000 cells and 11,000 flops at synthesis. The RTL synthesizes to 12,877
flops and 37,789 logic cells, because the window byte selects and the
eight-entry extractor FIFOs are larger than the estimate assumed (first
synthesis record). The clock tree, hold repair and electrical and timing
repair then add about a quarter. Counted by kind on the final database
(``make check-size SCAN_STAGE=final`` in the release run, flow 8f73c86):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic
     - 37,789
   * - flops
     - 12,877
   * - clock gates
     - 99
   * - clock buffers
     - 2,401
   * - hold buffers
     - 3,643
   * - repair and port buffers
     - 6,358
   * - placed standard cells
     - 63,167
   * - taps (apart)
     - 4,655
   * - fill (apart)
     - 365,719

Synthesis also gives 28 tie cells, which the scan stage frees when it
connects the ``scan_out`` ports, and 4,066 buffers, which the floorplan stage
removes (size record). The planned size is therefore corrected to about
51,000 cells before the clock tree and 63,000 placed, and the size check
keeps the specification's 50,000 with its 25% tolerance, so it reports the
count as a miss. Nothing is padded or cut to move the count.

Floorplan
---------

The core is sized from the first synthesis at 53% utilization of standard
cells and macros, 1.6:1 with the long side east-west. The standard cells take
7,912 um2 and the macros 8,906 um2, so the core needs 31,730 um2, which on the
placement grid gives 224.91 x 140.67 um. The die adds 2.16 um on each side.
This outline is fixed at RTL freeze (below).

The engines are mirror images, engine 0 in the south half and engine 1 in the
north half, so that both run west to east like the data.

* The header buffers sit in the west corners with their pins facing east, and
  the ingress registers lie between them on the middle of the west edge.
* Each engine's four way banks lie along its outer edge as two facing pairs.
  The west bank of a pair is mirrored so that its pins face the east bank's,
  and the 15 to 20 um channel between them holds that pair's compares.
* The hash, select and lookahead logic sits between and above the pairs, so
  no bank is more than about 50 um from the hash.
* The window flops lie between the header buffer and the loop logic. The two
  engines' windows meet at the centre line, where the 512-bit context muxes
  crowd, so that band gets a lower placement density.
* The action tables sit on the east edge on either side of the centre band,
  and the extractors and field registers fill the east end of each half. In
  the corners the action tables lay under the bumps' weakest straps, and the
  VSS drop from the bumps to M8 read 1.03% there against a 1.0% share.
* The AHB-Lite pins, with ``hclk`` and ``hresetn``, lie on the north edge east
  of engine 1's banks. The AHB-Lite registers are placed there, beside the
  table writer that their commands feed. The test ports use the north
  stretch between engine 1's header buffer and its banks, since scan chains
  are stitched by location and have no preferred side. The two stretches
  were the other way round up to the second routing pass, and the AHB-Lite
  data nets then crossed 130 um of the block.

Signals route on M1 to M7, and M8 and M9 carry only power.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e83b62c, the RTL that the first whole pass of
the flow took through routing, with this outline:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 229.23
     - 144.99
     - 33,236.1
   * - core
     - 224.91
     - 140.67
     - 31,638.1

The die's height is 144.99 um because the core's height is a whole number
of 0.27 um rows (521) and the die adds 2.16 um on each side. From the
freeze on, an RTL change needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason.

One RTL change has been made since the freeze. The BIST collar registers its
read compare in 32-bit groups (Memories, above), because the header buffer's
compare missed setup by 69 ps at SS on the second routed database. It adds
34 flops and changes no port or functional path.

Release 1.2 implementation
--------------------------

Release 1.2 places, clocks and routes release 1.1's logic again inside the
released outline, pins, macros and grid. The netlist is release 1.1's
synthesis, so nothing changes at the ports or in the function. What changes is
where the window rows sit, the order of the scan chains, the clock tree, the
hold and slew repair and the flavour of cells with slack. The settings are in
``flow/r12/settings.tcl`` and the stages in ``flow/r12/``, so the stages of
releases 1.0 and 1.1 keep their inputs.

Release 1.1 shows where its clock tree and hold buffers came from (clock tree
record, size record):

* Each engine's eight window rows (256 flops and a clock gate each) were
  spread over the same 97 x 58 um between the header buffer and the east
  side of the first bank pair, wrapped round both banks of the pair. A 25 um
  leaf cluster then found few flops of its own row, so leaves averaged 8.7
  sinks, and a row's subtree spread by up to 156 ps where it ran round a bank.
* The tree had 10 to 15 cells from the ``clk`` pin to a flop. The port wire
  took five repeaters from ``repair_clock_nets``, balancing added levels in
  front of the clock gates, and 708 dummy loads balanced the leaves'
  capacitance. Of the 2,401 clock cells, 1,456 were leaves and 708 were
  dummy loads.
* A chain stitched in serpentine order within a clock gate's flops crossed
  between leaves every few flops, and 1,728 hold buffers served only scan
  inputs.

Window rows
~~~~~~~~~~~

Each engine's window rows get two regions: one holds row 0 of all four
contexts, the other row 1. A row's 256 scan flops and its clock gate take
93.6 um2, so four rows take 374 um2, and each region is 990 um2 (four times
247.5 um2), which the flops fill to 38%. The rest is left for the context
and load muxes that the placer pulls in. The band between the header
buffer and the first bank is 22.5 um wide (37.4 to 59.9 um, each side kept
2 um clear of the macros) and 44.3 um high up to the bank's top edge plus
halo, so it takes the row-0 region. The row-1 region runs east from the
header buffer between the banks' top edge and the centre band, 62.2 x
15.9 um, from 37.4 to 99.6 um. Engine 1 is the mirror image. A row
therefore lies on one side of its bank pair, and the four contexts' copies
of a row share a region, so that each bit of the 4:1 context mux finds its
four inputs side by side as the placer arranges them.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - size (um)
     - flop share
   * - row 0 of contexts 0 to 3
     - 1,028
     - 22.5 x 44.28
     - 38%
   * - row 1 of contexts 0 to 3
     - 1,028
     - 62.15 x 15.93
     - 38%

A first trial gave each row a region of its own (22.5 x 11.07 um for row 0
and 15.5 x 15.9 um for row 1, four of each side by side). Its wire length
at global placement was 28% above that of a placement without regions,
against 15% with the shared regions, because each header buffer read bit
and each context mux bit then spanned up to eight regions.

Global placement diverges on this version of the placer once regions are in
the database (GPL-0305). The rows are therefore placed in two passes. A
timing-driven global placement of everything comes first. Each row's cells
then move into their region with their relative layout scaled down, the
legalizer spreads them inside it, and they stay fixed while a second global
placement places the rest of the logic again around them. An incremental
second pass does nothing here, since every cell is already placed, and
fixed cells that overlap leave an overflow that the placer cannot remove,
so the rows are spread over their regions' rows before the second pass.
The regions are not kept after that. The legalizer of this version takes a
region for a fence that no other cell may enter (DPL-0036 on 1,907 cells),
where these regions must hold the context muxes too. The rows stay where
the second pass left them, and the placement stage counts the row cells
that legalization and repair moved out of their regions.

Clock tree
~~~~~~~~~~

The leaves are ``BUFx8`` with clusters of at most 30 sinks within 20 um. A
row's 256 flops share their region with three other rows, so 30 of them
lie within about 17 um, and a leaf drives 30 clock pins of 0.49 fF and
about 20 um of wire at 0.185 fF/um, 18.4 fF in all.
``BUFx8`` drives that with about 26 ps of slew at TT and 38 ps at SS, which
leaves room under the 60 ps limit for the wire's own RC at the far pins. The
tree cells above the leaves are ``BUFx12`` and ``BUFx8``, the root a
``BUFx16f``, and no dummy loads are inserted.

The routed tree of release 1.1 ran 56% of its wire on M2 and M3, but its
nets fall in two kinds. The leaf nets ran 70% on M2 and M3, and the fit to
that extraction (0.0487 kOhm/um and 0.185 fF/um, vias included) describes
them. The nets above the leaves ran 71% on M4 to M7, 0.0215 kOhm/um and
0.190 fF/um weighted by layer. The tree builder takes the second figure,
since it places buffers along the upper nets, and the slew of the built
leaves is then read with the first.

The ``clk`` pin lies on the west edge about 120 um from the register
centroid, and the SDC drives every input with a ``BUFx2`` (105 ps at SS,
with 180 ps of slew into that wire). Release 1.1 repaired the wire with
five repeaters. Here one ``BUFx16f`` sits at the pin and drives the wire to
the root, about 30 ps for the buffer and 20 ps of wire, with about 40 ps of
slew at the root.

Expected structure of the ``clk`` tree:

.. list-table::
   :header-rows: 1

   * - part
     - count
   * - leaves: window rows 16 x 9, ingress queues 8 x 9, header buffer slots
       16 x 3, stash entries 16 x 3, extractor entries 36 x 2, match and
       port gates 4 x 5, ungated registers 60
     - about 480
   * - levels above the leaves inside a gate's subtree (two, about four
       cells a subtree), gate clusters and the top tree
     - about 350
   * - clock cells of ``clk`` and ``hclk`` in all
     - about 850, against 2,401

Latency at SS, counted stage by stage: the port's own ``BUFx2`` and the
``BUFx16f`` at the pin 50 ps, the wire to the root 20 ps, the root 35 ps, the
top tree 80 to 130 ps (two levels, or three as release 1.1 had on average),
the clock gate 35 ps, two levels inside the gate's subtree 60 ps and the leaf
45 ps, 325 to 375 ps against 406 ps. The ungated registers get delay cells
up to the gated branches' latency. The target of at most 300 ps is
therefore not reached on this structure unless the top tree stays at two
levels, and the first run's tree report decides it.

The spread inside a gate group comes from the leaves' different distances
to the gate. Inside a region of 22.5 x 44 um or 62 x 16 um, with no bank to
go round, a subtree's branches differ by tens of micrometres at most, so a
group's spread should fall from up to 156 ps to about 20 ps.

Scan chains
~~~~~~~~~~~

The chains are stitched after global placement as before, by clock gate.
Once the tree is built, each chain keeps its head, its tail and the order of
its clock-gate runs, and each run is put in leaf order: the leaf nearest the
run's entry first, then the nearest next, each leaf's flops in serpentine
order. A shift step then crosses between leaves about once a leaf, about
480 times in all instead of every few flops.

Hold
~~~~

Repair keeps a margin of 10 ps at SS and FF, with both corners loaded. FF
binds everywhere. Sign-off reads hold 2 to 3 ps worse than the flow's
estimate after routing (second ECO record), so 10 ps leaves the target of
+5 ps with room.

*Scan neighbours.* At FF an ``SDFHx1`` gives QN 28 ps after its clock at
light load. Its SI needs -3 ps of hold for rising data and 5.7 to 8.3 ps
for falling data, and a chain of QN outputs carries both. Against 8 ps of
hold uncertainty and the 5% derates, two flops on one leaf keep 13.5 to
19.7 ps of slack and need no buffer at the 10 ps margin. Between leaves of
one group the leaves' skew counts, about 0.55 of its SS value at FF (so up
to 22 ps at FF for a 40 ps spread), and roughly half of the 480 crossings
may still need a buffer.

*Macro inputs.* The macros need 50 ps of hold at every corner. Their clock
pins hang on the tree 60 ps ahead of the mean flop arrival at FF (about
100 ps at SS), from the tap whose arrival fits best, each through its own
``BUFx8`` beside the pin. A flop that feeds a macro launches at the mean
arrival, and with 28 ps of clock-to-output the data reaches the pin about
88 ps after the macro's edge at FF, 30 ps over the 50 ps and 8 ps of
uncertainty before any wire.

*Functional paths* between flops of different gate groups see the groups'
skew. The cells that the leakage step below moves to RVT are about 25%
slower, which adds hold on short paths too.

The expected hold buffers are about 250 on scan inputs and about 1,000 on
functional and macro inputs, 1,250 against 3,643.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean register arrival, and every register on
a port path must lie within 53.3 ps of it at every corner. These registers
are the ingress registers on the west edge, the field stream registers on
the east edge, the AHB-Lite registers and the first and last flop of each
chain. In release 1.1 whole gate groups lay up to 47.6 ps from the mean,
and 26 of the 54 ``clk`` chain ends sat in such groups. No clock pin is
moved once the tree is built. Instead, the restitch after the tree keeps
each chain's head and tail only if their clock lies within 25 ps of the
mean at SS and FF, and otherwise takes the nearest flop of the same chain
that does. The tree stage and the repair after it print each gate group's
mean and every port register further than 53.3 ps from the clock's mean.

Slew
~~~~

Release 1.1's slew misses after routing were on placement buffers with 23 to
32 loads spread over 53 to 83 um, whose extracted wires carried 7.5 to
8.7 kOhm, and on hold buffers that drove one to three window flops 46 to
62 um away. Repair now keeps every wire to 60 um at placement, after the
tree and at global route, with the same margins as before (20% at
placement, 25% at global route). A fanout limit was left out: at 20 loads
it would need about 2,500 buffers, 684 of them on ``scan_en`` alone. After
routing, the first ECO round of release 1.0 repairs slew, setup and hold on
the block's own extraction, and no load split follows.

Leakage
~~~~~~~

After the tree's setup repair, with the macros hung and the clocks
propagated, each LVT logic cell or flop whose outputs have at least 200,
then 150, then 120 ps of setup slack at SS takes its RVT twin, which has the
same footprint and is 28 to 35% slower. After each round, cells on any path
under 25 ps go back to LVT, path by path until none is left. Clock gates and
clock buffers keep LVT, since a slower tree moves latency and hold. Hold
repair follows, so the slower cells also take some hold buffers' place.

Placement parasitics judge this step too kindly. On the first release run
global route read the transition loop at -191 ps, its repair reached
+11.0 ps there, and the extracted routed database read -42.3 ps (run record
Release 1.2, section Release run). The flow therefore checks the step twice
more, each time on better parasitics:

- At global route, before any repair, RVT cells on paths under 60 ps go
  back to LVT, and the repair there aims at 60 ps instead of 20 ps. The
  60 ps is the 53 ps that extraction read worse than global route on the
  first release run, with the goal's 10 ps on top, rounded down.
  Slew is repaired once more after the timing repair, since the timing
  repair's cells and their legalisation reroute nets that the first slew
  repair had passed.
- On the finished database, a stage of flavour swaps (``8_vt``) reads
  the routed database with its own extraction; release 1.0's ECO round,
  which repairs on global route parasitics, is not on the path. A swap keeps the footprint,
  pins and wires, so that extraction stays valid and the stage times as
  sign-off does. LVT logic cells and flops whose outputs keep 100 ps of
  setup slack take their RVT twin, then cells on paths under 15 ps take
  the next faster flavour (RVT to LVT, LVT to SLVT), in rounds, flops,
  clock gates and clock cells excepted, and the drivers of nets over the
  slew limit take a faster flavour. The stage reports hold at FF
  afterwards; a faster cell only sits on a long path, where hold has
  room.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - expected
     - target
   * - clock buffers and inverters
     - 2,401
     - about 850
     - at most 1,200
   * - hold buffers
     - 3,643
     - about 1,250
     - at most 1,800
   * - mean ``clk`` register arrival at SS
     - 406.3 ps
     - about 325 ps
     - at most 300 ps
   * - widest spread in a gate group at SS
     - 122.7 ps
     - about 10 to 20 ps
     - at most 40 ps
   * - standard-cell area
     - 9,923.9 um2
     - about 9,450 to 9,500 um2 (clock cells -280 to -300, hold buffers
       -170)
     - at most 9,500 um2
   * - power at the workload, SS
     - 54.34 mW
     - about 52.9 to 53.4 mW
     - at most 52.5 mW

Of release 1.1's 2.56 mW of leakage at SS, the twelve macros' views account
for 1.55 mW, so the standard cells leak about 1.0 mW, and LVT leaks 6.8
times as much as RVT. Moving half of the eligible cells saves about
0.34 mW, and all of them at most 0.68 mW. The clock group's 3.56 mW is far
below what its 16.7 pF would draw if every net toggled, because most of
that capacitance sits behind clock gates that are rarely open. The tree's
always-running part (the port repeaters, the top tree, the macro branches
and the ungated leaves) is what the new structure shortens, which we
estimate at 0.5 to 1.0 mW, with the hold buffers about 0.2 mW more. The
power target is therefore at risk on this plan, and the first routed run's
power split decides which part to work on. The area sum lands within
about 50 um2 of its target, so each run's first reading is the count of
cells by kind.


Power grid
----------

VDD and VSS bumps lie on a 50 um checkerboard over the outline, phased with a
row on the core's horizontal centre line and columns symmetric about the
vertical one. Each landing area is 16 um square on M9 and lies wholly inside
the outline, and these landing areas are the block's only supply pins. M9
(vertical) and M8 (horizontal) are at least 90% power metal in interleaved
VDD and VSS straps, fine enough that every bump covers straps of its own
rail. They feed M7 to M5 straps through via arrays, and those feed the M1 and
M2 rails. Macros join through M5 straps over their M4 supply pins.

Static IR drop must stay within 3% per rail at 1.25 times the peak load's
power. Drop scales with current, so this is 2.4% at the peak load itself
(15.1 mV of 0.63 V at SS), which is how sign-off measures it. The peak load
is back-to-back 64-byte frames at six transitions each with every bank read
every cycle, which is the workload run of the testbench.

The SRAM power of the specification is an estimate for a macro accessed
every cycle. The kit's Liberty view of each of the three masters charges
1.345 pJ on each edge of its clock and 128.9 uW of leakage, which is 2.65 mW
for a macro clocked at 937.5 MHz whether it is accessed or not. Sign-off
adds the difference to the view where the estimate is higher, and keeps the
view's figure where it is higher already.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - estimate, accessed every cycle
     - the kit's view at 937.5 MHz
     - sign-off load
   * - way bank (``fakeram_256x64``)
     - 8
     - 3.0 mW (estimate)
     - 2.65 mW
     - view plus 0.35 mW
   * - header buffer (``fakeram7_64x256``)
     - 2
     - 3.5 mW (estimate)
     - 2.65 mW
     - view plus 0.85 mW
   * - action table (``fakeram7_64x28``)
     - 2
     - 0.8 mW (estimate)
     - 2.65 mW
     - view alone

The macros therefore draw about 36 mW at the workload, and every IR figure
that rests on them is an estimate as well.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget at the peak load
   * - M9 and M8 with their vias
     - 1.0%
   * - M7 to M5 with their vias
     - 1.0%
   * - M2 and M1 rails and the lower vias
     - 0.2%
   * - held back
     - 0.2%

Static IR results
~~~~~~~~~~~~~~~~~

These results come from release 1.1's sign-off of the hand-off database in
the release run (``build/signoff/prs_eco1``, commit 876059e, database
``9_eco``). The run loads every cell with its power at the workload and
every macro with the load of the table above, 54.3 mW in all at SS, and
feeds each rail only at its six landing areas. Release 1.0's database read
1.242% and 1.220% in the same release run, with its own testbench's
activity. Release 1.3's sign-off of the hand-off database (``10_eco``,
commit 3504518) read 1.250% and 1.224% again, at the same places, so the
tables and maps below are release 1.1's.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at the peak load
     - at 1.25 times the peak load
     - limit at 1.25 times
   * - VDD
     - 1.250% (7.87 mV)
     - 1.562%
     - 3%
   * - VSS
     - 1.224% (7.71 mV)
     - 1.530%
     - 3%

Both rails are within the limit with about half of it to spare, and the
integration notes give the rest to the chip's own grid. The worst pins on
both rails are the action tables' supply pins on the east edge, where
2.65 mW enter a macro of 14.63 x 6.00 um through its M4 pins. The worst
standard cells see about half that drop.

.. list-table::
   :header-rows: 1

   * - rail
     - instance
     - cell
     - x, y (um)
     - drop
   * - VDD
     - ``u_eng1.u_action.u_sram.u_macro``
     - ``fakeram7_64x28``
     - 219.75, 86.04
     - 7.87 mV (1.250%)
   * - VDD
     - ``u_eng0.u_action.u_sram.u_macro``
     - ``fakeram7_64x28``
     - 219.75, 59.28
     - 7.82 mV (1.242%)
   * - VDD
     - ``u_eng0.u_hdrbuf.u_sram.u_macro``
     - ``fakeram7_64x256``
     - 18.79, 25.63
     - 4.35 mV (0.691%)
   * - VDD
     - ``u_eng1_u_action_u_sram_u_macro_clkbuf``, the worst cell
     - ``BUFx8_ASAP7_75t_L``
     - 209.79, 83.43
     - 3.92 mV (0.622%)
   * - VSS
     - ``u_eng0.u_action.u_sram.u_macro``
     - ``fakeram7_64x28``
     - 219.75, 58.90
     - 7.71 mV (1.224%)
   * - VSS
     - ``u_eng1.u_action.u_sram.u_macro``
     - ``fakeram7_64x28``
     - 219.75, 86.42
     - 7.70 mV (1.222%)
   * - VSS
     - ``output12184``, the worst cell
     - ``BUFx2_ASAP7_75t_L``
     - 226.83, 94.50
     - 4.24 mV (0.673%)

.. figure:: images/ir_VDD.png
   :width: 480

   VDD drop at the peak load, from the same sign-off run of the hand-off
   database (commit 876059e). Each square is the worst pin drop within 1 um,
   on a scale from 0 mV (dark) to 8 mV (yellow) with a tick every 1 mV.
   Macro pins are the squares with a black edge, the white outlines are the
   VDD landing areas, and grey has no cell pin (the macros). Drawn by
   ``scripts/ir_results.py`` from the run's ``ir/VDD.voltage.csv``.

.. figure:: images/ir_VSS.png
   :width: 480

   VSS drop (rise above ground) at the peak load, from the same run and
   drawn the same way from its ``ir/VSS.voltage.csv``, with the VSS
   landing areas outlined.

The run reports the drop only at the pins. To split it along the path,
``scripts/ir_network.tcl`` builds each rail's network again on the same
database, with the loads and layer resistances that the run's own script
records, and writes it as SPICE. ``scripts/ir_results.py`` solves it and
finds the drop at M8 and at M5 above every pin, as the early IR run does on
the floorplan. The solved drop agrees with the run's own at all 433,541 pins
within 0.9 uV, so the split is that of the network that the sign-off run
solved.

.. list-table::
   :header-rows: 1

   * - part of the path, worst place
     - VDD
     - VSS
     - budget
   * - bumps to M8 (M9, M8 and their vias)
     - 0.630%
     - 0.631%
     - 1.0%
   * - M8 to M5 (V7, M7 to M5 and their vias)
     - 0.454%
     - 0.403%
     - 1.0%
   * - M5 to the cell pins (M2, M1 and the lower vias)
     - 0.134%
     - 0.156%
     - 0.2%
   * - bumps to the worst cell pin
     - 0.656%
     - 0.673%
     - 2.2%
   * - bumps to the worst macro pin
     - 1.250%
     - 1.224%
     - 2.2%

Every part of the standard cells' path is within its budget. The action
tables take a different path at the bottom, from the M5 straps through
M4 to M5 vias into their own M4 pins, and that last step is 0.376% on VDD
(0.630% to M8, 0.244% from M8 to M5) and 0.300% on VSS (0.604% and
0.320%). It is above the 0.2% given to the rails, and their whole drop
stays within the 2.2% of the three parts together, which leaves the 0.2%
held back untouched. The figures here are rebuilt from a sign-off run's
output folder with one openroad session a rail and the script::

    IR_NET=VDD IR_DB=build/prs_eco1/9_eco.odb IR_RUN=build/signoff/prs_eco1 \
      IR_OUT=build/prs_eco1/ir IR_SUPPLY_MV=630 openroad -no_init -exit scripts/ir_network.tcl
    python3 scripts/ir_results.py --run build/signoff/prs_eco1 --network build/prs_eco1/ir --images doc/images

with ``IR_NET=VSS`` for the second rail and ``IR_DB`` the database that the
run read.

Test
----

The design has full scan in 28 chains of at most 500 flops, and a chain
never mixes clock domains. The first synthesis has 12,220 flops, about 170 of
them on ``hclk``, so ``clk`` needs at least 25 chains and ``hclk`` one. The
architecture's 24 chains were sized for 11,000 flops and cannot hold them, so
the block has 28: 27 chains of about 450 flops on ``clk``, which leaves room
for later repairs, and one on ``hclk``.
The chains are stitched by placement after global placement, and none ends on
the first stage of a synchronizer. Clock gates are ``prs_icg`` wrappers of
the kit's ICG cell, with the test enable on ``scan_en``.

Verification
------------

The reference model in ``model/`` implements the interface page. Its expected
field streams for every testbench run are generated into ``tests/cases/``. The
top-level testbench in ``tb/`` checks every stream against them. Its workload
run prints ``FIGURE transitions_per_cycle``, the transitions started over the
cycles of a steady-state window of at least 2,000 cycles with packets waiting,
and ``FIGURE loop_cycles``, the longest interval between the beats of two
consecutive transitions of one packet on one stream in that window. With no
slot skipped that interval is the loop itself, and an assertion in the engine
checks the write-back cycle of every transition directly.
