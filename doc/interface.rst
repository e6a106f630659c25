Desmodium-NTB interface
=======================

``ntb_engine`` is one non-transparent bridge failover engine of the dual-host switch. Host A connects on the west edge, host B on the east edge, the switch crossbar on the south edge (the fabric port) and the management event ring on the north edge. This document gives what is seen at the ports and in the configuration registers, fully enough to verify the block from it. The specification covers the internal structure.

Sizes and timing in this document use the clocks below. A core cycle is one period of ``clk_core`` (714 ps), a host cycle one period of ``clk_host`` (1,428 ps) and a management cycle one period of ``clk_mgmt`` (2,856 ps).

Ports
-----

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  function
=============== ===== ====== ==========================================================
``clk_core``    in    1      1.4 GHz master clock from the switch PLL spine
``clk_align``   in    1      divider restart pulse, sampled on ``clk_core``
``rst_core_n``  in    1      core reset, active low, asynchronous
``rst_mgmt_n``  in    1      management reset, active low, asynchronous
``scan_clk``    in    1      100 MHz shift clock, asynchronous to the others
``test_mode``   in    1      1 selects ``scan_clk`` on every tree and holds resets released
``scan_en``     in    1      1 shifts the scan chains
``scan_in``     in    32     scan chain inputs
``scan_out``    out   32     scan chain outputs, 0 while ``test_mode`` is 0
=============== ===== ====== ==========================================================

``clk_host`` (divide by 2) and ``clk_mgmt`` (divide by 4) are made inside the block. Their rising edges coincide with a rising edge of ``clk_core``. A one-cycle pulse on ``clk_align`` restarts both dividers so that the next ``clk_core`` rising edge after the registered pulse is a rising edge of both divided clocks. The switch pulses ``clk_align`` at least once after power-up while every reset is asserted, and repeats it at the same phase whenever it realigns the port controllers. A pulse at the same phase changes nothing. A pulse that moves the phase can leave a divided clock high through the restart edge, which stretches one high time (a ``clk_mgmt`` period can last three core cycles once) and never shortens one, so the switch moves the phase only while the resets are asserted. ``test_mode`` changes only while the clocks are stopped.

