Run 09: SRAM clock buffers and a looser slew aim in the clock tree
==================================================================

Run 09 takes the RTL and flow of commit 6d41566 and changes only the clock-tree stage. The reference build ran from a clean folder on three threads and gave the figures of the current main (setup WNS +2.6 ps, hold +7.4 ps, overflow 44, ``clk_core`` 506.7 ps and 83.4 ps of skew). The trial build of commits 7015e12 to cc703b8 started from that build's placement, which no changed setting reaches, and ran from the clock tree to the final views on three threads.

Causes
------

We traced the latest and median registers of the routed reference with full clock paths.

- SRAM clock pins. A macro clock pin is 25 fF, as much as 40 register pins. The stage joined each pin to the nearest leaf, so some leaves took two or three macros. ``clkbuf_leaf_514`` (BUFx4f) drove 18 registers and three macros, 66 fF at 190.6 ps of slew, in a stage of 66 ps, and its registers arrived at 497 to 507 ps. ``clkbuf_leaf_392`` (BUFx6f) drove 104 fF at 202 ps. These leaves made the latest registers and most of the skew.
- Tree depth. The tree builder aimed at 37.5 ps of slew at the register pins (the libraries' own pace), which took 2,380 leaves and paths of 5 to 18 cells. Below the root mux the upper levels mostly fan out to two cells, each 20 to 53 ps, so 10 to 13 levels took about 290 ps.
- Trunk. The port reaches the root mux 150 ps late through four buffers, with 39 ps on the BUFx12f that drives the long wire.

::

    1   21.5  28.3  39.2   71.4 ^ clkbuf_1_0__f_clk_core/Y (BUFx12f_ASAP7_75t_SL)
    1    2.5  19.4  24.9  150.1 ^ u_clock_gen.u_core_root.u_select/Y (AO22x2_ASAP7_75t_SL)
    4   13.4  28.1  25.7 1073.7 ^ clkbuf_leaf_410__046299_/Y (BUFx6f_ASAP7_75t_SL)
   18   66.0 190.6  66.0 1139.7 ^ clkbuf_leaf_514__046299_/Y (BUFx4f_ASAP7_75t_SL)

Changes
-------

- Each SRAM clock pin gets a BUFx12f of its own (``CTS_SRAM_BUFFER``), placed at the driver of the nearest leaf and fed from the net above that leaf. A first version placed the buffer beside the macro pin, which stretched the feeding nets to the macro columns and gave 472.2 ps and 47.9 ps of skew.
- The tree builder aims at 50 ps of slew at the register pins (``CTS_MAX_SLEW``), which takes 2,048 leaves.

The clock-tree stage was judged on its own first, with estimated wires at the slow corner:

========================================= ============ =========== =============
tree                                      latest (ps)  skew (ps)   macros after
========================================= ============ =========== =============
reference                                 489.6        63.6        4 to 226 ps
SRAM buffers at the macro pin             472.2        47.9        4 to 75 ps
SRAM buffers at the leaf                  457.0        33.3        4 to 111 ps
with slew aim 50 ps                       437.9        35.0        6 to 102 ps
with slew aim 60 ps                       432.0        41.0        12 to 109 ps
with slew aim 70 ps                       430.8        47.1        3 to 116 ps
with slew aim 80 ps                       442.5        58.2        1 to 117 ps
========================================= ============ =========== =============

We chose 50 ps because routing had added 20 ps to the reference skew. A skew limit of 60 ps in place of 40 and a distance of 150 um between tree buffers changed nothing. Clusters of 32 sinks gave 459.7 ps. Without the insertion delays of gated branches (``-no_insertion_delay``) the tree spread over 383 ps.

Routed result
-------------

======================== ============== ==============
figure                   reference      run 09
======================== ============== ==============
``clk_core`` slow        506.7 / 83.4   466.0 / 62.9
``clk_host`` slow        442.8 / 18.6   443.7 / 40.7
``clk_mgmt`` slow        452.6 / 19.9   448.5 / 33.4
``clk_core`` fast        328.4 / 46.5   321.5 / 55.1
``clk_host`` fast        297.8 / 16.1   294.5 / 33.1
``clk_mgmt`` fast        304.6 / 14.9   310.0 / 26.9
crossing slow, worst     22.5 / 20.8    28.9 / 34.4
crossing fast, worst     20.4 / 18.1    20.4 / 37.0
macros after registers   15 to 139 ps   12 to 55 ps
setup WNS slow (flow)    +2.6 ps        +7.3 ps
hold WNS fast (flow)     +7.4 ps        +7.5 ps
global route overflow    44 edges       57 edges
router DRC               0              0
======================== ============== ==============

Clock rows give insertion and skew in ps. Crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``.

::

    ECO: 0 setup ends within the margin and 0 hold misses before repair
    ECO: 33 hold misses in scan shift before repair
    final: setup WNS 7.3 ps, TNS at the slow corner 0.0 ps, hold WNS 7.5 ps, overflow 57, router violations 0

The median ``clk_core`` register moved from 440.7 to 418.5 ps. ``clk_mgmt`` now meets its cap. ``clk_core`` still misses its cap by 86 ps and its skew by 2.9 ps.

Open
----

- About 110 registers arrive after 450 ps and make the skew over 60 ps. The latest sit behind the clock gate of ``u_stream`` word 4 in side B's egress, which drives a BUFx24 with 67 fF and then a BUFx6f whose long routed wire takes 69.5 ps. The stage's estimate did not show this.
- At the 50 ps aim the tree builder put two buffers with one load each on the trunk, so the stage estimates the root mux at about 184 ps after the port instead of 150, while the tree below it has about seven levels. A trunk built outside the tree builder was tried in run 07 and spent the crossing budget.
- Each change was routed only together with the other one. The trial started from the reference placement, and a clean ``make flow`` at cc703b8 was not run. The sign-off command was not run on this layout.
- Non-default rules on the upper tree nets after repair were not tried, because the routing margin is small and the stage's estimate cannot show their gain.
