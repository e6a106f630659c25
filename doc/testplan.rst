Desmodium-NTB test plan
=======================

The testbench checks ``ntb_engine`` at its ports against the interface specification
(Desmodium-NTB interface). It was written from that document alone, so it shares no assumption with the RTL
beyond the port list. One top module, ``ntb_tb``, holds the engine and four partner models, and one
scoreboard judges every TLP, credit and ring message that the engine emits. A Python reference model
writes test vectors that one run replays.

Bench structure
---------------

=========================== ======================= ==============================================================
file                        unit                    role
=========================== ======================= ==============================================================
``tb/ntb_tb.sv``            ``ntb_tb``              clocks, resets, ``clk_align``, reset and link-up checks, runs
``tb/ntb_host_model.sv``    ``ntb_host_model`` x2   host port: segment packing, credits, completer for reads
``tb/ntb_fabric_model.sv``  ``ntb_fabric_model``    crossbar: credits in four classes, completer, remote flushes
``tb/ntb_event_model.sv``   ``ntb_event_model``     event ring node with random back pressure and heartbeats
``tb/ntb_scoreboard.sv``    ``ntb_scoreboard_pkg``  expectations, ordering, replay log model, ring messages
``tb/ntb_tb_pkg.sv``        ``ntb_tb_pkg``          TLP class, header fields, configuration shadow, translation
``model/ntb_ref.py``        reference model         translation, log retire and failover replay, vector files
``tests/cases/*.hex``       vectors                 written by ``python3 model/ntb_ref.py --out tests/cases``
=========================== ======================= ==============================================================

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The bench pulses ``clk_align`` once while every reset is asserted, so it knows which ``clk_core`` edges are
also ``clk_host`` and ``clk_mgmt`` edges. Every model drives its inputs and samples the engine's outputs on
the falling ``clk_core`` edge after the edge of its own clock, so no bench process races the engine.
A host model also checks that no host output changes between ``clk_host`` edges, and the ring model does
the same for ``clk_mgmt``. This catches a divider that comes up in the wrong phase. No output is judged
before the first reset has been held for 70 core cycles, which lets the netlist runs start from random
state.

Partner models
~~~~~~~~~~~~~~

- Credits are counted per class at both ends of every port. A model never starts a TLP without credit
  for its header and all its data beats, and it fails the run if the engine does. A partner may never
  hold more credits than the engine's initial grant in the interface's credit table, and after traffic
  drains it must hold exactly that grant.
- Partners grant their own initial credits when the engine's link-up rises, at most two a cycle on a
  host port and one on the fabric, and return credits as they consume TLPs. Tests can hold the return
  of any class.
- A host model counts a credit from the engine one ``clk_host`` edge after it samples it, as a host with
  registers at its pins does, so a credit returned at one edge starts a beat that the engine captures
  two edges later at the earliest. This holds for every class, for requests and completions alike.
- A model sends nothing while the engine's link-up is low, drops its open TLP when link-up falls, and
  fails the run if the engine sends or returns credits while its link-up is low. It also fails the run
  if a TLP from the engine, nullified or not, carries more payload beats than its ``len`` gives.
- Host models start TLPs in either segment, leave random segments empty, can nullify a TLP, and answer
  every read from the engine with completions of at most 16 DW, or of up to 64 DW where a test asks for
  it. A host model can also send a write whose payload runs past its ``len``, and it then holds a data
  credit for every beat it sends. The crossbar answers the engine's reads
  after a set latency with completions of at most 32 DW, answers zero-length reads as a remote engine
  would, and can answer engine flush reads with UR per destination. The crossbar can also end a share of
  its writes nullified, and such a write may reach a host only as a nullified TLP.
- Read data of every completer is a function of the byte address (``pattern`` in both the bench and the
  reference model), so a stale or misrouted completion is seen in its data.

Scoreboard
~~~~~~~~~~

The scoreboard keeps a shadow of every register and table that the bench programs through
configuration VDMs, and translates each TLP when it enters the engine. The requester ID tables are programmed with values
that are unique over all four tables, and bits 15:12 and 7:0 take both values within each table, so a stuck
data bit shows up as a TLP from no known source.

- Egress: writes and host completions must leave in host order, a read only after every earlier write
  of its host, fabric tags 0 to 507 and never reused while open, engine flush reads on tags 508 and up
  with ``rid`` ``ENG_RID`` to the address of a logged write.
- Ingress: writes reach a host in arrival order, and reads and completions only after every earlier
  write for that host. Fabric reads get exactly one final answer, from the host or a UR, also where a
  freeze or a host reset meets the host's answer, and no completion is longer than its read. A host keeps
  the reads it holds across a freeze, and a tag that comes back while the host still holds its read is an
  error at the host port. Its answer to such a read must be dropped once the side is back in service,
  also while the read still waits for its UR. Zero-length reads are answered by the engine only after
  the earlier writes for their side have left the host port.
- Completions reach the host that sent the read, with its ``rid`` and tag restored. Once a host's
  link-up has fallen, no completion for a read of the old link may reach it.
- Lost TLPs: only TLPs in flight when a reset or failover starts may be lost, and a TLP that arrives
  after a later one of its ordered stream is an error. Everything else must arrive exactly once by the
  end of each run.
- Hung hosts: TLPs for a host may also be lost, and its reads answered with UR, once the engine has
  lacked that host's credits for the interface's 1,024-cycle hang time less 32 cycles while a TLP for
  it waited, and until the host returns a credit. The engine lacks credits when the host model holds too few for a 256 B TLP,
  or for its whole grant, in some class. Outside a core reset and the crossbar's own held credits, the
  crossbar may wait for the engine's credits no longer than the hang time and 600 cycles. Its reads may
  wait as long as a read for a side that holds every ingress tag (below) instead, where such a side
  held every tag while they waited. A failover lifts this limit for every class but completions.
- Held ingress tags: a read that has not reached its host may also be answered with UR once all 64
  ingress tags of that side have been taken for the interface's 2,048-cycle held-tag time less 32
  cycles, while a read for it sent at least as long ago waited, and until 32 cycles after a tag comes
  free. A tag counts as taken from the host's receipt of the read until the host's final completion for
  it has left on the fabric. While every tag of a side is taken, a read for it may wait for a tag or its
  UR no longer than the held-tag time and 600 cycles, counted from its arrival or from the taking of the
  last tag, whichever is later. The cycles of that wait in which the engine held the host's answers are
  added, up to 4,095. The engine holds them while a completion of the host has left the host model but
  not yet the fabric port, or while the host model has a TLP ready that it cannot start for lack of the
  engine's credits (reads that only lack non-posted credits do not count). Resets, failovers, a hung
  host, the side out of service and a full table at the other side restart that count. The side's
  writes and completions are judged as usual.
- Table changes in flight: while a test changes a table or swaps an image, a TLP may use the old or the
  new value, but once the new value is seen the old one is an error.
- Malformed writes: a host write whose payload runs past its ``len`` breaks the TLP format and was sent
  on more data credits than its ``len`` asks for, so it may never reach the fabric whole. The scoreboard
  expects it discarded and counted in ``DROP_COUNT``, and accepts it ended nullified within its length.
- Replay log: the scoreboard logs the active host's writes as they leave on the fabric, and tracks per
  destination the newest write and the write pointer at the issue of each completed flush. At failover
  the replayed writes must be the last N logged writes, in order, with ``rid`` ``REPLAY_RID``, where N
  is the count in ``FAILOVER_DONE``. The first replayed write must lie between the retire pointer
  computed from completions that reached the engine at least 150 cycles before the trigger and the one
  computed from every completion, and no traffic of the standby host may fall between replayed writes.
  The lower bound counts a host read only when no other host read to its destination was open. This is
  looser than the engine, where every read keeps its own sequence number from its issue.
  ``FAILOVER_DONE`` may overtake the last replayed writes, so the check waits for them.
- Engine flush reads: each needs a write to its destination that no earlier engine flush read covers. A
  read that is still open counts as covering, and one that completed with a status other than SC does
  not. Where a run asks for it, a destination whose newest write no open read covers must get an engine
  flush read within FLUSH_INTERVAL and 200 cycles of the later of its oldest uncovered write and its last
  engine flush read. ``flush_issue`` also fails a read sooner than FLUSH_INTERVAL after the later of its
  destination's last engine flush read and the write that left the destination uncovered.
- Every completion that the crossbar sends for no open tag adds one to the DROP_COUNT that the runs
  expect.
- Zero-length reads from the fabric must get an SC completion even for a host in reset or out of
  service.
- Failover: each read of the failed host that reached the fabric and whose final completion did not
  reach the host must be named once in a ``READ_LOST`` message, its completions must reach no host, and
  the failed host gets no credits until ``RESTORE``. A read that had not reached the fabric by
  ``FAILOVER_DONE`` must never reach it.
- Event ring: messages for other engines pass unchanged and in order. ``HEARTBEAT_LOST`` and
  ``FAILOVER_DONE`` are accepted only where a test expects them.

Resets and link-up
~~~~~~~~~~~~~~~~~~

Resets are driven asynchronously at any point in a cycle. The top checks that ``fab_link_up`` is low
from 6 core cycles after ``rst_core_n`` falls, that a host link-up is low from 12 core cycles after its
own or the core reset falls, that no link-up rises within 256 core cycles of the core reset's release,
that ``evt_in_ready`` and ``evt_out_valid`` are low from 20 core cycles into ``rst_mgmt_n``, and that
``scan_out`` stays zero. The engine may issue no MRd for 4,096 core cycles after ``fab_link_up`` rises.
Host resets are released one cycle ahead of a core reset released with them, so the core never comes
out of reset with its active host still in reset.

Figures
~~~~~~~

``FIGURE egress_gbps`` and ``FIGURE ingress_gbps`` count the beats on ``fab_tx`` and ``fab_rx`` over
2,500 core cycles of saturating traffic from both hosts and the crossbar, times 256 bits, over the
window's length times the period from ``+period_ns``. ``FIGURE egress_latency_cycles`` is the worst of
three probes sent into an idle engine: a header in segment 0, in segment 1, and in segment 1 behind the
tail beat of an earlier write in segment 0. Each is counted from the ``clk_core`` edge that captures the
header at the host port to the edge that launches its first fabric beat.

Runs
----

Every run is one ``+test=NAME`` entry and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops a
run after 400,000 core cycles. The sign-off command takes at most 12 runs, so some tests run behind the
first test of their theme in one run: ``reset_core`` also runs ``scan_clocks``, ``reset_host`` also runs
``cpl_race``, ``stale_tag``, ``frozen_cpl``, ``reset_queued_cpl`` and ``stale_mark``, ``failover`` also
runs ``replay_banks``, ``swap_race``, ``mgmt_race`` and ``core_msg_reset``, ``heartbeat`` also runs
``hung_host``, ``held_tags``, ``slow_host``, ``log_full_reads``, ``capture_hold``, ``capture_tags`` and
``queued_answers``, ``flush`` also runs ``flush_issue`` and ``flush_tags``, and ``config`` also runs
``window_registers``. Each test starts from a power-up and still runs alone under its own name
(``+test=failover_alone`` and the like for the first ones). ``+seed=N`` changes the random traffic (see Seed sweep), ``+trace`` prints
every TLP and ring message, and ``+max_errors=N`` sets how many errors are printed in full.

==================== ==================================================================================
run                  checks
==================== ==================================================================================
``workload``         Latency probes (R10). Both hosts saturating writes and reads and the crossbar
                     saturating writes, reads, flushes and doorbells for 2,500 cycles: both throughput
                     figures. Back-to-back one-DW reads from A with completions at full rate and writes
                     from B: both directions at least 358 Gb/s (R7). Host A holding over 508 reads open
                     with a 2,500-cycle fabric latency while it still answers a fabric read within 600
                     cycles (R7). Credits all returned at the end.
``reset_core``       ``rst_core_n`` alone in mid-traffic. A host read and a write queued in the first cycle
                     after release are held by flow control, then the read gets UR and the write is dropped
                     because the tables are empty. Registers read their reset values. Minimum-length core
                     reset at each beat of a 256 B fabric write and at each core cycle of a 256 B host write,
                     then traffic in both directions (R1). Twenty back-to-back resets, then both figures at
                     least 358 Gb/s (R1). Reads open at the reset whose completions arrive inside the
                     4,096-cycle quiet time reach no host, and the same host tags then complete correctly
                     (C4).
``scan_clocks``      Every reset input asserted, then test mode with ``scan_en`` low, entered and left
                     with the clocks stopped and every divided clock low. Within 1,000 ``scan_clk``
                     cycles two messages for other engines pass the ring node unchanged and in order,
                     ``fab_link_up`` rises once the 256-cycle table sweep has ended, both host links
                     follow it, and each port returns exactly its initial credits. The partner models
                     are idle in test mode and the test judges the ports itself. The engine's own
                     assertions are off there too, because they expect two ``clk_core`` edges to each
                     ``clk_host`` edge. A power-up and traffic in both directions follow.
``reset_host``       Standby host reset alone in mid-traffic, a write queued in the first cycle after
                     release. Active host reset: failover, no credits while out of service, RESTORE.
                     Host B reset with 16 egress and 16 ingress reads open and completions arriving after
                     release: 16 UR completions on the fabric, no stale completion for reused tags, host A
                     completion transit no more than 16 cycles worse (R2). Reset of the active host 40 ps
                     before each core edge of a 256 B write that it is sending: the write is sent whole or
                     not at all and is replayed only if sent whole (C5).
``reset_mgmt``       ``rst_mgmt_n`` alone with TLP traffic and ring traffic: TLPs unaffected, ring outputs
                     low, a pass-through message queued in the first cycle after release arrives. Heartbeat
                     timers restart and keep the active host alive; when A's heartbeats stop,
                     ``HEARTBEAT_LOST`` arrives within the limit and a failover follows.
``reset_sweep``      Every reset at its minimum length of 64 core cycles, alone (core, A, B, management) and
                     all together, asserted at a random point in each of 12 core cycles around a 256 B host
                     write, a 256 B fabric write and a ring message, which cross between the clocks (6
                     cycles for host A, whose reset starts a failover each time). Then eight resets of
                     random choice and length in the middle of random traffic. Traffic in both directions
                     after each.
``failover``         Failover of A by configuration message with traffic and 300-cycle reads in flight,
                     CONTROL and IMAGE_SELECT after it, doorbells following the target, RESTORE. Failback by
                     an event message and a configuration message together: one failover. A failover
                     request for the standby host is ignored. Failover triggered at each point of a 256 B
                     write (R4), after a host-nullified write (R4), and with an empty log (R4). Reads
                     with a 2,500-cycle fabric latency still open at ``FAILOVER_DONE``: each is named
                     in a ``READ_LOST`` message. A FAILOVER message, then RESTORE, failback and RESTORE on
                     the ring alone: exactly one failover of A.
``replay_banks``     For each of the four log banks, after a core reset: writes of 8 beats from A bring the
                     log to the start of the bank and retire (LOG_STATUS), then 8 to 12 writes of 1 to 64
                     DW that all fall in that bank, with FLUSH_INTERVAL at 8,192, and a failover of A. All
                     of them are replayed with their logged payload.
``swap_race``        A SWAP of the standby's image selects, or in some rounds of both sides' selects, follows
                     a FAILOVER message by 8 to 30 cycles, a range that covers the cycle of the failover's own
                     swap step. Failovers go in both directions. After each, IMAGE_SELECT holds both flips,
                     and writes and reads through the swapped images are translated with them.
``mgmt_race``        ``rst_mgmt_n`` held for 3,000 cycles while four reads of the active host are open on the
                     fabric. A failover by configuration message starts up to 40 cycles into the reset or up
                     to 300 cycles before it, and once by the reset of the active host: the four READ_LOST and
                     the FAILOVER_DONE all follow the release. With the reset between the last READ_LOST and
                     FAILOVER_DONE, FAILOVER_DONE follows the release. Then 31 failovers in which the ring
                     stalls until the node offers the first READ_LOST, or in nine of them the FAILOVER_DONE,
                     and a 100-cycle management reset starts at a point swept in 3-cycle steps from 16
                     cycles before the stall ends to 47 after it: exactly four READ_LOST and one
                     FAILOVER_DONE each time.
``core_msg_reset``   The ring stalls until the node offers a failover's first READ_LOST, or in three of six
                     rounds its FAILOVER_DONE, and ``rst_core_n`` is then held for 64 cycles. The stall ends
                     in the reset, 200 cycles after the release, or 1,000 cycles after a new failover has
                     started, when its first READ_LOST waits behind the queued one. The queued message
                     arrives exactly once, still carrying the engine number of before the reset, and ahead
                     of the new failover's messages, which are then four READ_LOST and one FAILOVER_DONE.
``heartbeat``        Host A stops its heartbeats and returns no credits: HEARTBEAT_LOST, failover, fabric
                     writes for A dropped and reads for A answered UR, host B keeps receiving (C3).
``cpl_race``         The active host answers a 4 DW fabric read at once, and a FAILOVER message for it
                     arrives at each of 57 core cycles around the capture of the answer, each time followed
                     by RESTORE and four new reads for that host. The same with a reset of the standby (2 DW,
                     31 cycles) and of the active host (4 DW, 25 cycles, with the failover that follows), and
                     a standby reset while its answer waits for fabric completion credits. Every read gets
                     one final completion, the host's or a UR, each sweep must see both outcomes, and the
                     answer caught waiting for credits is replaced by a UR. Both hosts hold 64 reads after
                     the failover sweep and again at the end.
``stale_tag``        Host A answers three 54 DW reads only after a failover and RESTORE, with gaps between
                     the beats and the first answer nullified and sent again, while two new reads for A
                     arrive at the start of each answer. No old read's tag is reused before its final
                     answer has ended, the old answers are dropped, and host A then holds 64 reads.
``frozen_cpl``       Host A holds eight reads and stays alive through a failover. It answers a 25 DW read
                     12 to 24 cycles after the FAILOVER message, while the UR walk is still on its way to that
                     read, and a 17 DW read after FAILOVER_DONE. Both answers are discarded, every read gets
                     its UR, and after RESTORE host A holds 64 reads. Four rounds.
``hung_host``        Standby host B returns no credits, and the crossbar sends twelve 256 B writes and
                     two reads for B, then twelve writes and twelve reads for A. A's TLPs arrive from
                     992 to 1,624 cycles after B's credits ran out, B's reads get UR, DROP_COUNT counts
                     B's discarded writes, and B takes traffic again once it returns credits. Active
                     host A returns no credits with twelve 256 B writes for it: a REG_READ is answered
                     within 1,624 cycles of A's credits running out, and a FAILOVER message for A
                     completes.
``held_tags``        Standby host B returns its credits but answers none of 70 one-DW crossbar reads, so
                     64 hold its ingress tags and six wait, and 200 cycles later ten writes and ten reads
                     of 1 to 8 DW for A follow. A's writes arrive while B holds its tags, A's reads reach
                     A from 2,016 cycles after B's tags ran out and are answered within 2,648, B's six
                     waiting reads get UR, and the 64 it holds stay open until B answers them. A new read
                     for B then gets B's answer. Host A answers each read 3,000 to 3,400 cycles after it
                     arrives, beyond the interface's 1,792, while ten reads for B queue behind A's 65th
                     to 70th: B's reads are answered within 2,648 cycles of A's tags running out, A's six
                     waiting reads get UR, A answers no read within 2,048 cycles of holding 64, and A
                     answers the 64 it holds.
``slow_host``        Host A answers each read 1,300 to 1,500 cycles after it arrives, within the
                     interface's 1,792, while the crossbar sends 96 MRd of 16 DW for A back to back. From
                     the 65th on, each read waits for the tag of A's oldest read. All 96 get A's data,
                     none gets UR, and the run prints the cycle of the last answer.
``log_full_reads``   Host A sends 256 B writes to four destinations every 9 cycles, and the crossbar
                     answers each engine flush read 3,600 to 3,900 cycles after it leaves, so the log
                     fills and A's writes wait for room. From cycle 1,006 the crossbar sends 96 MRd of
                     16 DW for A, which A answers 20 to 100 host cycles after each arrives. The answers
                     wait behind A's writes, and the reads past A's 64th wait longer than 2,048 cycles
                     for a tag. All 96 get A's data and none gets UR. The bench checks that the log
                     was full with A's writes waiting in at least 2,048 cycles after A held 64 reads.
                     Then A answers none of 70 reads on the same full log, with ten reads for B behind
                     them. A's six waiting reads get UR from 2,016 cycles and within 6,743 cycles
                     (2,048, 4,095 and 600) of A holding 64, B's reads are answered within 6,743 too,
                     and A answers the 64 it holds. The bench checks that A's writes waited for log room
                     in more than 2,048 cycles after A held 64 reads. The same runs again with the flush
                     reads answered 9,000 cycles after they leave, beyond the crossbar's completion
                     latency, so A's writes outlast the engine's 4,095-cycle hold: A's six reads must
                     then get UR within 6,743 cycles while its writes still wait.
``ordering``         Host A withholds posted credits for 200 cycles while the crossbar sends writes,
                     completions, reads and zero-length reads for A: none passes an earlier write (R6).
                     A read completing to destination 1 while flushes to destination 0 fail: the write to
                     destination 0 is replayed at failover (C2). A quiet host's last writes are retired
                     within FLUSH_INTERVAL by an engine flush read (C6). The crossbar holds its posted
                     credits until each host has used all 23 data credits at once (15 posted, and 8 in
                     one 64 DW completion), ending at each of the 23 payload beat counts modulo 23: every
                     TLP arrives intact once the credits flow, and the credits all come back.
``flush``            The crossbar returns no non-posted credits and host A holds the fabric's reads, so the
                     engine's non-posted credits run out too: flush reads still flow in the flush class, the
                     log keeps draining, and zero-length reads from the remote engine are answered (C1).
                     A write-only host with 600 ns fabric and flush latency reaches 358 Gb/s, a failover
                     while an engine flush read is open, then B's writes keep flowing and B's log drains (R5).
``flush_issue``      FLUSH_INTERVAL 100. Two writes to one destination 160 cycles apart, with flush completions
                     after 600 cycles: two engine flush reads, and none once both have completed. A later write
                     waits FLUSH_INTERVAL for its own. A flush read answered with UR while an older one is held
                     open: the next one follows within FLUSH_INTERVAL. An older flush read answered with UR
                     while a newer one is open and the destination is not written again: no further read.
``flush_tags``       Cpl on engine flush tags 508, 511, 512 and 539 with no flush read open: each is counted
                     in DROP_COUNT. With one flush read held open, completions on the other flush tags are
                     counted, and its own completion is not counted and retires the write.
``config``           Register reset values, read-back, read-only bits and unmapped addresses. DROP_COUNT
                     counts unmatched host writes, host VDMs, unknown requester IDs, VDMs for another engine
                     and completions for closed tags, and clears on a write. Writes of both hosts with one
                     or two payload beats past their ``len`` are dropped and counted, and the write behind
                     each arrives. UR answers at both ports. One
                     A entry changed while both hosts send: B unchanged, and the failover uses the image
                     configured for it (R8). SWAP followed by a write to the image just swapped out during
                     one-DW writes into that window, doorbell table writes mixed with doorbells, an ingress
                     swap (R9). All eight egress windows of each side in both images, at sizes 20 to 27
                     and 32 to 35: writes and reads into two segments of each window and just beyond
                     its end, where they must be dropped or answered with UR. A write and a read to each
                     window's base with exactly one address bit flipped, for bits 2 to 63, which hit
                     below the size and miss at or above it. Crossbar writes nullified
                     at 40%. Pass-through, unknown codes and RESTORE of a host in service on the ring.
``window_registers`` Side A's ingress window 5 set up, then two configuration writes and a register read,
                     then crossbar writes and reads through that window. Every egress and ingress window
                     register of both sides written with a random word and then its complement, and read
                     back each time.
``vectors``          Replays ``tests/cases/translate.hex`` (windows, lowest-window priority, segments, LUT and
                     requester ID translation, UR and drop cases, doorbells, zero-length reads, register
                     reads) and ``tests/cases/replay.hex`` (per-destination retire and the replay list at
                     failover) and compares every output stream with the reference model.
``capture_hold``     Host A returns no posted credits, the crossbar's writes for A wait in the engine and
                     the completions of 16 reads of A wait behind them, then a FAILOVER event. Completions
                     of A's reads arrive 130 to 360 cycles after a FAILOVER event while the drain waits for
                     the crossbar's posted credits. A failover at each of 40 core cycles around a 64 DW
                     completion that leaves for the failed host, so that the freeze cuts some of them.
                     Every read whose data did not reach its host is named in ``READ_LOST``.
``reset_queued_cpl`` Twelve rounds: host A holds its posted credits, so completions for A and then for
                     B wait in the engine behind writes for A. B resets for 200 cycles and then sends a
                     read with the tag of its earlier read: the old completion never reaches B.
``stale_mark``       Host A holds 30 reads on tags 0 to 29 and the crossbar holds its completion
                     credits, so the UR walk of a failover of A stops at tag 2 and RESTORE comes before
                     it moves on. A new read takes tag 30, then A answers the owed read on tag 29 and
                     the new one. The answer on tag 29 is dropped, the new read gets A's completion
                     once the credits flow, the 30 held reads get UR, and host A then holds 64 reads.
``capture_tags``     Three failovers of A by a FAILOVER event while A's one-DW reads hold all 508 fabric
                     tags and at least eight more wait for one, with answers 2,500 or 1,200 cycles after
                     each read, and in one round B's reads answered among A's and the ring slowed to one
                     message in three management cycles. FAILOVER_DONE within 12,000 cycles, every read
                     on the fabric named in ``READ_LOST``, no read of A on the fabric later than 12 cycles
                     after the event was taken, and all 508 tags free again afterwards.
``queued_answers``   The crossbar holds its completion credits and sends host B three one-DW reads more
                     than the engine has credits left for. B answers at once, so three of its answers
                     wait together in B's stream queue, and the bench checks that at least two of them
                     were in the engine at once. The credits then return and everything drains. B then
                     answers none of 70 reads, with ten reads for A behind them. B's six waiting reads
                     get UR from 2,016 cycles and within 2,648 cycles of B holding 64, A's reads are
                     answered within 2,648 too, and B answers the 64 it holds.
==================== ==================================================================================

Findings of the design review of the architecture plan and where they are covered:

======= ================================================================ ==================
finding test                                                             run
======= ================================================================ ==================
R1      minimum-length core reset at each beat, 20 resets then 358 Gb/s  ``reset_core``
R2      host B reset with 16 + 16 reads open                             ``reset_host``
R3      divider phase after alignment (output timing check in every run) all runs, netlists
R4      failover at each beat, nullified write, empty log                ``failover``
R5      write-only host with 600 ns latency, failover with a flush open  ``flush``
R6      posted credits held for 200 cycles                               ``ordering``
R7      one-DW reads at full rate, 512 reads open                        ``workload``
R8      one A entry changed while both hosts send                        ``config``
R9      swap then LUT write, doorbell table writes with doorbells        ``config``
R10     latency for a header in each segment and behind a tail           ``workload``
======= ================================================================ ==================

Further cases reviewed with the plan:

==== =============================================================================== ================
case test                                                                            run
==== =============================================================================== ================
C1   flush reads in the flush class answered while non-posted credits are exhausted  ``flush``
C2   a read completing to D does not retire a write to C                             ``ordering``,
                                                                                     ``vectors``
C3   heartbeat failover with the failed host returning no credits                    ``heartbeat``
C4   late completion for a tag open before a core reset discarded                    ``reset_core``
C5   host reset just before a clk_host edge while a write is received                ``reset_host``
C6   a quiet host's last write retired within FLUSH_INTERVAL                         ``ordering``
==== =============================================================================== ================

Reference model
---------------

``model/ntb_ref.py`` is plain Python 3. It models the registers, both images of every table, window
and segment lookup, requester ID translation, the UR and drop cases, doorbell retargeting, zero-length
reads, host completion routing, the replay log with per-destination retire, and the replay list and
register state after a failover. ``--self-test`` checks hand-worked translations, a doorbell, completion
splitting and a retire case. ``--out DIR`` writes the vector files. Each line of a file is a 16-bit
control word and a 256-bit beat in hex: bits 3:0 the stream (configuration, host A or B stimulus,
fabric stimulus, the expected output of each port, replayed writes, ring messages, phase marks and
commands), bits 5:4 start and end of TLP, and bits 10:8 fields left out of the comparison (tags that
the engine assigns, and the fields of UR and flush completions that the specification leaves open).
The bench drains the engine at each phase mark and compares: posted TLPs and replayed writes in order,
reads and completions as a set. Engine flush reads are answered with UR in the replay case, so the
retire pointer depends only on the host reads.

Run time
--------

All runs together must stay under 40 seconds of simulation at ``-O2``. The engine simulates at 50,000 to
65,000 core cycles a second in Verilator. The eleven runs of the first bench took about 17 seconds
together (sign-off build), the longest being ``failover`` at about 3 seconds. In the seed sweep's less
optimized build ``flush_issue``, ``flush_tags``, ``hung_host``, ``held_tags``, ``slow_host``, ``stale_tag``
and ``window_registers`` take under a second each, ``frozen_cpl`` about 1 second, ``swap_race`` and
``replay_banks`` about 2, ``capture_hold`` about 5, ``mgmt_race`` about 6 and ``cpl_race`` about 9. The
whole ``heartbeat`` run takes 11 to 15 seconds there, with four runs in parallel. The 4,096-cycle quiet
time after each core reset is waited out only where reads are needed.

Seed sweep
----------

The sign-off command runs each test once, with the default seed of 1. ``make seeds``
(``scripts/seed_sweep.py``) builds the bench on the RTL in Verilator and runs every test with
seeds 2 to 17. It passes only when every run ends with its result line, no error, ``BENCH PASS`` and
exit code 0 within 20 minutes, and ``make seeds-bad`` shows it failing on a run of a test that the bench
does not know. CI runs both. The C++ file that holds the test sequences is compiled without
optimization, which keeps the build to about a minute and a half on eight cores.

The first sweep, seeds 2 to 17, failed one run of 176: ``failover`` with seed 12. The crossbar sent a
read for host B while a failover was taking B out of service, and the engine answered it with UR
itself, which the scoreboard accepts in that window. The scoreboard still kept the copy of the read
that it expects at the host in case the read had gone through. About 4,500 cycles later a read from
another requester to the same address matched that stale copy, its completion was judged against the
first read's requester and tag, and the run reported a wrong completion and a read that never reached
host B. This was a fault of the scoreboard, not of the engine: the engine had forwarded the second read
and returned its completion with the right requester and tag. The scoreboard now drops the host copy
of a read that the engine answers with UR. After that change seeds 1 to 32 passed in all eleven tests
(352 runs). On the RTL and bench of run 17, with the new tests in the eleven runs, seeds 1 to 17 pass
(187 runs). With ``scan_clocks``, ``replay_banks`` and ``window_registers`` added, seeds 2 to 17 pass
in all eleven runs (176 runs), and the sign-off command's bench check passes them with seed 1. With
``held_tags`` added behind ``hung_host``, seeds 1 to 6 pass in all eleven runs (66 runs), seeds 2 to 17
also (176 runs), and the sign-off command's bench check passes them with seed 1. With the held-tag time
at 2,048 cycles and ``slow_host`` behind ``held_tags``, seeds 1 to 6 pass in all eleven runs (66 runs).

The same sweep on a gate netlist is ``make seeds-netlist NETLIST=FILE``, which ``make signoff`` runs
on the routed netlist without fill and tap cells; it is not in CI. On run 17's routed netlist, with the
bench of commit ``284977d`` (before the three tests above), seeds 2 to 17 pass in all 176 runs. The runs
are two-state and at zero delay, as the sign-off command's. On run 13's netlists two runs had failed
where the RTL passed (``reset_sweep`` with seed 3, where the netlist returned two posted data credits
in another order, and ``failover`` with seed 4); the cause was not found, and the project's equivalence
check proves each routed netlist equal to its RTL register by register. With the three newer tests, seeds
2 to 17 pass on that netlist as well (176 runs). On run 20's routed netlist, with ``held_tags`` in the
bench, seeds 2 to 17 pass in all 176 runs.

Mutants
-------

The sign-off's draw for the RTL of run 08 left ten mutants alive at first. Checks for five of them were added (window probes in both images, unique requester IDs, nullified crossbar writes, reads open at ``FAILOVER_DONE``, failback on the ring alone), and the draw then gave 28 of 30 and 17 of 20. Two of the five left are equivalent at the ports:

- The capture step held at 1 for the replay start is equivalent at the ports. The tracker pulses the end of a walk only for a walk that the sequencer starts on entering the capture step, and the sequencer leaves that step only on that pulse, under the same reset.
- Bit 1 of the bubble wait counter held at 0 is equivalent at the ports. It only shortens the gap allowed between two bubbles from 5 to 3 cycles, and a configuration write asks for its next bubble only after 16 cycles of waiting, when the counter is back at 0. The reset sweep runs while the host links are down.

The other three had no test, and a check was added for each:

- One bit of one window's clamped size in the egress compare (side B, the compare of address bit 22) was not caught, because the window probes differ from the window base only near the size bit. The ``config`` run now sends a write and a read to each window's base with exactly one address bit flipped, for every bit from 2 to 63, in both images and at both sets of sizes.
- The end-of-TLP term of the egress drop (side B) needs a host write whose payload runs past its ``len``. The host model can now send one, and the ``config`` run sends them from both hosts. The interface gives no rule of its own for such a write, so the bench holds it to the TLP format and to the credits it was sent with. Such a write may never reach the fabric whole, and it is counted as discarded. No TLP from the engine may carry payload beats past its ``len`` at either port, which is the check that the mutant fails.
- A payload segment select of host B's receive store only matters when the store is full. The host model can now answer a read with one 64 DW completion, and the ``ordering`` run fills each host's store to all 23 data credits at once at every payload beat count modulo 23.

Each new check fails on its mutant in the sign-off's mutated netlist and passes on the RTL. The draw at commit ``c65ba0e`` gave 29 of 30 and 19 of 20, with every bench run passing and 98.2% of lines and 96.0% of branches covered. The window mutant is reported as hung rather than caught, because the ``config`` run waits for the UR completions that never come and the sign-off's time limit ends it first. The two mutants argued equivalent above are the only survivors.

A second draw for review (``signoff run ... --only mutants --seed 2``) on the RTL of commit ``284977d``
caught 26 of 30 mutants of all logic and 19 of 20 in control logic, and the command proved two others
equivalent. Five survived. Three of them now have a test, which fails on a copy of the RTL with the
mutation made by hand and passes on the RTL, and we hold the other two equivalent at the ports:

- The scan clock input of the ``clk_mgmt`` root mux held at 1 (``ntb_clock_mux.sv``, line 18). No run
  had set ``test_mode``, so no run could see it. The ``scan_clocks`` test now runs the engine in test
  mode with ``scan_en`` low and checks each clock tree at the ports (runs table). With that input tied
  to 1 in a copy of the RTL, neither message passes the ring node and the run fails, and it passes on
  the RTL. Tying the scan clock input of the ``clk_core`` or the ``clk_host`` root to 1 fails it too.
- The test enable of the clock gate in front of side A's ingress window 5 inverted at the gate's SE pin
  (``ntb_clock_gate.sv``, line 9). The gate then passes every edge, so the window register takes bits
  63:18 and 7:0 of the configuration unit's value register on every cycle. That register follows each
  configuration message and is cleared by a register read. The runs read window 5 back only while it
  held 0 and sent no traffic through it, so the mutant went unseen. The ``window_registers`` test sets
  up that window with LUT entries, sends two more configuration writes and a register read, and then
  sends crossbar writes and reads through it. It then writes every window register of both sides with a
  random word and with its complement and reads each back. With the gate held open, the four reads get
  UR, the four writes never reach host A, and window 5 reads back 0 three times (20 errors).
- The chip enable of the replay log's bank 2 low data macro driven by the inverse of the bank's data
  request (``ntb_sram_256x128.sv``, line 43). The secondary port of the log macros is tied off, so the
  enable is the data request alone. Inverted, it turns the macro off for every payload write and replay
  read of bank 2, and on in the other cycles of the bank clock, where it writes 0 to word 0. Bank 2 holds
  the low 128 bits of data beats 512 to 767 of the log, counted from the core reset. With seed 1 the
  runs replay data from banks 0, 1 and 3 but never from bank 2, so the mutant went unseen. The
  ``replay_banks`` test brings the log to the start of each of the four banks with retired writes of 8
  beats, logs 8 to 12 writes of 1 to 64 DW that all fall in that bank, and fails host A over before
  their flush. All of them must be replayed with the payload that was logged. With the macro's enable
  inverted, each of the 8 writes replayed from bank 2 carries wrong low 128 bits in its payload (8
  errors).
- Bit 4 of the reset value of the log's header limit inverted (``ntb_replay_log.sv``, line 285). We
  hold it equivalent at the ports, as argued below.
- ``r_valid`` held at 1 in the multi-beat term of the ingress receiver's flush completion logic
  (``ntb_ingress_rx.sv``, line 604, control). We hold it equivalent at the ports, as argued below.

The header limit is read only by the log's room flag, and it is loaded from the used header count at
every edge out of reset. The mutant can therefore change only the room flag that is set at the first
``clk_core`` edge after the core reset releases the log.

- At that edge the flag compares the pending header and beat counts with the header limit (0 in the
  RTL, 16 in the mutant) and the beat limit (0 in both). The counts are sums over registers only: the
  merge's grant (``grant_valid``, ``grant_logged``, ``grant_beats``), the fabric transmit register
  (``fab_tx_valid``, ``fab_tx_sop``, ``tx_logged``), the log's copy stage (``l0_logged``) and its
  write in flight (``inflight``). No port reaches them without passing a register.
- All of these registers are cleared by the same synchronized core reset at the edge before, so both
  counts are 0. The host and management resets do not touch them, so this holds for every order of
  the four resets, and also where test mode releases the core reset.
- With both counts at 0 the RTL and the mutant both set the flag. From then on the header limit holds
  1,023 less the used headers in both.

A copy of the RTL with this mutant, the next one and two monitors ran all eleven runs with seed 1, and
every run passed. The monitor at that edge saw the log leave reset 107 times and never found a pending
header or beat.

The multi-beat term of the flush completion logic differs from the mutant only in a cycle without a
valid beat in the receive register, in which ``open_tlp`` is set, ``open_kind`` is
``KIND_FLUSH_CPL``, and the held ``sop``, ``eop`` and ``nullify`` bits read 0, 1 and 0. The held bits
follow the port in every cycle and the interface gives them no value between beats, so the question is
whether ``open_tlp`` and ``KIND_FLUSH_CPL`` can hold together.

- ``open_tlp`` is set only by a valid header beat without ``eop``, and ``open_kind`` is loaded at the
  same edge with that header's class. Both hold until the next valid beat with ``eop``, a core reset or
  the fall of ``fab_link_up``. So they hold together only while a TLP whose header was classed
  ``KIND_FLUSH_CPL`` is open over more than one beat.
- A header is classed ``KIND_FLUSH_CPL`` only if it is a completion, outside the quiet time, whose tag
  lies from 508 to 539 and whose engine flush read is outstanding. A completion on a flush tag that is
  not open is classed ``KIND_DISCARD_CPL``.
- Those tags carry only the engine's flush reads, which are zero-length reads, and the completion of a
  zero-length read is a Cpl with ``byte_count`` 0 (interface, TLP format). A Cpl has no payload, so it
  is one beat with ``sop`` and ``eop`` set, and ``open_tlp`` is clear after it.

With legal input at the fabric port neither the RTL's multi-beat term nor the mutant's is ever true,
and the flush completion outputs come from the single-beat term in both. Note that the argument rests
on the single-beat Cpl. A crossbar that answered a zero-length read with a one-DW CplD would reach the
multi-beat term, but the interface does not allow it. In the copy of the RTL described above, the
second monitor counted 767 flush completions and no cycle with one open over more than one beat.

A later draw of 50 mutants left bit 30 of the stale flags that a host completion sets in side A's
ingress tag table held at 1 (``ntb_ingress_tags.sv``, line 130). A completion for a read still owed a
UR then also marks tag 30 stale, so a live read on tag 30 loses its host's completion. No run had a
live read on tag 30 while another read was owed a UR, because the walk sends its URs long before
RESTORE. The ``stale_mark`` test places one there. With the mutation applied by hand to the RTL, the
read on tag 30 is never answered and the run fails, and it passes on the RTL.

A later draw left ``sent_valid`` held at 1 in the core half's delivered term (``ntb_mgmt_link.sv``,
line 56). The ``core_msg_reset`` run places a core reset while a READ_LOST or FAILOVER_DONE waits in
the node's queue, and it passes unchanged on a copy of the RTL with that term held at 1 (seeds 1 to 3),
so the mutant is still alive. We hold it equivalent at the ports for resets of the minimum length:

- ``sent_valid`` is low only while the node's copy of ``rst_core_n`` is asserted and for one
  management cycle after it. In that time the sent toggle changes only when the reset clears it, at
  most 16 core cycles after ``rst_core_n`` falls.
- The core half's copy of the same reset holds its pending flag clear from 4 core cycles after the
  fall until after the release, so the flag is clear when the cleared toggle reaches it.
- After release the toggle and its copy in the core half agree until the node reports a message
  that it took after the reset.

Only a core reset shorter than the interface allows could let the core half see the cleared toggle
with its flag set. A monitor on the core half, in a copy of the bench run over all eleven runs with seed 1,
found 8 cycles in which ``sent_valid`` masked a toggle change, each with the core half in reset.

A later draw left bit 1 of ``stream_releases`` held at 0 in side B's egress translation
(``ntb_egress_xlate.sv``, line 517). The count of final completion ends in the stream queue then stays
non-zero once two or three such ends have been queued together and have left, so ``cpl_inside`` holds
and the engine pauses the held-tag count of every later wait of a read for B, for up to 4,095 cycles.
No run queued two of B's final completions together before B held every tag. The ``queued_answers``
test does. We ran it with seeds 1 to 3 on a copy of the RTL with that bit held at 0 in side B only.
Each run fails with 6 errors, because B's waiting reads get UR 6,149 to 6,163 cycles after B held
every tag and A's reads are answered up to 6,234 cycles after it, against 2,648. The scoreboard's own
held-tag check fails there too. The ``heartbeat`` run fails the same way on that copy, with no error
before this test starts. On the RTL, B's waiting reads get UR 2,054 to 2,068 cycles after B held every
tag, and the test passes alone and within ``heartbeat``.

Not covered
-----------

- Scan shift and the four-state reset check, which other scripts cover. ``scan_out`` is only checked to
  stay zero in functional mode, and test mode is run only with ``scan_en`` low (``scan_clocks``).
- TLPs of reserved types.
- DROP_COUNT after ingress drops, host resets and failovers. Only the writes discarded for a hung host
  are checked.
- Completions of a hung host's own reads, which the engine discards while the host is marked hung,
  and a host that returns credits of one class while it lacks those of another.
- A host that frees its ingress tags one at a time, at least once every 2,048 cycles, while reads for
  it keep arriving. Its reads then never wait the held-tag time, and reads for the other host queued
  behind them move at its pace. In a probe outside the bench, host B answered one read every 600 cycles
  with 20 of its reads queued ahead of one for host A. A's read was answered 12,042 cycles after it was
  queued, and the crossbar waited longer for non-posted credits than the scoreboard allows.
- READ_DATA fields other than ``rid``, tag, ``cfg_addr``, ``vdm_dest`` and the value, and the
  ``cid``, ``byte_count`` and ``lower_addr`` of UR completions.
- A table change that turns a valid entry invalid while traffic uses it.
- A host TLP whose payload is shorter than its ``len``, and host completions whose payload runs past
  their ``len``.
- A freeze or a host reset that meets a fabric read answered in several completions. The bench's hosts
  split only reads of more than 16 DW, and the swept reads are of 2 and 4 DW.
- A host completion whose header or end beat waits in the host-to-core output register when the freeze
  starts, so that the freeze withdraws it or ends it nullified. Its tag is then freed from the beats that
  the host sent, and ``cpl_race`` places no freeze in that cycle with seeds 1 to 3.
- A host that sends a second final completion for one read. The engine takes it while the first still
  waits in the stream queue, and its release could then free the tag of a newer read.
- How long a UR waits at a side that goes down. The walk holds its URs while that side's stream queue
  has beats, also writes that wait for fabric credits, and no test measures the delay.
