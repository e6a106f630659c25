Protocol models
===============

We check the replay, ordering and failover rules of ``ntb_engine`` in two Murphi models before ``ntb_replay_log``, ``ntb_merge`` and ``ntb_failover_seq`` are written. The message model follows TLPs between two engines and their four hosts, one message at a time. The pipeline model follows one engine's egress side core cycle by core cycle: the log pointers, the tracker banks and the merge's sequence gate. Both are in ``model/murphi`` and are checked with rumur. ``make model`` runs ``model/murphi/run.sh``, which builds both models, checks them, and then checks one seeded copy per design rule to show that each check can fail. ``run.sh checked`` skips the seeded copies.

Each model holds a small set of switches, one per rule that the design review or the models replaced. All are true in the checked models. A seeded run sets one of them false and must find the error named in ``run.sh``.

Message model
-------------

``ntb_messages.m`` has two engines, 0 and 1, each with host A (active) and host B (standby). We name the hosts A0, B0, A1 and B1. Every TLP from one engine goes to the other. A TLP sent by an engine is placed in the other engine's ingress queues in the same step, so the crossbar is a link with the receiving engine's credits and no buffer of its own.

- Egress: each host has one place for a posted write or completion (kept in host order) and one place for a read, which leaves only after the writes sent before it. Reads take a fabric tag, and zero-length reads use the flush credit class.
- Log: the active host's writes are logged when they leave on the fabric. For each far host the engine keeps the newest write and the covered value, and retires as the interface states. Host reads of the active host and engine flush reads are the flushes. An engine flush read may be issued in any state where a far host is uncovered, which stands for both the interval and the round trigger (each eighth of the log).
- Ingress: per host side, separate posted, read, flush and completion queues, with an arrival stamp on every non-posted TLP and completion. The engine answers a zero-length read itself once the older posted TLPs for that side have gone. A host holds at most one read and answers it into its egress place.
- Failover (engine 0 only, once): freeze, drain, capture (reads marked to drop), replay from the retire pointer, resume with an empty log. The standby's traffic is held until the replay ends. A side out of service drops posted TLPs and answers reads with UR.

Every completion is matched against the tracker, and a completion whose tag is not open, or is open for another read, is an error. So is a second completion for one read, and so is any queue overflow.

============================== ========================= =====================================
item                           model                     as built
============================== ========================= =====================================
log                            1 or 2 writes             ``LOG_BANKS`` x 256 writes
host read tags per engine      2                         508
engine flush reads             1 per far host            32
fabric credits per engine      posted 2, read 1,         4 headers per class
                               flush 1, completion 2
host egress places             1 posted or completion,   host credits 4 per class
                               1 read
reads held by one host         1                         64 ingress tags
============================== ========================= =====================================

The hosts follow fixed programs, one scenario per start state:

== ======================================================= ======== === ================================
#  traffic                                                 failover log review cases
== ======================================================= ======== === ================================
0  A0 and A1 each read the other twice, then write to it   no       1   R5, case 1 (two full logs)
   twice
1  A0 writes A1, reads B1 with length 0, writes B1. A1     engine 0 2   case 2, R6, replay order, hold
   writes A0. B0 writes A1 once the failover starts
2  A0 reads A1, reads B1, writes A1, reads A1. B0 reads    engine 0 2   tag reuse across capture
   A1 and writes A1 once the failover starts
3  A1 writes A0 twice, B1 reads A0                         engine 0 1   flush and reads to a failed host
== ======================================================= ======== === ================================

======================= =====================================================================================
check                   how
======================= =====================================================================================
ownership               a completion finds its tag open and held by its own read, and a read gets one completion
data, retire            invariant that a retired write has landed, or was dropped at a host out of service
data, failover          at resume every logged write of the failed host was retired or replayed
data, at rest           every write and every replayed copy has landed, and every read has completed
order, egress           a read leaves after every earlier write of its host
order, ingress          a read, flush read or completion reaches its host, or is answered, only after every
                        posted TLP sent before it on the link to that host (counted independently of the stamps)
order, replay           a write of the new active host lands after every replayed write to the same host
deadlock                no state without an enabled rule except at rest (``--deadlock-detection stuck``), and
                        from every state a state at rest can be reached (liveness), which also excludes livelock
======================= =====================================================================================

Pipeline model
--------------

