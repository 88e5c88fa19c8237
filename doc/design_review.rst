Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the plan added cases C1 to C5, the first
implementation added F1 to F5, and release 1.1 added E1 and the rows E2 to
E5 of its own review. That review worked the patched command interface
through every order of a DATA write against a command, a fabric reset and
a core reset, with ``clk`` from 1.0667 to 20 ns, in a zero-delay simulation
of the AHB slave and the command side of the core. The fix of E2 had a
review of its own (E6 to E12), with a random simulation of the two modules
that became the command crossing stress bench (``make eco1-handshake``).
The implementation plan of release 1.2 was reviewed the same way against
release 1.1's clock tree, size and ECO records and the kit's Liberty
views (P1 to P11). G1 to G3 are faults of release 1.1 against the
interface specification that its testbench did not check, mended by
release 1.3, a second functional ECO.
Each row gives the failing case, its severity, the fix now in the design,
and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two VLAN tags put the IPv6 transition at cursor 22 with shift 40, so the
       next lookahead (bytes 64 and 65) lies in row 2, which was not loaded.
       The index wraps and the key takes bytes 0 and 1.
     - serious
     - Reach rules bound what a transition may touch. A slide reads row
       ``wr + 2`` in its own P3 and bypasses it into the lookahead select.
       A transition that breaks a rule ends in error.
     - ``rows``, ``errors``
   * - R2
     - At 66-byte frames the ingress writes on 93% of cycles and each frame
       adds reads on the single-port header buffer, so a read that blocks one
       engine's write stopped the stream at 81% of line rate.
     - serious
     - A four-row write queue per engine, P3 owning the port, the port
       register as a one-beat skid, and steering a slice away from a queue
       with three rows.
     - ``linerate``
   * - R3
     - With an unmasked 32-bit lookahead, EtherType 0x0800 alone expands to
       256 entries and the IPv4 protocol byte to 2^24.
     - serious
     - A 2-bit lookahead width zero-fills unused bytes. The first lookahead's
       offset and width come from START.
     - ``graph``
   * - R4
     - A toggle handshake replays the last command after a core reset alone,
       or runs a reset-valued one after a fabric reset alone.
     - serious
     - Four-phase request and acknowledge, held command registers outside
       ``hresetn``, core ready only after the request was seen low.
     - ``core_reset``, ``fabric_reset``
   * - R5
     - A two-flop synchronizer on ``hresetn`` loses the master's first
       transfer.
     - serious
     - One pin register is the synchronous reset of the ``hclk`` domain.
     - ``fabric_reset``
   * - R6
     - A core reset with credits outstanding restores the counter while the
       builder still holds the fields, so the builder overflows.
     - serious
     - ``rst_n`` also resets the builder's receiving end, and both ends
       restart empty with eight credits.
     - ``core_reset``
   * - R7
     - With a stream out of credit its FIFO fills, and a later P3 has nowhere
       to put its field.
     - serious
     - A context issues only with an entry reserved in each extractor's FIFO.
     - ``credits``
   * - R8
     - A stash hit registered at P0 with its payload read at P2 lets a write
       in between split a transition between two entries.
     - serious
     - The payload is registered with the hit, and a stash write takes an
       empty slot.
     - ``writes``
   * - R9
     - The kit's SRAM views already charge 2.65 mW a macro, so adding the
       full estimates would count the macros twice.
     - serious
     - The locked figures are the differences (0.35 and 0.85 mW).
     - power run, ``macro_power_mw`` about 36 mW: 37.18 mW in the first
       whole sign-off run (run record of the first routed database)
   * - R10
     - One source point per bump and an open bump phase cannot meet 2.4% with
       M8 and M9 at 0.4 ohm a square.
     - serious
     - The phase is fixed, landing areas are 16 um inside the outline, M8 and
       M9 are at least 90% power, and the drop is split 1.0, 1.0, 0.2 and 0.2%.
     - early IR run on the floorplan; sign-off's ir check on the first
       routed database, fed only over the bump pins: VDD 1.25%, VSS 1.22%
   * - R11
     - The locked cell limit lets synthesis reach 150,000 cells.
     - serious
     - Not changed. The limit is a ceiling. The planned size is held by the
       first synthesis count and the placed count against 50,000.
     - first synthesis run record
   * - R12
     - The longest gap between transitions of a context counts warm-up and
       stalls, not the loop.
     - moderate
     - The figure is taken in a steady-state window with packets waiting, and
       an engine assertion checks the write-back of every transition.
     - ``workload``
   * - R13
     - A memory BIST started with slices accepted makes transitions read
       March data.
     - moderate
     - A start drains the ingress and engines first, and table commands get
       ERROR while it runs.
     - ``bist_traffic``
   * - R14
     - ``in_ready`` is still high at the edge where the core reset is taken.
     - moderate
     - That beat is discarded, and the ingress waits for ``in_start``.
     - ``core_reset``
   * - R15
     - Beats of 32, 20 and 12 bytes put byte 52 where the cursor arithmetic
       does not look.
     - moderate
     - A short beat before ``in_end`` ends the slice with error beats only.
     - ``errors``
   * - R16
     - A macro clock set 50 ps early at SS is only about 30 ps early at FF.
     - moderate
     - The offset is set for 50 ps plus margin at FF.
     - hold at FF after the clock tree (``make check-macro-hold``): worst
       25.9 ps over the 50 ps at the tree, 37.8 ps on the first routed
       database's extracted parasitics
   * - R17
     - 1.0667 ns is 937.47 MHz.
     - moderate
     - The period is 1.06667 ns.
     - sign-off timing
   * - C1
     - With no empty code, an all-zero key hits a zero stash or bank entry
       with shift 0 and loops for ever.
     - serious
     - State 63 is the end state and is never looked up, so an entry keyed on
       it is empty. The stash resets to all ones, TABLE_CLEAR and BIST leave
       the banks all ones, and a 64-transition limit ends any loop in error.
     - ``errors``
   * - C2
     - A parse that runs past its slice reads another packet's bytes from the
       same buffer slot, or waits for a row that never comes.
     - serious
     - The slice length is kept with its slot. A row beyond it is never
       needed, and a byte beyond it ends the packet in error.
     - ``errors``
   * - C3
     - A packet's end was undefined across its engine's two streams when one
       stream had no field in the last transition.
     - moderate
     - The ending transition sends one ``fld_last`` beat on every stream of
       its engine, with container code 11 where it has no field.
     - every run, ``credits``
   * - C4
     - A row refill after P3 costs the context a slot, so frames of 65 to 73
       bytes need seven slots for six transitions.
     - serious
     - P3 owns the header buffer port and reads the row that the next
       transition needs.
     - ``linerate``
   * - C5
     - A BIST start in the middle of a slice either hangs the port or parses
       test patterns.
     - serious
     - The ingress finishes the open slice before it lowers ``in_ready``.
     - ``bist_traffic``
   * - F1
     - An extractor FIFO of four entries, reserved at issue and freed when
       sent five cycles later, holds an engine to four transitions in five
       cycles.
     - serious
     - The FIFO is eight entries deep.
     - ``workload``
   * - F2
     - ``in_ready`` counted the beat in flight against the queue, so at 65
       and 66-byte frames the fourth queue row was rarely used and the lag
       grew without bound.
     - serious
     - The port register is a one-beat skid, with steering by queue depth.
     - ``linerate``
   * - F3
     - The first synthesis has 12,220 flops, about 12,050 on ``clk``, which 22
       chains of at most 500 cannot hold, and 24 chains in all cannot either.
     - serious
     - 28 scan chains, 27 on ``clk`` and one on ``hclk``, about 450 flops
       each.
     - scan stage, chain check in CI
   * - F4
     - After the clock tree and global routing the P3 path into the extractor
       FIFOs missed setup by 168 ps. A 2-bit context select fanned out to 512
       window muxes, the action offset was added to the cursor after the
       action read, and seven gates of alignment followed the byte select.
     - serious
     - One-hot context selects replicated per 32-bit group, the cursor's part
       of the field position and the reach room registered in P2, a 10-byte
       word select in P3, and byte alignment with the FIFO write in a P4
       stage outside the loop. Placed slack on these paths rose from +3 to
       +253 ps.
     - ``workload``, placement timing
   * - F5
     - On the second routed database the BIST collar of a header buffer
       missed setup by 69 ps at SS. Its 256-bit read compare and the OR of
       the whole word sat in the cycle behind the macro's derated
       clock-to-output.
     - serious
     - The collar registers the OR of each 32-bit group, and the fail flag
       is set a cycle later. The fill pass follows the last read, so done
       needs no extra cycle (34 flops in all).
     - ``bist``, ``bad_bist``, gate simulation of both netlists, sign-off
       timing
   * - E1
     - Release 1.0: a command crosses to ``clk``, ``hresetn`` alone cuts the
       bus under it, and a DATA_LO write in the first cycle after the reset
       lands before the core has copied the held data. With ``clk`` at 8 ns
       the core copies 0x5A5A0000 into the VXLAN bank entry in place of the
       command's data, and the entry's frames parse as errors.
     - serious
     - A DATA_LO or DATA_HI write waits while the request or the
       synchronized acknowledge is high, and writes its register only once
       both are low (release 1.1, a functional ECO).
     - ``fabric_reset`` (fails on the release 1.0 RTL,
       ``make eco1-test-release``), gate simulation of both netlists of
       release 1.1
   * - E2
     - A core reset of one or two cycles of ``clk`` next to a CMD. The bus
       side sees the stale low core ready, ends the CMD with ERROR and drops
       the request, but the core has already left reset and takes the
       request late, with DATA_LO rewritten meanwhile. The entry gets mixed
       data, and later OKAYs run one command behind. Release 1.0 and the
       first patch of release 1.1 have it. The ``core_reset`` run shows it
       with ``clk`` at 7.5 ns, and the stress bench at every period from
       1.0667 ns, with both resets in random orders.
     - serious
     - The request falls only on the acknowledge, and the acknowledge only
       once the core has seen the request low, in reset or not. The core
       answers a request that it finds after its reset with an ERROR
       acknowledge and does not carry it out (release 1.1).
     - ``core_reset`` (14 cut commands with ``clk`` at 7.5 ns; fails on the
       release 1.0 RTL and on the first 1.1 patch), ``make eco1-handshake``,
       gate simulation of both netlists of release 1.1
   * - E3
     - A DATA write waits, ``hresetn`` is taken at the edge where the
       handshake closes, and the register takes the ``hwdata`` that the
       master drives in reset (0xDEADBEEF in the review's run). The same
       one-cycle window exists for a CMD write waiting in its command state.
     - minor
     - None in the design. A transfer cut by a reset has no defined outcome
       on AHB-Lite, and the interface specification now states this case.
     - none
   * - E4
     - The specification gave 7 to 10 ns for the handshake to close after a
       command. A DATA write directly after a command's OKAY takes three wait
       states, and one after a command refused on the bus side takes one.
     - minor
     - Specification corrected.
     - none for the count. The testbench allows extra wait states only on
       the first DATA write after a CMD, and checks one wait state on any
       other.
   * - E5
     - The patched ``prs_ahb`` header still said that DATA writes take one
       wait state.
     - minor
     - Header corrected in the patch.
     - none needed
   * - E6
     - The first fix of E2 cleared the request while both resets were
       asserted, to give it a value at power-up. A one-cycle ``hresetn``
       taken while the synchronized core ready still showed a short core
       reset dropped a request that the core, already out of reset, then
       took. Its acknowledge closed the next command early, so OKAYs ran one
       behind, and a bus could hang in WAIT_ACK. Seen at 1.0667 ns.
     - serious
     - No reset clears the request. A request that powers up high is
       answered by the core as it leaves reset.
     - ``make eco1-handshake`` (ideal synchronizers)
   * - E7
     - In the first fix a core reset cleared the acknowledge and core ready
       on one edge. Through separate synchronizers the bus side could see
       the acknowledge fall first, take the handshake for closed with the
       core ready, and raise the next request, which the core then answered
       as the cut one. Seen only with the synchronizer skew and
       metastability model, in 1 to 11% of runs at each period.
     - serious
     - The acknowledge is kept through a core reset and falls only once the
       core has seen the request low, so a reset never closes a handshake.
     - ``make eco1-handshake`` (synchronizer model)
   * - E8
     - The first fix answered a stale request with the old ``cmd_error`` and
       relied on the bus side seeing core ready low first. After a one-cycle
       core reset at 1.0667 ns that margin is one ``clk`` period, against a
       crossing bound of the same size. Found by reasoning.
     - minor
     - The answer to a stale request writes ``cmd_error`` high.
     - ``make eco1-handshake``
   * - E9
     - ``cmd_error`` was written at an edge that also took the core reset,
       with no acknowledge following.
     - minor
     - ``cmd_error`` and the acknowledge are written only out of reset.
     - ``make eco1-handshake``
   * - E10
     - At power-up the request and acknowledge are unknown in a four-state
       simulation and stay so, since no reset clears them.
     - minor
     - None in the design. The core answers any power-up value once it
       leaves reset. The interface specification says so, and the stress
       bench deposits each pair of values.
     - ``make eco1-handshake`` (power-up runs), ``check-reset-x``
   * - E11
     - The specification still said that every command gets ERROR during a
       core reset, and did not bound the wait of a DATA or CMD write behind
       a command cut by a core reset.
     - minor
     - Specification corrected. Such a write waits for as long as ``rst_n``
       stays low, and ``hresetn`` frees the bus but not the handshake.
     - none for the text
   * - E12
     - When a stale answer closes, the acknowledge falls and core ready rises
       on one edge, so a waiting CMD can see the handshake idle with core
       ready still low and get ERROR. Found by reasoning.
     - minor
     - None. The command has no effect, as the specification allows for a
       core that is not ready.
     - none
   * - G1
     - With every slot full, an ``in_start`` beat waits in the port register
       with ``in_ready`` low. A START_WRITE that ends OKAY in that wait
       changes the START that the beat's packet is parsed from, because
       START was read when the beat left for a slot, not when it was taken.
     - serious
     - START goes into the port register with its beat (14 flops on the
       port register's clock gate), and the slice is parsed from that copy.
     - ``misc`` (fails on release 1.1's RTL, ``make eco2-test-release``)
   * - G2
     - With every slot full and the next slice's ``in_start`` beat waiting
       in the port register, a BIST_START held that beat through the test
       as if it had come after the drain began. Its packet was parsed after
       the test with the emptied tables and lost its fields.
     - serious
     - The ingress holds only a start beat taken once the drain has begun.
       While a start beat taken before waits for a slot, the drain does not
       take effect at the port register, so its slice is taken to its
       ``in_end`` beat and parsed before the test.
     - ``bist`` (fails on release 1.1's RTL)
   * - G3
     - At the end of a memory BIST, one STATUS read showed busy and done both
       low, because ``done_bit`` follows the synchronized done a cycle later
       while busy was shown straight from its synchronizer. Skew between the
       two synchronizer bits can widen the window.
     - minor
     - busy is shown one ``hclk`` cycle longer than its synchronizer gives
       it, and while the synchronized done is high without ``done_bit``.
       busy is masked once done shows.
     - ``bist_traffic`` (ten tests with the read phase stepped), the
       crossing stress bench with its synchronizer skew model; both fail
       on release 1.1's RTL
   * - P1
     - The second global placement pass was incremental, and the placer
       skipped it because every cell was already placed (GPL-0156). The row
       cells were dropped onto the logic that the first pass had put in their
       regions.
     - serious
     - The second pass places every cell but the rows from scratch, and the
       rows are spread over their regions' rows first, since overlapping fixed
       cells left an overflow of 0.20 that the placer could not remove.
     - release 1.2 run record (placement)
   * - P2
     - The latency count took the port wire at 40 ps, but the SDC drives the
       ``clk`` pin with a ``BUFx2`` that takes 105 ps and gives 180 ps of slew
       into the wire. The plan's own count was 325 ps against 300 ps.
     - serious
     - A ``BUFx16f`` at the pin drives the wire. The latency target stays a
       listed miss where the tree does not reach it.
     - release 1.2 run record (clock tree)
   * - P3
     - The leakage step ran with ideal clocks, before the macros take their
       clock 100 ps early, and reverted only the worst path to each endpoint
       in one pass. RVT is 28 to 35% slower, not 25%.
     - serious
     - The step runs after the tree's setup repair, with the macros hung and
       the clocks propagated, and reverts path by path until no path under
       the margin holds a swapped cell.
     - release 1.2 run record (clock tree stage)
   * - P4
     - The power estimate counted 0.8 mW of leakage saving, but the macros'
       views account for 1.55 mW of release 1.1's 2.56 mW, so at most
       0.68 mW can move. The clock saving was scaled as if every clock net
       toggled every cycle.
     - serious
     - Estimate corrected in the plan, and the power target listed as at
       risk until the routed database's power split is read.
     - release 1.2 sign-off (power)
   * - P5
     - Nothing held gate groups to the mean, and 26 of the 54 ``clk`` chain
       ends lay in groups that were 35 to 48 ps off in release 1.1.
     - serious
     - The restitch replaces a chain end whose clock lies over 25 ps off by
       the nearest flop of its chain within it. Moving a gate's clock to
       another tree net, tried in the tree stage, left groups up to 50 ps
       off and was dropped, so the groups stay as the builder leaves them
       and remain the cause of most hold buffers.
     - release 1.2 run record (clock tree), sign-off ``clocks``
   * - P6
     - Release 1.2 had no repair on the routed database's own extraction,
       which release 1.1 needed for hold, port skew and slew.
     - serious
     - Release 1.0's first ECO round runs on the routed database as it is
       (``7_eco``).
     - release 1.2 sign-off
   * - P7
     - The scan neighbour case used the SI hold arc for rising data
       (-3 ps). Falling data needs 5.7 to 8.3 ps at FF, so two flops on one
       leaf keep 13.5 to 19.7 ps, not 21 ps.
     - minor
     - Plan corrected. Both are over the 10 ps margin.
     - release 1.2 run record (hold buffers by cause)
   * - P8
     - A fanout limit of 20 would need about 2,500 buffers (684 on
       ``scan_en`` alone), which the area sum left out, and the sum was
       already 9,504 um2 against 9,500 um2.
     - serious
     - No fanout limit. The wire limit is 125 um, since at 60 um repair added
       2,021 buffers at placement.
     - release 1.2 run record (placement), size check
   * - P9
     - The restitched chain order was written to ``scan_chains_tree.json``,
       while the scan check and the hand-off read ``scan_chains.json``.
     - serious
     - Every release 1.2 target passes the restitched list to the scan check
       and the views.
     - ``make check-scan`` on the release 1.2 database
   * - P10
     - One wire estimate served every clock net, although the leaf nets run
       70% on M2 and M3 and the nets above them 71% on M4 to M7.
     - minor
     - Tried: the builder on the upper layers' figure left gate groups up to
       60 ps apart once timed on the fitted one. The builder and every stage
       now use the fitted figure, and the extracted tree is the judge.
     - release 1.2 run record (clock tree)
   * - P11
     - The four row 1 regions of an engine lie side by side over 62 um, so a
       context mux bit gathers its inputs over up to 62 um, not 35 um.
     - minor
     - Each engine's row 0 and row 1 of all four contexts share one region
       each, so the four contexts' copies of a bit lie together as the
       placer arranges them. Wire length at global placement fell from
       +28% to +15% over the placement without regions.
     - release 1.2 run record (placement)
