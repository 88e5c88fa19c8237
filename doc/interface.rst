Pothosa-PRS interface
=====================

Pothosa-PRS takes header slices from the ingress buffer of one 200 Gb/s port
group, runs each packet through a table-driven parse graph, and sends the
fields that the graph extracts to the header-vector builder. This page gives
everything that can be seen at the ports and registers of ``prs``. A testbench
written from it, together with the reference model in ``model/``, must be able
to predict every field beat, every AHB-Lite response and the outcome wherever
two requests meet.

Unless stated otherwise, a number of bytes or a byte position counts from the
first byte of the slice (byte 0), and multi-byte values are in network order
(the lowest byte position is the most significant byte).

Ports
-----

EXTRACTORS is 2, so the block has S = 4 field streams. Stream ``s`` belongs to
engine ``s / 2`` and extractor ``s % 2``, and its bits sit at index ``s`` of a
one-bit vector or at ``[W*s+W-1 : W*s]`` of a W-bit field.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low, synchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the beat offered in this cycle
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - west
     - 32 bytes, byte ``i`` of the beat on ``in_data[8i+7:8i]``
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a slice
   * - ``in_end``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a slice
   * - ``in_count``
     - in
     - 6
     - ``clk``
     - west
     - valid bytes in the beat, 1 to 32, counted from byte 0 of the beat
   * - ``in_seq``
     - in
     - 16
     - ``clk``
     - west
     - sequence number of the packet, read on the ``in_start`` beat
   * - ``fld_valid``
     - out
     - S
     - ``clk``
     - east
     - a field beat on stream ``s``
   * - ``fld_data``
     - out
     - 32 S
     - ``clk``
     - east
     - field value, right-aligned and zero-extended
   * - ``fld_container``
     - out
     - 8 S
     - ``clk``
     - east
     - container index from the action table
   * - ``fld_seq``
     - out
     - 16 S
     - ``clk``
     - east
     - sequence number of the packet that the beat belongs to
   * - ``fld_last``
     - out
     - S
     - ``clk``
     - east
     - last beat of the packet on this stream
   * - ``fld_error``
     - out
     - S
     - ``clk``
     - east
     - the packet ended in error (only on a ``fld_last`` beat)
   * - ``fld_credit``
     - in
     - S
     - ``clk``
     - east
     - one credit returned to stream ``s`` in each cycle it is high
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - test mode, holds every macro chip enable and write enable low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28, 28
     - both
     - north
     - scan chains 0 to 26 on ``clk``, 27 on ``hclk``

The AHB-Lite slave takes its address phase and ``hwdata`` straight into its
state and registers, so that a read completes with one wait state. Every
other input, and every output, is registered next to its pin, so each of
those ports adds one cycle of latency. No output depends on an input in the
same cycle. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Ingress
-------

A beat is taken on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid``.

A slice is the beats from an ``in_start`` beat to the next ``in_end`` beat,
both included, and holds the first bytes of one packet. A one-beat slice has
both flags set. The slice length L is the sum of ``in_count`` over its beats,
capped at 256 bytes (8 beats). Bytes beyond 256 are taken and dropped. An
``in_end`` beat may carry 0 bytes.

Every beat before ``in_end`` must carry 32 bytes. A beat with ``in_end`` low
and ``in_count`` other than 32 is a short beat. It ends the slice at once:
the packet produces only error beats (see Packet end), and the beats that
follow it up to and including ``in_end`` are taken and dropped. A beat with
``in_end`` high counts ``in_count`` bytes, and a count above 32 counts as 32.

A beat taken outside a slice without ``in_start`` is dropped. A beat with
``in_start`` inside an open slice is taken as a data beat of that slice, and
its ``in_start`` and ``in_seq`` are ignored.

``in_ready`` falls only for one of these reasons:

* No engine has a free packet slot (each engine holds eight packets: one in
  parse and one waiting in each of its four contexts). With every slot
  taken, one more ``in_start`` beat is taken and waits in the port register,
  with ``in_ready`` low, until a slot frees. A slot frees at its packet's
  last transition, while that packet's beats may still wait for credit.
