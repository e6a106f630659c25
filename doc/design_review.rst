Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it. Only faults shown by a failing case were kept. A second reading of the plan and the requirements later gave six more cases (C1 to C6), found by reasoning and not by a run. The plan was fixed as the table says, and the fixes stand in the specification and the interface document.

Each row names the testbench run (``+test=NAME``, see the test plan) or the flow run that covers it. A row whose run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``rst_core_n`` alone in the middle of a TLP stops the fabric transmit with no end beat, partners keep sending on old credits into logic in reset, and the credit state is lost after release.
     - high
     - A link-up output per TLP port. While it is low the partner sends nothing, discards open TLPs and clears credits, and both sides advertise again when it rises.
     - ``reset_core``; passes.
   * - R2
     - ``hb_rst_n`` with reads open in both directions: the core keeps the tracker and ingress tag entries, host B reuses a tag and takes a stale completion, the ingress reads never complete, and a completion for B at the queue head stalls A.
     - high
     - The host reset is also synchronized into ``clk_core``, where it marks the side's fabric reads to drop their completions and answers its open ingress reads with UR. Traffic for a side in reset is dropped or answered.
     - ``reset_host``; passes (run 05).
   * - R3
     - The ``clk_align`` register had a synchronous reset, so the pulse required while resets are asserted was masked and the dividers could stay unknown or start out of phase.
     - high
     - The ``clk_align`` register and the divider flops have no reset and stay off the scan chains.
     - The divided clocks' phase is checked at the ports in every bench run. The four-state reset check (``make reset-x``) passes on the RTL, the synthesized and the routed netlist, with all resets released together and in a staggered order.
   * - R4
     - Failover in the middle of a logged write, or after a write that the host nullified, replayed a well-formed write with stale data.
     - high
     - A write takes its sequence number and advances the write pointer only on an end beat that is not nullified.
     - ``failover``; passes (run 05).
   * - R5
     - Two engines whose hosts write to each other with both logs full: each flush read waits for a completion that is blocked behind the other log, and a flush read outstanding at failover was dropped.
     - high
     - The engine answers zero-length reads from the fabric itself. Engine flush reads use reserved tags outside the failover walk, one round per eighth of the log, up to 32 outstanding (the plan's quarter and four could not keep one host at full rate, see Flush rounds in the specification).
     - ``flush``; passes (358.5 Gb/s).
   * - R6
     - Separate posted, non-posted and completion queues let a completion for host A pass an older posted write while A withholds posted credits, so A reads stale data.
     - high
     - Arrival stamp on every ingress TLP. Per side, a non-posted request or completion is released only after every older posted TLP for that side.
     - ``ordering``; passes (run 05).
   * - R7
     - Back-to-back one-DW reads: a single-port tracker macro per side needs a write and a read every cycle, so both directions fall to half rate, and the 257th read stalls the pipeline.
     - high
     - Both tracker macros are shared by both sides and banked by tag parity. Tags are allocated in the bank that the completion router is not reading, and a read side queue holds reads when no tag is free.
     - ``workload``; passes on RTL after the R7 changes in the RTL freeze section (358.5 Gb/s in both directions, against 86.2 Gb/s in for run 05).
   * - R8
     - One image select for both sides and configuration only of the standby image: changing one entry of side A switched side B to an invalid image.
     - high
     - One select flop per side and direction. Configuration writes single entries of either image. Swaps happen only on failover or command.
     - ``config``; passes (run 05).
   * - R9
     - A lookup and a configuration write meet on one single-port macro in the same cycle.
     - medium
     - One arbiter per macro wrapper: lookups first, configuration in a free cycle, one bubble after 16 cycles of waiting. A lookup that meets a write to its entry sees the old value. Writes to a just-swapped image wait for the pipelines to drain.
     - ``config``; passes (run 05).
   * - R10
     - A header in segment 1 behind a tail in segment 0 reached the fabric at cycle 10.
     - medium
     - The header tap reads whichever segment carries the start. One wire stage in the budget.
     - ``workload``; the latency part passes (8 cycles at most, run 05), and the whole run passes on RTL after the R7 changes.
   * - R11
     - The macros did not fit in the north half: eleven or twelve columns and their channels needed 232 to 240 um against a 224 um die.
     - high
     - Log macros three high in four centre columns, the 42 um macros four high in three columns per side.
     - Floorplan stage and the floorplan check in CI.
   * - R12
     - A delay matched to the divider on the ``clk_core`` branch gave about 430 ps of insertion against the 380 ps cap.
     - high
     - No added delay on ``clk_core``; the divider flops are clocked ahead of the root buffer.
     - Clock-tree stage and the insertion report (``make clock-reports``). Not met: 471.8 ps at the slow corner in run 10 (506.7 ps in run 08), listed in the open items. Larger sink clusters and an own trunk from the pin (run 07's record), SRAM clock buffers and a looser slew aim (runs 09 and 10) were tried.
   * - R13
     - Skew tuned on mean arrival passes a mean test while one crossing pair is 85 ps apart.
     - high
     - Crossing flops in their own sink groups; skew judged per pair at both corners; 20 ps offset and 40 ps spread.
     - Crossing skew report per pair from the routed database at both corners (``make clock-reports``). Met in run 10: 29.7 ps at worst at the slow corner, 28.8 ps at the fast corner. The crossing flops have no sink groups of their own: the per-pair skew is met without them, so they were not built.
   * - R14
     - A planned early SRAM clock spends two thirds of the skew budget at the slow corner and still fails hold at the fast corner.
     - medium
     - No planned offset; macro inputs padded in their channels, and that area counted in the floorplan.
     - Hold at the fast corner on the routed database: met in the sign-off's slack check. The clock report shows the macro clock pins against the registers.
   * - C1
     - Two engines with full logs and ordinary reads filling every non-posted credit: the flush reads never reach the engine that would answer them, so both logs stay full.
     - high
     - A flush credit class on the fabric port, used by every zero-length read, with its own queue in the engine.
     - ``flush``; passes.
   * - C2
     - A read from host A to a destination D retires A's earlier write to destination C, which may not have landed; a later reset at C and failover of A lose the write.
     - high
     - Flush tracking per destination: a write is retired only by a completed flush to its own destination. Engine flush reads go to every destination with uncovered writes.
     - ``ordering`` and ``vectors``; pass (run 05).
   * - C3
     - After a heartbeat failover, a write for the hung host at the head of the ingress posted queue blocks every write for the surviving host.
     - high
     - From the freeze until the failed host is restored, its ingress is treated as during its reset: posted TLPs are dropped and non-posted ones answered with UR.
     - ``heartbeat``; passes (run 05).
   * - C4
     - After a core reset, a late completion for a read sent before the reset matches a reused tag and returns wrong data with good status.
     - high
     - For 4,096 core cycles after the core comes back the engine sends no read and discards every fabric completion.
     - ``reset_core``; passes.
   * - C5
     - An asynchronous assertion of a host reset reaches some flops of a transfer before a clock edge and others after it, while the other clock samples them, so a corrupt write can be logged and sent.
     - high
     - Each reset is synchronized for assertion as well as release in each receiving clock and timed as an ordinary signal.
     - ``reset_host``; passes (run 05).
   * - C6
     - A quiet host's last writes are never retired, so a failover much later replays old data over newer data.
     - medium
     - An engine flush read to each destination whose oldest uncovered write has waited ``FLUSH_INTERVAL`` core cycles.
     - ``ordering``; passes (run 05).
