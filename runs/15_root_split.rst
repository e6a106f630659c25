Run 15: root split after the tree build (R12) and crossing sink groups (R13), a trial not taken
================================================================================================

Run 15 is commit 7ef365b on the branch ``r12-tree`` (which ends at 6c4fb4f), on top of commit 100b158; it changes the clock-tree stage alone (``flow/cts.tcl``, three settings). It answers the ``clk_core`` insertion miss of run 13 (460.9 ps against 380 at the slow corner), whose record traced about 52 ps of it to delay that the tree builder puts ahead of the ``clk_core`` root mux, which design review finding R12 and the specification (Clocks and modes) rule out. The run was not taken: ``clk_core`` skew went over its limit at both corners.

Changes
-------

- Root split. After the tree is built, the divider flops take the first buffer of the chain in the root cluster, below the trunk from the port, and the ``clk_core`` root mux takes the next buffer of the chain (``ROOT_MUX_STAGES = 1``), its root buffer; the two further buffers of the chain, which had held the mux back, keep only the port-clocked registers of the root cluster. The chain is found by walking up from the mux while the driving buffer lies within ``ROOT_CLUSTER_REACH`` (15 um) of the root cluster.
- Crossing sink groups. A ``clk_core`` crossing flop whose latest partner in a divided clock arrives more than ``CROSSING_SKEW_AIM`` (40 ps, the middle of early and late at the slow corner, estimated wires) after it leaves its leaf for a buffer of its own on that leaf.

Trials on run 13's placement
----------------------------

Each trial ran the clock-tree stage with four threads from run 13's placed database and read the clock arrivals at the slow corner with estimated wires (a probe outside the flow; run 13's own tree read 437.9 ps of insertion and 33.4 ps of skew for ``clk_core`` this way against 460.9 and 51.7 routed).

================================================ ========= ====== ======== ========
clock root variant                               clk_core  skew   clk_host crossing
================================================ ========= ====== ======== ========
run 13's tree                                    437.9     33.4   428.9    17.0
mux and dividers on the trunk's end              401.2     33.4   445.7    64.7
mux and dividers on the first buffer             387.3     33.4   430.4    62.5
the same, crossing groups at an aim of 40 ps     403.5     47.7   430.4    47.7
dividers on the first buffer, mux on the second  402.0     33.4   429.6    48.0
================================================ ========= ====== ======== ========

Insertion and skew in ps; crossing is the worst ``clk_core``-``clk_host`` pair. The trunk's end is a long wire: with the dividers on it their clock pins saw 124 ps of slew and the host divider's clock-to-output grew, so the divided clocks came later. With the mux on the first buffer the divided clocks reach their crossing flops 30 to 62 ps after ``clk_core``; moving 1,807 of the 1,825 ``clk_core`` crossing flops one stage later brought the pairs within 47.7 ps but spread ``clk_core`` to 47.7 ps, where run 13's routed skew was 18 ps above its estimate. The last variant, the plan's own order (the dividers ahead of the root buffer), was built.

Figures
-------

A build of commit 7ef365b from an empty folder, with eight threads. Its placement is run 13's byte for byte, so every difference starts at the clock tree. At eight threads the crossing step moved 127 flops onto 28 buffers of their own.

============================ ============== ==============
figure                       run 13         run 15
============================ ============== ==============
setup WNS slow (flow)        +5.7 ps        +20.4 ps
hold WNS fast (flow)         +7.4 ps        +7.0 ps
global route overflow        50 edges       50 edges
router DRC                   0              0
standard-cell area           62,116 um2     62,067 um2
``clk_core`` slow            460.9 / 51.7   442.2 / 74.5
``clk_host`` slow            436.3 / 29.9   426.3 / 20.1
``clk_mgmt`` slow            439.5 / 14.3   418.8 / 13.7
``clk_core`` fast            318.2 / 50.2   307.3 / 65.0
crossing slow, worst         23.9 / 18.9    50.0 / 38.8
crossing fast, worst         25.1 / 18.4    33.7 / 27.0
============================ ============== ==============

Clock rows give insertion and skew in ps from the project's clock report (``make clock-reports``, which failed on the insertion and both skew rows); crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``; 42,314 paths between clocks, none failing. No sign-off check ran on this layout.

Cause of the skew
-----------------

Most ``clk_core`` registers came 37 to 40 ps earlier than in run 13 (the earliest at 338.2 ps against 378.6, the median at 355.5 against 392.8, middle of early and late, slow corner), but the flops of one clock gate, word 3 of the stream store of ``g_egress[1].u_egress``, came only 17.6 ps earlier and stayed the latest (412.7 ps). That gate drives 256 flops spread over x 69 to 190 um and y 112 to 315 um. The leaf that clocks its flops near x = 71 um sits in the channel between the middle log columns at x = 122.6 um and reaches them across the west log pair, where M6 is the only horizontal layer; its own feed comes 47 um from x = 169.8 um. Routed, the path from the root mux to ``value[20]`` took 251.9 ps against 233.5 in run 13, with the last wire at 13.1 ps against 3.5, and 92.5 ps of slew at the input of the buffer that feeds the leaf. The tree of that gate is the same in both runs; the routing over the log differs: the leaf's net took 102.4 um of wire against 77.2 um in run 13, with nine M6 segments against four, a detour through the crowded M6 over the log columns that the global route overflow also marks. Without that word ``clk_core`` would have read 417.9 ps of insertion and 51.6 ps of skew at the slow corner (45.9 ps fast).

The same word was the latest in run 13 too, 37.5 ps above the median there. The root split gains about 40 ps only when that word's flops get a leaf on their own side of the log, for example a second clock gate on the same enable for the flops west of the log; this was not tried.

Further trials
--------------

Four more trials, after the build, sought that word's flops a better tree; none was taken.

- With a largest leaf span of 30 um (the tree builder's cluster diameter) on run 13's placement, the estimate read 454.0 ps and 26.7 ps of skew for ``clk_core``, and 45.9 and 54.1 ps for the worst crossing pairs: the tree grew deeper, and the chain above the root mux shorter, so the root split had one buffer to take.
- With that span and copies of clock gates allowed as well, it read 423.5 ps and 43.8 ps, and 767 crossing flops needed a buffer of their own.
- With copies of clock gates allowed alone, the tree builder made 656 copies and put its own latency at 420.7 to 451.6 ps (384.4 to 417.7 without them), and no buffer of the chain above the root mux stood in the root cluster, so the root split had nothing to take and the stage stopped; commit 6c4fb4f makes it stop with a message there.
- The tree builder's repair of a routed tree, run on run 15's routed database with a skew limit of 40 ps, read the routed ``clk_core`` skew as 91.1 ps by its own measure, changed 459 clock cells and connections, found 98.3 ps with setup down to +5.8 ps, and undid the round.

Open
----

- The root split stays on the branch. Main keeps run 13's tree, with its 52 ps of matched delay ahead of the ``clk_core`` root mux.