* The write queue of the engine that holds the open slice is full.
* A memory BIST has been started (see Memory BIST).
* The core is in reset (see Resets).

Which engine and context take a packet is not specified. A testbench must
accept a packet's fields on the streams of either engine.

Parsing
-------

Each packet runs through a sequence of transitions. A transition starts from
the packet's state (6 bits), cursor (byte position, 0 to 255) and lookahead
(32 bits), and looks up the key ``{state, lookahead}`` (38 bits) in the
engine's tables.

Start of a packet
  The first transition takes its state from ``START.state``, its cursor is 0,
  and its lookahead is read at ``START.offset`` with width ``START.width``
  (see Lookahead). The START register is read when the packet's
  ``in_start`` beat is taken, so a later change affects later packets only.
  A first lookahead that reaches beyond byte 63 or beyond the slice ends the
  packet in error at its first transition, and so does a START state of 63,
  which is never looked up.

Lookahead
  A lookahead of width n bytes (n = width code + 1) at position p holds bytes
  p to p+n-1 in its upper n bytes, first byte in bits 31:24, and zeros below.
  For example the EtherType 0x0800 at bytes 12 and 13 read with width code 1
  gives the lookahead 0x0800_0000.

Lookup
  The key is hashed into four 8-bit indices, one for each way bank (see Hash).
  Bank k is read at index ``H_k(key)``, and the eight stash entries are
  compared too. The first entry whose key equals the lookup key is taken, in
  the order bank 0, 1, 2, 3, then stash 0 to 7. No match is a miss.

Empty entries
  State 63 is the end state. No lookup is ever made with state 63, so an entry
  whose key state is 63 never matches, and it is the empty entry. The stash is
  reset to all ones (empty). Way bank contents are undefined after power-up
  and after a memory BIST leaves them all ones (empty), and software must
  clear the banks (TABLE_CLEAR) before the first traffic.

Transition
  For an entry with next state ``ns``, shift ``sh``, lookahead offset ``lo``,
  width code ``lw`` and action index ``ai``, taken at cursor ``c``:

  * the action word ``A = ACTION[ai]`` gives one field for each extractor
    (see Action word), read at byte ``c + offset`` with the old cursor,
  * the new cursor is ``c' = c + sh``,
  * if ``ns`` is 63 the packet ends after this transition, and its lookahead
    fields are not used,
  * otherwise the new state is ``ns`` and the new lookahead is read at
    ``c' + lo`` with width code ``lw``.