Host ports (A west, B east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each host side has the ports below, with the prefix ``ha_`` for host A and ``hb_`` for host B. Every port except the reset is synchronous to ``clk_host``. Two 256-bit segments travel per host cycle. Segment 0 occupies bits 255:0 and comes first in TLP order, segment 1 occupies bits 511:256.

======================= ==== ====== =============================================================
port                    dir  width  function
======================= ==== ====== =============================================================
``X_rst_n``             in   1      host side reset, active low, asynchronous
``X_link_up``           out  1      the engine side of this port is out of reset and initialized
``X_rx_valid``          in   2      segment carries a beat (one bit per segment)
``X_rx_sop``            in   2      beat is the header beat of a TLP
``X_rx_eop``            in   2      beat is the last beat of a TLP
``X_rx_nullify``        in   2      with ``eop``: discard the whole TLP
``X_rx_data``           in   512    two beats
``X_rx_cred_p_hdr``     out  2      posted header credits returned this cycle (0 to 2)
``X_rx_cred_p_data``    out  2      posted data credits returned this cycle
``X_rx_cred_np_hdr``    out  2      non-posted header credits returned this cycle
``X_rx_cred_cpl_hdr``   out  2      completion header credits returned this cycle
``X_rx_cred_cpl_data``  out  2      completion data credits returned this cycle
``X_tx_valid``          out  2      segment carries a beat
``X_tx_sop``            out  2      header beat
``X_tx_eop``            out  2      last beat
``X_tx_nullify``        out  2      with ``eop``: the TLP is cancelled
``X_tx_data``           out  512    two beats
``X_tx_cred_p_hdr``     in   2      posted header credits returned by the host
``X_tx_cred_p_data``    in   2      posted data credits returned by the host
``X_tx_cred_np_hdr``    in   2      non-posted header credits returned by the host
``X_tx_cred_cpl_hdr``   in   2      completion header credits returned by the host
``X_tx_cred_cpl_data``  in   2      completion data credits returned by the host
======================= ==== ====== =============================================================

A TLP may start in either segment, and either segment may be empty. The beats of one TLP follow each other in segment order, possibly with empty segments between them. In each direction every beat of a TLP is sent only while ``X_link_up`` is high.

Fabric port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

Synchronous to ``clk_core``, one 256-bit beat per cycle in each direction.

======================== ===== ====== =======================================================
port                     dir   width  function
======================== ===== ====== =======================================================
``fab_link_up``          out   1      the engine is out of core reset and initialized
``fab_rx_valid``         in    1      beat valid
``fab_rx_sop``           in    1      header beat
``fab_rx_eop``           in    1      last beat
``fab_rx_nullify``       in    1      with ``eop``: discard the whole TLP
``fab_rx_data``          in    256    beat
``fab_rx_cred_p_hdr``    out   1      one posted header credit returned
``fab_rx_cred_p_data``   out   1      one posted data credit returned
``fab_rx_cred_np_hdr``   out   1      one non-posted header credit returned
``fab_rx_cred_cpl_hdr``  out   1      one completion header credit returned
``fab_rx_cred_cpl_data`` out   1      one completion data credit returned
``fab_rx_cred_fl_hdr``   out   1      one flush header credit returned
``fab_tx_valid``         out   1      beat valid
``fab_tx_sop``           out   1      header beat
``fab_tx_eop``           out   1      last beat
``fab_tx_nullify``       out   1      with ``eop``: the TLP is cancelled
``fab_tx_data``          out   256    beat
``fab_tx_cred_p_hdr``    in    1      one posted header credit returned by the crossbar
``fab_tx_cred_p_data``   in    1      one posted data credit returned by the crossbar
``fab_tx_cred_np_hdr``   in    1      one non-posted header credit returned by the crossbar
``fab_tx_cred_cpl_hdr``  in    1      one completion header credit returned by the crossbar
``fab_tx_cred_cpl_data`` in    1      one completion data credit returned by the crossbar
``fab_tx_cred_fl_hdr``   in    1      one flush header credit returned by the crossbar
======================== ===== ====== =======================================================

Event ring (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

Synchronous to ``clk_mgmt``. A message moves in a cycle where both ``valid`` and ``ready`` are high.

================== ===== ====== ==========================================
port               dir   width  function
================== ===== ====== ==========================================
``evt_in_valid``   in    1      message from the previous ring node
``evt_in_ready``   out   1      the engine takes the message
``evt_in_data``    in    64     message
``evt_out_valid``  out   1      message to the next ring node
``evt_out_ready``  in    1      the next node takes the message
``evt_out_data``   out   64     message
================== ===== ====== ==========================================

TLP format
----------

Beats
~~~~~

A TLP is a header beat followed by its payload beats. The header beat carries the 128-bit header in bits 127:0. Bits 255:128 of a header beat are sent as zero and ignored on receive. Payload double words (DW) follow in order, eight to a beat, DW ``i`` in bits ``32*(i%8)+31 : 32*(i%8)`` of beat ``1 + i/8``. Unused DWs of the last beat are sent as zero. A TLP with no payload is one beat, with ``sop`` and ``eop`` both set. ``nullify`` is valid only with ``eop``, and a nullified TLP is discarded by the receiver as if it had never been sent, although its credits are consumed and returned.

Header
~~~~~~

============== ========= ==================================================================
field          bits      use
============== ========= ==================================================================
``type``       2:0       0 memory write (MWr), 1 memory read (MRd), 2 completion without data
                         (Cpl), 3 completion with data (CplD), 4 vendor-defined message (VDM)
``len``        14:8      payload length in DW, 0 to 64
``rid``        31:16     requester ID
``tag``        41:32     tag
``first_be``   45:42     first DW byte enables, carried unchanged
``last_be``    49:46     last DW byte enables, carried unchanged
``status``     52:50     completions: 0 successful (SC), 1 unsupported request (UR),
                         4 completer abort (CA)
``addr``       127:64    requests: byte address, bits 1:0 zero
``byte_count`` 75:64     completions: bytes left to return, including this completion
``lower_addr`` 82:76     completions: bits 6:0 of the address of the first byte returned
``cid``        98:83     completions: completer ID
``vdm_op``     71:64     messages: operation
``vdm_engine`` 79:72     messages: engine number
``cfg_addr``   95:80     messages: register or table address
``vdm_dest``   111:96    read responses: requester ID of the read
============== ========= ==================================================================

All other bits are zero when sent and ignored when received. An MWr has ``len`` 1 to 64. An MRd with ``len`` 0 is a zero-length read, which PCIe uses as a flush: its completion is a Cpl with ``byte_count`` 0. Other MRd have ``len`` 1 to 64 and are answered by one or more CplD, the last of which has ``byte_count`` equal to four times its ``len``. A completion is final when it is a Cpl, or a CplD whose ``byte_count`` is at most four times its ``len``. Types 5 to 7 are reserved. A TLP of a reserved type uses posted credits and is discarded and counted in ``DROP_COUNT``.

Credits and link-up
-------------------

Flow control is by credits per type. A header credit allows one TLP, and a data credit allows one payload beat (32 bytes). A TLP is sent only when the receiver has granted enough credits of its type for its header and all its payload beats. Each credit return port gives the number of credits returned in that cycle. The fabric port has a fourth type, flush, used for every MRd with ``len`` 0 and for nothing else, so that flush reads never wait behind ordinary reads.

============================ =========== ======== ========== ================
credit type                  TLPs        host rx  fabric rx  data per TLP
============================ =========== ======== ========== ================
posted (``p``)               MWr, VDM    2 / 15   4 / 14     ``ceil(len/8)``
non-posted (``np``)          MRd         5 / 0    2 / 0      none
completion (``cpl``)         Cpl, CplD   2 / 8    4 / 12     ``ceil(len/8)``
flush (``fl``, fabric only)  MRd, len 0  --       4 / 0      none
============================ =========== ======== ========== ================

The table gives the header and data credits that the engine grants when a link comes up. Credits that the partner grants to the engine are returned on the ``*_tx_cred_*`` inputs in the same way, and the engine sends nothing on a port before the partner has returned credits for it. A host must grant completion credits for every read it has outstanding, and the crossbar must do the same for the engine's reads, as PCIe endpoints and root ports do. A host must also let its completions pass its own reads that wait for non-posted credits, as the PCIe ordering rules require, because the engine can hold those credits until its fabric tags come free.

Posted TLPs and configuration messages share one fabric receive queue, and the non-posted and completion queues serve both hosts. A host that stops returning credits is therefore treated as hung. When in each of 1,024 consecutive core cycles a TLP for host ``X`` waits at the head of a fabric receive queue without the credits of ``X`` that it needs, the engine treats ingress traffic for ``X`` as during the reset of ``X`` until ``X`` returns a credit of any type. Posted TLPs and completions for ``X`` are discarded and counted in ``DROP_COUNT``, and non-posted requests for ``X`` are answered with UR. Reads that ``X`` has already received stay open, and its egress traffic is not affected. A host that takes nothing thus holds the other host's traffic and the configuration messages for at most 1,024 core cycles and the few cycles needed to discard its queued TLPs.

A host must send its final completion for each read within 1,792 core cycles (1.28 us) of the read leaving the engine on its host port. Cycles in which the engine holds the host's answers do not count towards this bound: those in which a completion of the host is in the engine's egress path, and those in which the engine takes none of the TLPs that the host has sent, for example while the host's posted writes wait for log room or for the crossbar's credits. A host that orders its answers behind its own posted writes, as PCIe requires, then waits for the engine too. A host that returns credits but answers none of the reads it holds can still fill its side's ingress tag table (Translation, Ingress), and the next read for it would then hold the head of the non-posted queue. A read for host ``X`` therefore waits at the head of that queue for a tag of ``X`` for at most 2,048 core cycles that count towards the bound, and at most 4,095 that do not. After that the engine answers every read for ``X`` that reaches the head with UR until ``X`` frees a tag. The reads that ``X`` holds stay open, and its posted TLPs and completions are not affected. A host that keeps to the 1,792-cycle bound frees a tag before any read for it has waited 2,048 cycles that count, so none of its reads is answered with UR for lack of a tag, as long as the engine holds its answers for at most 4,095 cycles of one wait. The switch's completion latency of 4,096 core cycles bounds the wait of the host's writes for log room, which the flush completions return. The engine cannot tell a host that answers nothing from one whose answers wait behind its own writes, so a host that answers nothing is marked after 2,048 cycles of waiting, or after at most 6,143 while its writes wait in the engine. It holds the other host's reads for that time and the few cycles needed to answer its queued reads. A read for the other host that waited 2,048 cycles and is then answered by its own host within 1,792 cycles is still complete within the switch's completion latency, and one that waited behind writes held in the engine can take up to 4,095 cycles longer. The same holds for reads for the other host queued behind a host whose answers the engine holds.

``X_link_up`` is high only while the host side reset, the core reset and the host side's own initialization are all complete. ``fab_link_up`` is high only while the core reset and its table sweep are complete. While a link-up output is low, both sides send nothing on that port, discard any TLP that is open on it in either direction and clear their credit counts. The engine returns no credits and sends nothing while its link-up output is low. When it rises, both sides return their initial credits through the credit ports, at most the port's per-cycle maximum in each cycle. The engine ends a TLP that it is sending when its own link-up falls: it sends nothing more, and the partner discards the open TLP. A host also drops every request that it received before ``X_link_up`` fell and sends no completion for it after the link rises again, as a PCIe port does on a link-down, because the engine starts its ingress tags afresh.

Resets
------

The four reset inputs may be asserted and released at any time and in any order, asynchronously. Each is synchronized in every clock that uses it, for assertion as well as release, through three flops, so a reset acts on the third rising edge of each receiving clock after its input changes. Every reset must stay asserted for at least 64 core cycles (16 management cycles).

============== ========================================================================================
reset          effect while asserted and after release
============== ========================================================================================
``rst_core_n`` Clears every ``clk_core`` unit and every register below. All three link-up outputs fall. After release the engine writes every table and tracker entry invalid, taking 256 core cycles, then raises ``fab_link_up`` and, where the host side is out of reset, ``X_link_up``. For 4,096 core cycles after ``fab_link_up`` rises the engine issues no MRd to the fabric and discards every completion that arrives from the fabric, so that a completion for a read sent before the reset can never match a reused tag. Host reads wait in the engine during that time.
``ha_rst_n``   Clears host side A's ``clk_host`` logic and its halves of the gearboxes. ``ha_link_up`` falls. The engine drops the completions of every read that host A has outstanding on the fabric, including completions already waiting in the engine, answers every fabric read that is open at host A with a UR completion, discards posted TLPs for host A and answers non-posted requests for host A with UR, so host B is never blocked. A fabric read stays open until the last beat of host A's final completion for it has left on the fabric, so a completion that the reset clears from the engine is replaced by a UR. If host A is the active host and host B is in service, a failover starts. ``ha_link_up`` rises again after release, and host A traffic then flows as before.
``hb_rst_n``   As ``ha_rst_n``, for host B.
``rst_mgmt_n`` Clears the event ring node and the timers. ``evt_in_ready`` and ``evt_out_valid`` stay low. Messages passing through and a HEARTBEAT_LOST that have not left on ``evt_out`` are dropped. A READ_LOST or FAILOVER_DONE that has not left on ``evt_out`` when the reset acts is sent after release, and one that has left is not sent again. The engine holds one such message through the reset, and a failover waits at its next message until that one has been sent, so the standby's traffic stays held while the capture waits. Heartbeat timers restart after release.
============== ========================================================================================

A core reset does not clear the host side logic and a host side reset does not clear the core. An access in the first cycle after a reset ends is held by flow control, because the engine grants credits only after its link-up output rises.

Translation
-----------

Egress (host to fabric)
~~~~~~~~~~~~~~~~~~~~~~~

Each side has eight egress windows. Window ``w`` of side ``s`` matches an address ``a`` when it is enabled and ``a >> size == base >> size``, where ``size`` is its log2 size (18 to 47). The lowest matching window wins. The window is cut into 64 segments, and the segment number is ``(a >> (size - 6)) & 63``. The lookup table entry at index ``{w, segment}`` of the side's active egress image gives the translation.

============ ======= ===================================================================
LUT field    bits    use
============ ======= ===================================================================
``valid``    0       entry in use
``dest``     4:1     destination host number, used for flush tracking
``base``     63:12   bits 63:12 of the translated segment base, aligned to the segment size
============ ======= ===================================================================

The translated address is the entry's base with the low ``size - 6`` bits of ``a`` put in. The requester ID table of the side's active image, indexed by bits 7:0 of the host's ``rid``, gives the fabric requester ID in bits 15:0 and a valid bit in bit 16. An MWr that matches no window, or whose LUT or requester ID entry is invalid, is discarded and counted in ``DROP_COUNT``. An MRd in that case is answered to the host with a UR completion. The engine's own UR completions are Cpl with ``cid`` ``ENG_RID``, ``byte_count`` 0 and ``lower_addr`` 0. A VDM from a host is discarded and counted.

An egress MRd gets a fabric tag from 0 to 507 in place of its own. Tags 508 to 539 are the engine's own flush reads, and each is open only while its read is outstanding. A completion from the fabric whose tag is open has its ``rid`` and ``tag`` restored to the host's values and goes to the host that sent the read. A completion whose tag is not open, or whose read was marked to drop, is discarded and counted.

A completion that a host sends for a fabric read is matched by its tag to the side's ingress tag table, which restores the fabric requester's ``rid`` and ``tag``. It leaves with ``cid`` set to ``ENG_RID``. A host completion whose tag is not open is discarded and counted.

Ingress (fabric to host)
~~~~~~~~~~~~~~~~~~~~~~~~

Each side also has eight ingress windows, which match fabric addresses in the same way, side A's windows before side B's. The side's active ingress image gives the host address. An ingress request reaches the host with ``rid`` set to the side's ``HOST_RID`` and, for an MRd, with a tag from 0 to 63 taken from the side's ingress tag table, which keeps the fabric ``rid`` and ``tag``. An ingress MRd waits while the side's table is full, for a bounded time (Credits and link-up). An ingress request that matches no window, or whose entry is invalid, is discarded and counted (MWr) or answered with UR (MRd).

A window with its doorbell bit set is a doorbell window. An MWr into it goes to doorbell ``n = (offset >> 2) & 63``, where ``offset`` is the address less the window base. The target side ``t`` is the window side's doorbell target (itself, until a failover moves it). Entry ``n`` of side ``t``'s doorbell table holds a DW address in bits 26:0 and a valid bit in bit 27, and the write goes to host ``t`` at ``DB_BASE[t] + 4 * entry[26:0]``, with ``rid`` ``HOST_RID`` of side ``t`` and its payload unchanged. An MRd of ``len`` 1 or more into a doorbell window is answered with UR.

An MRd with ``len`` 0 that arrives on the fabric is answered by the engine itself with a Cpl (status SC, ``byte_count`` 0, ``cid`` ``ENG_RID``), after every posted TLP for the matching side that arrived before it has been sent to that host or discarded. This holds also while that side is in reset or out of service, so a peer engine can always retire its writes. One that matches no window is answered with UR.

Ordering
--------

- Egress, per side: posted TLPs and completions leave on the fabric in the order the host sent them. An MRd leaves only after every posted TLP that the same host sent before it. Posted TLPs may pass a read that waits for a tag or for credits.
- Ingress, per side: posted TLPs reach the host in arrival order. A non-posted request or a completion reaches the host only after every posted TLP for that side that arrived before it. Posted TLPs may pass non-posted requests and completions that wait for credits or tags. Non-posted requests and completions are not ordered against each other.
- The two sides are independent, and the engine arbitrates between them at the fabric port without starvation.

Replay log
----------

The engine logs every posted write that the active host sends, after translation, from the beat it is sent on the fabric. A write enters the log, takes the next sequence number and advances the write pointer only on its last beat, and only if that beat is not nullified. The log holds 256 headers and 256 payload beats per bank (``LOG_BANKS`` banks, 4 as built). The active host's writes wait while the log has no room for a header and eight beats.

A logged write is retired when a later read proves that it has landed. For each destination host ``d`` the log keeps the sequence number of its newest write to ``d`` and the write pointer value at the issue of the newest completed flush to ``d``. A flush to ``d`` is an MRd that leaves on the fabric while its host is active, is translated to destination ``d`` and completes successfully, or an engine flush read to ``d``. The retire pointer moves forward to the smallest such covered value among the destinations whose newest write is not yet covered, or to the write pointer when every destination is covered. Sequence values are compared only within the window from the retire pointer to the write pointer. Each read keeps the sequence number at its issue, and one that the retire pointer has passed covers nothing, so a read outstanding for a whole turn of the log covers nothing. When a write is logged to a destination that is fully covered, that destination's covered value is set to the write's sequence number, so an old covered value never makes a later write look covered.

The engine issues its own flush read, an MRd with ``len`` 0 to the address of the newest write to ``d`` with ``rid`` ``ENG_RID`` and a tag from 508 to 539, to each destination ``d`` whose newest write is not covered, when either another eighth of the log's headers or of its payload beats has filled since the last such round, or when ``d`` has had uncovered writes, and no engine flush read to ``d`` has been issued, for ``FLUSH_INTERVAL`` core cycles. The read then leaves on the fabric within 24 core cycles, unless it waits for a flush tag, flush credits, the fabric port or the read of another destination, or a failover replays the log. At most 32 are outstanding. A destination gets another one while one is outstanding only if it has been written since that one was issued. A completion of an engine flush read with a status other than SC covers nothing.

Failover
--------

One host is active and the other is the standby. A failover of the active host ``f`` to the standby ``s`` starts on a FAILOVER event or configuration message naming ``f``, on the reset of ``f``, or when ``f``'s heartbeat timer expires. It starts only when ``s`` is in service, and a failover request for a host that is not active is ignored. The freeze acts at most 10 core cycles after a FAILOVER event is taken, the reset of ``f`` acts, or a FAILOVER message is taken in its turn after earlier messages. The steps are:

1. Freeze: no more credits are returned to ``f``, a TLP that ``f`` has open toward the engine is discarded, and a TLP open toward ``f`` ends nullified. From here until ``f`` is restored, ingress traffic for ``f`` is treated as during its reset. Every TLP of ``f`` not yet translated at the freeze, every read of ``f`` that has no fabric tag yet, and every TLP that ``f`` sends until it is restored, is discarded and not counted, and a read among them gets no completion.
2. Hold: new egress traffic from ``s`` is held at the fabric port.
3. Drain: every other TLP of ``f`` already translated leaves on the fabric.
4. Swap: the egress and ingress image selects of ``s`` flip, and the doorbell target of ``f``'s windows becomes ``s``.
5. Capture: each read of ``f`` that left on the fabric and whose final completion has not reached ``f`` is reported once on the event ring in a READ_LOST message and marked to drop its completions. This includes a read whose final completion arrived after the freeze or was cut by it. Completions for ``f`` are discarded from the freeze on and never hold fabric completions for ``s``, and the fabric tag of a read whose final completion is discarded stays in use until the capture has reported the read.
6. Replay: the logged writes from the retire pointer to the write pointer are sent again in order, with ``rid`` set to ``REPLAY_RID``. A replayed write can repeat a write that landed but was not yet retired.
7. Resume: ``s`` becomes the active host, its held traffic is released after the last replayed write, and a FAILOVER_DONE message reports the number of writes replayed. The log starts empty for the new active host.

No step waits for the completion of a host's read, so the failover ends however many reads are open. When the replay log is full, the drain waits for the completions of the engine's flush reads, which come within the switch's completion latency. Host ``f`` stays out of service, with no credits and ingress treated as in reset, until a RESTORE event or message brings it back as the standby. RESTORE acts at most 11 core cycles after it is taken, or when a running failover ends, and returns to the host the credits held back since the freeze. Failback is a later failover in the other direction.

Configuration
-------------

Configuration arrives as VDMs on the fabric port with ``vdm_engine`` equal to ``ENG_ID``. VDMs for another engine number are discarded and counted. Register writes and table writes carry one payload beat whose DW 0 and DW 1 hold the 64-bit value (``len`` 2). DW 0 holds bits 31:0 of the value and DW 1 bits 63:32. Every operation takes effect in arrival order.

============== ======= ===================================================================
operation      code    effect
============== ======= ===================================================================
REG_WRITE      0x01    write register ``cfg_addr``
REG_READ       0x02    answer with a READ_DATA VDM: ``len`` 2, ``rid`` ``ENG_RID``,
                       ``vdm_engine`` ``ENG_ID``, ``tag`` of the request, ``cfg_addr`` of the
                       request, ``vdm_dest`` the request's ``rid``, one payload beat with the
                       value, sent on the fabric with posted credits
TABLE_WRITE    0x03    write one table entry, addressed as below
SWAP           0x04    ``cfg_addr`` bit 0 side A, bit 1 side B, bit 2 egress, bit 3
                       ingress: flip the selected image selects
FAILOVER       0x05    start a failover of the host in ``cfg_addr`` bit 0 (0 A, 1 B)
RESTORE        0x06    bring the host in ``cfg_addr`` bit 0 back into service
READ_DATA      0x82    sent by the engine only
============== ======= ===================================================================

A TABLE_WRITE addresses one entry by ``cfg_addr``: bits 15:14 the table (0 LUT, 1 requester ID, 2 doorbell), bit 13 the side, bit 12 the direction (LUT only: 0 egress, 1 ingress), bit 11 the image (0 or 1; LUT and requester ID), bits 8:0 the index (LUT 0 to 511, requester ID 0 to 255, doorbell 0 to 63). Unused bits are zero. Writes to either image are allowed, and a write to an image that is in use takes effect for lookups that read the entry after the write. A message with an undefined operation, or a TABLE_WRITE to table 3 or past the end of its table, is discarded and counted.

Registers
~~~~~~~~~

All registers are 64 bits and reset by ``rst_core_n``. Registers with no stated reset value reset to 0. The first configuration messages after a core reset therefore carry ``vdm_engine`` 0. A read of an address that holds no register returns zero, and a write to it is ignored.

==================== =============== =============================================================================
register             ``cfg_addr``    fields
==================== =============== =============================================================================
``CONTROL``          0x000           bit 0 active host (0 A, reset 0), bit 1 A in service (reset 1), bit 2
                                     B in service (reset 1), bit 3 heartbeat timers enabled (reset 0).
                                     Bits 0 to 2 are read-only (failover and RESTORE change them).
``ENG_RID``          0x001           bits 15:0 engine requester ID, bits 31:16 ``REPLAY_RID``, bits 39:32
                                     ``ENG_ID``
``HOST_RID``         0x002           bits 15:0 side A, bits 31:16 side B
``DB_BASE_A``        0x003           doorbell base address of host A, bits 1:0 zero
``DB_BASE_B``        0x004           doorbell base address of host B
``FLUSH_INTERVAL``   0x005           bits 15:0, core cycles (reset 1,024)
``HEARTBEAT_LIMIT``  0x006           bits 23:0, management cycles (reset 65,536)
``IMAGE_SELECT``     0x007           read-only: bit 0 A egress, bit 1 A ingress, bit 2 B egress, bit 3 B
                                     ingress, bit 4 the host that A's doorbell windows target (0 A, 1 B,
                                     reset 0), bit 5 that of B's windows (reset 1)
``LOG_STATUS``       0x008           read-only: bits 10:0 write pointer, bits 26:16 retire pointer,
                                     bits 34:32 failover step (0 idle). Each pointer counts the writes
                                     logged, modulo 2,048.
``DROP_COUNT``       0x009           read-only, bits 31:0, TLPs discarded; cleared by any write
``EGRESS_WINDOW``    0x100 + 8s + w  bits 5:0 log2 size, bit 6 enable, bits 63:18 base (side ``s``, window ``w``)
``INGRESS_WINDOW``   0x120 + 8s + w  as ``EGRESS_WINDOW``, and bit 7 doorbell
==================== =============== =============================================================================

Event ring messages
~~~~~~~~~~~~~~~~~~~

Bits 63:56 hold the code and bits 55:48 the engine number. A message whose engine number is not ``ENG_ID`` is passed on unchanged to ``evt_out``, in arrival order. Messages for this engine are taken, and those below are sent.

================== ====== ================================================================
message            code   fields
================== ====== ================================================================
HEARTBEAT          0x01   in: bit 0 host. Restarts that host's heartbeat timer.
FAILOVER           0x02   in: bit 0 host. Starts a failover of that host.
RESTORE            0x03   in: bit 0 host. Brings it back into service.
READ_LOST          0x81   out: bit 0 host, bits 25:16 host tag, bits 47:32 host ``rid``
FAILOVER_DONE      0x82   out: bit 0 failed host, bits 31:8 writes replayed
HEARTBEAT_LOST     0x83   out: bit 0 host. Its timer expired, and a failover starts if the other
                          host is in service.
================== ====== ================================================================

Unknown codes for this engine are discarded. A host's heartbeat timer runs only while ``CONTROL`` bit 3 is set and the host is active, and it expires ``HEARTBEAT_LIMIT`` management cycles after the last HEARTBEAT for that host, after the host became active or after ``CONTROL`` bit 3 was set, whichever is latest.

Where requests meet
-------------------

===================================================== ====================================================================================================
case                                                  outcome
===================================================== ====================================================================================================
Lookup and TABLE_WRITE to the same entry, same cycle  The lookup sees the old value.
SWAP while TLPs are in the pipeline                   A TLP uses the image selected when its header was translated, so no TLP mixes images.
SWAP during a failover                                The SWAP's flips and those of the swap step (Failover, step 4) all take effect, in either order.
TABLE_WRITE to an image just swapped out              Held until every TLP translated with the old image has passed.
Two failover triggers for one host                    One failover; the later trigger is ignored.
Failover requested for the standby host               Ignored.
Fabric tag reuse                                      A tag is reused only after its final completion, or after the 4,096-cycle quiet time that follows a core reset.
Ingress tag reuse                                     A tag is reused only after the last beat of the host's final completion has left on the fabric, or after ``X_link_up`` has fallen. Where the engine answers the read with UR, the host's completions for it are discarded, and the tag is reused once the UR has been sent and the host's final completion has ended without nullify and with the payload that its length gives. This holds also for a completion that the freeze discards or cuts.
Host completion next to a freeze or a host reset      Whatever the cycle, the read gets either the host's completion or a UR, and not both.
Host reset with a TLP in flight toward the host       The TLP ends nullified, and the TLP is counted as dropped.
Host reset with a TLP in flight from the host         The TLP is discarded, not counted and never logged.
Core reset with TLPs in flight                        All three link-up outputs fall, every open TLP is discarded by both sides, and credits start again.
Configuration messages and register reads             Taken in arrival order, after every earlier VDM.
Engine flush completion and host completion           Not ordered against each other; flush completions are taken at once and never wait behind host completions.
===================================================== ====================================================================================================