``ntb_pipeline.m`` models the egress side of one engine. One core cycle is two rule firings. In the host phase one input is taken: a write header, a read, a last beat (plain or nullified), a failover request, a restore, or nothing. In the fabric phase a completion arrival and a merge grant are chosen, and every register then updates together. The merge and the arrival are chosen freely among what is allowed, which covers every arbiter and every credit pattern.

- Merge: sources are each side's posted write, each side's read, the replay and the engine flush. A granted write owns the fabric port until its last beat, which may come later than the header. A read waits while an older write of its host is ahead.
- Log: the write pointer and the sequence number advance on a write's last beat if it is not nullified. Pointers wrap with one bit above the log index, as in ``LOG_STATUS``. The retire pointer is recomputed every cycle from the covered values.
- Tracker: tags 0 and 1 are host read tags in banks 0 and 1, and tag 2 is the engine flush tag in bank 0. The completion router reads the bank of the arriving completion's tag in its arrival cycle, so a tag is allocated only in the other bank in that cycle. A tag is freed by its final completion.
- Failover: freeze (a write whose last beat has not reached the engine is discarded, or ends nullified if its header already left), drain, capture (gate loaded with the write pointer, host reads marked to drop), replay from the retire pointer to the gate, resume. The merge grants held traffic once the replay pointer equals the gate and the last replayed write has left, which is the cycle in which the sequencer resumes.

At resume the two sides are renumbered, so the active host is always side 0. The sides are interchangeable, so this loses no behaviour and halves the states.

============================== ========================== =================================
item                           model                      as built
============================== ========================== =================================
log                            2 writes, pointers mod 4   1,024 writes, pointers mod 2,048
tags                           2 host, 1 engine flush     508 host, 32 engine flush
destinations                   2 (host reads to 0 only)   16
write on the fabric            header and one data beat   up to 9 beats
============================== ========================== =================================

=========== ===========================================================================================
check       how
=========== ===========================================================================================
tags        a tag is never allocated while valid, nor while the far side can still send a completion
            for it, and every completion finds its tag open
retire      a ghost bit per log slot is set when a flush read granted after the write's last beat
            completes successfully, and the retire pointer may pass only slots with the bit set
replay      each replayed slot holds a write that completed on the fabric and is replayed once, the
            replay count equals the writes unretired at capture, and the sequencer resumes only after all
gate        a held write or read is granted only after the last replayed write has left, and the new
            active host's writes are logged
=========== ===========================================================================================

Both models also carry ``cover`` statements for the situations that the checks are about (both logs full with a read held at each host, a completion waiting behind a write, a captured read outstanding, a flush answered for a failed host, the write pointer wrapped, two writes to replay, a held write granted, a write cut by a freeze, every tag open). A cover that is never reached fails the run.

Results
-------

rumur 2025.02.02, verifier built with ``cc -O2 -mcx16``, four threads.

=========== ========== ============ ====== ======================================
model       states     rules fired  time   verdict
=========== ========== ============ ====== ======================================
messages    2,016,312  9,744,304    70 s   no error, liveness holds, covers hit
pipeline    6,291,108  38,008,144   47 s   no error, covers hit
=========== ========== ============ ====== ======================================

Scenario 0 takes 1,857,755 of the message model's states, scenario 1 104,868, scenario 2 52,112 and scenario 3 1,577. A state is 274 bytes in the message model and 22 bytes in the pipeline model. Times vary by a few seconds between runs. ``run.sh`` takes just under five minutes with all seeded runs, which includes building 14 verifiers.

Every property holds in both checked models. The seeded runs show what each property catches:

============================== ======================================= ====================================================
switch set false               rule brought back                       first error found
============================== ======================================= ====================================================
``FLUSH_CLASS``                flush reads share the read credits      deadlock
``ENGINE_ANSWERS_FLUSH``       zero-length reads go to the host        deadlock
``PER_DESTINATION_RETIRE``     one retire point, largest completed     retired write has landed (invariant)
``ARRIVAL_STAMPS``             no arrival stamps at ingress            request passed an older write to its host
``REPLAY_HOLD``                standby traffic not held                new active host's write passed a replayed write
``CAPTURE_KEEPS_TAGS``         capture frees the failed host's tags    completion for a tag that is not open
``FLUSH_SC_WHEN_DOWN``         zero-length read to a failed host, UR   liveness: work never completes
``LOG_ON_LAST_BEAT``           log and sequence number at the header   retire pointer passed an unflushed write
``FLUSH_REGISTERS``            flush issue value kept in the tracker   retire pointer passed an unflushed write
``COVER_ON_WRITE``             covered value kept until the next flush retire pointer passed an unflushed write
``GATE_AFTER_DRAIN``           gate loaded at freeze                   failover resumed with writes not replayed
``FREE_ON_FINAL``              tag freed by any completion             completion for a tag that is not open
============================== ======================================= ====================================================