Reach
  A context keeps 64 bytes of its packet in flops, as two 32-byte rows. Row r
  holds bytes 32r to 32r+31. A transition at cursor c works in the window
  ``W = [32 floor(c/32), 32 floor(c/32) + 64)``, and a transition may slide
  that window by at most one row. The rules, checked in this order:

  1. every byte of every field lies in W,
  2. the new cursor ``c'`` lies in W, unless the packet ends,
  3. every lookahead byte lies in the new window
     ``W' = [32 floor(c'/32), 32 floor(c'/32) + 64)``, unless the packet ends,
  4. the first transition of a packet does not slide its window
     (``c' < 32``), unless the packet ends,
  5. every field byte and lookahead byte lies in the slice (below L).

  A transition that breaks a rule sends none of its fields and ends the packet
  in error. For example, with two VLAN tags the IPv6 transition runs at cursor
  22 with shift 40, so ``c' = 62`` lies in ``W = [0, 64)`` and the next
  lookahead (TCP destination port, bytes 64 and 65) lies in ``W' = [32, 96)``.
  With three VLAN tags the same entry at cursor 26 gives ``c' = 66``, which
  breaks rule 2, so the parse graph must split that shift.

Transition limit
  A packet that has not ended after its 64th transition ends in error at that
  transition, so a table that loops cannot hold a context for ever.

Errors
  A packet ends in error on a miss, a broken reach rule, the transition limit
  or a short beat. Its error beats replace the fields of the failing
  transition. Fields of earlier transitions have already been sent.

Entry and action formats
------------------------

Way bank and stash entry (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:58
     - ``ns``
     - next state, 63 ends the packet
   * - 57:52
     - ``sh``
     - shift in bytes, 0 to 63
   * - 51:46
     - ``lo``
     - next lookahead offset from the new cursor, 0 to 63
   * - 45:40
     - ``ai``
     - action index, 0 to 63
   * - 39:38
     - ``lw``
     - next lookahead width code, n = ``lw`` + 1 bytes
   * - 37:32
     - key state
     - 63 marks the entry empty
   * - 31:0
     - key lookahead
     -

Action word (28 bits), one half for each extractor:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - extractor 0 byte offset from the old cursor
   * - 13:6
     - extractor 0 container index
   * - 19:14
     - extractor 1 byte offset from the old cursor
   * - 27:20
     - extractor 1 container index

The top two bits of a container index give the field size: 00 is one byte,
01 two bytes, 10 four bytes, and 11 means no field. The field value is the
bytes in network order, right-aligned in ``fld_data`` and zero-extended (two
bytes 0x08, 0x00 give 0x0000_0800). The container index is sent as it stands.

Hash
----

``H_k(key)`` bit j is the parity of ``key & M[k][j]``, with the 38-bit masks
below (key bit 37 is the top bit of the state).

.. list-table::
   :header-rows: 1

   * - k
     - M[k][0] to M[k][7]
   * - 0
     - 20466e0636 109e7a6e6c 35b081a3e4 04e4cefcc6 1c6dffad16 14d0f59def 3f6819537a 163e4ac6d4
   * - 1
     - 11205f3b7a 04c806ab3f 2d157a39f5 0451053377 2e6e140a46 33eb2a0ee4 040ef694d6 39fb8d2e8a
   * - 2
     - 24ab09a222 0d2719af04 1c8ba89920 0fd3095b99 0c2ff83dbf 2054ce33e9 22375391fa 24e8ce5fb5
   * - 3
     - 3223c64fac 25e22e00a4 17bf053554 33b359ca67 1c90ea6bc7 298fe18611 1025ed542e 29c6bf81fb

The hash is linear, so the all-zero key lands on index 0 of every bank. That
entry only matches if it holds a real rule for state 0 and lookahead 0.

Field streams
-------------

A beat is sent in every cycle where ``fld_valid[s]`` is high. Stream ``s``
sends a beat only while it holds a credit. Its credit counter is 8 after
``rst_n`` and counts down for each beat sent and up for each cycle in which
``fld_credit[s]`` is high. A credit returned with the counter at 8 is lost.
The receiver may return a credit in any cycle after it has taken the beat.
With each credit sampled n edges after the edge that took its beat, a stream
sends eight beats in every n + 3 cycles, so it keeps one beat per cycle for
n up to 5.

Each transition sends, on each stream of its engine, one beat if its action
gives that extractor a field. On each stream of its engine, the beats of one
packet leave in transition order. Beats of the four packets in parse on one
engine may interleave on a stream, and the two streams of an engine are not
aligned in time, so the builder sorts beats by ``fld_seq``.

Packet end
  The transition that ends a packet sends exactly one beat with ``fld_last``
  high on every stream of its engine. Where the action gives that extractor a
  field, the field rides on that beat. Otherwise the beat carries the
  container index from the action word, whose top bits are 11, and zero data.
  A packet is complete once both streams of its engine have sent its
  ``fld_last`` beat.

Error end
  A packet that ends in error sends one beat on every stream of its engine
  with ``fld_last`` and ``fld_error`` high, ``fld_container`` 0xFF and zero
  data, and nothing after it.

Throughput
  Each engine can start one transition per cycle, and while every stream
  has credit, two transitions per cycle hold at line rate from 64-byte
  frames. Each engine's header buffer moves one row a cycle (a window slide,
  a row that starts a packet, or a row from the ingress), so a graph that
  slides the window in most transitions of long slices runs slower. A
  context starts its next transition four cycles after the last one, and a
  packet's first transition can start in the slot right after the last
  transition of the packet before it in the same context.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:0]``. Only word transfers (``hsize`` = 2) to the
addresses below are legal. Any other transfer gets an ERROR response and has
no effect. Every read completes with one wait state. A write to DATA_LO or
DATA_HI completes with one wait state while no command handshake is open,
and otherwise waits for it as described under DATA writes below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - R
     - 0x5052_5301
     - block identifier
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 core ready (it stays 1 while a memory BIST runs), bit 1 BIST
       busy, bit 2 BIST done, bits 27:16 BIST fail, one bit per macro
   * - 0x008
     - DATA_LO
     - RW
     - not reset
     - command data, bits 31:0
   * - 0x00C
     - DATA_HI
     - RW
     - not reset
     - command data, bits 63:32
   * - 0x010
     - CMD
     - RW
     - not reset
     - a write starts a command, a read returns the last command written

A write to ID or STATUS gets ERROR. DATA_LO, DATA_HI and CMD hold the
command and are not reset by ``hresetn``, so they read as undefined until
written.

Commands
  A write to CMD carries the operation in bits 31:28 and an index in bits
  9:0. The write holds the bus with wait states until the core has carried
  out the command, then ends OKAY. A BANK_WRITE takes about seven wait
  states, and a TABLE_CLEAR about 150.

  .. list-table::
     :header-rows: 1

     * - op
       - name
       - index
       - effect
     * - 1
       - BANK_WRITE
       - bank in 9:8, entry in 7:0
       - writes {DATA_HI, DATA_LO} to that entry of both engines
     * - 2
       - STASH_WRITE
       - entry in 2:0
       - writes {DATA_HI, DATA_LO} to that stash entry of both engines
     * - 3
       - ACTION_WRITE
       - entry in 5:0
       - writes DATA_LO[27:0] to that action entry of both engines
     * - 4
       - START_WRITE
       -
       - START.state = DATA_LO[5:0], START.offset = DATA_LO[13:8],
         START.width = DATA_LO[17:16]
     * - 5
       - TABLE_CLEAR
       -
       - writes all ones (empty) to every bank entry and stash entry of both
         engines, in about 260 cycles of ``clk``
     * - 6
       - BIST_START
       -
       - starts the memory BIST and ends OKAY once it has been accepted

  Unused index bits are ignored. Any other op gets ERROR and sends no command.
  START resets to state 0, offset 12 and width code 1 (the EtherType).

Command errors
  A command gets ERROR and has no effect when the core is not ready (STATUS
  bit 0 low, which includes the time that ``rst_n`` is low), or when a memory
  BIST is running. A command cut by a core reset gets ERROR, and has then
  reached both engines' copies or neither. Whether it reached them is not
  reported, so software writes it again. A TABLE_CLEAR is 264 such writes, so
  one cut by a core reset leaves the tables partly cleared, and software
  repeats it.

Command handshake and core reset
  Once raised, the request falls only on the core's acknowledge, and the
  acknowledge falls only once the core has seen the request low. A core
  reset clears neither, so the handshake stays in step across it. The core
  answers every request. One that it takes while ready is carried out and
  acknowledged with its outcome. One that it finds high when it leaves reset
  belongs to a command that the reset cut, and is acknowledged with ERROR
  without being carried out. The bus side ends a command with ERROR as soon
  as it sees core ready low. A command that the core carried out just
  before a core reset ends OKAY if its acknowledge reaches the bus side
  before core ready low, and ERROR otherwise. If both arrive at the same
  edge, the acknowledge wins. A BIST_START that ends OKAY this way has
  started a test that the reset then stopped, so STATUS shows busy and done
  both low. The request of a command that the bus side ends on core ready
  low stays high until the core has answered it, so a DATA write or the
  next CMD write that follows waits until the core is out of reset and the
  handshake has closed. A core reset therefore never lets a DATA write
  change the data of a command that the core has yet to take, and every
  later command gets its own response.

DATA writes
  The core copies DATA_HI and DATA_LO on the ``clk`` edge that takes a
  command's request, so the two registers must not change while a request
  is on its way. A write to DATA_LO or DATA_HI therefore holds the bus with
  wait states while the command handshake is open, that is while the request
  is high or the synchronized acknowledge has not yet fallen, and takes
  effect in the cycle in which it completes. The handshake closes a few
  cycles after the core's acknowledge, so a DATA write that directly follows
  a command's OKAY or ERROR from the core takes three wait states at the
  specification's clocks (up to five as the synchronizers resolve). After a
  command refused on the bus side, which raises no request, it takes one.
  Reads never wait for the handshake.

  .. list-table::
     :header-rows: 1

     * - DATA write
       - outcome
     * - with no command open
       - one wait state, OKAY
     * - right after a command's OKAY or ERROR
       - waits until the acknowledge has fallen back, then OKAY
     * - while a command from before a fabric reset is still crossing,
         including in the first cycle after ``hresetn`` is released
       - waits until the core has taken the command with the data written
         before it and the handshake has closed, then OKAY. The command is
         carried out with the old data and the write's value is held for the
         next command.
     * - during a core reset alone (``rst_n`` low, ``clk`` running), with a
         command's request open
       - waits for as long as ``rst_n`` stays low. Once the core is out of
         reset it answers the request, with ERROR unless it had already
         acknowledged it, the handshake closes within a few cycles of each
         clock, and the write completes with OKAY. ``hresetn`` returns the
         slave to idle with the write not done, and the handshake stays open
     * - during or after a core reset alone with no request open, or with
         the core in reset throughout
       - one wait state, OKAY, since the request and the acknowledge are low
     * - with ``clk`` stopped while a handshake is open
       - wait states for as long as ``clk`` stays stopped, exactly as a CMD
         write does. The bus resumes when ``clk`` runs again, and
         ``hresetn`` returns the slave to idle with the write not done.

  The request and the acknowledge have no reset and can come up high at
  power-up. A high acknowledge falls once the core sees the request low, and
  a high request is answered by the core, without being carried out, once it
  leaves reset. Until the core has run out of reset with ``clk`` running, a
  DATA or CMD write can therefore wait, so software resets the core, with
  ``clk`` running, before its first DATA or CMD write. In a four-state
  simulation both flops stay unknown until a test deposits a value.

  A DATA write still waiting when ``hresetn`` is taken has no effect, unless
  the handshake closes at that same edge. The register then takes the
  ``hwdata`` that the master drives at that edge.

Status
  STATUS follows the core through synchronizers and can lag it by a few
  cycles of ``hclk``. Until ``rst_n`` has acted with ``clk`` running, STATUS
  follows the core's unreset flops and is undefined. BIST done reads 0 from
  the OKAY of a BIST_START until the test ends. STATUS keeps showing busy
  (bit 1) until it shows done (bit 2), so a test that ends normally goes
  from busy to done without any read showing both low. Only a core reset,
  which stops a running test with done low, leaves both low. The fail bits
  are captured when done rises and read 0 while done is 0. A read of CMD
  returns the last word written to it by a legal transfer, including one
  that ended in ERROR. Fail bit order: 16 to 19 engine 0 banks 0 to 3, 20 to
  23 engine 1 banks 0 to 3, 24 and 25 the header buffers of engines 0 and 1,
  26 and 27 their action tables.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write and a transition reading the same bank entry
     - the write takes a slot of both engines in which no transition starts.
       A transition that started before it sees the old entry, one that starts
       after it sees the new entry, and no transition sees a mix.
   * - stash write and a stash compare
     - the same. A transition takes the key match and the entry's payload
       from the same edge, so it sees a stash entry wholly before or wholly
       after a write.
   * - action table write and a transition reading the same action entry
     - the same. The write takes an empty slot and reaches the action table
       in that slot's P3 cycle, so a transition reads the whole old word or
       the whole new one.
   * - two commands
     - cannot meet. A command holds the bus until it is done.
   * - DATA write and a command crossing to the core (after ``hresetn``)
     - the write waits until the core has taken the command and the
       handshake has closed. The command uses the data written before it.
   * - START_WRITE and a slice starting
     - the slice whose ``in_start`` beat is taken in the same cycle as the
       write may see either value. Later slices see the new value.
   * - window refill and an ingress write on the header buffer
     - the refill goes first. The ingress write waits in the engine's
       four-row write queue, and ``in_ready`` falls only when that queue is
       full. A beat that finds the queue full waits in the port register,
       and ``in_ready`` stays low while it does.
   * - two contexts wanting the header buffer in one cycle
     - each cycle belongs to the context whose transition is in its last
       stage, which reads the row its next transition needs. Other loads use
       the cycles that it leaves free, lowest context first. A context whose
       rows are not loaded skips its slot and issues in a later one. This
       changes timing only, never fields.
   * - table command during a memory BIST
     - ERROR, no effect.
   * - BIST_START during traffic
     - see Memory BIST.
   * - a field beat and a credit on one stream in the same cycle
     - both count, the counter does not change.

Resets
------

Each reset is synchronous to its own clock and taken through one register
at its pin. If ``rst_n`` is first sampled low at edge e0, the core logic is
reset at edge e1, one cycle later, and it leaves reset at the first edge
where its pin register holds 1. No port accepts a transfer while the logic
behind it is in reset: ``in_ready`` and ``fld_valid`` are low from e1 on. A
beat taken at e0 or e1 belongs to a packet in flight and is discarded.

``rst_n`` alone
  The core logic returns to its reset state: every packet in flight is
  discarded, including a beat taken at the edge where the reset is taken.
  ``in_ready`` and ``fld_valid`` are low, credit counters return to 8, the
  stash returns to empty, START returns to its reset value, and a running
  memory BIST stops with done low. Way banks, action tables and header
  buffers keep their contents. After the reset the ingress takes beats again
  and starts with the next ``in_start`` beat. The builder's receiving end is
  reset by the same ``rst_n``, so it holds ``fld_credit`` low in reset and
  restarts empty. On the AHB side a command in progress gets ERROR as stated
  above. A DATA or CMD write that follows a command cut by the reset waits
  until the core has left reset and answered that command's request (see
  Command handshake and core reset), for as long as ``rst_n`` stays low. With
  no request open, every command gets ERROR until the core is ready again.

