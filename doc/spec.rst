Desmodium-NTB specification
===========================

Desmodium-NTB is the non-transparent bridge failover engine of the dual-host PCIe Gen5 switch. The switch carries four engines, one for each pair of x8 host ports. Each engine joins host A (west), host B (east), the crossbar's fabric port (south) and the management event ring (north). It translates TLPs between each host and the fabric, logs the active host's posted writes until a flush read proves that they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's new traffic.

The block is one flat ASAP7 level, ``ntb_engine``, closed at 714 ps. The ports, the TLP format, the registers and every rule seen from outside are in the interface document (Desmodium-NTB interface). This document covers how the block is built and the sizes and margins behind it.

Clocks and modes
----------------

============= ====================== ========= ======================================================
clock         source                 period    drives
============= ====================== ========= ======================================================
``clk_core``  port, north edge       714 ps    translation, tables, tracker, replay log, merge, fabric
                                               port, configuration, failover sequencer
``clk_host``  divide by 2            1,428 ps  both host ports and the host halves of the gearboxes
``clk_mgmt``  divide by 4            2,856 ps  event ring node and heartbeat timers
``scan_clk``  port, north edge       10 ns     every scanned flop in shift mode
============= ====================== ========= ======================================================

The divider flops are clocked straight from the ``clk_core`` port, ahead of the root of its tree, so the three roots start within a flop delay of each other. ``clk_align`` is registered once in ``clk_core``, and the registered pulse restarts both dividers. The divider flops and the ``clk_align`` register have no reset and stay off the scan chains, so the divided clocks keep running through every functional reset. The generated clocks ``clk_host`` and ``clk_mgmt`` are defined on a buffer cell after each divider flop.

Each tree root is a clock mux (``ntb_clock_mux``) that selects ``scan_clk`` when ``test_mode`` is high. There is no added delay on the ``clk_core`` branch, because its 380 ps insertion cap leaves no room for one. The divided trees have fewer sinks and absorb the divider stage within their 450 ps cap.

All paths between the three functional clocks are synchronous and timed at their real edges. The tightest relation is 714 ps, from a ``clk_core`` edge to the next ``clk_host`` or ``clk_mgmt`` edge and back. We use a multicycle path only where a registered enable holds the launching data for the whole window, and each such path has a testbench assertion.

There are two modes:

- ``func``: ``test_mode`` = 0, ``scan_en`` = 0, the three functional clocks.
- ``shift``: ``test_mode`` = 1, ``scan_en`` = 1, only ``scan_clk``. ``test_mode`` changes only with the clocks stopped.

Crossing flops (the gearbox registers and the merge registers on either side of a clock boundary) are planned to form their own sink groups in clock-tree synthesis, on ungated leaves. The flow does not build such groups yet: the tree builder balances them with the rest of their clock, and the crossing skew has stayed within its budget without them. Crossing skew is judged per launching and capturing pair, at both corners.

Resets
------

Each reset input goes through ``ntb_reset_sync`` (three flops, no reset of their own) in every clock that uses it. Assertion is synchronized as well as release, so a reset reaches the logic behind it as an ordinary synchronous signal that static timing covers. This removes the hazard of an asynchronous assertion that reaches some flops of a transfer before a clock edge and others after it. In shift mode ``test_mode`` holds every synchronized reset released. All other flops, apart from the dividers and the ``clk_align`` register, have a synchronous reset or none, so every one of them can take a scan flop (ASAP7 has no scan flop with an asynchronous reset).

============== =============================================================================
reset          synchronized into
============== =============================================================================
``rst_core_n`` ``clk_core`` (core units), ``clk_host`` (link-up and gearbox host halves),
               ``clk_mgmt`` (node side of the management link)
``ha_rst_n``   ``clk_host`` (side A host logic), ``clk_core`` (side A core halves, tracker
               marking, ingress handling)
``hb_rst_n``   as ``ha_rst_n`` for side B
``rst_mgmt_n`` ``clk_mgmt`` (event ring node, timers), ``clk_core`` (command handshake of
               the management link)
============== =============================================================================

The minimum reset length is 64 core cycles (16 management cycles) for every reset. A synchronizer takes three cycles of its clock to pass an edge, which is 12 core cycles in ``clk_mgmt``, the slowest clock. The link-up output then falls in the next host cycle, and the partner needs its own cycles to see it and discard open TLPs. 64 core cycles leaves a margin of more than four times the synchronizer depth in every clock. The effect of each reset alone is given in the interface document.