Faults found in the protocol as written
----------------------------------------

Three counterexamples are faults of the interface as it stands, and the checked models contain the fix proposed for each.

1. Zero-length read to a host out of service. During a failover and afterwards the failed host is treated as in reset, so a zero-length read for it is answered with UR, and an engine flush completion that is not SC covers nothing. The peer engine then keeps every logged write to the failed host unretired. It reissues its flush and gets UR again, and once its log fills its active host stops for good (the liveness error of ``FLUSH_SC_WHEN_DOWN``). Proposed fix: a zero-length read for a side in reset or out of service is answered with SC once every older posted TLP for that side has been sent or discarded. The writes are lost either way, and a replay could not bring them back.
2. Stale flush issue values. The tracker keeps the write pointer at issue, and pointers wrap. A host read that stays outstanding while the log advances by the log size or more can complete with an issue value that now reads as a recent write pointer, and its destination then looks covered. In the model (``FLUSH_REGISTERS``) a read to destination 0 is issued at pointer 0, four writes to destination 0 follow with an engine flush retiring the first two, and the late completion of the read retires the last two. At the built log size this needs a read outstanding over 1,024 writes, which a slow device can do. Proposed fix: hold the flush issue value in a register per destination (one host read flush and the engine flushes), drop it in the cycle the retire pointer passes it, and treat a host read that finds its destination's register in use as an ordinary read. The built design keeps a value per read instead, the 16-bit sequence number at its issue, held in the tracker. Sequence numbers are compared only inside the window from the retire pointer to the write pointer, and one that the retire pointer has passed covers nothing. Aliasing needs 32,768 writes, and within the switch's completion latency of 4,096 core cycles at most 2,048 writes are logged (each takes at least two fabric cycles), so a per-read value cannot alias.
3. Stale covered values. A destination that has not been flushed for a whole turn of the pointer keeps an old covered value, which can read as the current write pointer after its next write. In the model (``COVER_ON_WRITE``) destination 1 keeps its covered value from reset, and after two writes to it the pointer has wrapped onto that value. Proposed fix: when a write to a destination whose writes are all covered is logged, its covered value is set to that write's sequence number.

We also compare pointers only inside the window from the retire pointer to the write pointer, and a value outside it covers nothing. Without that, a value one write behind the retire pointer already reads as far ahead. This is a rule of the model that the specification must state.

Tests for the testbench
-----------------------

Each counterexample is a test. The steps use the block's ports and registers, and the fabric model plays the far engine and its hosts.

**T1, flush class (review case 1).** The fabric model issues reads to host A until the engine's read credits are used up, and does not answer host A's reads. Host A issues four reads, then writes until the log is full and one more write waits, and holds the reads that reach it. Expect an MRd with length 0 and a tag from 508 to 539 on ``fab_tx`` under flush credits while no read credit is left, and the waiting write leaving once the fabric model answers it.

**T2, engine answers flush reads (R5).** Host A holds one read from the fabric unanswered and has a write waiting for log room. The fabric model sends an MWr and then an MRd with length 0 for host A. Expect a Cpl (SC, ``byte_count`` 0, ``cid`` ``ENG_RID``) on ``fab_tx`` after the MWr has left on ``ha_tx``, with no MRd on ``ha_tx``.

**T3, retire per destination (review case 2).** Host A writes to destination 1 and then reads destination 2 with length 0. The fabric model answers the read at once and holds every flush read to destination 1. Expect the retire pointer in ``LOG_STATUS`` not to pass the write until a flush read to destination 1 completes.

**T4, ingress order (R6).** Host A holds its posted credits at zero for 200 cycles. The fabric model sends an MWr for host A, then the completion of one of host A's reads, then an MRd with length 0 for host A. Expect on ``ha_tx`` the MWr before the completion, and the engine's Cpl for the zero-length read on ``fab_tx`` only after the MWr has left on ``ha_tx``.