``hresetn`` alone
  The AHB-Lite slave returns to idle. From the edge of ``hclk`` after the one
  at which ``hresetn`` is first sampled low, and for as long as it stays low,
  ``hreadyout`` is high with OKAY (the pin register and the output register
  each take one edge). The command request and the held command registers
  are not reset. A command whose request was raised before the reset is
  carried out exactly once in the core with the data written before it, and
  a CMD, DATA_LO or DATA_HI write after the reset waits until that handshake
  has finished. The core never sees a command that was not written, and its
  traffic goes on unchanged. A master released on the same edge as the slave
  has its first transfer taken: that is the address phase sampled at the
  first edge after the one at which ``hresetn`` is sampled high.

Both
  Both domains return to their reset states, as above.

Memory BIST
-----------

BIST_START tests all 12 macros at once with March C-, first on a solid and
then on a checkerboard background, and then writes all ones to every macro.
Before the test takes the macros, the ingress finishes taking the open slice
up to its ``in_end`` beat and then holds ``in_ready`` low, and the engines
finish every packet that they hold and send all of its beats. A beat taken in
the cycle after the ``in_end`` beat is held and parsed after the test. The
test itself takes about 5,400 cycles of ``clk``. When it ends, ``in_ready``
rises again, STATUS shows done and the fail bits, the banks are empty, the
action tables give no fields, and software must load the tables again. The
fail bits include the compare of every read in the test. A read's compare
reaches its macro's fail flag two cycles after the macro takes the read, and
the last read is followed by the 256 writes of the fill pass.

A miss in each engine's copy of a table is reported per macro. The stash is
held in flops, is not tested, and keeps its contents.

Test mode
---------

With ``test_mode`` high every macro chip enable and write enable is held low,
so scan capture never reads or writes a table. ``scan_en`` high shifts every
scan chain by one flop per clock edge of its domain and enables every clock
gate. Chains 0 to 26 are clocked by ``clk`` and chain 27 by ``hclk``.
Each chain holds at most 500 flops, and its scan output is inverted from
stage to stage where the scan flop has only an inverting output.