After ``rst_core_n`` is released the engine sweeps every table and tracker entry invalid (256 cycles, one entry of each macro per cycle through the wrappers' secondary ports), then raises ``fab_link_up``. For 4,096 core cycles after that it discards every fabric completion and sends no read. The time is the longest completion latency that the switch allows between engines (2.9 us), so a completion for a read sent before the reset cannot meet a reused tag. Posted traffic flows during this time.

Units and pipeline
------------------

=========================== =========== =================================================================
unit                        clock       function
=========================== =========== =================================================================
``ntb_clock_gen``           core        dividers, align restart, three root muxes
``ntb_host_rx`` (A, B)      host        receive with two 256-bit segments, credit return, link-up
``ntb_gearbox_h2c`` (A, B)  host, core  512 bits at 700 MHz to 256 bits at 1.4 GHz; drops empty segments
``ntb_egress_xlate`` (A, B) core        header parse, window match, LUT and requester ID read, rewrite,
                                        payload delay line, read side queue, UR for failed reads
``ntb_np_tracker``          core        512 fabric tags in two 256x64 macros banked by tag parity
``ntb_replay_log``          core        ``LOG_BANKS`` banks of header and data macros, pointers, flush
                                        tracking per destination, engine flush reads
``ntb_merge``               core        one-cycle grant over the sources, tag allocation, fabric credits,
                                        fabric transmit register
``ntb_ingress_rx``          core        fabric receive, posted, non-posted, completion and flush queues
                                        in flops with arrival stamps, credit return, message split,
                                        zero-length reads answered by the engine
``ntb_ingress_xlate`` (A,B) core        aperture match, ingress LUT, doorbell retarget, ingress tag table
``ntb_cpl_router``          core        fabric completions: tracker read, restore, route, log retire
``ntb_gearbox_c2h`` (A, B)  core, host  256 to 512 bits, packing a TLP into either segment
``ntb_host_tx`` (A, B)      host        transmit register, host credit totals toward the core
``ntb_cfg``                 core        configuration messages, registers, table writes, read responses
``ntb_failover_seq``        core        freeze, hold, drain, swap, capture, replay, resume, restore
``ntb_mgmt``                mgmt        event ring node, heartbeat timers
=========================== =========== =================================================================

SRAMs, clock gates, clock muxes and reset synchronizers sit behind the wrappers ``ntb_sram_*``, ``ntb_clock_gate``, ``ntb_clock_mux`` and ``ntb_reset_sync``.

Merge grant
~~~~~~~~~~~

The merge grants one TLP per cycle, round robin over its eight sources in index order, whenever its load stage will be free in the next cycle. The pointer moves past the granted source, except after a grant to a host's read queue, which keeps the pointer. The queued reads of a host then leave back to back, one per cycle, and one-beat reads get about as many fabric beats as the writes they waited behind. The read queue offers the merge both its head and the read behind it, and the tracker offers a new tag candidate in a bank two cycles after that bank's last allocation, so reads from one host can be granted in consecutive cycles, alternating tag banks. A burst is bounded by the read queue, so this cannot hold off the other sources for long.

The read queue holds ten reads. A read returns its non-posted credit to the host as it leaves the host store, but only while the reads past the store, plus the five credits that can still bring reads, fit in the queue. Otherwise the credit is held in the gearbox and returned when a read leaves the queue. A read header therefore never waits at the gearbox output when all tags are in use, and completions that the host sends behind its reads still reach the fabric. In the one-DW read phase of the ``workload`` run a credit is held in about 1,070 of its 2,800 cycles (seed 1), and the reads already queued keep the fabric busy meanwhile.

Egress latency
~~~~~~~~~~~~~~

The architecture fixes two latencies. A header reaches its first fabric beat at most 9 core cycles after the host port capture edge, without contention, and the merge grant completes in one core cycle. The budget, in core cycles:

================================== ======
step                               cycles
================================== ======
host capture and gearbox output    2
header tap                         1
window compare                     1
encode and table address           1
table read                         1
rewrite                            1
merge grant                        1
fabric transmit register           1
total                              9
================================== ======

The header tap reads whichever segment of the captured 512-bit beat carries the start, so a header in segment 1 is not delayed behind segment 0 beyond the one core cycle that the gearbox needs to put out two beats. Payload beats follow the header through a delay line of the same depth as the header path. The testbench measures the worst case, including a segment-1 header behind a tail in segment 0.

Throughput
~~~~~~~~~~

Each direction carries one 256-bit beat per core cycle, 358 Gb/s. A Gen5 x8 port carries 256 Gb/s of raw data before encoding, so the engine has about 40% of headroom for headers and gaps. The engine reaches full rate only if the credit loops cover their round trips. Every credit is backed by a buffer entry in flops, so the credit counts set most of the block's flop count, and they are held to what the measured loops need.

- Host loop: 8 core cycles (four host cycles, 8 beats) from the core reading a store entry to the host's next beat landing in it. The freed count crosses into ``clk_host`` and leaves on the credit port from a register, and the host registers it before sending on it, because the host port budgets (Timing budgets) leave no time for a path from the credit outputs to the data inputs. A credit returned at one ``clk_host`` edge is therefore used at the earliest by a beat that the engine captures two edges later, and the testbench's host model waits as long.
- Host posted data: a TLP is sent only with credits for all of its payload, so a host that streams 256 B writes waits for the credits of its last beats before the next write starts. With 13 or 14 credits it starts each write late, and the ``flush`` run leaves 224 of 3,000 fabric cycles idle (331.8 Gb/s). 15 credits let the next write start in the segment after the previous end, so one write-only host fills the fabric port on its own. Completion data stays at 8 credits, one completion of the largest size.
- Host reads: a one-DW read takes one fabric beat out and a completion of two beats back, so one host fills the ingress direction only with a read every two core cycles, which is 4 reads in flight over the host loop. With 3 non-posted header credits the one-DW phase of the ``workload`` run reaches 268.4 to 269.4 Gb/s in. Each extra credit also lowers the queue fill at which the gearbox holds credits back (Merge grant), so 4 credits need a read queue of 11, while 5 credits reach full rate with the queue at 10. We take 5 credits and 10 entries, 30 flops fewer than the other choice.
- Merge: a stream's next TLP is granted in the cycle that loads the end beat of the one before, so one host alone leaves no gap between TLPs. The grant reads the entry behind the head from a register of the stream queue. The queue has 6 entries, because with the three translation stages in flight a queue of 5 holds only its head while a host streams, and the next header then arrives too late for the grant.
- Fabric loop: 5 core cycles for a header credit and 2 to 3 for a data credit, measured in the testbench with the crossbar next to the port. The data of a posted TLP leaves only after its header has been translated, so posted data credits are held about as long as header credits. With 2 posted header and 12 data credits the crossbar waited 10 to 15 cycles in 2,500 of saturating traffic (356.4 Gb/s in). 3 header credits remove the header waits, and 14 data credits the data waits (13 leave 1 to 2). The posted header store nevertheless has 4 entries and grants 4 credits, because a store of 3 needs a wrapping pointer and a 3-way head multiplexer on the path to the host output picks, which the synthesis estimate then misses by 78 to 88 ps. Completions have 4 header and 12 data credits. A one-DW completion takes two beats, so at full rate a header credit comes back after two and a half completions, and with 2 header credits the crossbar waited 178 of 2,000 cycles of back-to-back one-DW reads (326.6 Gb/s in). 4 credits remove the waits and leave a cycle of margin for a lookup that meets a tracker write. The completion header store has 4 entries to match.

The table gives the host credit choices that we measured in the ``flush`` and ``workload`` runs with seeds 1 to 3, in Gb/s. Flops are added over both host sides and counted from the RTL widths: a payload store entry holds 258 bits and a header store entry 113, each store entry adds a bit to both of its one-hot pointers, and a read queue entry holds 130 bits. Synthesis gives 45,953 registers for the built choice and 45,983 for 4 credits with 11 entries, against 44,453 with 13 and 3. The last row is the built choice.

============ ============ =========== =========== ================= ===============
posted data  non-posted   read queue  flops added write-only host   one-DW reads in
============ ============ =========== =========== ================= ===============
13           3            10          0           331.8             268.4 to 269.4
14           3            10          520         331.8             268.7 to 269.4
15           3            10          1,040       358.5             268.4 to 268.7
15           4            10          1,270       358.5             345.6 to 347.6
15           4            11          1,530       358.5             358.5
15           6            8           1,206       358.5             320.0 to 326.5
15           5            9           1,240       358.5             351.0 to 353.0
15           5            10          1,500       358.5             358.5
============ ============ =========== =========== ================= ===============

Hung hosts
~~~~~~~~~~

The posted receive queue holds the writes for both hosts and the configuration messages in arrival order, and the non-posted and completion queues also serve both hosts. A host that stops returning credits would hold a queue head, and everything behind it, for as long as it hangs. The release logic (``ntb_ingress_out``) therefore counts, for each host, the consecutive core cycles in which a TLP for that host waits at a queue head without that host's credits. At 1,024 it marks the host hung, which takes the side down in the release logic alone: the host's queued posted TLPs and completions are discarded and its reads answered with UR, as during its reset. The mark clears when any of the host's five credit totals moves. A total grows by at most two in a host cycle, so its two low bits show every return, and ten flops per host watch them. With a 10-bit counter and the mark, the logic adds 42 flops. The mark joins the link-up and freeze terms of the side's down signal, which also come straight from flops.

- 1,024 cycles is more than a hundred times the 8-cycle host loop, so a host that returns credits at any useful rate is never marked.
- It is a quarter of the 4,096-cycle completion latency that the switch allows between engines, so a read for the other host that waited behind a hung host can still be answered in time.
- The ingress tag table, the tracker and the failover sequencer do not see the mark. A read that the host has received stays open, and a hung active host is failed over only by a FAILOVER request, its heartbeat timer or its reset.

A host that still returns credits can hold all 64 of its ingress tags by answering none of its reads. The next read for it then waits for a tag at the head of the non-posted queue, with every read for the other host behind it. The release logic therefore also counts, for each side that is up, the core cycles in which a read for that side waits at that head without a free tag. At 2,048 it marks the side, and reads for the side that reach the head are then answered with UR by the engine, as for a side that is down. Cycles in which the engine holds the host's answers are counted apart, up to 4,095, and do not count towards the mark. Both counts restart whenever the head holds no read for that side or a tag is free. The mark clears as soon as the tag table offers a free tag again, which is once the host's final completion for one of its reads has left on the fabric. The side's posted TLPs and completions still go through, and the reads that the host holds stay open. The 11-bit and 12-bit counters and the mark per side add 48 flops. The mark only stops the side's reads at the head and joins the engine's UR term, so the tag table, the tracker and the failover sequencer do not see it either.

The engine holds a host's answers in a cycle when either of these holds, taken from a register one cycle later:

- A completion of the host is in the egress translation (``ntb_egress_xlate``): a completion header in the three pipeline stages or the stream queue, a completion whose later beats are still arriving, or a final completion's last beat that has not left the stream queue, up to the cycle of its tag release. Headers and final ends are counted as they are pushed into the stream queue and popped from it, 3 bits each, with 2 flops for the later pipeline stages.
- The host-to-core store offers a beat that the egress translation does not take. The host's completions may then wait in the store, or in the host behind its own posted writes, for which the engine returns no credits. Writes wait so for log room and for the crossbar's posted credits.

With the held flag, these add 9 flops per side. The cap is needed because a host that answers nothing looks the same to the engine as one whose answers wait behind its writes: such a host is still marked after at most 6,143 cycles of waiting. A completion moving through the store or the egress translation while the store moves on is counted.

- The interface gives a host 1,792 cycles from a read leaving on its port to its final completion, not counting cycles in which the engine holds its answers. When a read starts to wait, all 64 tags are in use, and the oldest of them was given out earlier. The read leaves on the host port a fixed few cycles after its tag is given out, because the core-to-host gearbox is always ready. A host within its bound therefore frees that tag before the count reaches 2,048, and the 256 cycles left cover the tag-to-port cycles, the completion's path through a store that moves on and the cycle that the held flag lags. This holds while the engine holds the host's answers for at most 4,095 cycles of one wait, which the switch's completion latency gives for the log room that the host's writes wait for. A host within the bound is thus never marked, however long its bursts of reads.
- A host that answers nothing holds the other host's reads for 2,048 cycles and the few cycles needed to answer its queued reads. With the 1,792 cycles that the other host may then take to answer, this stays within the switch's 4,096-cycle completion latency (Resets), so a read for the other host that waited behind it is still answered in time.
- While the engine holds the answers of a host that holds every tag, or its writes, the reads for the other host behind it wait up to 4,095 cycles longer, and can then take up to that much more than the completion latency (Interface, Credits and link-up).

Memories
--------

============================ ===== =========================================================================
macro                        count use
============================ ===== =========================================================================
``fakeram_256x64``           16    LUT: per side, per direction, per image, two macros of 256 entries
``fakeram7_256x32``          4     requester ID table, per side and image
``fakeram_256x64``           2     NP tracker, banked by tag parity, shared by both sides
``fakeram_256x128``          12    replay log at 4 banks: one header and two data macros per bank
``fakeram7_64x28``           2     doorbell tables, one per side
============================ ===== =========================================================================

Each macro is single-ported, so every wrapper has one arbiter with two ports. The primary port (lookups, tracker writes and completion reads, log traffic) is always served. The secondary port takes configuration writes and the reset sweep in a free cycle. After 16 cycles of waiting it asks its owner for one bubble, which the owner gives by leaving the primary port idle for a cycle. A lookup that meets a write to the same entry sees the old value. Each wrapper asserts that the macro never gets two requests in a cycle.

Image selects are one flop per side and direction. A swap flips them at a TLP boundary: each TLP samples the select with its header. The sequencer XORs the flips of a SWAP message and of its own swap step into the selects, so the two can meet in one cycle. Configuration writes into an image that has just been swapped out wait until every pipeline has passed its last read of that image. The 64x28 macro ships no simulation model, so the project keeps its own.

The tracker keeps, per fabric tag, the side, the host ``rid`` and ``tag``, the destination, the log sequence at issue, whether the read is a flush candidate, and a drop mark. Tags are allocated at the merge grant in the bank that the completion router is not reading in that cycle, so a read and a completion never meet on one macro.

Replay log
----------

The log records the active host's egress posted writes after translation, at the merge, from the cycle in which each beat is sent on the fabric. Banks form one ring, ``LOG_BANKS`` of them (2 to 6, 4 as built). A write takes its sequence number and advances the write pointer only on an end beat that is not nullified, so a cancelled write is never replayed. While the log lacks room for one header and eight beats, the active host's posted writes wait at the merge.

Retirement is per destination, because a read to one host proves nothing about writes to another. The log keeps, for each of the 16 destinations, the sequence of its newest write and the write pointer at the issue of its newest completed flush. A write is covered when a flush to its own destination was issued after it and has completed. The retire pointer moves to the smallest covered point among destinations with uncovered writes, or to the write pointer when none has any.

The engine issues its own zero-length flush reads, in the flush credit class and on 32 reserved tags (508 to 539), to each destination with uncovered writes. It does so each time another eighth of the log has filled since the last round, and whenever a destination has had uncovered writes, and no engine flush read to it has been issued, for ``FLUSH_INTERVAL`` core cycles (1,024 at reset, 731 ns), so that a quiet host's last writes are retired and a later failover cannot replay old data over newer data. A destination with a flush read outstanding gets another one only if it has been written since that read was issued. Each of the 32 slots keeps a bit that a write to its destination sets after the read has left, and only an open slot without that bit holds the destination back, so a read that completes or fails stops holding it at once. A request for a flush lapses when its destination becomes covered. A completion frees its slot three cycles before its cover reaches the destination, and no read is issued in those cycles. Engine flush reads always retire, and the failover walk leaves them alone. Tags 508 to 511 are the four that the tracker leaves free, and tags 512 to 539 lie above the tracker's 9-bit range, which host reads never use. A completion on a flush tag whose slot is free is discarded and counted like any other completion for a closed tag.

An engine answers a zero-length read that arrives from the fabric itself, once every earlier posted TLP for that host has passed its host port. Flush reads have their own credit class from the merge through the crossbar to the answering engine, so ordinary reads that fill the non-posted queues can never block them, and two engines whose hosts write to each other cannot deadlock on full logs.

Failover
--------

Failover is started by a FAILOVER event or message, by the active host's reset, or by its heartbeat timer. The sequencer then:

1. freezes the failed side: no credits, its open TLPs discarded or nullified, and its ingress traffic treated as during its reset until it is restored, so traffic for a hung host can never block the surviving one. The merge grants no read of a side out of service, and the egress read queue discards the reads that it still holds, so a read without a fabric tag never leaves;
2. holds the standby's new egress traffic at the merge;
3. drains every translated TLP of the failed side that was not discarded, which never waits for a fabric tag;
4. swaps the standby's image selects and points the failed side's doorbell windows at the standby;
5. walks the tracker and reports each outstanding read of the failed side on the event ring, marking it to drop its completion. The failed side's completions are discarded at the queue head from the freeze on. Until the walk has read a tag's entry, a final completion of the failed side that no host received parks the tag instead of freeing it: the tracker clears its live flag and sets its drop flag, and a tag with either flag set is never allocated. The walk reads parked tags as well as live ones, reports the read and frees a parked tag. A completion that ends while the walk is checking or reporting its own tag frees it as usual, because the report is already under way;
6. replays the log from the retire pointer to the write pointer in order, with ``REPLAY_RID``;
7. makes the standby active and releases its traffic behind the last replayed write.

No step waits for the completion of a host's read. A drain that meets a full log waits for the log room that the engine's flush completions give, which come within the switch's completion latency. Each walk takes a cycle for each free tag and four for each tag in use, and the capture walk also waits for the ring to take each READ_LOST. In the ``capture_tags`` run, with all 508 tags held by the failed host, FAILOVER_DONE followed the FAILOVER event by 6,120 core cycles, and by 8,272 cycles for 484 reports while the ring took a message in one of three management cycles.

Replayed writes can repeat writes that landed but were not yet retired. The flush interval bounds their age.

The sequencer hands each READ_LOST and FAILOVER_DONE message to the core half of the management link, which holds it with a pending flag until the event ring node has sent it on ``evt_out``. Only ``rst_core_n`` clears the flag. The sequencer hands over its next message once the flag is clear, so during a management reset the capture walk or the resume step waits at its next message.

The node samples the flag through a flop, because the core can set it on an edge shared with ``clk_mgmt``. The node pushes the message into its output queue with a tag bit and flips a sent toggle when the tagged entry leaves on ``evt_out``, and the core half clears its flag when the toggle changes. The sampled flag still shows the old message for one management cycle after that, so the node clears it on the same edge. Two hazards shape the node's side:

- A management reset clears the queue and the node's copy but not the sent toggle. A message that leaves on the edge where the reset acts is still reported, and one cleared from the queue is taken again after release, so each message is sent exactly once.
- A core reset clears the toggle and drops the core's message. A valid flag for the toggle falls on the same edge, so the clearing is not taken for a report. A tagged entry already in the queue is then sent without a report, and the node takes no new message until it has left.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The 36 macros take 31,074 um2 by their LEF sizes (16 x 702.2 + 2 x 702.2 + 4 x 351.1 + 12 x 1,404.5 + 2 x 87.8). The outline is set from the first synthesis at 62% utilization with the macros counted, and an aspect ratio of 1.5 (tall), which gives the two host ports the long edges. The first synthesis gave 278,000 cells, almost all of them in credit-backed buffers, and the receive credits were trimmed to what the credit loops need. The planned size is corrected to about 114,000 cells (38,000 flops, 19,600 um2 of cells at the slow corner), with ``LOG_BANKS`` at 4, because the replay log's banks are macros and change the cell count very little. The outline at 62% is then 243.6 x 365.0 um. The cell area, outline and utilization of each run are recorded in the run table.

Pins per edge
~~~~~~~~~~~~~

============ ================================================= =====
edge         ports                                             pins
============ ================================================= =====
west         host A                                            1,062
east         host B                                            1,062
south        fabric port                                       533
north        event ring, clocks, resets, test and scan         203
============ ================================================= =====

The host pins use the lower half of their edge on M4 and M6, whose pitches (48 nm and 64 nm) give several thousand tracks over 168 um. The fabric pins use M5 and M7 along the south edge, in bit order of the fabric bus. The north pins reach the logic over the macros on M5 to M7.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period and hold uncertainty 10 ps, with 5% derates early and late.

============ ========= ============ ============ ========================================================
interface    clock     in / out     inside       note
============ ========= ============ ============ ========================================================
host ports   clk_host  500 / 570    928 / 858    port controller adjacent; capture registers at the pins
fabric port  clk_core  390 / 360    324 / 354    crossbar far away; registers right at the pins
event ring   clk_mgmt  1290 / 1290  1566 / 1566
clk_align    clk_core  320          394          registered once, no logic in front
============ ========= ============ ============ ========================================================

Clock trees
~~~~~~~~~~~

============ =============== ========================================================
quantity     target          budget
============ =============== ========================================================
insertion    clk_core 380 ps root mux, buffered tree; no added delay on this branch
insertion    divided 450 ps  divider flop (about 50 ps) and the smaller tree
skew         60 ps per clock
crossing     60 ps per pair  20 ps between the clocks' mean arrivals and 40 ps of spread
============ =============== ========================================================

SRAM clock pins stay on the register tree with no planned offset, and each macro input is padded against the macro's 50 ps hold (55 ps with the 10% derate on a typical-only view) by delay cells in the macro's channel.

Flush rounds
~~~~~~~~~~~~

The log has to retire writes as fast as one host fills it against the longest flush latency that the switch allows. We size the rounds for a host that streams 256 B writes at full rate to four destinations, with 600 ns (840 core cycles) of flush latency, as in the ``flush`` run.

- A 256 B write takes 9 fabric cycles, so the log takes 8 beats every 9 cycles and beats bind long before headers. The beat limit (1,024 less the 8 kept for the next write) fills in about 1,140 cycles.
- A flush read covers only its own destination's writes from before its issue. In the ``flush`` run a read takes 842 cycles from issue to completion, and the retire pointer follows about 30 cycles later.
- With a round every ``P`` cycles, the oldest write waits for about 842 + ``P`` + 70 cycles (completion, one round, the retire scan and the issue of a round's reads one after the other). This must stay under 1,140 cycles.
- A round issues one read to each destination, and every read stays outstanding for 842 cycles.

The plan's rule, a round every quarter of the log with four reads outstanding, cannot meet this. With four destinations the four tags hold one round, so each destination is flushed at most once per flush latency and the log would have to hold two latencies of writes, about 1,500 beats. More tags do not help on their own, because a quarter of the log (288 cycles at full rate) is already too long a round.

================== ============= ===================== ==============================
rule               round every   reads outstanding     log at its peak
================== ============= ===================== ==============================
quarter, 4 tags    288 cycles    4                     full, 274.9 Gb/s
quarter, any tags  288 cycles    12                    about 1,070 beats, over 1,016
eighth, 32 tags    148 cycles    24                    880 beats, 358.5 Gb/s
================== ============= ===================== ==============================

The first row is the ``flush`` run before the change, the last one the run after it, and the middle one is computed from the figures above. We take an eighth of the log per round and 32 tags, which leave room for a fifth destination.

Power and IR drop
~~~~~~~~~~~~~~~~~

For the IR analysis each 256-row macro is taken at 1.5 mW and each 64-row macro at 0.4 mW, 51.8 mW for the 36 macros. The static drop is held to 2% per rail at the block level. At the switch top the drops of the levels add, so the top keeps its own share on top of this block's 2%.

The grid has M1 and M2 rails under every row, M5 straps of 0.12 um every 2.7 um, M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 21.6 um, M8 straps of 2.0 um every 10.8 um and M9 straps of 1.6 um every 21.6 um, each as a VDD and VSS pair. The block is fed over its M9 straps, and every M7 strap lies under one of them. The M7 and M9 straps start at the offset that puts an M7 pair within 4.8 um of each doorbell macro (18.6 um in run 19), because a doorbell macro midway between two pairs drew its current over 10 um of M6 strap. Each doorbell macro gets one more M7 pair over its middle, and each macro column against the east or west core edge one more M7 and M9 pair over its middle. The outer LUT columns stood 10 to 13 um from the nearest regular pair, and the analysis of run 17 read 2.17% of drop on VSS there. The rails carry the current only between M5 straps, and M8 crosses every M7 strap each 10.8 um, so no strap carries the current of more than a narrow band of cells. The SRAM supply pins (M4) join the M5 straps where these cross them. The M7 straps lie on 67 of the 1,314 M7 tracks that the top owns over the block (5.0% of their length, run 08), and the abstract shows them to the top as obstructions.

Floorplan
---------

- Macros stand in columns with their pin edge (left, M4) facing a shared channel of at least 8 um for pin access and hold padding. The twelve log macros stand three high in four centre columns from the north edge down towards the merge. The 22 macros that are 42 um tall (16 LUT, 4 requester ID, 2 tracker) stand four high in three columns on each side against the north corners: side A's tables in the north-west, side B's mirrored in the north-east, the tracker macros in the innermost columns next to the log. The doorbell macros sit at the foot of their side's columns. Macros are flush with the die edge, so no short rows are left beside them.
- Logic: host A against the west edge below its tables, host B against the east, the merge, fabric port and ingress queues along the south edge in bit order of the fabric bus, configuration and sequencer in the centre below the log.
- The clock root cluster (dividers and muxes) stands 230 um up the channel between the centre log columns, 154 um below the ``clk_core`` pin at the north edge centre, so that the trees of the registers along the north edge do not run back up the die. The tree's root buffer stands at the pin. On the routed wires the ECO resizes the tree's buffers and clock gates until the ``clk_core`` sinks lie within a 60 ps window and the divided clocks' sinks under 440 ps at the slow corner, as far as resizing reaches.
- Signals route on M1 to M7. Every third M7 track is removed from the block's track grid for the top's buses. Power uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps that carry the block's supply pins.
- Scan: 32 chains of at most 1,000 flops, each within one functional clock domain, stitched by placement. No chain ends on a synchronizer's first stage, and the dividers and the ``clk_align`` register stay off the chains.

Hand-off
--------

``make handoff`` writes the views for the switch top from the final database of a build, each in a session of its own, into ``build/flow/handoff``:

==================================== ====================================================================
file                                 content
==================================== ====================================================================
``ntb_engine.gds``                   layout with the kit's cells merged
``ntb_engine.lef``                   abstract: pins in the committed pin order, every layer blocked over the die except the top's M7 tracks, which are open wherever the block's M7 supply straps leave them
``ntb_engine_slow.lib``              timing model at the slow corner, functional mode
``ntb_engine_fast.lib``              timing model at the fast corner, functional mode
``ntb_engine_func.sdc``              functional constraints as timed on the routed block
``ntb_engine_shift.sdc``             shift constraints as timed on the routed block
``ntb_engine.v``                     netlist without fill and tap cells
``ntb_engine.spef``                  parasitics of the routed block
==================================== ====================================================================

The timing models are written from the functional constraints without the driving cells at the ports, because a driving cell would be counted into every arc of the model. Each corner is written with only its own libraries loaded, since with both loaded the fast model took the slow corner's clock to output. The constraints in ``constraints/`` need the sign-off command's helper for their port budgets, and the written copies have those budgets resolved against the built trees, so the top can read them without it.

RTL freeze
----------

The RTL is frozen as it stands at commit 4bba350, the RTL of run 05. From here on an RTL change needs a reason from a report, a design review finding or a failing test, and its commit and run record state that reason. Two open items called for such changes: the one-DW read phase of the workload run (design review finding R7) and the write-only host against 600 ns flush latency (R5). Both runs now pass, and the changes are listed below.

The ``flush`` run failed R5 at 274.9 Gb/s against 358, and the RTL was changed for it in three steps:

- The merge grants a stream's next TLP while the end beat of the one before loads, from the stream queue's second entry, and the queue grows from 5 to 6 entries. Before, one host alone was granted 9 of every 10 cycles.
- The host posted data credits go from 12 to 13. With 12 a host streaming 256 B writes started each write a segment late and filled 9 of 10 segments.
- Engine flush rounds come every eighth of the log instead of every quarter, with up to 32 reads outstanding on tags 508 to 539 instead of 4, and a destination may have several. With four destinations the four tags allowed one round at a time, the log filled, and 701 of the 3,000 fabric cycles stayed idle.

The run now reaches 358.5 Gb/s with no idle fabric cycle in its 3,000-cycle window, and the log peaks at 880 beats. The sizes are derived under Flush rounds. Synthesis gives 127,815 cells and 42,237 registers, against 120,843 and 40,093 in run 06, and placement leaves a worst setup slack of -0.9 ps on ``clk_core`` in a die of 249.6 x 373.7 um.

The one-DW read phase of the workload run (R7) changed the RTL as follows, and the run now passes at 358.5 Gb/s in both directions:

- The merge takes a host's next queued read from registers and keeps the round-robin pointer on a read queue after a grant, and the tracker judges a bank's next free tag in the cycle after an allocation, so one host's reads leave on consecutive cycles. The read queue grew from 4 to 8 reads and the host non-posted header credits from 2 to 3. This took the ingress rate from 86.2 to 326.6 Gb/s.
- The fabric completion header credits went from 2 to 4, with a completion header store of 4 entries, because the crossbar waited on them for 178 of 2,000 cycles.
- The read queue went from 8 to 10 entries, and a read's non-posted credit is held while the queue could overfill. Before, a read header blocked at the gearbox output once all 508 tags were in use, and a fabric read to host A was not answered while host A held 520 reads outstanding.
- A completion of the failed side waited during the failover capture until the walk had passed its tag, because the faster completions of the new credit counts let one be discarded before the walk reached its tag (heartbeat run). The repairs below replaced that wait.
- Ingress translation registers the winning window one-hot and picks its size and doorbell bit by an AND-OR, because the larger stores moved the ingress LUT address path to -20.9 ps at placement. It is +6.7 ps after the change.

The host model of the testbench changed with them: it used to send strictly in order, so an answer to a fabric read waited behind reads that no engine could take while every tag was in use. It now lets a completion pass reads that wait for non-posted credits, as the interface requires of a host.

With both sets of changes merged, two bench runs failed that had passed with each set alone, and placement missed its target. Neither bench failure came from the RTL. Each was a testbench fault that the merged timing exposed, and the testbench was corrected against the failover steps above:

- ``reset_mgmt`` reported an engine flush read to an address that no logged write used. At FAILOVER_DONE the testbench logs the standby's writes that reached the fabric behind the last replayed write, but it took each write's fabric position from a list that also holds the standby's reads and completions. A write of host A released right behind the replay was therefore taken for one sent before the hold and left out of the testbench's log, although the engine logs it as step 7 requires. Each standby write now keeps its own position.
- ``failover`` reported a TLP nullified outside a reset or failover. Where the sweep over a 256 B write triggers the failover ahead of the write, the testbench marked the side as failing up to 20 cycles after the FAILOVER message. The engine froze the side 7 cycles after the message, while an 8-DW write of host A was open, and ended that write nullified as step 1 allows. The side now counts as disturbed from the message on.

Placement of the merged RTL left -20.2 ps on ``clk_core``, again at the address of side B's ingress LUT macros, now from the window size registers of the configuration block through the clamp, the one-hot pick, the subtraction of 6 and the segment shift. The compare stage now also registers each window's clamped size less 6, so the I1 stage only picks the segment position and shifts by it. Synthesis gives 133,988 cells and 44,453 registers, and placement leaves a worst setup slack of +25.5 ps on ``clk_core`` (in the tracker's free tag candidate) and +36.5 ps at the LUT address. The merge grant is unchanged, and every bench run passes, with 358.5 Gb/s in the flush run and in both directions of the workload run, whose egress latency stays at 8 cycles.

Bench runs written from the interface and the specification then failed on that RTL at the ports, and each was answered by an RTL change with a test that failed before it (test plan, runs table, and the commit of each change): one final answer for a fabric read that meets a freeze or a host reset, stale ingress tags freed only at the end of the host's final completion and also where the freeze discards it, reads of the failed side without a fabric tag discarded at the freeze and its completions discarded with their tags parked until the capture walk reports the read, queued completions dropped once their side has gone down, a hung host taken down after 1,024 cycles (Hung hosts above), a SWAP that meets the swap step keeping its flip, failover messages acknowledged only once they have left on ``evt_out``, engine flush reads neither repeated after a covering completion nor withheld after a failed one, and completions on free engine flush tags counted. With them came the host credits for a host that registers its credits (Throughput). The testbench's host had used a credit for the beat captured at the host edge after the one that returned it, which the host port budgets do not allow, and the ``flush`` run fell to 331.8 Gb/s and the one-DW read phase of the ``workload`` run to 268.4 to 269.4 Gb/s in. The host posted data credits went from 13 to 15 and the non-posted header credits from 3 to 5, with the receive stores sized to match, and both runs are back at 358.5 Gb/s. Synthesis of the result gives 145,066 cells and 46,266 registers, and run 17 laid it out with +6.2 ps of setup and +7.1 ps of hold slack after the ECO (run 17's record).
