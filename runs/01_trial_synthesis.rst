Run 01: first synthesis of the whole engine
===========================================

The first synthesis of the complete RTL (the working tree just before commit e7bff36) at the slow corner gave 277,854 cells, 72,374 of them flops, and 42,095 um2 of cells besides the 31,074 um2 of macros. That is 3.5 times the planned 80,000 cells and above the 160,000-cell ceiling of the limits. The outline derived from it at 62% was 293.5 x 440.6 um.

Flops by unit showed the cause. Every credit that a receiver grants is backed by a buffer entry in flops, and every stored bit costs a flop, a write cell (ASAP7 has no enable flop) and its share of the read multiplexer.

============================================= ======
registers                                      flops
============================================= ======
host receive stores, 36 beats, per side        9,324
ingress output buffers, both sides             11,000
fabric receive queues (posted and completion)  7,800
egress output streams, both sides              4,300
============================================= ======

Fix
---

- Host receive credits went from 4/12 (posted), 4 (non-posted) and 4/12 (completion) to 2/8, 2 and 2/8, which is what a three-cycle credit loop needs. The host store was split into 6 header entries that keep only the header's meaningful bits and 16 payload beats. One host side went from 31,625 cells to 15,391.
- Fabric receive credits went to 2/12, 2 and 2/12, with four flush credits. The per-side ingress output buffers, which held a second copy of what the receive queues held, were cut to output registers.
- The sizing parameter ``LOG_BANKS`` was left at 4, because it changes macros and almost no cells in this design.

============================= ========== ==========
figure                        run 01     run 02
============================= ========== ==========
cells                         277,854    113,798
flops                         72,374     38,145
cell area (um2)               42,095     19,631
die width (um)                293.5      243.6
die height (um)               440.6      365.0
============================= ========== ==========

Still over the plan: the cell count is 1.4 times the 80,000 estimate, within the 160,000 ceiling, and close to the 110,000 cells that one whole sign-off run fits on this machine. The specification's planned count is corrected to about 114,000.
