Run 12: stronger tree leaves where SRAM clock pins join (taken back)
====================================================================

Run 12 answers the clock-pin slew miss of run 10's whole sign-off run: 427 register clock pins over 60 ps at the typical corner, up to 145.5 ps. On run 11's layout, OpenROAD's timer at the typical corner put all 428 such pins on 15 tree leaves (BUFx6f) that take one to three SRAM clock pins after the tree is built, since each SRAM clock pin (25 fF) weighs as much as 40 register pins. The clock-tree stage gave each of these 15 leaves a BUFx24 (commit 213b997); everything else is run 11's flow. The build started from run 11's placement (from the build of commit 129c6cd from an empty folder) and ran from the clock tree to the final views with eight threads.

========================== ============== ==============
figure                     run 11         run 12
========================== ============== ==============
clock pins over 60 ps, TT  428            13
setup WNS slow (flow)      +4.6 ps        +5.0 ps
hold WNS fast (flow)       +7.3 ps        +7.3 ps
global route overflow      6 edges        8 edges
router DRC                 0              0
``clk_core`` slow          471.1 / 64.0   470.8 / 62.3
``clk_host`` slow          435.9 / 30.0   437.2 / 31.6
``clk_mgmt`` slow          437.6 / 13.8   440.2 / 13.7
``clk_core`` fast          324.5 / 58.2   330.0 / 61.4
crossing slow, worst       29.7 / 21.1    20.8 / 21.9
========================== ============== ==============

Clock rows give insertion and skew in ps from the project's clock report; the clock pins over 60 ps are counted by OpenROAD's timer at the typical corner on the flow's extraction, not by the sign-off command, which did not run on this layout. The 13 pins left hang on four leaves with two macros each, whose own output slew is 25 to 31 ps: they are the far registers of those leaves.

The leaf slew fell as intended, but the ``clk_core`` skew at the fast corner went over its 60 ps limit (61.4 ps, 58.2 before) and global routing left two more overflowing edges, so the change was taken back (commit aebdf99). The next step is to size each such leaf by its load, or to give the SRAM clock pins a buffer of their own as in run 09, with the tree's balance checked at both corners.