**T5, hold.** Host A writes to destination 1 and the fabric model holds every flush completion, so the write is not retired. A FAILOVER event for host A follows, and host B writes to destination 1 in the next host cycle. Expect on ``fab_tx`` the replayed write (``rid`` ``REPLAY_RID``) before host B's write.

**T6, capture keeps tags.** Host A has one read outstanding and host A fails over. Host B then issues reads. Expect none of them to take the captured read's tag before that read's completion arrives, and the late completion to be discarded and counted in ``DROP_COUNT``.

**T7, zero-length read to a failed host.** After a failover of host A, the fabric model sends an MWr and then an MRd with length 0, both for host A's window. Expect the MWr discarded and counted, and a Cpl with status SC (UR as the interface now reads).

**T8, sequence number on the last beat (R4).** Host A sends a two-beat write with ``nullify`` on its last beat, then a second two-beat write during which a FAILOVER event arrives between its header and its last beat. Expect the write pointer in ``LOG_STATUS`` unchanged by both, and FAILOVER_DONE reporting no replayed write for them.

**T9, stale flush issue value.** Host A reads destination 0 and the fabric model holds the completion. Host A then writes 2,048 times to destination 0. The fabric model answers the engine's flush reads until the last 1,024 writes, then holds them. It then returns the held read completion. Expect the retire pointer not to move.

**T10, stale covered value.** After reset, host A writes 2,047 times to destination 0 with all flush reads answered, so the log retires. The fabric model then holds every flush read, and host A writes once to destination 1. Expect the retire pointer to stop before that write.

**T11, gate loaded after drain.** Host A hands a complete write to the engine, and a FAILOVER event arrives before it leaves on the fabric. Host B writes at once. Expect on ``fab_tx`` host A's write, its replay, then host B's write, and FAILOVER_DONE reporting one write replayed.

**T12, tag freed by the final completion.** Host A reads 64 DW. The fabric model answers with two CplD and, between them, host A issues another read. Expect the second read to take another tag, and the final CplD to reach host A with the first read's tag.

Decisions
---------

These choices were made while writing the models. The specification should state each of them.

- The crossbar is a direct link. Every completion needs a completion credit at the requesting engine, and a flush completion frees it in the step it arrives.
- The covered value of a destination is the largest issue value among its completed flushes, because completions come back out of order.
- A host's open read is closed when the engine takes the host's completion, so the UR that a freeze sends for open reads never follows a completion that the host already gave.
- At resume the log is empty and every destination counts as covered up to the write pointer. Sequence numbers continue, so a flush issued before the failover covers nothing after it.
- Each host has one place in the engine for a posted write or completion. A completion that must wait behind a write therefore waits at the host, which is where case 1 blocks. With two places and two tags, case 1 needed three reads per host and was not reached, so the checked model would have passed for the wrong reason.
- The sequence gate opens in the cycle that the last replayed write's last beat leaves, and the sequencer resumes in that cycle. A held write granted then is logged, because the logging decision is taken on its last beat.
- A read proves the writes whose last beat left before its header. A completion with status UR proves nothing.

While the models were written, two further errors were found to be faults of the model and were fixed. In the pipeline model the ghost proof bits were first indexed by offset from the retire pointer rather than by slot, which gave a false retire error. In the message model the first sizes hid case 1, as described above.

What the models leave out
-------------------------

- Resets of any domain, link-up and the 4,096-cycle completion quarantine after a core reset. The quarantine is a bound on completion latency, which an untimed model cannot express.
- Translation, windows, doorbells, image swaps, configuration messages and the event ring. A failover is one request, READ_LOST and FAILOVER_DONE are not sent, and there are no heartbeat timers.
- Payload lengths and data credits. A message-model read has one completion, and only the pipeline model has partial completions.
- Message model: only engine 0 fails over, once, and there is no RESTORE. Hosts follow the four programs above rather than free traffic, and hosts always accept posted TLPs and completions in the end.
- Pipeline model: one engine, egress only, writes of two beats, one engine flush outstanding, host reads to destination 0 only, and a standby that sends only writes and only during a failover. It has RESTORE and repeated failovers. It has no liveness check: one that the log always drains and every failover ends took 314 s, over the five-minute limit. Deadlock is covered by the message model.
